// Core reset: pin register and a registered tree, three flops deep
module trs_rst_tree (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic reset_pin;
  logic reset_branch;

  always_ff @(posedge clk) begin
    reset_pin    <= !rst_n;
    reset_branch <= reset_pin;
    rst          <= reset_branch;
  end

endmodule
