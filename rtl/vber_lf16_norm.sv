module vber_lf16_norm (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic        load_sign,
  input  logic [38:0] load_magnitude,
  input  logic [7:0]  load_exponent,
  output logic        done,
  output logic [15:0] result
);

  logic        busy;
  logic        sign;
  logic [38:0] magnitude;
  logic [7:0]  exponent;
  logic        zero;
  logic        finished;

  assign zero = (magnitude == 39'd0);
  assign finished = magnitude[38] || zero;
  assign done = busy && finished;
  assign result = zero ? 16'h0000 : {sign, exponent, magnitude[37:31]};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // one bit a cycle, the fraction below the leading one is cut off unrounded
  always_ff @(posedge clk) begin
    if (load) begin
      sign <= load_sign;
      magnitude <= load_magnitude;
      exponent <= load_exponent;
    end else if (busy && !finished) begin
      magnitude <= {magnitude[37:0], 1'b0};
      exponent <= exponent - 8'd1;
    end
  end

endmodule
