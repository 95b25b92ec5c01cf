// Cone width add, first half: normalize the cone product, order the operands and align the smaller
module trs_grad_width_align (
  input  logic [16:0] product,
  input  logic [7:0]  exponent_base,
  input  logic [2:0]  underflow,
  input  logic [2:0]  overflow,
  input  logic [2:0]  cone_leads,
  input  logic [2:0]  width_leads,
  input  logic [4:0]  width_shift,
  input  logic [4:0]  product_shift,
  input  logic        cone_sign,
  input  logic        cone_zero,
  input  logic        cone_infinite,
  input  logic [15:0] width,
  output logic        big_sign,
  output logic [7:0]  big_exponent,
  output logic [15:0] big_significand,
  output logic [26:0] small_window,
  output logic        subtract,
  output logic        zero_sign,
  output logic        infinite,
  output logic        nan
);

  logic [1:0]  carry;
  logic [15:0] cone_significand;
  logic [7:0]  cone_exponent;
  logic        flushed;
  logic        overflowed;
  logic        cone_is_zero;
  logic        cone_is_infinite;
  logic        width_sign;
  logic [4:0]  width_field;
  logic [7:0]  width_exponent;
  logic        width_zero;
  logic        width_infinite;
  logic [15:0] width_significand;
  logic [2:0]  level;
  logic [16:0] tie_reference;
  logic        cone_ahead;
  logic        tie;
  logic        cone_bigger;
  logic [48:0] width_aligned;
  logic [47:0] product_aligned;
  logic [26:0] width_window;
  logic [26:0] product_window;

  // Width operand, subnormals read as zero
  assign width_sign = width[15];
  assign width_field = width[14:10];
  assign width_exponent = {3'd0, width_field} + 8'd112;
  assign width_zero = width_field == 5'd0;
  assign width_infinite = width_field == 5'd31;
  assign width_significand = width_zero ? 16'd0 : {1'b1, width[9:0], 5'd0};

  // Cone product, normalized to 16 bits
  assign carry = product[16] ? 2'd2 : (product[15] ? 2'd1 : 2'd0);

  always_comb begin
    case (carry)
      2'd2: cone_significand = 16'h8000;
      2'd1: cone_significand = product[15:0];
      default: cone_significand = {product[14:0], 1'b0};
    endcase
  end

  assign cone_exponent = exponent_base + {6'd0, carry};
  assign flushed = underflow[carry];
  assign overflowed = overflow[carry];
  assign cone_is_zero = cone_zero | (flushed & ~cone_infinite);
  assign cone_is_infinite = cone_infinite | (overflowed & ~cone_zero);

  // Specials
  assign infinite = cone_is_infinite | width_infinite;
  assign nan = cone_is_infinite & width_infinite & (cone_sign ^ width_sign);
  assign subtract = cone_sign ^ width_sign;
  assign zero_sign = cone_sign & width_sign;

  // Order by exponent, and by significand only when the exponents tie. A tie fixes the carry in advance,
  // so the width is scaled to the raw product instead of waiting for the normalized cone significand.
  assign level = ~cone_leads & ~width_leads;
  assign cone_ahead = ~cone_is_zero & (width_zero | cone_leads[carry]);
  assign tie = ~cone_is_zero & ~width_zero & level[carry];

  always_comb begin
    if (level[2]) begin
      tie_reference = {width_significand, 1'b0};
    end else if (level[1]) begin
      tie_reference = {1'b0, width_significand};
    end else begin
      tie_reference = {2'd0, width_significand[15:1]};
    end
  end

  assign cone_bigger = cone_ahead | (tie & (product >= tie_reference));

  assign big_sign = infinite ? (cone_is_infinite ? cone_sign : width_sign) : (cone_bigger ? cone_sign : width_sign);
  assign big_exponent = cone_bigger ? cone_exponent : width_exponent;
  assign big_significand = cone_bigger ? cone_significand : width_significand;

  // Align the smaller into a 24-bit field with guard, round and sticky bits. The width is shifted for a carry
  // of two, and a smaller carry moves its window down one or two bits. The raw product needs no carry at all.
  assign width_aligned = {width_significand, 33'd0} >> width_shift;
  assign product_aligned = {product, 31'd0} >> product_shift;

  always_comb begin
    case (carry)
      2'd2: width_window = {width_aligned[48:23], width_aligned[22:0] != 23'd0};
      2'd1: width_window = {width_aligned[47:22], width_aligned[21:0] != 22'd0};
      default: width_window = {width_aligned[46:21], width_aligned[20:0] != 21'd0};
    endcase
  end

  assign product_window = {product_aligned[46:21], product_aligned[20:0] != 21'd0};

  always_comb begin
    if (cone_ahead) begin
      small_window = width_window;
    end else if (tie) begin
      small_window = cone_bigger ? {width_significand, 11'd0} : {cone_significand, 11'd0};
    end else if (cone_is_zero) begin
      small_window = 27'd0;
    end else begin
      small_window = product_window;
    end
  end

endmodule
