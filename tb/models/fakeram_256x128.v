module fakeram_256x128 (
  output reg [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  reg [127:0] mem [0:255];
  integer entry;

  // writes replace the word, and read data is lost after an edge without ce_in
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (entry = 0; entry < 256; entry = entry + 1)
          mem[entry] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
