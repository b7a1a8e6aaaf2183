module vber_result #(
  parameter int NUM_LANES = 4
) (
  input  logic clk,
  input  logic rst,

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
  assign load = ~res_valid & pick_valid & ~load_hold;
  assign sent = res_valid & res_ready;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_take
    assign tally_take[lane] = load & (pick == LANE_BITS'(lane));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      stall_q <= 1'b0;
      last_q <= LANE_BITS'(NUM_LANES - 1);
    end else begin
      stall_q <= res_valid & ~res_ready;
      if (load) begin
        res_valid <= 1'b1;
      end else if (sent) begin
        res_valid <= 1'b0;
      end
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

  assign result_empty = ~res_valid & ~(|tally_valid);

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
