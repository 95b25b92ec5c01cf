// Gradient lane from its record to the BF16 width at the hit (G1 to G4), beside a copy whose adder has
// one stuck bit (count2[7] at 0, or count4[2][0] at 1 with COUNT4_MUTANT). The G1 to G3 registers are left out, so the check is combinational. A stage loads
// all of its registers together on its own gated clock, with no reset or enable on the data, so every
// sum that G3 takes was formed from one lane record.
module trs_grad_width_sum_formal (
  input  logic [31:0] t,
  input  logic [15:0] spread,
  input  logic [15:0] width,
  input  logic [15:0] free_significand,
  input  logic [26:0] free_window,
  input  logic        free_subtract,
  output logic        stuck_reach,
  output logic        stuck_used,
  output logic        zeros_differ,
  output logic        width_differ
);

  // G1: cone product and exponent order
  logic [16:0] cone_product;
  logic [7:0]  cone_exponent;
  logic [2:0]  cone_underflow;
  logic [2:0]  cone_overflow;
  logic [2:0]  cone_leads;
  logic [2:0]  width_leads;
  logic [4:0]  width_shift;
  logic [4:0]  product_shift;
  logic        cone_sign;
  logic        cone_zero;
  logic        cone_infinite;
  logic        cone_nan;

  trs_grad_cone u_cone (
    .t             (t),
    .spread        (spread),
    .width_field   (width[14:10]),
    .significand   (cone_product),
    .exponent_base (cone_exponent),
    .underflow     (cone_underflow),
    .overflow      (cone_overflow),
    .cone_leads    (cone_leads),
    .width_leads   (width_leads),
    .width_shift   (width_shift),
    .product_shift (product_shift),
    .sign          (cone_sign),
    .zero          (cone_zero),
    .infinite      (cone_infinite),
    .nan           (cone_nan)
  );

  // G2: ordered and aligned operands
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [15:0] big_significand;
  logic [26:0] small_window;
  logic        subtract;
  logic        zero_sign;
  logic        infinite;
  logic        align_nan;

  trs_grad_width_align u_align (
    .product         (cone_product),
    .exponent_base   (cone_exponent),
    .underflow       (cone_underflow),
    .overflow        (cone_overflow),
    .cone_leads      (cone_leads),
    .width_leads     (width_leads),
    .width_shift     (width_shift),
    .product_shift   (product_shift),
    .cone_sign       (cone_sign),
    .cone_zero       (cone_zero),
    .cone_infinite   (cone_infinite),
    .width           (width),
    .big_sign        (big_sign),
    .big_exponent    (big_exponent),
    .big_significand (big_significand),
    .small_window    (small_window),
    .subtract        (subtract),
    .zero_sign       (zero_sign),
    .infinite        (infinite),
    .nan             (align_nan)
  );

  // Adder operands
  logic [15:0] operand_significand;
  logic [26:0] operand_window;
  logic        operand_subtract;

`ifdef FREE_OPERANDS
  assign operand_significand = free_significand;
  assign operand_window = free_window;
  assign operand_subtract = free_subtract;
`else
  assign operand_significand = big_significand;
  assign operand_window = small_window;
  assign operand_subtract = subtract;
`endif

  // G3: sum and leading zeros, as built and with the stuck bit
  logic [27:0] sum;
  logic [4:0]  leading_zeros;
  logic [27:0] stuck_sum;
  logic [4:0]  stuck_leading_zeros;

  trs_grad_width_sum u_sum (
    .big_significand (operand_significand),
    .small_window    (operand_window),
    .subtract        (operand_subtract),
    .sum             (sum),
    .leading_zeros   (leading_zeros)
  );

  trs_grad_width_sum_stuck u_stuck_sum (
    .big_significand (operand_significand),
    .small_window    (operand_window),
    .subtract        (operand_subtract),
    .sum             (stuck_sum),
    .leading_zeros   (stuck_leading_zeros)
  );

  // G4: width at the hit from each adder
  logic [15:0] width_bf16;
  logic [15:0] stuck_width_bf16;

  trs_grad_width_round u_round (
    .sum           (sum),
    .leading_zeros (leading_zeros),
    .big_sign      (big_sign),
    .big_exponent  (big_exponent),
    .zero_sign     (zero_sign),
    .infinite      (infinite),
    .width_bf16    (width_bf16)
  );

  trs_grad_width_round u_stuck_round (
    .sum           (stuck_sum),
    .leading_zeros (stuck_leading_zeros),
    .big_sign      (big_sign),
    .big_exponent  (big_exponent),
    .zero_sign     (zero_sign),
    .infinite      (infinite),
    .width_bf16    (stuck_width_bf16)
  );

`ifdef COUNT4_MUTANT
  // count8[1] takes count4[2] with the sum's leading one at sum[6] or sum[4]
  assign stuck_reach = (sum[26:7] == 20'd0) && (sum[6] || (sum[5] == 1'b0 && sum[4]));
`else
  // Field 7 leads with only sum[9] set
  assign stuck_reach = (sum[26:10] == 17'd0) && sum[9];
`endif

  // The rounding reads leading_zeros only when the sum has no carry out
  assign stuck_used = stuck_reach && !sum[27];

  assign zeros_differ = leading_zeros != stuck_leading_zeros;
  assign width_differ = width_bf16 != stuck_width_bf16;

endmodule
