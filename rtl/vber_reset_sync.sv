module vber_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic in_reset,
  output logic port_rst_n
);

  logic first_qn;
  logic second_qn;
  logic r1;
  logic r2;

  // asynchronous assertion, release on the clock
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .D(1'b0),
    .CLK(clk),
    .RESETN(1'b1),
    .SETN(rst_n_in),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .D(first_qn),
    .CLK(clk),
    .RESETN(rst_n_in),
    .SETN(1'b1),
    .QN(second_qn)
  );

  // The synchronous resets and gate enables see the reset from ordinary flops, so they all
  // assert on the same clock edge.
  always_ff @(posedge clk) begin
    r1 <= second_qn;
    r2 <= r1;
  end

  assign rst = r2;
  assign in_reset = r1;

  // the port flops and the core reset flag, which take the reset at once
  assign port_rst_n = !second_qn;

endmodule
