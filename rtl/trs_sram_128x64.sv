// 128x64 register-file macro with read and write clocks gated by their enables
module trs_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  // The macro's Liberty charges every rclk and wclk edge, so both clocks stop when idle
  trs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  trs_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .wdata_in  (wdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

  // Same-row read and write
  always_ff @(posedge clk) begin
    if (ren && wen) begin
      assert (raddr != waddr)
        else $error("trs_sram_128x64: row %0d read and written in one cycle", raddr);
    end
  end

endmodule
