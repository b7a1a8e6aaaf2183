module vber_lf16_add (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic        out_valid,
  output logic [15:0] sum
);

  // order the operands by magnitude
  logic        a_zero;
  logic        b_zero;
  logic [14:0] a_magnitude;
  logic [14:0] b_magnitude;
  logic        swap;
  logic [14:0] big_magnitude;
  logic [14:0] small_magnitude;
  logic        big_sign;
  logic        small_sign;
  logic [7:0]  exponent_difference;

  assign a_zero = (a[14:7] == 8'd0);
  assign b_zero = (b[14:7] == 8'd0);
  assign a_magnitude = a_zero ? 15'd0 : a[14:0];
  assign b_magnitude = b_zero ? 15'd0 : b[14:0];
  assign swap = (b_magnitude > a_magnitude);
  assign big_magnitude = swap ? b_magnitude : a_magnitude;
  assign small_magnitude = swap ? a_magnitude : b_magnitude;
  assign big_sign = swap ? b[15] : a[15];
  assign small_sign = swap ? a[15] : b[15];
  assign exponent_difference = big_magnitude[14:7] - small_magnitude[14:7];

  logic       stage1_valid;
  logic       stage1_sign;
  logic       stage1_subtract;
  logic [7:0] stage1_exponent;
  logic [7:0] stage1_big;
  logic [7:0] stage1_small;
  logic [3:0] stage1_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  // a shift of 10 or more leaves only the sticky bit, so clamping at 15 is exact
  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_sign <= big_sign;
      stage1_subtract <= big_sign ^ small_sign;
      stage1_exponent <= big_magnitude[14:7];
      stage1_big <= {big_magnitude != 15'd0, big_magnitude[6:0]};
      stage1_small <= {small_magnitude != 15'd0, small_magnitude[6:0]};
      stage1_shift <= (exponent_difference > 8'd15) ? 4'd15 : exponent_difference[3:0];
    end
  end

  // align, two guard bits and a sticky bit
  logic [24:0] aligned;
  logic        sticky;

  assign aligned = {stage1_small, 17'd0} >> stage1_shift;
  assign sticky = (aligned[14:0] != 15'd0);

  logic        stage2_valid;
  logic        stage2_sign;
  logic        stage2_subtract;
  logic [7:0]  stage2_exponent;
  logic [7:0]  stage2_big;
  logic [10:0] stage2_small;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_sign <= stage1_sign;
      stage2_subtract <= stage1_subtract;
      stage2_exponent <= stage1_exponent;
      stage2_big <= stage1_big;
      stage2_small <= {aligned[24:15], sticky};
    end
  end

  // exact sum or difference
  logic [11:0] big_extended;
  logic [11:0] small_extended;
  logic [11:0] total;

  assign big_extended = {1'b0, stage2_big, 3'b000};
  assign small_extended = {1'b0, stage2_small};
  assign total = stage2_subtract ? (big_extended - small_extended) : (big_extended + small_extended);

  logic        stage3_valid;
  logic        stage3_sign;
  logic [7:0]  stage3_exponent;
  logic [11:0] stage3_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_sign <= stage2_sign;
      stage3_exponent <= stage2_exponent;
      stage3_total <= total;
    end
  end

  // normalize and truncate
  logic [3:0]  leading_zeros;
  logic [11:0] normalized;
  logic [9:0]  result_exponent;
  logic [15:0] result;

  always_comb begin
    leading_zeros = 4'd12;
    for (int i = 0; i < 12; i++) begin
      if (stage3_total[i]) begin
        leading_zeros = 4'(11 - i);
      end
    end
  end

  assign normalized = stage3_total << leading_zeros;

  // ten bits hold -10 to 256 in two's complement
  assign result_exponent = {2'b00, stage3_exponent} + 10'd1 - {6'd0, leading_zeros};

  always_comb begin
    if (stage3_total == 12'd0) begin
      result = 16'h0000;
    end else if (result_exponent[9] || (result_exponent == 10'd0)) begin
      result = 16'h0000;
    end else if (result_exponent[8]) begin
      result = {stage3_sign, 15'h7FFF};
    end else begin
      result = {stage3_sign, result_exponent[7:0], normalized[10:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      sum <= result;
    end
  end

endmodule
