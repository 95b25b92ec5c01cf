// Gradient result: classify, normalize and round to FP16 with results below the normal range flushed
module trs_grad_result (
  input  logic [23:0] product,
  input  logic [9:0]  exponent,
  input  logic        sign,
  input  logic        width_zero,
  input  logic        width_infinite,
  input  logic        scale_zero,
  input  logic        scale_infinite,
  input  logic        recip_zero,
  input  logic        recip_infinite,
  input  logic        nan_in,
  output logic [15:0] gradient
);

  logic [23:0] normalized;
  logic signed [10:0] half_exponent;
  logic        round_up;
  logic [10:0] fraction;
  logic signed [10:0] rounded_exponent;
  logic signed [10:0] partial_exponent;
  logic        partial_underflow;
  logic        partial_overflow;
  logic        partial_nan;
  logic        partial_zero;
  logic        partial_infinite;
  logic        nan;

  // The product is width times scale times reciprocal, between 2^21 and 2^24 times 2^(exponent - 402)
  always_comb begin
    if (product[23]) begin
      normalized = product;
      half_exponent = $signed({1'b0, exponent}) - 11'sd364;
    end else if (product[22]) begin
      normalized = {product[22:0], 1'b0};
      half_exponent = $signed({1'b0, exponent}) - 11'sd365;
    end else begin
      normalized = {product[21:0], 2'd0};
      half_exponent = $signed({1'b0, exponent}) - 11'sd366;
    end
  end

  // Round to 10 fraction bits; a carry raises the exponent before the range checks
  assign round_up = normalized[12] & (normalized[13] | (normalized[11:0] != 12'd0));
  assign fraction = {1'b0, normalized[22:13]} + {10'd0, round_up};
  assign rounded_exponent = half_exponent + {10'd0, fraction[10]};

  // Width times scale on its own, for a zero or infinite reciprocal (its FP32 exponent field)
  assign partial_exponent = $signed({1'b0, exponent}) - 11'sd254 + {10'd0, product[22]};
  assign partial_underflow = partial_exponent <= 11'sd0;
  assign partial_overflow = partial_exponent >= 11'sd255;
  assign partial_nan = (width_infinite & scale_zero) | (width_zero & scale_infinite);
  assign partial_zero = width_zero | scale_zero | partial_underflow;
  assign partial_infinite = width_infinite | scale_infinite | partial_overflow;
  assign nan = nan_in | partial_nan | (recip_infinite & partial_zero) | (recip_zero & partial_infinite);

  always_comb begin
    if (nan) begin
      gradient = 16'h7e00;
    end else if (recip_infinite | width_infinite | scale_infinite) begin
      gradient = {sign, 15'h7c00};
    end else if (recip_zero | width_zero | scale_zero) begin
      gradient = {sign, 15'd0};
    end else if (rounded_exponent <= 11'sd0) begin
      gradient = {sign, 15'd0};
    end else if (rounded_exponent >= 11'sd31) begin
      gradient = {sign, 15'h7c00};
    end else begin
      gradient = {sign, rounded_exponent[4:0], fraction[9:0]};
    end
  end

endmodule
