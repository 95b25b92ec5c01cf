// Packer: bins, staging entries, closed-bin issue and tags.
// Lanes at P take staging entries and join the open bins. Closed bins issue
// in close order when the message queue, a tag and the outstanding limit allow,
// and the registered stall holds the pipeline while fewer than two entries are free.
module trs_packer #(
  parameter int STAGE_ENTRIES     = 16,
  parameter int ENTRY_INDEX_BITS  = $clog2(STAGE_ENTRIES),
  parameter int MSG_QUEUE_ENTRIES = 3
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        next_valid0,
  input  logic [15:0]                 next_handle0,
  input  logic                        lane_valid0,
  input  logic [2:0]                  lane_warp0,
  input  logic [4:0]                  lane_number0,
  input  logic [15:0]                 lane_handle0,
  input  logic [31:0]                 lane_u0,
  input  logic [31:0]                 lane_v0,
  input  logic [15:0]                 lane_grad0,

  input  logic                        next_valid1,
  input  logic [15:0]                 next_handle1,
  input  logic                        lane_valid1,
  input  logic [2:0]                  lane_warp1,
  input  logic [4:0]                  lane_number1,
  input  logic [15:0]                 lane_handle1,
  input  logic [31:0]                 lane_u1,
  input  logic [31:0]                 lane_v1,
  input  logic [15:0]                 lane_grad1,

  input  logic                        cfg_enable,
  input  logic [7:0]                  cfg_age_limit,
  input  logic [7:0]                  cfg_out_limit,
  input  logic                        msg_pop,
  input  logic                        tag_release,
  input  logic [6:0]                  tag_release_id,

  output logic                        stall,
  output logic [1:0]                  rf_wr_en,
  output logic [ENTRY_INDEX_BITS-1:0] rf_wr_index0,
  output logic [ENTRY_INDEX_BITS-1:0] rf_wr_index1,
  output logic [87:0]                 rf_wr_data0,
  output logic [87:0]                 rf_wr_data1,
  output logic [STAGE_ENTRIES-1:0]    rf_rd_select0,
  output logic [STAGE_ENTRIES-1:0]    rf_rd_select1,
  output logic [STAGE_ENTRIES-1:0]    rf_rd_select2,
  output logic [STAGE_ENTRIES-1:0]    rf_rd_select3,
  output logic                        issue_valid,
  output logic [15:0]                 issue_handle,
  output logic [6:0]                  issue_tag,
  output logic [3:0]                  issue_slot_vld,
  output logic [127:0]                outstanding,
  output logic                        ev_msg
);

  localparam int CREDIT_BITS = $clog2(MSG_QUEUE_ENTRIES + 1);

  logic [1:0] lane_at_p;

  assign lane_at_p = {lane_valid1, lane_valid0} & {2{!stall}};

  // Staging writes
  assign rf_wr_en = lane_at_p;
  assign rf_wr_data0 = {lane_number0, lane_warp0, lane_grad0, lane_v0, lane_u0};
  assign rf_wr_data1 = {lane_number1, lane_warp1, lane_grad1, lane_v1, lane_u1};

  // Bins
  logic [3:0] start_close;
  logic [3:0] lane0_bin;
  logic [3:0] lane1_bin;
  logic       lane0_close;
  logic       lane1_close;
  logic       lane0_full;
  logic       lane1_full;
  logic       early_close;

  trs_packer_bins u_bins (
    .clk               (clk),
    .rst               (rst),
    .stall             (stall),
    .early_close       (early_close),
    .cfg_enable        (cfg_enable),
    .cfg_age_limit     (cfg_age_limit),
    .lane_at_p         (lane_at_p),
    .lane0_slot        (lane_number0[1:0]),
    .lane1_slot        (lane_number1[1:0]),
    .lane0_handle      (lane_handle0),
    .lane1_handle      (lane_handle1),
    .next_valid        ({next_valid1, next_valid0}),
    .lane0_next_handle (next_handle0),
    .lane1_next_handle (next_handle1),
    .start_close       (start_close),
    .lane0_bin         (lane0_bin),
    .lane1_bin         (lane1_bin),
    .lane0_close       (lane0_close),
    .lane1_close       (lane1_close),
    .lane0_full        (lane0_full),
    .lane1_full        (lane1_full)
  );

  // Entries and closed-bin queue
  logic                       closed_waiting;
  logic                       issue_go;
  logic [4*STAGE_ENTRIES-1:0] rd_select;

  trs_packer_entries #(
    .STAGE_ENTRIES    (STAGE_ENTRIES),
    .ENTRY_INDEX_BITS (ENTRY_INDEX_BITS)
  ) u_entries (
    .clk            (clk),
    .rst            (rst),
    .lane_at_p      (lane_at_p),
    .lane0_slot     (lane_number0[1:0]),
    .lane1_slot     (lane_number1[1:0]),
    .lane0_handle   (lane_handle0),
    .lane1_handle   (lane_handle1),
    .start_close    (start_close),
    .lane0_bin      (lane0_bin),
    .lane1_bin      (lane1_bin),
    .lane0_close    (lane0_close),
    .lane1_close    (lane1_close),
    .lane0_full     (lane0_full),
    .lane1_full     (lane1_full),
    .issue_go       (issue_go),
    .stall          (stall),
    .early_close    (early_close),
    .closed_waiting (closed_waiting),
    .wr_index0      (rf_wr_index0),
    .wr_index1      (rf_wr_index1),
    .rd_select      (rd_select),
    .issue_valid    (issue_valid),
    .issue_handle   (issue_handle),
    .issue_slot_vld (issue_slot_vld)
  );

  assign rf_rd_select0 = rd_select[0*STAGE_ENTRIES +: STAGE_ENTRIES];
  assign rf_rd_select1 = rd_select[1*STAGE_ENTRIES +: STAGE_ENTRIES];
  assign rf_rd_select2 = rd_select[2*STAGE_ENTRIES +: STAGE_ENTRIES];
  assign rf_rd_select3 = rd_select[3*STAGE_ENTRIES +: STAGE_ENTRIES];

  // Tags
  logic tags_ok;

  trs_packer_tags u_tags (
    .clk            (clk),
    .rst            (rst),
    .issue_go       (issue_go),
    .tag_release    (tag_release),
    .tag_release_id (tag_release_id),
    .cfg_out_limit  (cfg_out_limit),
    .tags_ok        (tags_ok),
    .issue_tag      (issue_tag),
    .outstanding    (outstanding)
  );

  // Message queue room
  // The credit counts free places in the message queue, less the messages in
  // Q and M. A pop reaches us one cycle late from a flop, and its place may be
  // reused in that same cycle.
  logic [CREDIT_BITS-1:0] credit;
  logic                   room;

  assign room = credit != '0 || msg_pop;
  assign issue_go = closed_waiting && room && tags_ok;

  always_ff @(posedge clk) begin
    if (rst)
      credit <= CREDIT_BITS'(MSG_QUEUE_ENTRIES);
    else
      credit <= credit + CREDIT_BITS'(msg_pop) - CREDIT_BITS'(issue_go);
  end

  assign ev_msg = issue_valid;

  // Checks start once the unit has seen its reset, since the reset tree takes three edges to arrive
  logic checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checking) begin
      assert (!(credit == CREDIT_BITS'(MSG_QUEUE_ENTRIES) && msg_pop && !issue_go));
      assert (!(credit == '0 && issue_go && !msg_pop));
    end
  end

endmodule
