// Scale times reciprocal, exact and unnormalized, for the single multiply that follows the width
module trs_grad_scale_recip (
  input  logic [15:0] scale,
  input  logic [14:0] reciprocal,
  output logic [15:0] product,
  output logic [8:0]  exponent,
  output logic        scale_zero,
  output logic        scale_infinite,
  output logic        recip_zero,
  output logic        recip_infinite
);

  logic [7:0] scale_exponent;
  logic [7:0] recip_exponent;
  logic [7:0] scale_significand;
  logic [7:0] recip_significand;

  assign scale_exponent = scale[14:7];
  assign recip_exponent = reciprocal[14:7];
  assign scale_significand = {1'b1, scale[6:0]};
  assign recip_significand = {1'b1, reciprocal[6:0]};
  assign scale_zero = scale_exponent == 8'd0;
  assign scale_infinite = scale_exponent == 8'hff;
  assign recip_zero = recip_exponent == 8'd0;
  assign recip_infinite = recip_exponent == 8'hff;

  // A zero or infinite reciprocal passes the scale alone (times 1.0), so that the next product is exactly
  // width times scale and its range decides between NaN and a signed zero or infinity.
  always_comb begin
    if (recip_zero | recip_infinite) begin
      product = {1'b0, scale_significand, 7'd0};
      exponent = {1'b0, scale_exponent} + 9'd127;
    end else begin
      product = scale_significand * recip_significand;
      exponent = {1'b0, scale_exponent} + {1'b0, recip_exponent};
    end
  end

endmodule
