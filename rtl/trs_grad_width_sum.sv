// Cone width add, second half: sum of the ordered operands and its leading zeros
module trs_grad_width_sum (
  input  logic [15:0] big_significand,
  input  logic [26:0] small_window,
  input  logic        subtract,
  output logic [27:0] sum,
  output logic [4:0]  leading_zeros
);

  logic [27:0] big_window;
  logic [31:0] padded;
  logic [15:0] valid2;
  logic [15:0] count2;
  logic [7:0]  valid4;
  logic [7:0][1:0] count4;
  logic [3:0]  valid8;
  logic [3:0][2:0] count8;
  logic [1:0]  valid16;
  logic [1:0][3:0] count16;

  // Never negative, because the operands are ordered
  assign big_window = {1'b0, big_significand, 11'd0};

  always_comb begin
    if (subtract) begin
      sum = big_window - {1'b0, small_window};
    end else begin
      sum = big_window + {1'b0, small_window};
    end
  end

  // Leading zeros of sum[26:0], counted by a tree that merges the counts of neighbouring fields
  assign padded = {sum[26:0], 5'd0};

  always_comb begin
    for (int field = 0; field < 16; field++) begin
      valid2[field] = padded[2*field+1] | padded[2*field];
      count2[field] = ~padded[2*field+1];
    end
    for (int field = 0; field < 8; field++) begin
      valid4[field] = valid2[2*field+1] | valid2[2*field];
      count4[field] = valid2[2*field+1] ? {1'b0, count2[2*field+1]} : {1'b1, count2[2*field]};
    end
    for (int field = 0; field < 4; field++) begin
      valid8[field] = valid4[2*field+1] | valid4[2*field];
      count8[field] = valid4[2*field+1] ? {1'b0, count4[2*field+1]} : {1'b1, count4[2*field]};
    end
    for (int field = 0; field < 2; field++) begin
      valid16[field] = valid8[2*field+1] | valid8[2*field];
      count16[field] = valid8[2*field+1] ? {1'b0, count8[2*field+1]} : {1'b1, count8[2*field]};
    end
    leading_zeros = valid16[1] ? {1'b0, count16[1]} : {1'b1, count16[0]};
  end

endmodule
