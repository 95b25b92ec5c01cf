// Cone product with the BF16 rounding of t and the spread angle folded in, and its exponent order against the width
module trs_grad_cone (
  input  logic [31:0] t,
  input  logic [15:0] spread,
  input  logic [4:0]  width_field,
  output logic [16:0] significand,
  output logic [7:0]  exponent_base,
  output logic [2:0]  underflow,
  output logic [2:0]  overflow,
  output logic [2:0]  cone_leads,
  output logic [2:0]  width_leads,
  output logic [4:0]  width_shift,
  output logic [4:0]  product_shift,
  output logic        sign,
  output logic        zero,
  output logic        infinite,
  output logic        nan
);

  logic [7:0] t_exponent;
  logic [7:0] t_significand;
  logic       t_up;
  logic       t_zero;
  logic       t_infinite;
  logic       t_nan;
  logic [4:0] spread_exponent;
  logic [7:0] spread_significand;
  logic       spread_up;
  logic       spread_zero;
  logic       spread_infinite;
  logic       spread_nan;
  logic signed [9:0] base;
  logic signed [9:0] lead;
  logic signed [9:0] trail;

  // t, truncated to BF16 with its round-up bit
  assign t_exponent = t[30:23];
  assign t_significand = {1'b1, t[22:16]};
  assign t_up = t[15] & (t[16] | (t[14:0] != 15'd0));
  assign t_zero = t_exponent == 8'd0;
  assign t_nan = (t_exponent == 8'hff) && (t[22:0] != 23'd0);

  // Rounding the largest finite t up gives infinity
  assign t_infinite = (t_exponent == 8'hff) | ((t[30:16] == 15'h7f7f) & t_up);

  // Spread angle, FP16 widened and truncated to BF16
  assign spread_exponent = spread[14:10];
  assign spread_significand = {1'b1, spread[9:3]};
  assign spread_up = spread[2] & (spread[3] | (spread[1:0] != 2'd0));
  assign spread_zero = spread_exponent == 5'd0;
  assign spread_infinite = spread_exponent == 5'd31;
  assign spread_nan = spread_infinite && (spread[9:0] != 10'd0);

  // (t + up) * (spread + up), as one sum so that the correction terms join the product's adder tree
  assign significand = 17'(t_significand) * 17'(spread_significand) + 17'(t_up ? spread_significand : 8'd0)
                     + 17'(spread_up ? t_significand : 8'd0) + 17'(t_up & spread_up);

  // The cone's FP32 exponent field is the base, plus one or two when the product carries
  assign base = $signed({2'd0, t_exponent}) + $signed({5'd0, spread_exponent}) - 10'sd15;
  assign exponent_base = base[7:0];

  for (genvar step = 0; step < 3; step++) begin : g_carry
    assign underflow[step] = base + 10'(step) <= 10'sd0;
    assign overflow[step] = base + 10'(step) >= 10'sd255;
  end

  // Exponent order against the cone width (field + 112) for every carry, so that the next stage only selects.
  // lead is the cone's lead for a carry of two, and trail, the width's lead over the raw product, holds for any carry.
  assign lead = base + 10'sd2 - $signed({5'd0, width_field}) - 10'sd112;
  assign trail = 10'sd1 - lead;

  for (genvar step = 0; step < 3; step++) begin : g_order
    assign cone_leads[step] = lead > 10'sd2 - 10'(step);
    assign width_leads[step] = lead < 10'sd2 - 10'(step);
  end

  assign width_shift = (lead > 10'sd31) ? 5'd31 : lead[4:0];
  assign product_shift = (trail > 10'sd31) ? 5'd31 : trail[4:0];

  assign sign = t[31] ^ spread[15];
  assign zero = t_zero | spread_zero;
  assign infinite = t_infinite | spread_infinite;
  assign nan = t_nan | spread_nan | (t_infinite & spread_zero) | (t_zero & spread_infinite);

endmodule
