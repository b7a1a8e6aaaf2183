module vber_sova (
  input  logic clk,
  input  logic rst,
  input  logic stall,
  input  logic clear,
  input  logic [5:0] gain,
  input  logic in_valid,
  input  logic [7:0] in_sample,
  input  logic in_ref,
  input  logic in_first,
  input  logic in_last,
  output logic out_valid,
  output logic out_bit,
  output logic [5:0] out_rel,
  output logic out_ref,
  output logic out_last
);

  localparam int DEPTH = 32;
  localparam int FLUSH_STEPS = DEPTH - 1;

  // gain and its square, constant during a campaign
  logic [5:0] gain_q;
  logic [11:0] gain_square;

  always_ff @(posedge clk) begin
    if (!stall) begin
      gain_q <= gain;
      gain_square <= gain * gain;
    end
  end

  // branch stage 1: product of gain and sample
  logic valid_p;
  logic first_p;
  logic last_p;
  logic ref_p;
  logic signed [14:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p <= 1'b0;
    end else if (!stall) begin
      valid_p <= in_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && in_valid) begin
      product <= $signed(in_sample) * $signed({1'b0, gain_q});
      first_p <= in_first;
      last_p <= in_last;
      ref_p <= in_ref;
    end
  end

  // branch stage 2: metrics of ideal values -4G, -2G, 2G, 4G
  // and the path_metric differences of the four branch pairs; every one lies within
  // 14 signed bits for any gain and sample, and is extended to 16 in the loop
  logic signed [17:0] square_wide;
  logic signed [17:0] branch_minus4;
  logic signed [17:0] branch_minus2;
  logic signed [17:0] branch_plus2;
  logic signed [17:0] branch_plus4;

  always_comb begin
    square_wide = $signed({6'd0, gain_square});
    branch_minus4 = square_wide + (product >>> 1);
    branch_minus2 = (square_wide + product) >>> 2;
    branch_plus2 = (square_wide - product) >>> 2;
    branch_plus4 = square_wide + ((-product) >>> 1);
  end

  logic valid_0;
  logic first_0;
  logic last_0;
  logic ref_0;
  logic signed [13:0] bm_minus4;
  logic signed [13:0] bm_minus2;
  logic signed [13:0] bm_plus2;
  logic signed [13:0] bm_plus4;
  logic signed [13:0] delta_minus3;
  logic signed [13:0] delta_plus1;
  logic signed [13:0] delta_plus3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
    end else if (!stall) begin
      valid_0 <= valid_p && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && valid_p) begin
      bm_minus4 <= branch_minus4[13:0];
      bm_minus2 <= branch_minus2[13:0];
      bm_plus2 <= branch_plus2[13:0];
      bm_plus4 <= branch_plus4[13:0];
      delta_minus3 <= branch_minus4[13:0] - branch_minus2[13:0];
      delta_plus1 <= -branch_plus2[13:0];
      delta_plus3 <= branch_plus2[13:0] - branch_plus4[13:0];
      first_0 <= first_p;
      last_0 <= last_p;
      ref_0 <= ref_p;
    end
  end

  // branch metrics of state s: v' = 2 (s2 + s1 - s0) - 1 picks the pair,
  // branch j = 0 has v' + 1 and branch j = 1 has v' - 1
  logic [7:0][15:0] bm_0;
  logic [7:0][15:0] bm_1;
  logic [7:0][15:0] bm_delta;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      case ((s >> 2) + ((s >> 1) & 1) - (s & 1))
        -1: begin
          bm_0[s] = bm_minus2;
          bm_1[s] = bm_minus4;
          bm_delta[s] = delta_minus3;
        end
        0: begin
          bm_0[s] = 16'd0;
          bm_1[s] = bm_minus2;
          bm_delta[s] = bm_minus2;
        end
        1: begin
          bm_0[s] = bm_plus2;
          bm_1[s] = 16'd0;
          bm_delta[s] = delta_plus1;
        end
        default: begin
          bm_0[s] = bm_plus4;
          bm_1[s] = bm_plus2;
          bm_delta[s] = delta_plus3;
        end
      endcase
    end
  end

  // add-compare-select
  logic [7:0][15:0] path_metric;
  logic [7:0][15:0] path_metric_next;
  logic [7:0] decision;
  logic [7:0][5:0] rho;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [2:0] predecessor_0;
      logic [2:0] predecessor_1;
      logic [15:0] candidate_0;
      logic [15:0] candidate_1;
      logic [15:0] difference;
      logic [15:0] negated;
      logic [15:0] magnitude;
      predecessor_0 = 3'((s & 3) << 1);
      predecessor_1 = predecessor_0 | 3'd1;
      candidate_0 = path_metric[predecessor_0] + bm_0[s];
      candidate_1 = path_metric[predecessor_1] + bm_1[s];
      difference = path_metric[predecessor_1] - path_metric[predecessor_0] + bm_delta[s];
      negated = path_metric[predecessor_0] - path_metric[predecessor_1] - bm_delta[s];
      decision[s] = difference[15];
      path_metric_next[s] = decision[s] ? candidate_1 : candidate_0;
      magnitude = decision[s] ? negated : difference;
      rho[s] = (magnitude[15:10] != 6'd0) ? 6'd63 : magnitude[9:4];
    end
  end

  // metrics restart at zero as the first sample of a pass enters the loop; the
  // rows need no clearing, because entries older than the pass never reach the output
  always_ff @(posedge clk) begin
    if (!stall && valid_p && first_p) begin
      path_metric <= '0;
    end else if (!stall && valid_0) begin
      path_metric <= path_metric_next;
    end
  end

  // steps in the pass, saturating at 32
  logic [5:0] step_count;
  logic [5:0] step_index;
  logic emit_0;

  assign step_index = first_0 ? 6'd0 : step_count;
  assign emit_0 = valid_0 && (step_index >= 6'd31);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_count <= '0;
    end else if (!stall && valid_0) begin
      step_count <= (step_index == 6'd32) ? 6'd32 : step_index + 6'd1;
    end
  end

  // flush after the last step: the decisions are forced to d = s2 and rho to 63,
  // which rotates the rows (state t moves to {t0, t2, t1}) without changing them,
  // so entry 31 of the rotated best state steps through entries 30 down to 0
  logic [4:0] flush_count;
  logic flushing;

  assign flushing = flush_count != 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_count <= '0;
    end else if (!stall) begin
      if (clear) begin
        flush_count <= '0;
      end else if (valid_0 && last_0) begin
        flush_count <= 5'(FLUSH_STEPS);
      end else if (flushing) begin
        flush_count <= flush_count - 5'd1;
      end
    end
  end

  // decision register and reference delay
  logic [7:0] decision_q;
  logic [7:0][5:0] rho_q;
  logic [DEPTH-1:0] ref_delay;
  logic valid_1;
  logic flush_1;
  logic emit_1;
  logic end_1;
  logic last_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      flush_1 <= 1'b0;
      emit_1 <= 1'b0;
      end_1 <= 1'b0;
      last_1 <= 1'b0;
    end else if (!stall) begin
      valid_1 <= valid_0 && !clear;
      flush_1 <= flushing && !clear;
      emit_1 <= emit_0 && !clear;
      end_1 <= flush_count == 5'd1 && !clear;
      last_1 <= valid_0 && last_0 && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int s = 0; s < 8; s++) begin
        decision_q[s] <= flushing ? 1'((s >> 2) & 1) : decision[s];
        rho_q[s] <= flushing ? 6'd63 : rho[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && (valid_0 || flushing)) begin
      ref_delay <= {ref_delay[DEPTH-2:0], ref_0 && valid_0};
    end
  end

  // register exchange: entries 0 to 2 of state s always hold s2, s1, s0 with
  // reliability 63 once the pass has made them, and entry 3 takes the decision
  // and rho directly, so only entries 3 to 31 are stored
  logic [7:0][DEPTH-1:3] survivor;
  logic [7:0][DEPTH-1:3][5:0] reliability;
  logic [7:0][DEPTH-1:3] survivor_next;
  logic [7:0][DEPTH-1:3][5:0] reliability_next;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [2:0] predecessor_0;
      logic [2:0] predecessor_1;
      predecessor_0 = 3'((s & 3) << 1);
      predecessor_1 = predecessor_0 | 3'd1;
      survivor_next[s][3] = decision_q[s];
      reliability_next[s][3] = rho_q[s];
      for (int i = 4; i < DEPTH; i++) begin
        logic bit_0;
        logic bit_1;
        logic [5:0] winner_reliability;
        bit_0 = survivor[predecessor_0][i-1];
        bit_1 = survivor[predecessor_1][i-1];
        winner_reliability = decision_q[s] ? reliability[predecessor_1][i-1] : reliability[predecessor_0][i-1];
        survivor_next[s][i] = decision_q[s] ? bit_1 : bit_0;
        reliability_next[s][i] = ((bit_0 != bit_1) && (rho_q[s] < winner_reliability)) ? rho_q[s] : winner_reliability;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && (valid_1 || flush_1)) begin
      survivor <= survivor_next;
      reliability <= reliability_next;
    end
  end

  // best state, first cycle: pairs and the four cross comparisons of each half
  function automatic logic right_wins(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] difference;
    difference = right - left;
    return difference[15];
  endfunction

  logic [3:0] pair_right;
  logic [1:0][3:0] cross_right;
  logic [1:0][1:0] half_state;
  logic [1:0][15:0] half_metric;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_right[pair] = right_wins(path_metric[2*pair], path_metric[2*pair+1]);
    end
    for (int half = 0; half < 2; half++) begin
      logic left_pick;
      logic right_pick;
      logic pick;
      for (int a = 0; a < 2; a++) begin
        for (int b = 0; b < 2; b++) begin
          cross_right[half][2*a+b] = right_wins(path_metric[4*half+a], path_metric[4*half+2+b]);
        end
      end
      left_pick = pair_right[2*half];
      right_pick = pair_right[2*half+1];
      pick = cross_right[half][{left_pick, right_pick}];
      half_state[half] = pick ? {1'b1, right_pick} : {1'b0, left_pick};
      half_metric[half] = path_metric[3'(4*half) | 3'(half_state[half])];
    end
  end

  logic [1:0][1:0] half_state_q;
  logic [1:0][15:0] half_metric_q;
  logic ref_2;
  logic flush_2;
  logic emit_2;
  logic end_2;
  logic last_2;

  always_ff @(posedge clk) begin
    if (!stall) begin
      half_state_q <= half_state;
      half_metric_q <= half_metric;
      ref_2 <= ref_delay[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_2 <= 1'b0;
      emit_2 <= 1'b0;
      end_2 <= 1'b0;
      last_2 <= 1'b0;
    end else if (!stall) begin
      flush_2 <= flush_1 && !clear;
      emit_2 <= emit_1 && !clear;
      end_2 <= end_1 && !clear;
      last_2 <= last_1 && !clear;
    end
  end

  // best state, second cycle, and the entry-31 column of the same step
  logic [2:0] best_q;
  logic [7:0] column_bit;
  logic [7:0][5:0] column_rel;
  logic ref_3;
  logic flush_3;
  logic emit_3;
  logic end_3;
  logic last_3;

  always_ff @(posedge clk) begin
    if (!stall) begin
      best_q <= right_wins(half_metric_q[0], half_metric_q[1]) ? {1'b1, half_state_q[1]} : {1'b0, half_state_q[0]};
      ref_3 <= ref_2;
      for (int s = 0; s < 8; s++) begin
        column_bit[s] <= survivor[s][DEPTH-1];
        column_rel[s] <= reliability[s][DEPTH-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_3 <= 1'b0;
      emit_3 <= 1'b0;
      end_3 <= 1'b0;
      last_3 <= 1'b0;
    end else if (!stall) begin
      flush_3 <= flush_2 && !clear;
      emit_3 <= emit_2 && !clear;
      end_3 <= end_2 && !clear;
      last_3 <= last_2 && !clear;
    end
  end

  // output of entry 31 of the selected state
  logic [2:0] flush_state;
  logic [2:0] select;

  assign select = flush_3 ? flush_state : best_q;

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (last_3) begin
        flush_state <= {best_q[0], best_q[2:1]};
      end else if (flush_3) begin
        flush_state <= {flush_state[0], flush_state[2:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (!stall) begin
      out_valid <= (emit_3 || flush_3) && !clear;
      out_last <= end_3 && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && (emit_3 || flush_3)) begin
      out_bit <= column_bit[select];
      out_rel <= column_rel[select];
      out_ref <= ref_3;
    end
  end

  // a pass starts only after the flush of the previous one
  always_ff @(posedge clk) begin
    if (!rst && !stall) begin
      assert (!(valid_0 && flushing));
    end
  end

endmodule
