// Any-hit texture request stager, top level.
// Two ray hits a cycle enter at the west edge, pass the two gradient lanes and are staged, packed by texture
// handle into four-slot sampler messages at the east edge. Sampler returns are scattered into four context
// banks through the lane-origin table, and a warp with nothing pending drains back to the west edge.
module todorokite_trs #(
  parameter int STAGE_ENTRIES = 20
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // Hit intake
  input  logic         hit_valid,
  input  logic [1:0]   hit_lane_vld,
  input  logic [1:0]   hit_eow,
  input  logic [399:0] hit_data,
  output logic         hit_ready,

  // Register-file drain
  output logic         drn_valid,
  output logic [2:0]   drn_warp,
  output logic [2:0]   drn_group,
  output logic [3:0]   drn_mask,
  output logic         drn_last,
  output logic [255:0] drn_data,
  input  logic         drn_ready,

  // Sampler message
  output logic         msg_valid,
  output logic [6:0]   msg_tag,
  output logic [15:0]  msg_handle,
  output logic [3:0]   msg_slot_vld,
  output logic [127:0] msg_u,
  output logic [127:0] msg_v,
  output logic [63:0]  msg_grad,
  input  logic         msg_ready,

  // Sampler return
  input  logic         ret_valid,
  input  logic [6:0]   ret_tag,
  input  logic [255:0] ret_data,

  // AHB-Lite subordinate
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Scan, stitched in the flow
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  localparam int ENTRY_INDEX_BITS = $clog2(STAGE_ENTRIES);

  logic rst;

  // Configuration from the fabric side
  logic       cfg_enable;
  logic [7:0] cfg_age_limit;
  logic [7:0] cfg_out_limit;
  logic       cfg_loaded;

  // Register side of the crossings
  logic        set_write;
  logic        set_enable;
  logic [7:0]  set_age_limit;
  logic [7:0]  set_out_limit;
  logic        cfg_busy;
  logic        core_reset;
  logic        read_wait;
  logic [2:0]  read_select;
  logic        read_done;
  logic [31:0] read_data;
  logic [31:0] count_lanes;
  logic [31:0] count_msgs;
  logic [31:0] count_rets;
  logic [31:0] count_drops;
  logic [31:0] count_beats;

  // Intake to gradient lanes
  logic         stall;
  logic         advance;
  logic         intake_open;
  logic [7:0]   warp_open;
  logic         take;
  logic [1:0]   take_lane_vld;
  logic [1:0]   take_eow;
  logic [399:0] take_data;

  // Gradient lane outputs
  logic [1:0]       next_valid;
  logic [1:0][15:0] next_handle;
  logic [1:0]       out_valid;
  logic [1:0]       out_eow;
  logic [1:0][2:0]  out_warp;
  logic [1:0][4:0]  out_lane;
  logic [1:0][15:0] out_handle;
  logic [1:0][31:0] out_u;
  logic [1:0][31:0] out_v;
  logic [1:0][15:0] out_grad;

  // Staging file
  logic [1:0]                  rf_wr_en;
  logic [ENTRY_INDEX_BITS-1:0] rf_wr_index0;
  logic [ENTRY_INDEX_BITS-1:0] rf_wr_index1;
  logic [87:0]                 rf_wr_data0;
  logic [87:0]                 rf_wr_data1;
  logic [STAGE_ENTRIES-1:0]    rf_rd_select0;
  logic [STAGE_ENTRIES-1:0]    rf_rd_select1;
  logic [STAGE_ENTRIES-1:0]    rf_rd_select2;
  logic [STAGE_ENTRIES-1:0]    rf_rd_select3;
  logic [87:0]                 rf_rd_data0;
  logic [87:0]                 rf_rd_data1;
  logic [87:0]                 rf_rd_data2;
  logic [87:0]                 rf_rd_data3;

  // Issue to message queue
  logic         issue_valid;
  logic [15:0]  issue_handle;
  logic [6:0]   issue_tag;
  logic [3:0]   issue_slot_vld;
  logic         msg_pop;
  logic [127:0] outstanding;
  logic         tag_release;
  logic [6:0]   tag_release_id;

  // Lane-origin table
  logic        lot_wen;
  logic [6:0]  lot_waddr;
  logic [63:0] lot_wdata;
  logic        lot_ren;
  logic [6:0]  lot_raddr;
  logic [63:0] lot_rdata;

  // Context banks
  logic [3:0]       bank_wen;
  logic [3:0][5:0]  bank_waddr;
  logic [3:0][63:0] bank_wdata;
  logic             bank_ren;
  logic [5:0]       bank_raddr;
  logic [3:0][63:0] bank_rdata;

  // Warp state
  logic [3:0]      ret_lane_vld;
  logic [3:0][2:0] ret_warp;
  logic            drain_start;
  logic            drain_done;
  logic [2:0]      drain_warp;
  logic [7:0]      warp_drainable;
  logic [31:0]     warp_mask [8];
  logic            warps_idle;

  // Events for the counters
  logic [1:0] ev_lanes;
  logic       ev_msg;
  logic       ev_ret;
  logic       ev_drop;
  logic       ev_beat;

  // Core reset tree
  trs_rst_tree u_rst_tree (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Registers on the fabric clock
  trs_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .set_write     (set_write),
    .set_enable    (set_enable),
    .set_age_limit (set_age_limit),
    .set_out_limit (set_out_limit),
    .cfg_busy      (cfg_busy),
    .core_reset    (core_reset),
    .read_wait     (read_wait),
    .read_select   (read_select),
    .read_done     (read_done),
    .read_data     (read_data)
  );

  // Settings crossing and reload
  trs_cdc_config u_cdc_config (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .set_write     (set_write),
    .set_enable    (set_enable),
    .set_age_limit (set_age_limit),
    .set_out_limit (set_out_limit),
    .cfg_busy      (cfg_busy),
    .core_reset    (core_reset),
    .clk           (clk),
    .rst           (rst),
    .cfg_enable    (cfg_enable),
    .cfg_age_limit (cfg_age_limit),
    .cfg_out_limit (cfg_out_limit),
    .cfg_loaded    (cfg_loaded)
  );

  // Event counters and their snapshot crossing
  trs_counters u_counters (
    .clk         (clk),
    .rst         (rst),
    .ev_lanes    (ev_lanes),
    .ev_msg      (ev_msg),
    .ev_ret      (ev_ret),
    .ev_drop     (ev_drop),
    .ev_beat     (ev_beat),
    .count_lanes (count_lanes),
    .count_msgs  (count_msgs),
    .count_rets  (count_rets),
    .count_drops (count_drops),
    .count_beats (count_beats)
  );

  trs_cdc_counter u_cdc_counter (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .read_wait   (read_wait),
    .read_select (read_select),
    .read_done   (read_done),
    .read_data   (read_data),
    .clk         (clk),
    .count_lanes (count_lanes),
    .count_msgs  (count_msgs),
    .count_rets  (count_rets),
    .count_drops (count_drops),
    .count_beats (count_beats)
  );

  // Intake
  assign intake_open = cfg_enable & cfg_loaded;

  trs_intake u_intake (
    .clk           (clk),
    .rst           (rst),
    .hit_valid     (hit_valid),
    .hit_lane_vld  (hit_lane_vld),
    .hit_eow       (hit_eow),
    .hit_data      (hit_data),
    .hit_ready     (hit_ready),
    .stall         (stall),
    .intake_open   (intake_open),
    .warp_open     (warp_open),
    .take          (take),
    .take_lane_vld (take_lane_vld),
    .take_eow      (take_eow),
    .take_data     (take_data)
  );

  assign ev_lanes = take ? (2'(take_lane_vld[0]) + 2'(take_lane_vld[1])) : 2'd0;

  // Gradient lanes
  assign advance = ~stall;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    trs_grad_lane u_grad (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .advance     (advance),
      .in_valid    (take & take_lane_vld[lane]),
      .in_eow      (take_eow[lane]),
      .in_lane     (take_data[200*lane +: 200]),
      .next_valid  (next_valid[lane]),
      .next_handle (next_handle[lane]),
      .out_valid   (out_valid[lane]),
      .out_eow     (out_eow[lane]),
      .out_warp    (out_warp[lane]),
      .out_lane    (out_lane[lane]),
      .out_handle  (out_handle[lane]),
      .out_u       (out_u[lane]),
      .out_v       (out_v[lane]),
      .out_grad    (out_grad[lane])
    );
  end

  // Packer, free lists and tags
  trs_packer #(
    .STAGE_ENTRIES (STAGE_ENTRIES)
  ) u_packer (
    .clk            (clk),
    .rst            (rst),
    .next_valid0    (next_valid[0]),
    .next_handle0   (next_handle[0]),
    .next_valid1    (next_valid[1]),
    .next_handle1   (next_handle[1]),
    .lane_valid0    (out_valid[0]),
    .lane_warp0     (out_warp[0]),
    .lane_number0   (out_lane[0]),
    .lane_handle0   (out_handle[0]),
    .lane_u0        (out_u[0]),
    .lane_v0        (out_v[0]),
    .lane_grad0     (out_grad[0]),
    .lane_valid1    (out_valid[1]),
    .lane_warp1     (out_warp[1]),
    .lane_number1   (out_lane[1]),
    .lane_handle1   (out_handle[1]),
    .lane_u1        (out_u[1]),
    .lane_v1        (out_v[1]),
    .lane_grad1     (out_grad[1]),
    .cfg_enable     (cfg_enable),
    .cfg_age_limit  (cfg_age_limit),
    .cfg_out_limit  (cfg_out_limit),
    .msg_pop        (msg_pop),
    .tag_release    (tag_release),
    .tag_release_id (tag_release_id),
    .stall          (stall),
    .rf_wr_en       (rf_wr_en),
    .rf_wr_index0   (rf_wr_index0),
    .rf_wr_index1   (rf_wr_index1),
    .rf_wr_data0    (rf_wr_data0),
    .rf_wr_data1    (rf_wr_data1),
    .rf_rd_select0  (rf_rd_select0),
    .rf_rd_select1  (rf_rd_select1),
    .rf_rd_select2  (rf_rd_select2),
    .rf_rd_select3  (rf_rd_select3),
    .issue_valid    (issue_valid),
    .issue_handle   (issue_handle),
    .issue_tag      (issue_tag),
    .issue_slot_vld (issue_slot_vld),
    .outstanding    (outstanding),
    .ev_msg         (ev_msg)
  );

  // Staging file
  trs_stage_rf #(
    .STAGE_ENTRIES (STAGE_ENTRIES)
  ) u_stage_rf (
    .clk        (clk),
    .scan_en    (scan_en),
    .wr_en      (rf_wr_en),
    .wr_index0  (rf_wr_index0),
    .wr_index1  (rf_wr_index1),
    .wr_data0   (rf_wr_data0),
    .wr_data1   (rf_wr_data1),
    .rd_select0 (rf_rd_select0),
    .rd_select1 (rf_rd_select1),
    .rd_select2 (rf_rd_select2),
    .rd_select3 (rf_rd_select3),
    .rd_data0   (rf_rd_data0),
    .rd_data1   (rf_rd_data1),
    .rd_data2   (rf_rd_data2),
    .rd_data3   (rf_rd_data3)
  );

  // Message output queue
  trs_msg_out u_msg_out (
    .clk            (clk),
    .rst            (rst),
    .issue_valid    (issue_valid),
    .issue_handle   (issue_handle),
    .issue_tag      (issue_tag),
    .issue_slot_vld (issue_slot_vld),
    .rd_data0       (rf_rd_data0),
    .rd_data1       (rf_rd_data1),
    .rd_data2       (rf_rd_data2),
    .rd_data3       (rf_rd_data3),
    .msg_ready      (msg_ready),
    .msg_valid      (msg_valid),
    .msg_tag        (msg_tag),
    .msg_handle     (msg_handle),
    .msg_slot_vld   (msg_slot_vld),
    .msg_u          (msg_u),
    .msg_v          (msg_v),
    .msg_grad       (msg_grad),
    .msg_pop        (msg_pop),
    .lot_wen        (lot_wen),
    .lot_waddr      (lot_waddr),
    .lot_wdata      (lot_wdata)
  );

  // Lane-origin table
  trs_sram_128x64 u_lot (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (lot_ren),
    .raddr   (lot_raddr),
    .rdata   (lot_rdata),
    .wen     (lot_wen),
    .waddr   (lot_waddr),
    .wdata   (lot_wdata)
  );

  // Return scatter
  trs_ret_scatter u_ret_scatter (
    .clk            (clk),
    .rst            (rst),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .outstanding    (outstanding),
    .tag_release    (tag_release),
    .tag_release_id (tag_release_id),
    .lot_ren        (lot_ren),
    .lot_raddr      (lot_raddr),
    .lot_rdata      (lot_rdata),
    .bank_wen       (bank_wen),
    .bank_waddr0    (bank_waddr[0]),
    .bank_waddr1    (bank_waddr[1]),
    .bank_waddr2    (bank_waddr[2]),
    .bank_waddr3    (bank_waddr[3]),
    .bank_wdata0    (bank_wdata[0]),
    .bank_wdata1    (bank_wdata[1]),
    .bank_wdata2    (bank_wdata[2]),
    .bank_wdata3    (bank_wdata[3]),
    .ret_lane_vld   (ret_lane_vld),
    .ret_warp0      (ret_warp[0]),
    .ret_warp1      (ret_warp[1]),
    .ret_warp2      (ret_warp[2]),
    .ret_warp3      (ret_warp[3]),
    .ev_ret         (ev_ret),
    .ev_drop        (ev_drop)
  );

  // Context banks, one per message slot
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    trs_sram_64x64 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ren     (bank_ren),
      .raddr   (bank_raddr),
      .rdata   (bank_rdata[bank]),
      .wen     (bank_wen[bank]),
      .waddr   (bank_waddr[bank]),
      .wdata   (bank_wdata[bank])
    );
  end

  // Warp slots
  trs_warp_track u_warp_track (
    .clk            (clk),
    .rst            (rst),
    .take           (take),
    .take_lane_vld  (take_lane_vld),
    .take_eow       (take_eow),
    .take_warp0     (take_data[trs_pkg::LANE_WARP +: 3]),
    .take_lane0     (take_data[trs_pkg::LANE_NUMBER +: 5]),
    .take_warp1     (take_data[200 + trs_pkg::LANE_WARP +: 3]),
    .take_lane1     (take_data[200 + trs_pkg::LANE_NUMBER +: 5]),
    .ret_lane_vld   (ret_lane_vld),
    .ret_warp0      (ret_warp[0]),
    .ret_warp1      (ret_warp[1]),
    .ret_warp2      (ret_warp[2]),
    .ret_warp3      (ret_warp[3]),
    .drain_start    (drain_start),
    .drain_done     (drain_done),
    .drain_warp     (drain_warp),
    .warp_open      (warp_open),
    .warp_drainable (warp_drainable),
    .warp_mask0     (warp_mask[0]),
    .warp_mask1     (warp_mask[1]),
    .warp_mask2     (warp_mask[2]),
    .warp_mask3     (warp_mask[3]),
    .warp_mask4     (warp_mask[4]),
    .warp_mask5     (warp_mask[5]),
    .warp_mask6     (warp_mask[6]),
    .warp_mask7     (warp_mask[7]),
    .idle           (warps_idle)
  );

  // Drain
  trs_drain u_drain (
    .clk            (clk),
    .rst            (rst),
    .warp_drainable (warp_drainable),
    .warp_mask0     (warp_mask[0]),
    .warp_mask1     (warp_mask[1]),
    .warp_mask2     (warp_mask[2]),
    .warp_mask3     (warp_mask[3]),
    .warp_mask4     (warp_mask[4]),
    .warp_mask5     (warp_mask[5]),
    .warp_mask6     (warp_mask[6]),
    .warp_mask7     (warp_mask[7]),
    .bank_rdata0    (bank_rdata[0]),
    .bank_rdata1    (bank_rdata[1]),
    .bank_rdata2    (bank_rdata[2]),
    .bank_rdata3    (bank_rdata[3]),
    .drn_ready      (drn_ready),
    .drain_start    (drain_start),
    .drain_done     (drain_done),
    .drain_warp     (drain_warp),
    .bank_ren       (bank_ren),
    .bank_raddr     (bank_raddr),
    .drn_valid      (drn_valid),
    .drn_warp       (drn_warp),
    .drn_group      (drn_group),
    .drn_mask       (drn_mask),
    .drn_last       (drn_last),
    .drn_data       (drn_data),
    .ev_beat        (ev_beat)
  );

  // Scan outputs are driven once the flow stitches the chains
  assign scan_out = '0;

endmodule
