// Reciprocal of |n.d| as a BF16 value, from the reciprocal ROM
module trs_grad_recip (
  input  logic [15:0] ndotd,
  output logic [15:0] reciprocal,
  output logic        nan
);

  logic [4:0] exponent;
  logic [9:0] fraction;
  logic [6:0] table_fraction;

  assign exponent = ndotd[14:10];
  assign fraction = ndotd[9:0];

  trs_recip_rom u_rom (
    .index    (fraction[9:2]),
    .fraction (table_fraction)
  );

  assign nan = (exponent == 5'd31) && (fraction != 10'd0);

  // Sign of |n.d| is ignored, so the reciprocal is never negative
  always_comb begin
    if (exponent == 5'd0) begin
      reciprocal = 16'h7f80;
    end else if (exponent == 5'd31) begin
      reciprocal = 16'h0000;
    end else begin
      reciprocal = {1'b0, 8'd141 - {3'd0, exponent}, table_fraction};
    end
  end

endmodule
