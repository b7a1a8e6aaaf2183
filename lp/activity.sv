// the bench with the ports of the block dumped, for the power weight of synthesis
module activity;
  vber_tb bench();

  string dump;
  initial
    if ($value$plusargs("activity=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(1, bench.dut);
    end
endmodule
