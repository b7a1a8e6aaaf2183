module vber_noise (
  input  logic clk,
  input  logic rst,
  input  logic stall,
  input  logic clear,
  input  logic seed_load,
  input  logic [31:0] seed,
  input  logic [7:0] amplitude,
  input  logic in_valid,
  input  logic [7:0] in_sample,
  input  logic in_ref,
  input  logic in_first,
  input  logic in_last,
  output logic out_valid,
  output logic [7:0] out_sample,
  output logic out_ref,
  output logic out_first,
  output logic out_last
);

  // generator step
  logic [31:0] state;
  logic [31:0] shift_a;
  logic [31:0] shift_b;
  logic [31:0] next_state;
  logic signed [9:0] byte_sum;

  always_comb begin
    shift_a = state ^ (state << 13);
    shift_b = shift_a ^ (shift_a >> 17);
    next_state = shift_b ^ (shift_b << 5);
    byte_sum = $signed(next_state[7:0]) + $signed(next_state[15:8]) + $signed(next_state[23:16]) + $signed(next_state[31:24]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= seed;
    end else if (!stall && seed_load) begin
      state <= seed;
    end else if (!stall && in_valid) begin
      state <= next_state;
    end
  end

  // stage 1: byte sum
  logic valid_1;
  logic ref_1;
  logic first_1;
  logic last_1;
  logic signed [7:0] sample_1;
  logic signed [9:0] sum_1;
  logic [7:0] amplitude_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else if (!stall) begin
      valid_1 <= in_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      amplitude_q <= amplitude;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && in_valid) begin
      sample_1 <= in_sample;
      sum_1 <= byte_sum;
      ref_1 <= in_ref;
      first_1 <= in_first;
      last_1 <= in_last;
    end
  end

  // stage 2: scaled noise
  logic valid_2;
  logic ref_2;
  logic first_2;
  logic last_2;
  logic signed [7:0] sample_2;
  logic signed [8:0] noise_2;
  logic signed [17:0] product;

  assign product = sum_1 * $signed({1'b0, amplitude_q});

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else if (!stall) begin
      valid_2 <= valid_1 && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && valid_1) begin
      sample_2 <= sample_1;
      noise_2 <= product[17:9];
      ref_2 <= ref_1;
      first_2 <= first_1;
      last_2 <= last_1;
    end
  end

  // stage 3: noisy sample
  logic signed [9:0] noisy;
  logic [7:0] clamped;

  always_comb begin
    noisy = sample_2 + noise_2;
    if (noisy > 10'sd127) begin
      clamped = 8'h7F;
    end else if (noisy < -10'sd128) begin
      clamped = 8'h80;
    end else begin
      clamped = noisy[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (!stall) begin
      out_valid <= valid_2 && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && valid_2) begin
      out_sample <= clamped;
      out_ref <= ref_2;
      out_first <= first_2;
      out_last <= last_2;
    end
  end

endmodule
