// Testbench types, reference arithmetic and return data
package trs_tb_pkg;

  // Run state shared by the bench components
  longint now_cycle = 0;
  int error_count = 0;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", now_cycle, text);
  endfunction

  localparam logic [31:0] FP32_NAN = 32'h7fc0_0000;
  localparam logic [15:0] FP16_NAN = 16'h7e00;

  // FP32 classes
  function automatic bit fp32_is_nan(logic [31:0] x);
    return x[30:23] == 8'hff && x[22:0] != 0;
  endfunction

  function automatic bit fp32_is_inf(logic [31:0] x);
    return x[30:23] == 8'hff && x[22:0] == 0;
  endfunction

  function automatic bit fp32_is_zero(logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  // Inputs whose exponent field is zero read as zero of the same sign
  function automatic logic [31:0] fp32_daz(logic [31:0] x);
    if (x[30:23] == 8'h00)
      return {x[31], 31'h0};
    return x;
  endfunction

  function automatic logic [31:0] fp16_to_fp32(logic [15:0] h);
    if (h[14:10] == 5'h00)
      return {h[15], 31'h0};
    if (h[14:10] == 5'h1f)
      return h[9:0] != 0 ? FP32_NAN : {h[15], 8'hff, 23'h0};
    return {h[15], 8'(h[14:10] + 8'd112), h[9:0], 13'h0};
  endfunction

  function automatic logic [31:0] bf16_rne(logic [31:0] x);
    logic [31:0] sum;
    if (fp32_is_nan(x))
      return FP32_NAN;
    sum = x + 32'h7fff + 32'(x[16]);
    return {sum[31:16], 16'h0};
  endfunction

  // Pack a normal value given as a 24-bit significand and unbiased exponent
  function automatic logic [31:0] fp32_pack(bit sign, int exponent, logic [23:0] significand);
    if (exponent > 127)
      return {sign, 8'hff, 23'h0};
    if (exponent < -126)
      return {sign, 31'h0};
    return {sign, 8'(exponent + 127), significand[22:0]};
  endfunction

  // Product of two values whose significands fit in 24 bits together, so exact
  function automatic logic [31:0] fp32_mul_exact(logic [31:0] a, logic [31:0] b);
    bit sign;
    logic [47:0] product;
    int exponent;
    sign = a[31] ^ b[31];
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return FP32_NAN;
    if ((fp32_is_inf(a) && fp32_is_zero(b)) || (fp32_is_zero(a) && fp32_is_inf(b)))
      return FP32_NAN;
    if (fp32_is_inf(a) || fp32_is_inf(b))
      return {sign, 8'hff, 23'h0};
    if (fp32_is_zero(a) || fp32_is_zero(b))
      return {sign, 31'h0};
    product = {24'h0, 1'b1, a[22:0]} * {24'h0, 1'b1, b[22:0]};
    exponent = int'(a[30:23]) + int'(b[30:23]) - 254;
    if (product[47])
      return fp32_pack(sign, exponent + 1, product[47:24]);
    return fp32_pack(sign, exponent, product[46:23]);
  endfunction

  function automatic logic [31:0] fp32_add_rne(logic [31:0] a, logic [31:0] b);
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [63:0] larger_sig;
    logic [63:0] smaller_sig;
    logic [63:0] total;
    logic [63:0] rest;
    logic [63:0] half;
    logic [23:0] significand;
    bit sticky;
    int distance;
    int top;
    int shift;
    int exponent;
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return FP32_NAN;
    if (fp32_is_inf(a) && fp32_is_inf(b))
      return a[31] == b[31] ? a : FP32_NAN;
    if (fp32_is_inf(a))
      return a;
    if (fp32_is_inf(b))
      return b;
    if (fp32_is_zero(a) && fp32_is_zero(b))
      return {a[31] & b[31], 31'h0};
    if (fp32_is_zero(a))
      return b;
    if (fp32_is_zero(b))
      return a;

    // Order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end

    // Align with 30 extra bits and a sticky bit
    distance = int'(larger[30:23]) - int'(smaller[30:23]);
    larger_sig = {40'h0, 1'b1, larger[22:0]} << 30;
    smaller_sig = {40'h0, 1'b1, smaller[22:0]} << 30;
    if (distance > 60) begin
      smaller_sig = 64'h1;
    end else begin
      sticky = (smaller_sig & ((64'h1 << distance) - 1)) != 0;
      smaller_sig = (smaller_sig >> distance) | 64'(sticky);
    end
    if (larger[31] == smaller[31])
      total = larger_sig + smaller_sig;
    else
      total = larger_sig - smaller_sig;
    if (total == 0)
      return 32'h0;

    // Normalize and round to 24 bits
    top = 63;
    while (!total[top])
      top--;
    shift = top - 23;
    exponent = int'(larger[30:23]) - 127 - 53 + top;
    if (shift > 0) begin
      rest = total & ((64'h1 << shift) - 1);
      half = 64'h1 << (shift - 1);
      total = total >> shift;
      if (rest > half || (rest == half && total[0]))
        total = total + 1;
      if (total[24]) begin
        total = total >> 1;
        exponent++;
      end
    end else begin
      total = total << -shift;
    end
    significand = total[23:0];
    return fp32_pack(larger[31], exponent, significand);
  endfunction

  // Reciprocal of |n.d| as a BF16 value in FP32 form
  function automatic logic [7:0] reciprocal_entry(logic [7:0] index);
    int divisor;
    int quotient;
    int remainder;
    divisor = 513 + 2 * int'(index);
    quotient = 131072 / divisor;
    remainder = 131072 % divisor;
    if (2 * remainder > divisor)
      quotient++;
    if (quotient > 255)
      quotient = 255;
    return 8'(quotient);
  endfunction

  function automatic logic [31:0] reciprocal(logic [15:0] ndotd);
    logic [4:0] exponent;
    logic [7:0] entry;
    exponent = ndotd[14:10];
    if (exponent == 5'h00)
      return 32'h7f80_0000;
    if (exponent == 5'h1f)
      return ndotd[9:0] != 0 ? FP32_NAN : 32'h0;
    entry = reciprocal_entry(ndotd[9:2]);
    return {1'b0, 8'(8'd141 - 8'(exponent)), entry[6:0], 16'h0};
  endfunction

  function automatic logic [15:0] fp16_rne_ftz(logic [31:0] x);
    logic [23:0] significand;
    logic [11:0] kept;
    logic [12:0] rest;
    int exponent;
    if (fp32_is_nan(x))
      return FP16_NAN;
    if (fp32_is_inf(x))
      return {x[31], 15'h7c00};
    if (fp32_is_zero(x))
      return {x[31], 15'h0};
    significand = {1'b1, x[22:0]};
    exponent = int'(x[30:23]) - 127;
    kept = {1'b0, significand[23:13]};
    rest = significand[12:0];
    if (rest > 13'h1000 || (rest == 13'h1000 && kept[0]))
      kept = kept + 1;
    if (kept[11]) begin
      kept = kept >> 1;
      exponent++;
    end
    if (exponent > 15)
      return {x[31], 15'h7c00};
    if (exponent < -14)
      return {x[31], 15'h0};
    return {x[31], 5'(exponent + 15), kept[9:0]};
  endfunction

  // Isotropic gradient of one lane record
  function automatic logic [15:0] gradient(logic [199:0] lane);
    logic [31:0] t_bf;
    logic [31:0] spread_bf;
    logic [31:0] scale_bf;
    logic [31:0] width;
    logic [31:0] cone;
    logic [31:0] width_hit;
    logic [31:0] product;
    logic [31:0] inverse;
    t_bf = bf16_rne(fp32_daz(lane[119:88]));
    spread_bf = bf16_rne(fp16_to_fp32(lane[151:136]));
    scale_bf = bf16_rne(fp32_daz(lane[199:168]));
    width = fp16_to_fp32(lane[135:120]);
    cone = fp32_mul_exact(t_bf, spread_bf);
    width_hit = bf16_rne(fp32_add_rne(cone, width));
    product = fp32_mul_exact(width_hit, scale_bf);
    inverse = reciprocal(lane[167:152]);
    return fp16_rne_ftz(fp32_mul_exact(product, inverse));
  endfunction

  // Sampler return data for one message slot
  function automatic logic [63:0] texel(logic [15:0] handle, logic [31:0] u, logic [31:0] v, logic [15:0] grad);
    return {u[31:16] ^ handle, u[15:0] ^ v[31:16], v[15:0] ^ 16'h5a3c, grad ^ u[15:0]};
  endfunction

  // Return data for an empty slot, which must never reach a bank
  function automatic logic [63:0] empty_texel(logic [6:0] tag, int slot);
    return {32'hdead_0000 | 32'(tag), 32'hbeef_0000 | 32'(slot)};
  endfunction

  // Small deterministic generator, the same on every simulator
  class trs_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(unsigned'(seed)) << 17) ^ 64'(unsigned'(seed));
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // Integer in [low, high]
    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    // True with a chance of percent in a hundred
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Operands mostly in the range of real hits, with a few zeros, subnormals, infinities and NaNs
  function automatic logic [31:0] random_fp32(trs_random random, int low_exponent, int high_exponent);
    logic [31:0] special [6] = '{32'h0, 32'h8000_0000, 32'h7f80_0000, 32'h7fc0_1234, 32'h0000_0321, 32'h7f7f_ffff};
    if (random.chance(3))
      return special[random.range(0, 5)];
    return {random.chance(10) ? 1'b1 : 1'b0, 8'(random.range(low_exponent, high_exponent)), random.next()[22:0]};
  endfunction

  function automatic logic [15:0] random_fp16(trs_random random, int low_exponent, int high_exponent);
    logic [15:0] special [6] = '{16'h0, 16'h8000, 16'h7c00, 16'h7d01, 16'h0123, 16'h7bff};
    if (random.chance(3))
      return special[random.range(0, 5)];
    return {1'b0, 5'(random.range(low_exponent, high_exponent)), random.next()[9:0]};
  endfunction

  function automatic logic [199:0] lane_record(int warp, int number, logic [15:0] handle, logic [31:0] u, logic [31:0] v,
                                               logic [31:0] t, logic [15:0] width, logic [15:0] spread,
                                               logic [15:0] ndotd, logic [31:0] scale);
    return {scale, ndotd, spread, width, t, v, u, handle, 5'(number), 3'(warp)};
  endfunction

  // Every lane in flight carries a distinct u, so messages can be traced back to lanes
  int lane_serial = 0;

  function automatic logic [199:0] random_lane(trs_random random, int warp, int number, logic [15:0] handle);
    lane_serial++;
    return lane_record(warp, number, handle, {random.next()[31:16], 16'(lane_serial)}, random.next(),
                       random_fp32(random, 118, 137), random_fp16(random, 3, 20), random_fp16(random, 1, 14),
                       random_fp16(random, 6, 15), random_fp32(random, 112, 140));
  endfunction

  // Scoreboard records
  typedef class warp_use;

  class lane_entry;
    logic [199:0] record;
    logic [15:0] grad;
    logic [63:0] texel;
    int beat;
    int case_index;
    warp_use owner;
  endclass

  class warp_use;
    int warp;
    int serial;
    bit closed;
    int lanes;
    int pending;
    logic [31:0] mask;
    logic [63:0] texel [32];
    longint first_take;
    longint last_take;
    longint last_return;
  endclass

  class message_entry;
    logic [15:0] handle;
    logic [3:0] slot_valid;
    lane_entry slot [4];
  endclass

endpackage
