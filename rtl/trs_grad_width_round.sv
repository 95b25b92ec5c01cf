// Width at the hit: normalize the sum, round it to FP32 and that result to BF16
module trs_grad_width_round (
  input  logic [27:0] sum,
  input  logic [4:0]  leading_zeros,
  input  logic        big_sign,
  input  logic [7:0]  big_exponent,
  input  logic        zero_sign,
  input  logic        infinite,
  output logic [15:0] width_bf16
);

  logic [26:0] normalized;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [7:0]  exponent;
  logic        single_up;
  logic        low_ones;
  logic        low_zeros;
  logic        single_carry;
  logic        half_bit;
  logic        half_sticky;
  logic        bf16_up;
  logic        increment;
  logic [14:0] truncated;
  logic [14:0] incremented;
  logic [14:0] rounded;

  assign normalized = sum[26:0] << leading_zeros;

  // The sum of a cone product and an FP16 width never leaves the FP32 normal range, so the exponent is not checked
  always_comb begin
    if (sum[27]) begin
      significand = sum[27:4];
      guard = sum[3];
      sticky = sum[2:0] != 3'd0;
      exponent = big_exponent + 8'd1;
    end else begin
      significand = normalized[26:3];
      guard = normalized[2];
      sticky = normalized[1:0] != 2'd0;
      exponent = big_exponent - {3'd0, leading_zeros};
    end
  end

  // FP32 rounding, then BF16 rounding of that result, both decided from the unrounded bits
  assign single_up = guard & (sticky | significand[0]);
  assign low_ones = significand[14:0] == 15'h7fff;
  assign low_zeros = significand[14:0] == 15'd0;
  assign single_carry = single_up & low_ones & significand[15];
  assign half_bit = significand[15] ^ (single_up & low_ones);
  assign half_sticky = ~((low_zeros & ~single_up) | (low_ones & single_up));
  assign bf16_up = half_bit & (half_sticky | significand[16]);
  assign increment = single_carry | bf16_up;

  // Both results are formed while the rounding is decided, and the decision only selects
  assign truncated = {exponent, significand[22:16]};
  assign incremented = truncated + 15'd1;
  assign rounded = increment ? incremented : truncated;

  always_comb begin
    if (infinite) begin
      width_bf16 = {big_sign, 15'h7f80};
    end else if (sum == 28'd0) begin
      width_bf16 = {zero_sign, 15'd0};
    end else begin
      width_bf16 = {big_sign, rounded};
    end
  end

endmodule
