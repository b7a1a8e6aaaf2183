module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);

  reg [31:0] mem [0:255];
  integer entry;

  // With +hist_preload=FILE a write of zero, which only the histogram clear makes, stores the
  // file's word for that address instead. The extrapolator can then be given counts that no
  // campaign of test length reaches, and the lane updates add to them.
  reg [31:0] preload [0:255];
  reg preload_on;
  reg [8*256-1:0] preload_file;

  initial begin
    preload_on = $value$plusargs("hist_preload=%s", preload_file);
    if (preload_on)
      $readmemh(preload_file, preload);
  end

  // writes replace the word, and read data is lost after an edge without ce_in
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (entry = 0; entry < 256; entry = entry + 1)
          mem[entry] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= (preload_on && wd_in == 32'd0) ? preload[addr_in] : wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
