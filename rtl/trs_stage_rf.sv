// Staging register file, one clock gate per entry
module trs_stage_rf #(
  parameter int STAGE_ENTRIES    = 16,
  parameter int ENTRY_INDEX_BITS = $clog2(STAGE_ENTRIES)
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [1:0]                  wr_en,
  input  logic [ENTRY_INDEX_BITS-1:0] wr_index0,
  input  logic [ENTRY_INDEX_BITS-1:0] wr_index1,
  input  logic [87:0]                 wr_data0,
  input  logic [87:0]                 wr_data1,
  input  logic [STAGE_ENTRIES-1:0]    rd_select0,
  input  logic [STAGE_ENTRIES-1:0]    rd_select1,
  input  logic [STAGE_ENTRIES-1:0]    rd_select2,
  input  logic [STAGE_ENTRIES-1:0]    rd_select3,
  output logic [87:0]                 rd_data0,
  output logic [87:0]                 rd_data1,
  output logic [87:0]                 rd_data2,
  output logic [87:0]                 rd_data3
);

  import trs_pkg::*;

  logic [ENTRY_BITS-1:0]    entry [STAGE_ENTRIES];
  logic [STAGE_ENTRIES-1:0] write0;
  logic [STAGE_ENTRIES-1:0] write1;
  logic [STAGE_ENTRIES-1:0] entry_clk;

  // Write ports
  for (genvar e = 0; e < STAGE_ENTRIES; e++) begin : g_entry
    assign write0[e] = wr_en[0] && wr_index0 == ENTRY_INDEX_BITS'(e);
    assign write1[e] = wr_en[1] && wr_index1 == ENTRY_INDEX_BITS'(e);

    trs_clock_gate u_gate (
      .clk         (clk),
      .enable      (write0[e] || write1[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= write1[e] ? wr_data1 : wr_data0;
    end

    assign entry[e] = stored;
  end

  // Read ports
  always_comb begin
    rd_data0 = '0;
    rd_data1 = '0;
    rd_data2 = '0;
    rd_data3 = '0;
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      rd_data0 = rd_data0 | (entry[e] & {ENTRY_BITS{rd_select0[e]}});
      rd_data1 = rd_data1 | (entry[e] & {ENTRY_BITS{rd_select1[e]}});
      rd_data2 = rd_data2 | (entry[e] & {ENTRY_BITS{rd_select2[e]}});
      rd_data3 = rd_data3 | (entry[e] & {ENTRY_BITS{rd_select3[e]}});
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (wr_en == 2'b11)
      assert (wr_index0 != wr_index1);
    if (rd_select0 != '0)
      assert ((rd_select0 & (rd_select0 - 1'b1)) == '0);
    if (rd_select1 != '0)
      assert ((rd_select1 & (rd_select1 - 1'b1)) == '0);
    if (rd_select2 != '0)
      assert ((rd_select2 & (rd_select2 - 1'b1)) == '0);
    if (rd_select3 != '0)
      assert ((rd_select3 & (rd_select3 - 1'b1)) == '0);
  end

endmodule
