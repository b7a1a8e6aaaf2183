module vber_lf16_scale (
  input  logic        divide,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] result
);

  // product and quotient by exponent-field arithmetic
  logic        a_zero;
  logic        b_zero;
  logic        sign;
  logic [16:0] product_field;
  logic [16:0] quotient_field;
  logic [16:0] field;

  assign a_zero = (a[14:7] == 8'd0);
  assign b_zero = (b[14:7] == 8'd0);
  assign sign = a[15] ^ b[15];
  assign product_field = {2'b00, a[14:0]} + {2'b00, b[14:0]} - 17'h03F78;
  assign quotient_field = {2'b00, a[14:0]} - {2'b00, b[14:0]} + 17'h03F78;
  assign field = divide ? quotient_field : product_field;

  always_comb begin
    if (a_zero || (!divide && b_zero)) begin
      result = 16'h0000;
    end else if (b_zero) begin
      result = {sign, 15'h7FFF};
    end else if (field[16] || (field[15:7] == 9'd0)) begin
      result = 16'h0000;
    end else if (field[15]) begin
      result = {sign, 15'h7FFF};
    end else begin
      result = {sign, field[14:0]};
    end
  end

endmodule
