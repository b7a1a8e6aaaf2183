module vber_extrap #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic        done,
  input  logic [3:0]  fail_bin,
  input  logic [15:0] min_codewords,
  input  logic [3:0]  target_step,
  output logic        read_req,
  output logic [2:0]  read_lane,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        fit_valid,
  output logic [15:0] fit_slope,
  output logic [15:0] fit_intercept,
  output logic [15:0] fit_prediction,
  output logic [4:0]  fit_steps
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_STEP,
    STATE_READ,
    STATE_DRAIN,
    STATE_RUN,
    STATE_NEXT
  } state_t;

  typedef enum logic [2:0] {
    UNIT_INT,
    UNIT_LOG,
    UNIT_ADD,
    UNIT_MUL,
    UNIT_DIV
  } unit_t;

  typedef enum logic [2:0] {
    SOURCE_FAILS,
    SOURCE_TOTAL,
    SOURCE_WEIGHT,
    SOURCE_SPREAD,
    SOURCE_COUNT,
    SOURCE_TARGET,
    SOURCE_SUM
  } source_t;

  typedef enum logic [2:0] {
    OPERAND_X,
    OPERAND_Y,
    OPERAND_NUM,
    OPERAND_SD,
    OPERAND_REFERENCE,
    OPERAND_SLOPE
  } operand_t;

  typedef enum logic [2:0] {
    TARGET_X,
    TARGET_Y,
    TARGET_NUM,
    TARGET_SD,
    TARGET_SLOPE,
    TARGET_PREDICTION,
    TARGET_INTERCEPT
  } target_t;

  localparam logic [4:0] PC_STEP_LAST = 5'd9;
  localparam logic [4:0] PC_FINAL_FIRST = 5'd10;
  localparam logic [4:0] PC_FINAL_LAST = 5'd22;
  localparam logic [2:0] LANE_LAST = 3'(NUM_LANES - 1);

  // the start pulse is registered once, since it clears most of the unit
  logic        run_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_start <= 1'b0;
    end else begin
      run_start <= start;
    end
  end

  state_t      state;
  logic        fitting;
  logic [3:0]  step;
  logic [15:0] usable_steps;
  logic [4:0]  count;
  logic [6:0]  step_sum;
  logic [9:0]  weight;
  logic [9:0]  target_weight;
  logic [12:0] prefix;
  logic [12:0] spread;
  logic        reference_set;
  logic [4:0]  pc;
  logic        issued;

  // histogram reads
  logic [3:0]  read_bin;
  logic [2:0]  read_lane_index;
  logic        request_fail;
  logic [4:0]  pipe_valid;
  logic [4:0]  pipe_fail;
  logic [31:0] read_word;
  logic [11:0] word_high;
  logic [19:0] total_low;
  logic [18:0] total_high;
  logic        total_carry;
  logic [19:0] fails_low;
  logic [18:0] fails_high;
  logic        fails_carry;
  logic [38:0] total;
  logic [38:0] fails;
  logic        read_last;
  logic        drained;
  logic        settled;
  logic        usable;

  assign read_last = (read_bin == 4'd15) && (read_lane_index == LANE_LAST);
  assign drained = !read_req && (pipe_valid == 5'd0);

  // the step is decided one cycle after the last sum, from a registered compare
  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 1'b0;
    end else begin
      settled <= drained;
    end
  end

  always_ff @(posedge clk) begin
    usable <= ((total[38:16] != 23'd0) || (total[15:0] >= min_codewords)) && (fails != 39'd0);
  end

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      read_req <= 1'b0;
    end else begin
      read_req <= (state == STATE_READ);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_addr <= 8'd0;
      read_lane <= 3'd0;
    end else if (state == STATE_READ) begin
      read_addr <= {step, read_bin};
      read_lane <= read_lane_index;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_READ) begin
      request_fail <= (read_bin >= fail_bin);
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_STEP) begin
      read_bin <= 4'd0;
      read_lane_index <= 3'd0;
    end else if (state == STATE_READ) begin
      if (read_lane_index == LANE_LAST) begin
        read_lane_index <= 3'd0;
        read_bin <= read_bin + 4'd1;
      end else begin
        read_lane_index <= read_lane_index + 3'd1;
      end
    end
  end

  // read data arrives three cycles after the request and is registered before the sums,
  // because it comes from the histogram SRAMs at the far end of the lanes
  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      pipe_valid <= 5'd0;
    end else begin
      pipe_valid <= {pipe_valid[3:0], read_req};
    end
  end

  always_ff @(posedge clk) begin
    pipe_fail <= {pipe_fail[3:0], request_fail};
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[2]) begin
      read_word <= read_data;
    end
  end

  // the sums are split at bit 20, the upper half adding the carry a cycle later
  always_ff @(posedge clk) begin
    if (state == STATE_STEP) begin
      total_low <= 20'd0;
      total_carry <= 1'b0;
      fails_low <= 20'd0;
      fails_carry <= 1'b0;
    end else if (pipe_valid[3]) begin
      {total_carry, total_low} <= {1'b0, total_low} + {1'b0, read_word[19:0]};
      if (pipe_fail[3]) begin
        {fails_carry, fails_low} <= {1'b0, fails_low} + {1'b0, read_word[19:0]};
      end else begin
        fails_carry <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[3]) begin
      word_high <= read_word[31:20];
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_STEP) begin
      total_high <= 19'd0;
      fails_high <= 19'd0;
    end else if (pipe_valid[4]) begin
      total_high <= total_high + {7'd0, word_high} + {18'd0, total_carry};
      if (pipe_fail[4]) begin
        fails_high <= fails_high + {7'd0, word_high} + {18'd0, fails_carry};
      end
    end
  end

  assign total = {total_high, total_low};
  assign fails = {fails_high, fails_low};

  // program
  unit_t    unit;
  source_t  source;
  operand_t a_select;
  operand_t b_select;
  logic     b_negate;
  target_t  target;

  always_comb begin
    unit = UNIT_ADD;
    source = SOURCE_FAILS;
    a_select = OPERAND_X;
    b_select = OPERAND_X;
    b_negate = 1'b0;
    target = TARGET_X;
    case (pc)
      5'd0: begin
        unit = UNIT_INT;
        source = SOURCE_FAILS;
      end
      5'd1: begin
        unit = UNIT_LOG;
      end
      5'd2: begin
        unit = UNIT_INT;
        source = SOURCE_TOTAL;
        target = TARGET_Y;
      end
      5'd3: begin
        unit = UNIT_LOG;
        a_select = OPERAND_Y;
        target = TARGET_Y;
      end
      5'd4: begin
        b_select = OPERAND_Y;
        b_negate = 1'b1;
        target = TARGET_Y;
      end
      5'd5: begin
        a_select = OPERAND_Y;
        b_select = OPERAND_REFERENCE;
        b_negate = 1'b1;
        target = TARGET_Y;
      end
      5'd6: begin
        unit = UNIT_INT;
        source = SOURCE_WEIGHT;
      end
      5'd7: begin
        unit = UNIT_MUL;
        b_select = OPERAND_Y;
      end
      5'd8: begin
        a_select = OPERAND_NUM;
        target = TARGET_NUM;
      end
      5'd9: begin
        a_select = OPERAND_SD;
        b_select = OPERAND_Y;
        target = TARGET_SD;
      end
      5'd10: begin
        unit = UNIT_INT;
        source = SOURCE_SPREAD;
      end
      5'd11: begin
        unit = UNIT_DIV;
        a_select = OPERAND_NUM;
        target = TARGET_SLOPE;
      end
      5'd12: begin
        unit = UNIT_INT;
        source = SOURCE_COUNT;
        target = TARGET_Y;
      end
      5'd13: begin
        unit = UNIT_INT;
        source = SOURCE_TARGET;
      end
      5'd14: begin
        unit = UNIT_MUL;
        a_select = OPERAND_SLOPE;
      end
      5'd15: begin
        a_select = OPERAND_SD;
      end
      5'd16: begin
        unit = UNIT_DIV;
        b_select = OPERAND_Y;
      end
      5'd17: begin
        a_select = OPERAND_REFERENCE;
        target = TARGET_PREDICTION;
      end
      5'd18: begin
        unit = UNIT_INT;
        source = SOURCE_SUM;
      end
      5'd19: begin
        unit = UNIT_MUL;
        a_select = OPERAND_SLOPE;
      end
      5'd20: begin
        a_select = OPERAND_SD;
      end
      5'd21: begin
        unit = UNIT_DIV;
        b_select = OPERAND_Y;
      end
      5'd22: begin
        a_select = OPERAND_REFERENCE;
        target = TARGET_INTERCEPT;
      end
      default: begin
      end
    endcase
  end

  // operands
  logic [15:0] value_x;
  logic [15:0] value_y;
  logic [15:0] value_num;
  logic [15:0] value_sd;
  logic [15:0] value_reference;
  logic [15:0] a_operand;
  logic [15:0] b_selected;
  logic [15:0] b_operand;

  always_comb begin
    case (a_select)
      OPERAND_Y: a_operand = value_y;
      OPERAND_NUM: a_operand = value_num;
      OPERAND_SD: a_operand = value_sd;
      OPERAND_REFERENCE: a_operand = value_reference;
      OPERAND_SLOPE: a_operand = fit_slope;
      default: a_operand = value_x;
    endcase
  end

  always_comb begin
    case (b_select)
      OPERAND_Y: b_selected = value_y;
      OPERAND_REFERENCE: b_selected = value_reference;
      default: b_selected = value_x;
    endcase
  end

  // negation leaves zero as 0x0000
  assign b_operand = {b_selected[15] ^ (b_negate && (b_selected[14:7] != 8'd0)), b_selected[14:0]};

  // integer conversion and log2
  logic        norm_load;
  logic        norm_sign;
  logic [15:0] norm_field;
  logic [38:0] norm_magnitude;
  logic [7:0]  norm_exponent;
  logic        norm_done;
  logic [15:0] norm_result;
  logic [9:0]  weight_magnitude;
  logic [9:0]  target_magnitude;
  logic [7:0]  log_integer;

  assign weight_magnitude = weight[9] ? (10'd0 - weight) : weight;
  assign target_magnitude = target_weight[9] ? (10'd0 - target_weight) : target_weight;

  // log2 is only taken of converted counts, whose exponent is 127 to 165
  assign log_integer = a_operand[14:7] - 8'd127;

  always_comb begin
    norm_sign = 1'b0;
    norm_field = 16'd0;
    case (source)
      SOURCE_WEIGHT: begin
        norm_sign = weight[9];
        norm_field = {6'd0, weight_magnitude};
      end
      SOURCE_SPREAD: begin
        norm_field = {3'd0, spread};
      end
      SOURCE_COUNT: begin
        norm_field = {11'd0, count};
      end
      SOURCE_TARGET: begin
        norm_sign = target_weight[9];
        norm_field = {6'd0, target_magnitude};
      end
      SOURCE_SUM: begin
        norm_sign = 1'b1;
        norm_field = {9'd0, step_sum};
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (unit == UNIT_LOG) begin
      norm_magnitude = {3'd0, log_integer[5:0], a_operand[6:0], 23'd0};
      norm_exponent = 8'd135;
    end else if (source == SOURCE_FAILS) begin
      norm_magnitude = fails;
      norm_exponent = 8'd165;
    end else if (source == SOURCE_TOTAL) begin
      norm_magnitude = total;
      norm_exponent = 8'd165;
    end else begin
      norm_magnitude = {norm_field, 23'd0};
      norm_exponent = 8'd142;
    end
  end

  vber_lf16_norm u_norm (
    .clk(clk),
    .rst(rst),
    .load(norm_load),
    .load_sign(norm_sign),
    .load_magnitude(norm_magnitude),
    .load_exponent(norm_exponent),
    .done(norm_done),
    .result(norm_result)
  );

  // sum
  logic        add_start;
  logic        add_done;
  logic [15:0] add_result;

  vber_lf16_add u_add (
    .clk(clk),
    .rst(rst),
    .in_valid(add_start),
    .a(a_operand),
    .b(b_operand),
    .out_valid(add_done),
    .sum(add_result)
  );

  // product and quotient
  logic [15:0] scale_result;

  vber_lf16_scale u_scale (
    .divide(unit == UNIT_DIV),
    .a(a_operand),
    .b(b_operand),
    .result(scale_result)
  );

  // sequencing
  logic        survey_end;
  logic        fit_step_end;
  logic        running;
  logic        issue;
  logic        unit_done;
  logic        write;
  logic [15:0] write_value;
  logic        advance;

  assign survey_end = (state == STATE_NEXT) && !fitting && (step == 4'd15);
  assign fit_step_end = (state == STATE_NEXT) && fitting;
  assign running = (state == STATE_RUN);
  assign issue = running && !issued;
  assign norm_load = issue && ((unit == UNIT_INT) || (unit == UNIT_LOG));
  assign add_start = issue && (unit == UNIT_ADD);
  assign unit_done = (unit == UNIT_ADD) ? add_done : norm_done;
  assign write = issue ? ((unit == UNIT_MUL) || (unit == UNIT_DIV)) : (running && unit_done);
  assign advance = write;

  always_comb begin
    if ((unit == UNIT_MUL) || (unit == UNIT_DIV)) begin
      write_value = scale_result;
    end else if (unit == UNIT_ADD) begin
      write_value = add_result;
    end else begin
      write_value = norm_result;
    end
  end

  always_ff @(posedge clk) begin
    if (write && (target == TARGET_X)) begin
      value_x <= write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (write && (target == TARGET_Y)) begin
      value_y <= write_value;
    end
  end

  // the first usable step's y is the reference
  always_ff @(posedge clk) begin
    if (write && (pc == 5'd4) && !reference_set) begin
      value_reference <= write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (survey_end) begin
      value_num <= 16'h0000;
    end else if (write && (target == TARGET_NUM)) begin
      value_num <= write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (survey_end) begin
      value_sd <= 16'h0000;
    end else if (write && (target == TARGET_SD)) begin
      value_sd <= write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      fit_slope <= 16'h0000;
    end else if (write && (target == TARGET_SLOPE)) begin
      fit_slope <= write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      fit_prediction <= 16'h0000;
    end else if (write && (target == TARGET_PREDICTION)) begin
      fit_prediction <= write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      fit_intercept <= 16'h0000;
    end else if (write && (target == TARGET_INTERCEPT)) begin
      fit_intercept <= write_value;
    end
  end

  // control
  logic finish;

  assign finish = (survey_end && (count < 5'd2)) || (running && advance && (pc == PC_FINAL_LAST));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else if (run_start) begin
      state <= STATE_STEP;
    end else begin
      case (state)
        STATE_STEP: begin
          if (!fitting || usable_steps[step]) begin
            state <= STATE_READ;
          end else begin
            state <= STATE_NEXT;
          end
        end
        STATE_READ: begin
          if (read_last) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drained && settled) begin
            state <= fitting ? STATE_RUN : STATE_NEXT;
          end
        end
        STATE_RUN: begin
          if (finish) begin
            state <= STATE_IDLE;
          end else if (advance && (pc == PC_STEP_LAST)) begin
            state <= STATE_NEXT;
          end
        end
        STATE_NEXT: begin
          if (finish) begin
            state <= STATE_IDLE;
          end else if (fitting && (step == 4'd15)) begin
            state <= STATE_RUN;
          end else begin
            state <= STATE_STEP;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= finish && !run_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      fit_valid <= 1'b0;
    end else if (finish) begin
      fit_valid <= fitting;
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      pc <= 5'd0;
    end else if ((state == STATE_DRAIN) && drained && settled) begin
      pc <= 5'd0;
    end else if (fit_step_end && (step == 4'd15)) begin
      pc <= PC_FINAL_FIRST;
    end else if (advance) begin
      pc <= pc + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      issued <= 1'b0;
    end else if (issue) begin
      issued <= !write;
    end else if (write) begin
      issued <= 1'b0;
    end
  end

  // survey pass, then the fit pass over the usable steps
  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      fitting <= 1'b0;
      step <= 4'd0;
      usable_steps <= 16'd0;
      fit_steps <= 5'd0;
      step_sum <= 7'd0;
    end else if ((state == STATE_DRAIN) && drained && settled && !fitting && usable) begin
      usable_steps[step] <= 1'b1;
      fit_steps <= fit_steps + 5'd1;
      step_sum <= step_sum + {3'd0, step};
    end else if (state == STATE_NEXT) begin
      if (survey_end) begin
        fitting <= 1'b1;
      end
      step <= step + 4'd1;
    end
  end

  assign count = fit_steps;

  // exact integer sums: weight is n s - Sx at step s, and D is minus the sum over every step of
  // the prefix sum of the usable weights below it, which equals n sum(s^2) - Sx^2 because the
  // weights sum to zero
  logic [12:0] step_weight;

  assign step_weight = usable_steps[step] ? {{3{weight[9]}}, weight} : 13'd0;

  always_ff @(posedge clk) begin
    if (survey_end) begin
      weight <= 10'd0 - {3'd0, step_sum};
      prefix <= 13'd0;
      spread <= 13'd0;
    end else if (fit_step_end) begin
      prefix <= prefix + step_weight;
      spread <= spread - prefix;
      weight <= weight + {5'd0, count};
    end
  end

  always_ff @(posedge clk) begin
    if (fit_step_end && (step == target_step)) begin
      target_weight <= weight;
    end
  end

  always_ff @(posedge clk) begin
    if (survey_end) begin
      reference_set <= 1'b0;
    end else if (write && (pc == 5'd4)) begin
      reference_set <= 1'b1;
    end
  end

endmodule
