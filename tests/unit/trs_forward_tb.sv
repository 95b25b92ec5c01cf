// Forward path unit testbench: intake, packer, staging file and message queue
module trs_forward_tb #(
  parameter int STAGE_ENTRIES = 16,
  parameter int SEED          = 1
);

  import trs_pkg::*;

  localparam int ENTRY_INDEX_BITS  = $clog2(STAGE_ENTRIES);
  localparam int MSG_QUEUE_ENTRIES = 3;
  localparam int MAX_LANES         = 1 << 16;
  localparam int MAX_CLOSED        = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle;

  always #5 clk = !clk;

  // Stimulus
  logic         hit_valid;
  logic [1:0]   hit_lane_vld;
  logic [1:0]   hit_eow;
  logic [399:0] hit_data;
  logic         cfg_enable;
  logic [7:0]   cfg_age_limit;
  logic [7:0]   cfg_out_limit;
  logic         msg_ready;
  logic         tag_release;
  logic [6:0]   tag_release_id;
  logic [7:0]   warp_open;

  // Intake
  logic         hit_ready;
  logic         take;
  logic [1:0]   take_lane_vld;
  logic [1:0]   take_eow;
  logic [399:0] take_data;
  logic         stall;

  trs_intake u_intake (
    .clk           (clk),
    .rst           (rst),
    .hit_valid     (hit_valid),
    .hit_lane_vld  (hit_lane_vld),
    .hit_eow       (hit_eow),
    .hit_data      (hit_data),
    .stall         (stall),
    .intake_open   (cfg_enable),
    .warp_open     (warp_open),
    .hit_ready     (hit_ready),
    .take          (take),
    .take_lane_vld (take_lane_vld),
    .take_eow      (take_eow),
    .take_data     (take_data)
  );

  // Gradient pipeline stand-in: the last stage and its input side
  // Only the stall behaviour matters here, so the gradient is the low half of t.
  logic [1:0]   next_valid;
  logic [199:0] next_lane [2];
  logic [1:0]   out_valid;
  logic [199:0] out_lane [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 2'b00;
      out_valid <= 2'b00;
    end else if (!stall) begin
      out_valid <= next_valid;
      out_lane[0] <= next_lane[0];
      out_lane[1] <= next_lane[1];
      next_valid <= take ? take_lane_vld : 2'b00;
      next_lane[0] <= take_data[0 +: LANE_BITS];
      next_lane[1] <= take_data[LANE_BITS +: LANE_BITS];
    end
  end

  // Units under test
  logic [1:0]                  rf_wr_en;
  logic [ENTRY_INDEX_BITS-1:0] rf_wr_index0;
  logic [ENTRY_INDEX_BITS-1:0] rf_wr_index1;
  logic [87:0]                 rf_wr_data0;
  logic [87:0]                 rf_wr_data1;
  logic [STAGE_ENTRIES-1:0]    rf_rd_select [4];
  logic [87:0]                 rd_data [4];
  logic                        issue_valid;
  logic [15:0]                 issue_handle;
  logic [6:0]                  issue_tag;
  logic [3:0]                  issue_slot_vld;
  logic [127:0]                outstanding;
  logic                        ev_msg;
  logic                        msg_pop;
  logic                        msg_valid;
  logic [6:0]                  msg_tag;
  logic [15:0]                 msg_handle;
  logic [3:0]                  msg_slot_vld;
  logic [127:0]                msg_u;
  logic [127:0]                msg_v;
  logic [63:0]                 msg_grad;
  logic                        lot_wen;
  logic [6:0]                  lot_waddr;
  logic [63:0]                 lot_wdata;

  trs_packer #(
    .STAGE_ENTRIES (STAGE_ENTRIES)
  ) u_packer (
    .clk               (clk),
    .rst               (rst),
    .next_valid0       (next_valid[0]),
    .next_handle0      (next_lane[0][LANE_HANDLE +: 16]),
    .lane_valid0       (out_valid[0]),
    .lane_warp0        (out_lane[0][LANE_WARP +: 3]),
    .lane_number0      (out_lane[0][LANE_NUMBER +: 5]),
    .lane_handle0      (out_lane[0][LANE_HANDLE +: 16]),
    .lane_u0           (out_lane[0][LANE_U +: 32]),
    .lane_v0           (out_lane[0][LANE_V +: 32]),
    .lane_grad0        (out_lane[0][LANE_T +: 16]),
    .next_valid1       (next_valid[1]),
    .next_handle1      (next_lane[1][LANE_HANDLE +: 16]),
    .lane_valid1       (out_valid[1]),
    .lane_warp1        (out_lane[1][LANE_WARP +: 3]),
    .lane_number1      (out_lane[1][LANE_NUMBER +: 5]),
    .lane_handle1      (out_lane[1][LANE_HANDLE +: 16]),
    .lane_u1           (out_lane[1][LANE_U +: 32]),
    .lane_v1           (out_lane[1][LANE_V +: 32]),
    .lane_grad1        (out_lane[1][LANE_T +: 16]),
    .cfg_enable        (cfg_enable),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_out_limit     (cfg_out_limit),
    .msg_pop           (msg_pop),
    .tag_release       (tag_release),
    .tag_release_id    (tag_release_id),
    .stall             (stall),
    .rf_wr_en          (rf_wr_en),
    .rf_wr_index0      (rf_wr_index0),
    .rf_wr_index1      (rf_wr_index1),
    .rf_wr_data0       (rf_wr_data0),
    .rf_wr_data1       (rf_wr_data1),
    .rf_rd_select0     (rf_rd_select[0]),
    .rf_rd_select1     (rf_rd_select[1]),
    .rf_rd_select2     (rf_rd_select[2]),
    .rf_rd_select3     (rf_rd_select[3]),
    .issue_valid       (issue_valid),
    .issue_handle      (issue_handle),
    .issue_tag         (issue_tag),
    .issue_slot_vld    (issue_slot_vld),
    .outstanding       (outstanding),
    .ev_msg            (ev_msg)
  );

  trs_stage_rf #(
    .STAGE_ENTRIES (STAGE_ENTRIES)
  ) u_stage_rf (
    .clk        (clk),
    .scan_en    (1'b0),
    .wr_en      (rf_wr_en),
    .wr_index0  (rf_wr_index0),
    .wr_index1  (rf_wr_index1),
    .wr_data0   (rf_wr_data0),
    .wr_data1   (rf_wr_data1),
    .rd_select0 (rf_rd_select[0]),
    .rd_select1 (rf_rd_select[1]),
    .rd_select2 (rf_rd_select[2]),
    .rd_select3 (rf_rd_select[3]),
    .rd_data0   (rd_data[0]),
    .rd_data1   (rd_data[1]),
    .rd_data2   (rd_data[2]),
    .rd_data3   (rd_data[3])
  );

  trs_msg_out u_msg_out (
    .clk            (clk),
    .rst            (rst),
    .issue_valid    (issue_valid),
    .issue_handle   (issue_handle),
    .issue_tag      (issue_tag),
    .issue_slot_vld (issue_slot_vld),
    .rd_data0       (rd_data[0]),
    .rd_data1       (rd_data[1]),
    .rd_data2       (rd_data[2]),
    .rd_data3       (rd_data[3]),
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

  // Scenario settings
  int    handle_mode;      // 0 one per warp, 1 three-lane runs of four, 2 random from a pool
  int    handle_pool;
  int    lane_order;       // 0 in order, 1 shuffled
  int    lane_drop_pct;
  int    hit_idle_pct;
  int    ready_mode;       // 0 always, 1 random, 2 long stretches low
  int    return_min;
  int    return_max;
  int    warps_to_send;
  int    warp_slots;
  int    age_change_pct;
  int    enable_change_pct;
  int    limit_change_pct;
  int    seed;

  // Lane records, indexed by the id carried in u
  logic [15:0] lane_handle [MAX_LANES];
  logic [2:0]  lane_warp [MAX_LANES];
  logic [4:0]  lane_number [MAX_LANES];
  logic [31:0] lane_v [MAX_LANES];
  logic [15:0] lane_grad [MAX_LANES];
  int          lane_seen [MAX_LANES];
  int          lane_loaded_bin [MAX_LANES];
  int          next_id;

  // Errors and coverage
  int errors;
  int cover_full;
  int cover_conflict;
  int cover_evict;
  int cover_age;
  int cover_flush;
  int cover_early;
  int cover_stale_stall;
  int cover_reopen;
  int cover_stall;
  int cover_tags_full;
  int cover_queue_full;
  int cover_blocked_warp;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // Hit source
  int warp_beat;
  int warp_count;
  int warp_slot;
  int warp_order [32];
  int warp_handles [4];
  bit source_done;

  function automatic int rand_range(input int low, input int high);
    return low + ($urandom % (high - low + 1));
  endfunction

  task automatic start_warp();
    int swap;
    int temp;
    warp_beat = 0;
    warp_slot = warp_count % warp_slots;
    for (int i = 0; i < 32; i++)
      warp_order[i] = i;
    if (lane_order == 1) begin
      for (int i = 31; i > 0; i--) begin
        swap = $urandom % (i + 1);
        temp = warp_order[i];
        warp_order[i] = warp_order[swap];
        warp_order[swap] = temp;
      end
    end
    for (int h = 0; h < 4; h++)
      warp_handles[h] = $urandom % 65536;
  endtask

  function automatic logic [15:0] pick_handle(input int lane);
    if (handle_mode == 0)
      return 16'(warp_handles[0]);
    if (handle_mode == 1)
      return 16'(warp_handles[(lane / 3) % 4]);
    return 16'(1000 + ($urandom % handle_pool));
  endfunction

  task automatic make_lane(input int lane, output logic [199:0] record);
    int id;
    id = next_id;
    next_id++;
    record = '0;
    record[LANE_WARP +: 3] = 3'(warp_slot);
    record[LANE_NUMBER +: 5] = 5'(lane);
    record[LANE_HANDLE +: 16] = pick_handle(lane);
    record[LANE_U +: 32] = 32'(id);
    record[LANE_V +: 32] = $urandom;
    record[LANE_T +: 32] = $urandom;
    record[LANE_SCALE +: 32] = $urandom;
    lane_handle[id] = record[LANE_HANDLE +: 16];
    lane_warp[id] = 3'(warp_slot);
    lane_number[id] = 5'(lane);
    lane_v[id] = record[LANE_V +: 32];
    lane_grad[id] = record[LANE_T +: 16];
    lane_seen[id] = 0;
    lane_loaded_bin[id] = 0;
  endtask

  task automatic next_beat();
    logic [199:0] record0;
    logic [199:0] record1;
    logic [1:0]   valid;
    logic [1:0]   eow;
    if (warp_count >= warps_to_send) begin
      source_done = 1'b1;
      hit_valid <= 1'b0;
      return;
    end
    valid = 2'b11;
    if ($urandom % 100 < lane_drop_pct)
      valid[0] = 1'b0;
    if ($urandom % 100 < lane_drop_pct)
      valid[1] = 1'b0;
    eow = 2'b00;
    if (warp_beat == 15) begin
      valid[1] = 1'b1;
      eow[1] = 1'b1;
    end
    record0 = '0;
    record1 = '0;
    if (valid[0])
      make_lane(warp_order[2*warp_beat], record0);
    if (valid[1])
      make_lane(warp_order[2*warp_beat + 1], record1);
    hit_valid <= 1'b1;
    hit_lane_vld <= valid;
    hit_eow <= eow;
    hit_data <= {record1, record0};
    warp_beat++;
    if (warp_beat == 16) begin
      warp_count++;
      start_warp();
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      hit_valid <= 1'b0;
    end else if (!hit_valid || hit_ready) begin
      if (!source_done && $urandom % 100 >= hit_idle_pct)
        next_beat();
      else
        hit_valid <= 1'b0;
    end
  end

  // Warp slot stand-in: a slot closes at the take of its last lane and opens
  // again once every lane it took has left in a message.
  int warp_pending [WARPS];
  bit warp_closed [WARPS];

  always @(posedge clk) begin
    for (int w = 0; w < WARPS; w++)
      warp_open[w] <= !warp_closed[w];
  end

  // Message sink and texture unit stand-in
  int ready_hold;
  int return_tag [256];
  int return_due [256];
  int return_count;

  always @(posedge clk) begin
    if (rst) begin
      msg_ready <= 1'b0;
      ready_hold = 0;
    end else if (ready_mode == 0) begin
      msg_ready <= 1'b1;
    end else if (ready_mode == 1) begin
      msg_ready <= $urandom % 2;
    end else if (ready_hold > 0) begin
      ready_hold--;
    end else begin
      msg_ready <= !msg_ready;
      ready_hold = msg_ready ? rand_range(5, 60) : rand_range(1, 20);
    end
  end

  always @(posedge clk) begin
    int pick;
    tag_release <= 1'b0;
    pick = -1;
    for (int i = 0; i < return_count; i++) begin
      if (pick < 0 && return_due[i] <= cycle)
        pick = i;
    end
    if (!rst && pick >= 0) begin
      tag_release <= 1'b1;
      tag_release_id <= 7'(return_tag[pick]);
      for (int i = pick; i < return_count - 1; i++) begin
        return_tag[i] = return_tag[i+1];
        return_due[i] = return_due[i+1];
      end
      return_count--;
    end
  end

  // Reference packer, cycle by cycle
  int  model_free;
  bit  model_open [BINS];
  int  model_handle [BINS];
  int  model_ids [BINS][SLOTS];
  int  model_order [BINS];
  int  model_opened [BINS];
  int  model_serial [BINS];
  int  serial_count;
  int  closed_count;
  bit  closed_used [MAX_CLOSED];
  int  closed_handle [MAX_CLOSED];
  int  closed_ids [MAX_CLOSED][SLOTS];
  int  closed_cycle [MAX_CLOSED];
  int  closed_serial_cycle [1 << 20];
  int  expect_count;
  int  expect_handle [16];
  int  expect_ids [16][SLOTS];
  int  expect_tag [16];
  bit  tag_busy [TAGS];
  int  tag_warps [TAGS][SLOTS];
  int  tag_count;
  int  issues_seen;
  int  transfers_seen;
  bit  could_issue;
  int  age_previous;
  int  lot_row [TAGS];
  bit  lot_written [TAGS];
  int  taken_lanes;
  int  sent_lanes;

  task automatic close_bin(input int b, input int when);
    int k;
    k = 0;
    while (k < MAX_CLOSED && closed_used[k])
      k++;
    if (k == MAX_CLOSED) begin
      fail("more closed bins waiting than the model holds");
      model_open[b] = 1'b0;
      return;
    end
    closed_used[k] = 1'b1;
    closed_handle[k] = model_handle[b];
    closed_cycle[k] = when;
    for (int s = 0; s < SLOTS; s++)
      closed_ids[k][s] = model_ids[b][s];
    closed_count++;
    closed_serial_cycle[model_serial[b]] = when;
    model_open[b] = 1'b0;
  endtask

  task automatic open_bin(input int b, input int id, input int lane_index);
    model_open[b] = 1'b1;
    model_handle[b] = lane_handle[id];
    for (int s = 0; s < SLOTS; s++)
      model_ids[b][s] = -1;
    model_ids[b][lane_number[id] % 4] = id;
    model_order[b] = 2 * cycle + lane_index;
    model_opened[b] = cycle;
    serial_count++;
    model_serial[b] = serial_count;
    closed_serial_cycle[serial_count] = -1;
  endtask

  function automatic int oldest_bin();
    int best;
    best = -1;
    for (int b = 0; b < BINS; b++) begin
      if (model_open[b] && (best < 0 || model_order[b] < model_order[best]))
        best = b;
    end
    return best;
  endfunction

  task automatic model_lane(input int id, input int lane_index);
    int slot;
    int hit;
    int free_bin;
    int old;
    slot = lane_number[id] % 4;
    hit = -1;
    for (int b = 0; b < BINS; b++) begin
      if (model_open[b] && model_handle[b] == 32'(lane_handle[id]))
        hit = b;
    end

    // A bin that matched when the lane was loaded and closed while it waited
    if (lane_loaded_bin[id] > 0 && closed_serial_cycle[lane_loaded_bin[id]] >= 0 && closed_serial_cycle[lane_loaded_bin[id]] < cycle)
      cover_stale_stall++;

    if (hit >= 0 && model_ids[hit][slot] < 0) begin
      model_ids[hit][slot] = id;
      if (model_ids[hit][0] >= 0 && model_ids[hit][1] >= 0 && model_ids[hit][2] >= 0 && model_ids[hit][3] >= 0) begin
        close_bin(hit, cycle);
        cover_full++;
      end
    end else if (hit >= 0) begin
      close_bin(hit, cycle);
      cover_conflict++;
      open_bin(hit, id, lane_index);
    end else begin
      free_bin = -1;
      for (int b = BINS - 1; b >= 0; b--) begin
        if (!model_open[b])
          free_bin = b;
      end
      if (free_bin < 0) begin
        old = oldest_bin();
        close_bin(old, cycle);
        cover_evict++;
        free_bin = old;
      end
      open_bin(free_bin, id, lane_index);
    end
    model_free--;
  endtask

  function automatic int match_serial(input logic [15:0] handle);
    for (int b = 0; b < BINS; b++) begin
      if (model_open[b] && model_handle[b] == 32'(handle))
        return model_serial[b];
    end
    return 0;
  endfunction

  task automatic model_issue();
    int ids [SLOTS];
    int oldest;
    int found;
    bit same;
    for (int s = 0; s < SLOTS; s++) begin
      ids[s] = issue_slot_vld[s] ? int'(rd_data[s][31:0]) : -1;
      if (!issue_slot_vld[s] && rd_data[s] != '0)
        fail("empty slot read is not zero");
    end
    oldest = -1;
    for (int k = 0; k < MAX_CLOSED; k++) begin
      if (closed_used[k] && (oldest < 0 || closed_cycle[k] < oldest))
        oldest = closed_cycle[k];
    end
    found = -1;
    for (int k = 0; k < MAX_CLOSED; k++) begin
      same = closed_used[k] && closed_cycle[k] == oldest && closed_handle[k] == 32'(issue_handle);
      for (int s = 0; s < SLOTS; s++)
        same = same && closed_ids[k][s] == ids[s];
      if (same)
        found = k;
    end
    if (found < 0) begin
      fail($sformatf("issued bin handle %h ids %0d %0d %0d %0d is not the head of the closed-bin queue",
                     issue_handle, ids[0], ids[1], ids[2], ids[3]));
      return;
    end
    if (closed_cycle[found] > cycle - 2)
      fail("bin issued in the cycle it closed");
    closed_used[found] = 1'b0;
    closed_count--;
    for (int s = 0; s < SLOTS; s++) begin
      if (ids[s] >= 0)
        model_free++;
    end
    if (tag_busy[issue_tag])
      fail("tag issued while outstanding");
    tag_busy[issue_tag] = 1'b1;
    tag_count++;
    expect_handle[expect_count] = int'(issue_handle);
    expect_tag[expect_count] = int'(issue_tag);
    for (int s = 0; s < SLOTS; s++)
      expect_ids[expect_count][s] = ids[s];
    expect_count++;
    issues_seen++;
  endtask

  task automatic check_transfer();
    int row;
    int id;
    if (expect_count == 0) begin
      fail("message without an issue");
      return;
    end
    if (int'(msg_tag) != expect_tag[0] || int'(msg_handle) != expect_handle[0])
      fail("message tag or handle differs from its issue");
    row = 0;
    for (int s = 0; s < SLOTS; s++) begin
      id = expect_ids[0][s];
      tag_warps[msg_tag][s] = -1;
      if (msg_slot_vld[s] != (id >= 0))
        fail("slot valid differs from its issue");
      if (id < 0) begin
        if (msg_u[32*s +: 32] != 0 || msg_v[32*s +: 32] != 0 || msg_grad[16*s +: 16] != 0)
          fail("empty slot is not zero");
      end else begin
        if (int'(msg_u[32*s +: 32]) != id || msg_v[32*s +: 32] != lane_v[id] || msg_grad[16*s +: 16] != lane_grad[id])
          fail($sformatf("slot %0d data differs for lane id %0d", s, id));
        if (lane_number[id] % 4 != s)
          fail("lane in the wrong slot");
        if (lane_handle[id] != msg_handle)
          fail("lane sent with another handle");
        lane_seen[id]++;
        if (lane_seen[id] != 1)
          fail($sformatf("lane id %0d sent twice", id));
        tag_warps[msg_tag][s] = int'(lane_warp[id]);
        sent_lanes++;
        row = row | ((256 | (int'(lane_number[id]) << 3) | int'(lane_warp[id])) << (9 * s));
      end
    end
    if (!lot_written[msg_tag] || lot_row[msg_tag] != row)
      fail("lane-origin row differs from the message");
    lot_written[msg_tag] = 1'b0;
    return_tag[return_count] = msg_tag;
    return_due[return_count] = cycle + rand_range(return_min, return_max);
    return_count++;
    for (int k = 0; k < expect_count - 1; k++) begin
      expect_handle[k] = expect_handle[k+1];
      expect_tag[k] = expect_tag[k+1];
      for (int s = 0; s < SLOTS; s++)
        expect_ids[k][s] = expect_ids[k+1][s];
    end
    expect_count--;
    transfers_seen++;
  endtask

  // Intake check: beats leave in order, only into open warp slots
  logic [403:0] beat_queue [4];
  int           beat_count;

  always @(negedge clk) begin
    int id;
    int oldest;
    int limit;
    int before_serial [2];

    if (!rst) begin
      cycle++;

      // Intake
      if (take) begin
        if (beat_count == 0 || beat_queue[0] != {take_eow, take_lane_vld, take_data})
          fail("intake took a beat out of order");
        for (int i = 0; i < 2; i++) begin
          if (take_lane_vld[i]) begin
            if (!warp_open[take_data[200*i +: 3]])
              fail("beat taken for a closed warp slot");
            warp_pending[take_data[200*i +: 3]]++;
            if (take_eow[i])
              warp_closed[take_data[200*i +: 3]] = 1'b1;
            taken_lanes++;
          end
        end
        if (stall || !cfg_enable)
          fail("beat taken while stalled or closed");
        for (int k = 0; k < beat_count - 1; k++)
          beat_queue[k] = beat_queue[k+1];
        beat_count--;
      end else if (beat_count > 0 && !stall && cfg_enable) begin
        cover_blocked_warp++;
      end
      if (hit_valid && hit_ready) begin
        beat_queue[beat_count] = {hit_eow, hit_lane_vld, hit_data};
        beat_count++;
      end
      for (int w = 0; w < WARPS; w++) begin
        if (warp_closed[w] && warp_pending[w] == 0 && !warp_open[w])
          warp_closed[w] = 1'b0;
      end

      // Issue at Q, seen at M
      if (issue_valid)
        model_issue();
      if (issue_valid != could_issue)
        fail($sformatf("issue %0d where the rules give %0d", issue_valid, could_issue));
      for (int t = 0; t < TAGS; t++) begin
        if (outstanding[t] != tag_busy[t])
          fail("outstanding vector differs");
      end

      // Stall
      if (stall != (model_free < 2))
        fail($sformatf("stall %0d with %0d entries free", stall, model_free));
      if (stall)
        cover_stall++;

      // Start-of-cycle closes
      oldest = oldest_bin();
      if (model_free < 2 && closed_count == 0 && oldest >= 0) begin
        close_bin(oldest, cycle);
        cover_early++;
      end
      for (int b = 0; b < BINS; b++) begin
        if (model_open[b] && !cfg_enable) begin
          close_bin(b, cycle);
          cover_flush++;
        end else if (model_open[b] && cycle - model_opened[b] >= age_previous) begin
          close_bin(b, cycle);
          cover_age++;
        end
      end

      // Lanes at P
      for (int i = 0; i < 2; i++) begin
        if (next_valid[i])
          before_serial[i] = match_serial(next_lane[i][LANE_HANDLE +: 16]);
      end
      for (int i = 0; i < 2; i++) begin
        if (out_valid[i] && !stall)
          model_lane(int'(out_lane[i][LANE_U +: 32]), i);
      end

      // Early compare coverage: a bin change of this cycle that the next
      // lanes' registered compare must be corrected for
      if (!stall) begin
        for (int i = 0; i < 2; i++) begin
          if (next_valid[i]) begin
            id = int'(next_lane[i][LANE_U +: 32]);
            lane_loaded_bin[id] = match_serial(next_lane[i][LANE_HANDLE +: 16]);
            if (lane_loaded_bin[id] != before_serial[i])
              cover_reopen++;
          end
        end
      end

      // Issue rule for this cycle, checked at the next
      oldest = -1;
      for (int k = 0; k < MAX_CLOSED; k++) begin
        if (closed_used[k] && closed_cycle[k] < cycle && (oldest < 0 || closed_cycle[k] < oldest))
          oldest = closed_cycle[k];
      end
      limit = cfg_out_limit > 128 ? 128 : int'(cfg_out_limit);
      could_issue = oldest >= 0 && MSG_QUEUE_ENTRIES - issues_seen + transfers_seen > 0 && tag_count < limit;
      if (tag_count == 128)
        cover_tags_full++;
      if (issues_seen - transfers_seen == MSG_QUEUE_ENTRIES)
        cover_queue_full++;

      // Lane-origin writes, transfers and returns
      if (lot_wen) begin
        lot_row[lot_waddr] = int'(lot_wdata[35:0]);
        lot_written[lot_waddr] = 1'b1;
        if (lot_wdata[63:36] != 0)
          fail("lane-origin row has bits set above slot 3");
      end
      if (msg_valid && msg_ready)
        check_transfer();
      if (tag_release) begin
        tag_busy[tag_release_id] = 1'b0;
        tag_count--;
        for (int s = 0; s < SLOTS; s++) begin
          if (tag_warps[tag_release_id][s] >= 0)
            warp_pending[tag_warps[tag_release_id][s]]--;
        end
      end
      age_previous = int'(cfg_age_limit);
    end
  end

  // Settings that change in mid-traffic
  always @(posedge clk) begin
    if (!rst && !source_done) begin
      if ($urandom % 1000 < age_change_pct)
        cfg_age_limit <= 8'($urandom % 24);
      if ($urandom % 1000 < enable_change_pct)
        cfg_enable <= !cfg_enable;
      if ($urandom % 1000 < limit_change_pct)
        cfg_out_limit <= 8'($urandom % 6);
    end
  end

  // Scenario runner
  int passed;
  int failed;

  task automatic run_scenario(input string name, input int age, input int limit, input int need_cover);
    int wait_cycles;
    int covered;

    rst = 1'b1;
    errors = 0;
    cover_full = 0;
    cover_conflict = 0;
    cover_evict = 0;
    cover_age = 0;
    cover_flush = 0;
    cover_early = 0;
    cover_stale_stall = 0;
    cover_reopen = 0;
    cover_stall = 0;
    cover_tags_full = 0;
    cover_queue_full = 0;
    cover_blocked_warp = 0;
    cycle = 0;
    model_free = STAGE_ENTRIES;
    serial_count = 0;
    closed_count = 0;
    expect_count = 0;
    tag_count = 0;
    issues_seen = 0;
    transfers_seen = 0;
    could_issue = 1'b0;
    return_count = 0;
    beat_count = 0;
    taken_lanes = 0;
    sent_lanes = 0;
    next_id = 0;
    warp_count = 0;
    source_done = 1'b0;
    for (int b = 0; b < BINS; b++)
      model_open[b] = 1'b0;
    for (int k = 0; k < MAX_CLOSED; k++)
      closed_used[k] = 1'b0;
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = 1'b0;
      lot_written[t] = 1'b0;
    end
    for (int w = 0; w < WARPS; w++) begin
      warp_pending[w] = 0;
      warp_closed[w] = 1'b0;
    end
    start_warp();
    cfg_enable = 1'b1;
    cfg_age_limit = 8'(age);
    cfg_out_limit = 8'(limit);
    age_previous = age;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;

    // Traffic, then a flush and drain
    wait_cycles = 0;
    while (!source_done && wait_cycles < 200000) begin
      @(posedge clk);
      wait_cycles++;
    end
    @(posedge clk);
    #1;
    cfg_enable = 1'b1;
    cfg_out_limit = 8'(limit);
    wait_cycles = 0;
    while ((beat_count != 0 || next_valid != 2'b00 || out_valid != 2'b00) && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles++;
    end
    #1 cfg_enable = 1'b0;
    ready_mode = 0;
    wait_cycles = 0;
    while ((sent_lanes != taken_lanes || tag_count != 0 || return_count != 0) && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (5) @(posedge clk);

    if (sent_lanes != taken_lanes || beat_count != 0)
      fail($sformatf("%0d lanes taken, %0d sent, %0d beats left in intake", taken_lanes, sent_lanes, beat_count));
    if (tag_count != 0 || outstanding != '0)
      fail("tags still outstanding after drain");
    for (int id = 0; id < next_id; id++) begin
      if (lane_seen[id] > 1)
        fail($sformatf("lane id %0d sent %0d times", id, lane_seen[id]));
    end

    covered = 1;
    if ((need_cover & 1) && cover_full == 0) covered = 0;
    if ((need_cover & 2) && cover_conflict == 0) covered = 0;
    if ((need_cover & 4) && cover_evict == 0) covered = 0;
    if ((need_cover & 8) && cover_age == 0) covered = 0;
    if ((need_cover & 16) && cover_flush == 0) covered = 0;
    if ((need_cover & 32) && cover_early == 0) covered = 0;
    if ((need_cover & 64) && cover_stale_stall == 0) covered = 0;
    if ((need_cover & 128) && cover_reopen == 0) covered = 0;
    if ((need_cover & 256) && cover_tags_full == 0) covered = 0;
    if ((need_cover & 512) && cover_queue_full == 0) covered = 0;
    if ((need_cover & 1024) && cover_blocked_warp == 0) covered = 0;
    if (!covered)
      fail("scenario did not reach its target case");

    $display("%-22s entries %0d lanes %0d cycles %0d stall %0d full %0d conflict %0d evict %0d age %0d flush %0d early %0d stale %0d reopen %0d tags-full %0d queue-full %0d blocked %0d: %s",
             name, STAGE_ENTRIES, taken_lanes, cycle, cover_stall, cover_full, cover_conflict, cover_evict, cover_age,
             cover_flush, cover_early, cover_stale_stall, cover_reopen, cover_tags_full, cover_queue_full,
             cover_blocked_warp, errors == 0 ? "PASS" : "FAIL");
    if (errors == 0)
      passed++;
    else
      failed++;
  endtask

  task automatic defaults();
    handle_mode = 0;
    handle_pool = 4;
    lane_order = 0;
    lane_drop_pct = 0;
    hit_idle_pct = 0;
    ready_mode = 0;
    return_min = 10;
    return_max = 40;
    warps_to_send = 48;
    warp_slots = WARPS;
    age_change_pct = 0;
    enable_change_pct = 0;
    limit_change_pct = 0;
  endtask

  initial begin
    seed = SEED;
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    hit_valid = 1'b0;
    tag_release = 1'b0;

    // One handle per warp, lanes in order
    defaults();
    run_scenario("single-handle", 16, 128, 1);

    // Four handles in runs of three lanes (early close with few entries)
    defaults();
    handle_mode = 1;
    run_scenario("four-handles", 16, 128, STAGE_ENTRIES <= 13 ? 32 : 2);

    // Random handles and lanes, message port back-pressure
    defaults();
    handle_mode = 2;
    handle_pool = 6;
    lane_order = 1;
    lane_drop_pct = 15;
    hit_idle_pct = 10;
    ready_mode = 2;
    return_max = 80;
    run_scenario("random-backpressure", 12, 128, 1 | 2 | 4 | 8 | 64 | 128 | 512);

    // Many live handles
    defaults();
    handle_mode = 2;
    handle_pool = 64;
    lane_order = 1;
    ready_mode = 1;
    run_scenario("many-handles", 16, 128, 4 | 512);

    // Age limit 1 and age-limit changes
    defaults();
    handle_mode = 2;
    handle_pool = 4;
    lane_order = 1;
    ready_mode = 1;
    age_change_pct = 20;
    run_scenario("age-limits", 1, 128, 8 | 128);

    // Flushes in mid-traffic
    defaults();
    handle_mode = 2;
    handle_pool = 5;
    lane_order = 1;
    enable_change_pct = 15;
    ready_mode = 1;
    run_scenario("flush", 16, 128, 16);

    // Age closes while stalled behind a blocked message port
    defaults();
    handle_mode = 2;
    handle_pool = 3;
    lane_order = 1;
    ready_mode = 2;
    limit_change_pct = 10;
    run_scenario("age-during-stall", 5, 2, 8 | 64);

    // Every tag outstanding
    defaults();
    handle_mode = 2;
    handle_pool = 64;
    lane_order = 1;
    return_min = 300;
    return_max = 400;
    warps_to_send = 64;
    run_scenario("all-tags", 16, 200, 256);

    // Closed warp slots hold the intake
    defaults();
    handle_mode = 1;
    ready_mode = 2;
    return_max = 100;
    warps_to_send = 40;
    warp_slots = 2;
    run_scenario("warp-reuse", 16, 128, 1024);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
