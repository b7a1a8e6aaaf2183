module vber_control
  import vber_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic stall,
  input  vber_cfg_t cfg,

  input  logic cmd_capture,
  input  logic cmd_campaign,
  input  logic cmd_abort,
  output logic cmd_take,
  output logic work_done,
  output logic aborted,
  output logic idle,

  output logic capture_start,
  output logic capture_abort,
  input  logic capture_busy,

  output logic pass_start,
  input  logic pass_last_out,
  input  logic pass_first_in,

  output logic clear_start,
  input  logic clear_busy,

  output logic extrap_start,
  input  logic extrap_done,

  input  logic result_empty,
  output logic counters_clear,
  output logic seed_load,
  output logic lane_flush,
  output logic result_hold,

  output logic [NUM_LANES-1:0] lane_active,
  output logic [NUM_LANES-1:0][3:0] lane_step,
  output logic [NUM_LANES-1:0] lane_done,
  output logic [NUM_LANES-1:0][7:0] lane_passes,
  output logic [NUM_LANES-1:0][15:0] lane_fails,
  input  logic [NUM_LANES-1:0] lane_fail,
  input  logic [NUM_LANES-1:0] lane_pass_done,

  output logic [31:0] pass_cycles,
  output logic [31:0] turnaround_cycles,
  output logic [31:0] pass_count
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    CLEAR,
    PASS,
    EXTRAP,
    STOP,
    DRAIN
  } state_t;

  state_t state_q;
  logic aborted_q;
  logic capture_start_q;
  logic capture_abort_q;
  logic campaign_start_q;
  logic extrap_start_q;
  logic seed_load_q;
  logic lane_flush_q;
  logic aborting_q;
  logic pass_start_q;
  logic [1:0] stop_count_q;
  logic extrap_pending_q;

  logic [NUM_LANES-1:0][4:0] step_q;
  logic [NUM_LANES-1:0] done_q;
  logic [NUM_LANES-1:0] active_q;
  logic [NUM_LANES-1:0][7:0] passes_q;
  logic [NUM_LANES-1:0][15:0] fails_q;
  logic [NUM_LANES-1:0] seen_q;

  // command decode
  logic command;
  logic take;
  logic finish;
  logic capture_end;
  logic clear_end;
  logic all_seen;

  assign command = cmd_capture | cmd_campaign;
  assign capture_end = ~capture_start_q & ~capture_busy;
  assign clear_end = ~campaign_start_q & ~clear_busy;
  assign all_seen = &(seen_q | ~active_q);

  always_comb begin
    take = cmd_abort;
    finish = 1'b0;
    case (state_q)
      IDLE: begin
        take = command | cmd_abort;
        finish = command & cmd_abort;
      end
      CAPTURE: finish = capture_end;
      DRAIN: finish = result_empty;
      default: ;
    endcase
  end

  // strobes to free-running units are qualified with the enable. the receiver's busy shows
  // from the cycle after the strobe, so the waits ignore busy while the strobe flop is set.
  assign cmd_take = take & ~stall;
  assign work_done = finish & ~stall;
  assign capture_start = capture_start_q & ~stall;
  assign capture_abort = capture_abort_q & ~stall;
  assign clear_start = campaign_start_q & ~stall;
  assign counters_clear = campaign_start_q & ~stall;
  assign extrap_start = extrap_start_q & ~stall;
  assign seed_load = seed_load_q;
  assign lane_flush = lane_flush_q;

  // an abort stops the result port from loading further tallies, which the lanes then drop
  assign result_hold = cmd_abort | aborting_q;
  assign pass_start = pass_start_q;
  assign aborted = aborted_q;
  assign idle = state_q == IDLE;

  // extrapolator end, kept until control takes it
  logic extrap_take;

  assign extrap_take = (state_q == EXTRAP) & extrap_pending_q & ~stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      extrap_pending_q <= 1'b0;
    end else if (extrap_done) begin
      extrap_pending_q <= 1'b1;
    end else if (extrap_take) begin
      extrap_pending_q <= 1'b0;
    end
  end

  // lane start and step decisions
  logic [4:0] last_step;
  logic [4:0] stride;
  logic [8:0] max_passes;
  logic [NUM_LANES-1:0][4:0] start_step;
  logic [NUM_LANES-1:0] start_done;
  logic [NUM_LANES-1:0][8:0] passes_next;
  logic [NUM_LANES-1:0] move;
  logic [NUM_LANES-1:0] fails_enough_q;
  logic [NUM_LANES-1:0] passes_full_q;
  logic [NUM_LANES-1:0][4:0] step_next_q;
  logic [NUM_LANES-1:0] done_next_q;
  logic [NUM_LANES-1:0] active_next;
  logic any_start;
  logic any_next;

  assign last_step = {1'b0, cfg.last_step};
  assign stride = (cfg.step_stride == '0) ? 5'd16 : {1'b0, cfg.step_stride};
  assign max_passes = (cfg.max_passes == '0) ? 9'd1 : {1'b0, cfg.max_passes};

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_decide
    assign start_step[lane] = {1'b0, cfg.start_step} + 5'(lane);
    assign start_done[lane] = start_step[lane] > last_step;
    assign passes_next[lane] = {1'b0, passes_q[lane]} + 9'd1;
    assign move[lane] = fails_enough_q[lane] | passes_full_q[lane];
    assign active_next[lane] = active_q[lane] & ~(move[lane] & done_next_q[lane]);
  end

  assign any_start = ~&start_done;
  assign any_next = |active_next;

  // campaign sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      aborted_q <= 1'b0;
      capture_start_q <= 1'b0;
      capture_abort_q <= 1'b0;
      campaign_start_q <= 1'b0;
      extrap_start_q <= 1'b0;
      seed_load_q <= 1'b0;
      lane_flush_q <= 1'b0;
      pass_start_q <= 1'b0;
      stop_count_q <= '0;
    end else if (!stall) begin
      capture_start_q <= 1'b0;
      capture_abort_q <= 1'b0;
      campaign_start_q <= 1'b0;
      extrap_start_q <= 1'b0;
      seed_load_q <= 1'b0;
      lane_flush_q <= 1'b0;
      pass_start_q <= 1'b0;

      if (state_q != IDLE && cmd_abort) begin
        aborted_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (command && cmd_abort) begin
            aborted_q <= 1'b1;
          end else if (cmd_capture) begin
            aborted_q <= 1'b0;
            capture_start_q <= 1'b1;
            state_q <= CAPTURE;
          end else if (cmd_campaign) begin
            aborted_q <= 1'b0;
            campaign_start_q <= 1'b1;
            state_q <= CLEAR;
          end
        end

        CAPTURE: begin
          if (cmd_abort) begin
            capture_abort_q <= 1'b1;
          end
          if (capture_end) begin
            state_q <= IDLE;
          end
        end

        CLEAR: begin
          if (clear_end) begin
            if (aborted_q || cmd_abort) begin
              stop_count_q <= '0;
              state_q <= STOP;
            end else if (any_start) begin
              seed_load_q <= 1'b1;
              pass_start_q <= 1'b1;
              state_q <= PASS;
            end else begin
              seed_load_q <= 1'b1;
              extrap_start_q <= 1'b1;
              state_q <= EXTRAP;
            end
          end
        end

        PASS: begin
          if (cmd_abort) begin
            capture_abort_q <= 1'b1;
            stop_count_q <= '0;
            state_q <= STOP;
          end else if (all_seen) begin
            if (any_next) begin
              pass_start_q <= 1'b1;
            end else begin
              extrap_start_q <= 1'b1;
              state_q <= EXTRAP;
            end
          end
        end

        EXTRAP: begin
          if (extrap_pending_q) begin
            state_q <= DRAIN;
          end
        end

        // let the broadcast pipeline empty into the lanes before they drop their state
        STOP: begin
          stop_count_q <= stop_count_q + 2'd1;
          if (stop_count_q == 2'd3) begin
            lane_flush_q <= 1'b1;
            state_q <= DRAIN;
          end
        end

        DRAIN: begin
          if (result_empty) begin
            state_q <= IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aborting_q <= 1'b0;
    end else if (!stall) begin
      if (state_q == IDLE) begin
        aborting_q <= 1'b0;
      end else if (cmd_abort && (state_q == CLEAR || state_q == PASS)) begin
        aborting_q <= 1'b1;
      end
    end
  end

  // one more failure reaches the target when the count is at least target - 1
  logic [15:0] target_less_q;
  logic target_none_q;

  always_ff @(posedge clk) begin
    target_less_q <= cfg.target_fails - 16'd1;
    target_none_q <= cfg.target_fails == '0;
  end

  // lane state
  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
      done_q <= '0;
      active_q <= '0;
      passes_q <= '0;
      fails_q <= '0;
      fails_enough_q <= '0;
      seen_q <= '0;
    end else if (!stall) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (state_q == PASS) begin
          if (lane_pass_done[lane]) begin
            seen_q[lane] <= 1'b1;
          end
          if (active_q[lane] && lane_fail[lane] && fails_q[lane] != 16'hFFFF) begin
            fails_q[lane] <= fails_q[lane] + 16'd1;
            fails_enough_q[lane] <= target_none_q | (fails_q[lane] >= target_less_q);
          end
        end

        if (state_q == CLEAR && clear_end && !aborted_q && !cmd_abort) begin
          step_q[lane] <= start_step[lane];
          done_q[lane] <= start_done[lane];
          active_q[lane] <= ~start_done[lane];
          passes_q[lane] <= '0;
          fails_q[lane] <= '0;
          fails_enough_q[lane] <= target_none_q;
          seen_q[lane] <= 1'b0;
        end else if (state_q == PASS && cmd_abort) begin
          active_q[lane] <= 1'b0;
          seen_q[lane] <= 1'b0;
        end else if (state_q == PASS && all_seen) begin
          seen_q[lane] <= 1'b0;
          if (active_q[lane]) begin
            if (move[lane]) begin
              step_q[lane] <= step_next_q[lane];
              done_q[lane] <= done_next_q[lane];
              active_q[lane] <= ~done_next_q[lane];
              passes_q[lane] <= '0;
              fails_q[lane] <= '0;
              fails_enough_q[lane] <= target_none_q;
            end else begin
              passes_q[lane] <= passes_next[lane][7:0];
            end
          end
        end
      end
    end
  end

  // the decision terms that do not depend on the pass's failures are flopped every cycle,
  // because their inputs change only at a decision, a whole pass before the next one
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        passes_full_q[lane] <= passes_next[lane] >= max_passes;
        step_next_q[lane] <= step_q[lane] + stride;
        done_next_q[lane] <= (step_q[lane] + stride) > last_step;
      end
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_status
    assign lane_step[lane] = step_q[lane][3:0];
  end

  assign lane_active = active_q;
  assign lane_done = done_q;
  assign lane_passes = passes_q;
  assign lane_fails = fails_q;

  // pass length and turnaround, in enabled cycles
  logic [19:0] pass_timer_q;
  logic [15:0] turn_timer_q;
  logic turn_running_q;
  logic [31:0] pass_count_q;
  logic [19:0] pass_cycles_q;
  logic [15:0] turnaround_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_timer_q <= '0;
      turn_timer_q <= '0;
      turn_running_q <= 1'b0;
      pass_count_q <= '0;
      pass_cycles_q <= '0;
      turnaround_q <= '0;
    end else if (!stall) begin
      if (campaign_start_q) begin
        pass_count_q <= '0;
        pass_cycles_q <= '0;
        turnaround_q <= '0;
      end else if (pass_start_q) begin
        pass_count_q <= pass_count_q + 32'd1;
        if (pass_count_q != '0) begin
          pass_cycles_q <= pass_timer_q;
        end
      end

      if (pass_start_q) begin
        pass_timer_q <= 20'd1;
      end else if (state_q == PASS) begin
        pass_timer_q <= pass_timer_q + 20'd1;
      end

      if (state_q == IDLE) begin
        turn_running_q <= 1'b0;
      end else if (pass_last_out) begin
        turn_running_q <= 1'b1;
        turn_timer_q <= 16'd1;
      end else if (turn_running_q) begin
        turn_timer_q <= turn_timer_q + 16'd1;
        if (pass_first_in) begin
          turn_running_q <= 1'b0;
          turnaround_q <= turn_timer_q;
        end
      end
    end
  end

  assign pass_count = pass_count_q;
  assign pass_cycles = {12'd0, pass_cycles_q};
  assign turnaround_cycles = {16'd0, turnaround_q};

endmodule
