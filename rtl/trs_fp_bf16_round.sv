// FP32 to BF16, nearest-even, subnormals read as zero
module trs_fp_bf16_round (
  input  logic [31:0] single,
  output logic [15:0] bf16,
  output logic        nan
);

  logic [7:0] exponent;
  logic       round_up;

  assign exponent = single[30:23];
  assign nan = (exponent == 8'hff) && (single[22:0] != 23'd0);

  // Ties go to even, and a carry out of the fraction raises the exponent
  assign round_up = single[15] & (single[16] | (single[14:0] != 15'd0));

  always_comb begin
    if (exponent == 8'd0) begin
      bf16 = {single[31], 15'd0};
    end else begin
      bf16 = {single[31], single[30:16] + {14'd0, round_up}};
    end
  end

endmodule
