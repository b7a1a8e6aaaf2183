module vber_broadcast #(
  parameter int NUM_LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic stall,

  input  logic in_valid,
  input  logic [7:0] in_sample,
  input  logic in_ref,
  input  logic in_first,
  input  logic in_last,

  output logic [NUM_LANES-1:0] lane_valid,
  output logic [NUM_LANES-1:0][7:0] lane_sample,
  output logic [NUM_LANES-1:0] lane_ref,
  output logic [NUM_LANES-1:0] lane_first,
  output logic [NUM_LANES-1:0] lane_last
);

  // root stage
  logic root_valid_q;
  logic [7:0] root_sample_q;
  logic root_ref_q;
  logic root_first_q;
  logic root_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid_q <= 1'b0;
      root_first_q <= 1'b0;
      root_last_q <= 1'b0;
    end else if (!stall) begin
      root_valid_q <= in_valid;
      root_first_q <= in_first;
      root_last_q <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      root_sample_q <= in_sample;
      root_ref_q <= in_ref;
    end
  end

  // lane input registers
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid[lane] <= 1'b0;
        lane_first[lane] <= 1'b0;
        lane_last[lane] <= 1'b0;
      end else if (!stall) begin
        lane_valid[lane] <= root_valid_q;
        lane_first[lane] <= root_first_q;
        lane_last[lane] <= root_last_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!stall) begin
        lane_sample[lane] <= root_sample_q;
        lane_ref[lane] <= root_ref_q;
      end
    end
  end

endmodule
