// Gradient lane: six stages from a lane record to its FP16 gradient, bit-exact with the model.
// G1 forms the cone product t * spread with the BF16 rounding of both folded in, orders its exponent against the
// cone width for each possible carry, rounds the scale and looks up the reciprocal of |n.d|. G2 normalizes the
// product and aligns it with the cone width, G3 adds, and G4 rounds the width at the hit to BF16. Scale times
// reciprocal is formed exactly in G2, so G5 needs a single multiply by the width and G6 rounds to FP16.
// The sideband moves alongside, and every stage holds while advance is low.
module trs_grad_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic        in_eow,
  input  logic [199:0] in_lane,
  output logic        next_valid,
  output logic [15:0] next_handle,
  output logic        out_valid,
  output logic        out_eow,
  output logic [2:0]  out_warp,
  output logic [4:0]  out_lane,
  output logic [15:0] out_handle,
  output logic [31:0] out_u,
  output logic [31:0] out_v,
  output logic [15:0] out_grad
);

  import trs_pkg::*;

  localparam int STAGES = 6;

  // Stage valids and clocks
  logic [STAGES:0] valid;
  logic [STAGES:1] stage_clk;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[STAGES:1] <= '0;
    end else if (advance) begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_clock
    trs_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Sideband, as {eow, v, u, handle, lane, warp}
  localparam int SIDEBAND_BITS = 89;

  logic [SIDEBAND_BITS-1:0] in_sideband;

  assign in_sideband = {in_eow, in_lane[LANE_V +: 32], in_lane[LANE_U +: 32], in_lane[LANE_HANDLE +: 16], in_lane[LANE_NUMBER +: 5], in_lane[LANE_WARP +: 3]};

  // G1: cone product, exponent order, scale and reciprocal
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
  logic [15:0] scale_bf16;
  logic        scale_nan;
  logic [15:0] recip_bf16;
  logic        recip_nan;
  logic        width_nan;

  trs_grad_cone u_cone (
    .t             (in_lane[LANE_T +: 32]),
    .spread        (in_lane[LANE_SPREAD +: 16]),
    .width_field   (in_lane[LANE_WIDTH+10 +: 5]),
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

  trs_fp_bf16_round u_scale_round (
    .single (in_lane[LANE_SCALE +: 32]),
    .bf16   (scale_bf16),
    .nan    (scale_nan)
  );

  trs_grad_recip u_recip (
    .ndotd      (in_lane[LANE_NDOTD +: 16]),
    .reciprocal (recip_bf16),
    .nan        (recip_nan)
  );

  assign width_nan = (in_lane[LANE_WIDTH+10 +: 5] == 5'd31) && (in_lane[LANE_WIDTH +: 10] != 10'd0);

  logic [SIDEBAND_BITS-1:0] g1_sideband;
  logic [16:0] g1_cone_product;
  logic [7:0]  g1_cone_exponent;
  logic [2:0]  g1_cone_underflow;
  logic [2:0]  g1_cone_overflow;
  logic [2:0]  g1_cone_leads;
  logic [2:0]  g1_width_leads;
  logic [4:0]  g1_width_shift;
  logic [4:0]  g1_product_shift;
  logic        g1_cone_sign;
  logic        g1_cone_zero;
  logic        g1_cone_infinite;
  logic [15:0] g1_width;
  logic [15:0] g1_scale;
  logic [14:0] g1_recip;
  logic        g1_nan;

  always_ff @(posedge stage_clk[1]) begin
    g1_sideband <= in_sideband;
    g1_cone_product <= cone_product;
    g1_cone_exponent <= cone_exponent;
    g1_cone_underflow <= cone_underflow;
    g1_cone_overflow <= cone_overflow;
    g1_cone_leads <= cone_leads;
    g1_width_leads <= width_leads;
    g1_width_shift <= width_shift;
    g1_product_shift <= product_shift;
    g1_cone_sign <= cone_sign;
    g1_cone_zero <= cone_zero;
    g1_cone_infinite <= cone_infinite;
    g1_width <= in_lane[LANE_WIDTH +: 16];
    g1_scale <= scale_bf16;
    g1_recip <= recip_bf16[14:0];
    g1_nan <= cone_nan | scale_nan | recip_nan | width_nan;
  end

  // G2: cone product aligned against the cone width, scale times reciprocal
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [15:0] big_significand;
  logic [26:0] small_window;
  logic        subtract;
  logic        zero_sign;
  logic        infinite;
  logic        align_nan;
  logic [15:0] scale_recip;
  logic [8:0]  scale_recip_exponent;
  logic        scale_zero;
  logic        scale_infinite;
  logic        recip_zero;
  logic        recip_infinite;

  trs_grad_width_align u_align (
    .product         (g1_cone_product),
    .exponent_base   (g1_cone_exponent),
    .underflow       (g1_cone_underflow),
    .overflow        (g1_cone_overflow),
    .cone_leads      (g1_cone_leads),
    .width_leads     (g1_width_leads),
    .width_shift     (g1_width_shift),
    .product_shift   (g1_product_shift),
    .cone_sign       (g1_cone_sign),
    .cone_zero       (g1_cone_zero),
    .cone_infinite   (g1_cone_infinite),
    .width           (g1_width),
    .big_sign        (big_sign),
    .big_exponent    (big_exponent),
    .big_significand (big_significand),
    .small_window    (small_window),
    .subtract        (subtract),
    .zero_sign       (zero_sign),
    .infinite        (infinite),
    .nan             (align_nan)
  );

  trs_grad_scale_recip u_scale_recip (
    .scale          (g1_scale),
    .reciprocal     (g1_recip),
    .product        (scale_recip),
    .exponent       (scale_recip_exponent),
    .scale_zero     (scale_zero),
    .scale_infinite (scale_infinite),
    .recip_zero     (recip_zero),
    .recip_infinite (recip_infinite)
  );

  logic [SIDEBAND_BITS-1:0] g2_sideband;
  logic        g2_big_sign;
  logic [7:0]  g2_big_exponent;
  logic [15:0] g2_big_significand;
  logic [26:0] g2_small_window;
  logic        g2_subtract;
  logic        g2_zero_sign;
  logic        g2_infinite;
  logic        g2_scale_sign;
  logic [15:0] g2_scale_recip;
  logic [8:0]  g2_scale_recip_exponent;
  logic [3:0]  g2_scale_recip_class;
  logic        g2_nan;

  always_ff @(posedge stage_clk[2]) begin
    g2_sideband <= g1_sideband;
    g2_big_sign <= big_sign;
    g2_big_exponent <= big_exponent;
    g2_big_significand <= big_significand;
    g2_small_window <= small_window;
    g2_subtract <= subtract;
    g2_zero_sign <= zero_sign;
    g2_infinite <= infinite;
    g2_scale_sign <= g1_scale[15];
    g2_scale_recip <= scale_recip;
    g2_scale_recip_exponent <= scale_recip_exponent;
    g2_scale_recip_class <= {scale_zero, scale_infinite, recip_zero, recip_infinite};
    g2_nan <= g1_nan | align_nan;
  end

  // G3: sum and its leading zeros
  logic [27:0] width_sum;
  logic [4:0]  leading_zeros;

  trs_grad_width_sum u_sum (
    .big_significand (g2_big_significand),
    .small_window    (g2_small_window),
    .subtract        (g2_subtract),
    .sum             (width_sum),
    .leading_zeros   (leading_zeros)
  );

  logic [SIDEBAND_BITS-1:0] g3_sideband;
  logic [27:0] g3_sum;
  logic [4:0]  g3_leading_zeros;
  logic        g3_big_sign;
  logic [7:0]  g3_big_exponent;
  logic        g3_zero_sign;
  logic        g3_infinite;
  logic        g3_scale_sign;
  logic [15:0] g3_scale_recip;
  logic [8:0]  g3_scale_recip_exponent;
  logic [3:0]  g3_scale_recip_class;
  logic        g3_nan;

  always_ff @(posedge stage_clk[3]) begin
    g3_sideband <= g2_sideband;
    g3_sum <= width_sum;
    g3_leading_zeros <= leading_zeros;
    g3_big_sign <= g2_big_sign;
    g3_big_exponent <= g2_big_exponent;
    g3_zero_sign <= g2_zero_sign;
    g3_infinite <= g2_infinite;
    g3_scale_sign <= g2_scale_sign;
    g3_scale_recip <= g2_scale_recip;
    g3_scale_recip_exponent <= g2_scale_recip_exponent;
    g3_scale_recip_class <= g2_scale_recip_class;
    g3_nan <= g2_nan;
  end

  // G4: width at the hit in BF16
  logic [15:0] width_bf16;

  trs_grad_width_round u_round (
    .sum           (g3_sum),
    .leading_zeros (g3_leading_zeros),
    .big_sign      (g3_big_sign),
    .big_exponent  (g3_big_exponent),
    .zero_sign     (g3_zero_sign),
    .infinite      (g3_infinite),
    .width_bf16    (width_bf16)
  );

  logic [SIDEBAND_BITS-1:0] g4_sideband;
  logic [15:0] g4_width;
  logic        g4_scale_sign;
  logic [15:0] g4_scale_recip;
  logic [8:0]  g4_scale_recip_exponent;
  logic [3:0]  g4_scale_recip_class;
  logic        g4_nan;

  always_ff @(posedge stage_clk[4]) begin
    g4_sideband <= g3_sideband;
    g4_width <= width_bf16;
    g4_scale_sign <= g3_scale_sign;
    g4_scale_recip <= g3_scale_recip;
    g4_scale_recip_exponent <= g3_scale_recip_exponent;
    g4_scale_recip_class <= g3_scale_recip_class;
    g4_nan <= g3_nan;
  end

  // G5: width times scale times reciprocal
  logic [7:0]  width_exponent;
  logic [23:0] gradient_product;
  logic [9:0]  gradient_exponent;

  assign width_exponent = g4_width[14:7];
  assign gradient_product = {1'b1, g4_width[6:0]} * g4_scale_recip;
  assign gradient_exponent = {2'd0, width_exponent} + {1'b0, g4_scale_recip_exponent};

  logic [SIDEBAND_BITS-1:0] g5_sideband;
  logic [23:0] g5_product;
  logic [9:0]  g5_exponent;
  logic        g5_sign;
  logic [5:0]  g5_class;
  logic        g5_nan;

  always_ff @(posedge stage_clk[5]) begin
    g5_sideband <= g4_sideband;
    g5_product <= gradient_product;
    g5_exponent <= gradient_exponent;
    g5_sign <= g4_width[15] ^ g4_scale_sign;
    g5_class <= {width_exponent == 8'd0, width_exponent == 8'hff, g4_scale_recip_class};
    g5_nan <= g4_nan;
  end

  // G6: FP16 gradient
  logic [15:0] gradient;

  trs_grad_result u_result (
    .product        (g5_product),
    .exponent       (g5_exponent),
    .sign           (g5_sign),
    .width_zero     (g5_class[5]),
    .width_infinite (g5_class[4]),
    .scale_zero     (g5_class[3]),
    .scale_infinite (g5_class[2]),
    .recip_zero     (g5_class[1]),
    .recip_infinite (g5_class[0]),
    .nan_in         (g5_nan),
    .gradient       (gradient)
  );

  logic [SIDEBAND_BITS-1:0] g6_sideband;
  logic [15:0] g6_grad;

  always_ff @(posedge stage_clk[6]) begin
    g6_sideband <= g5_sideband;
    g6_grad <= gradient;
  end

  // Outputs
  assign next_valid = valid[5];
  assign next_handle = g5_sideband[23:8];
  assign out_valid = valid[6];
  assign {out_eow, out_v, out_u, out_handle, out_lane, out_warp} = g6_sideband;
  assign out_grad = g6_grad;

endmodule
