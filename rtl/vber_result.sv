module vber_result #(
  parameter int NUM_LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic port_rst_n,

  input  logic res_ready,
  output logic res_valid,
  output logic [63:0] res_data,
  output logic stall_q,

  input  logic [NUM_LANES-1:0] tally_valid,
  input  logic [NUM_LANES-1:0][63:0] tally_data,
  output logic [NUM_LANES-1:0] tally_take,
  input  logic load_hold,
  output logic result_empty,

  input  logic counters_clear,
  output logic [31:0] stall_cycles,
  output logic [31:0] beat_count
);

  localparam int LANE_BITS = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;

  logic [LANE_BITS-1:0] last_q;
  logic [LANE_BITS-1:0] pick;
  logic pick_valid;
  logic load;
  logic sent;
  logic valid_q;
  logic valid_next;

  // round robin, lanes after the last one served first
  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (tally_valid[lane]) begin
        pick_valid = 1'b1;
        pick = LANE_BITS'(lane);
      end
    end
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (tally_valid[lane] && LANE_BITS'(lane) > last_q) begin
        pick = LANE_BITS'(lane);
      end
    end
  end

  // the output register loads only while res_valid is low, which also means stall_q is low,
  // so the lane releases its tally in an enabled cycle
  assign load = ~valid_q & pick_valid & ~load_hold;
  assign sent = res_valid & res_ready;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_take
    assign tally_take[lane] = load & (pick == LANE_BITS'(lane));
  end

  always_comb begin
    valid_next = valid_q;
    if (rst)
      valid_next = 1'b0;
    else if (load)
      valid_next = 1'b1;
    else if (sent)
      valid_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    valid_q <= valid_next;
  end

  // res_valid is a copy of valid_q that the reset input clears at once, because the lanes and
  // control run on for the two edges that the reset takes to reach rst. A beat held there is not
  // sent, and the stall holds the replay behind it.
  DFFASRHQNx1_ASAP7_75t_R u_valid_port (
    .D(!valid_next),
    .CLK(clk),
    .RESETN(1'b1),
    .SETN(port_rst_n),
    .QN(res_valid)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
      last_q <= LANE_BITS'(NUM_LANES - 1);
    end else begin
      stall_q <= valid_q & ~sent;
      if (counters_clear) begin
        last_q <= LANE_BITS'(NUM_LANES - 1);
      end else if (load) begin
        last_q <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= tally_data[pick];
    end
  end

  assign result_empty = ~valid_q & ~(|tally_valid);

  // port counters
  always_ff @(posedge clk) begin
    if (rst || counters_clear) begin
      stall_cycles <= '0;
      beat_count <= '0;
    end else begin
      if (stall_q) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
      if (sent) begin
        beat_count <= beat_count + 32'd1;
      end
    end
  end

endmodule
