// Unit testbench of the return and drain path
//
// The bench plays the intake, the packer, the texture unit and the register file around trs_ret_scatter,
// trs_warp_track and trs_drain, which run with the real SRAM wrappers and macro models. A cycle model of the
// warp slots, the banks and the drain queue is checked against the units every cycle, so every event is held to
// its exact cycle. Each test ends with the units idle and prints one result line, and the run ends with the
// totals.
module trs_return_tb;
  import trs_pkg::*;

  localparam int QUEUE_BEATS  = 5;
  localparam int STRAY_TAG    = 120;
  localparam int TAG_POOL     = 96;
  localparam int BOUND_EDGES  = 3;
  localparam int QUIET_LIMIT  = 20000;

  // Clock and cycle count
  logic clk;
  int   cycle;

  initial begin
    clk   = 1'b0;
    cycle = 0;
    forever #0.5 clk = ~clk;
  end

  // Unit ports
  logic                       rst;
  logic                       ret_valid;
  logic [TAG_BITS-1:0]        ret_tag;
  logic [SLOTS*RGBA_BITS-1:0] ret_data;
  logic [TAGS-1:0]            outstanding;
  logic                       tag_release;
  logic [TAG_BITS-1:0]        tag_release_id;
  logic                       lot_ren;
  logic [TAG_BITS-1:0]        lot_raddr;
  logic [63:0]                lot_rdata;
  logic                       lot_wen;
  logic [TAG_BITS-1:0]        lot_waddr;
  logic [63:0]                lot_wdata;
  logic [SLOTS-1:0]           bank_wen;
  logic [5:0]                 bank_waddr [SLOTS];
  logic [RGBA_BITS-1:0]       bank_wdata [SLOTS];
  logic [RGBA_BITS-1:0]       bank_rdata [SLOTS];
  logic [SLOTS-1:0]           ret_lane_vld;
  logic [WARP_BITS-1:0]       ret_warp [SLOTS];
  logic                       ev_ret;
  logic                       ev_drop;

  logic                       take;
  logic [1:0]                 take_lane_vld;
  logic [1:0]                 take_eow;
  logic [WARP_BITS-1:0]       take_warp0;
  logic [WARP_BITS-1:0]       take_warp1;
  logic [4:0]                 take_lane0;
  logic [4:0]                 take_lane1;
  logic [WARPS-1:0]           warp_open;
  logic [WARPS-1:0]           warp_drainable;
  logic [LANES-1:0]           warp_mask [WARPS];
  logic                       idle;

  logic                       drain_start;
  logic                       drain_done;
  logic [WARP_BITS-1:0]       drain_warp;
  logic                       bank_ren;
  logic [5:0]                 bank_raddr;
  logic                       drn_valid;
  logic [WARP_BITS-1:0]       drn_warp;
  logic [2:0]                 drn_group;
  logic [SLOTS-1:0]           drn_mask;
  logic                       drn_last;
  logic [SLOTS*RGBA_BITS-1:0] drn_data;
  logic                       drn_ready;
  logic                       ev_beat;

  // Units under test
  trs_ret_scatter u_scatter (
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

  trs_warp_track u_track (
    .clk            (clk),
    .rst            (rst),
    .take           (take),
    .take_lane_vld  (take_lane_vld),
    .take_eow       (take_eow),
    .take_warp0     (take_warp0),
    .take_warp1     (take_warp1),
    .take_lane0     (take_lane0),
    .take_lane1     (take_lane1),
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
    .idle           (idle)
  );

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
    .drain_start    (drain_start),
    .drain_done     (drain_done),
    .drain_warp     (drain_warp),
    .bank_ren       (bank_ren),
    .bank_raddr     (bank_raddr),
    .bank_rdata0    (bank_rdata[0]),
    .bank_rdata1    (bank_rdata[1]),
    .bank_rdata2    (bank_rdata[2]),
    .bank_rdata3    (bank_rdata[3]),
    .drn_valid      (drn_valid),
    .drn_warp       (drn_warp),
    .drn_group      (drn_group),
    .drn_mask       (drn_mask),
    .drn_last       (drn_last),
    .drn_data       (drn_data),
    .drn_ready      (drn_ready),
    .ev_beat        (ev_beat)
  );

  // Lane-origin table and context banks
  trs_sram_128x64 u_origin (
    .clk     (clk),
    .scan_en (1'b0),
    .ren     (lot_ren),
    .raddr   (lot_raddr),
    .rdata   (lot_rdata),
    .wen     (lot_wen),
    .waddr   (lot_waddr),
    .wdata   (lot_wdata)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_bank
    trs_sram_64x64 u_bank (
      .clk     (clk),
      .scan_en (1'b0),
      .ren     (bank_ren),
      .raddr   (bank_raddr),
      .rdata   (bank_rdata[s]),
      .wen     (bank_wen[s]),
      .waddr   (bank_waddr[s]),
      .wdata   (bank_wdata[s])
    );
  end

  // Traffic records
  typedef struct packed {
    logic [1:0] vld;
    logic [1:0] eow;
    logic [2:0] warp1;
    logic [4:0] lane1;
    logic [2:0] warp0;
    logic [4:0] lane0;
  } beat_t;

  typedef struct packed {
    logic [2:0] warp;
    logic [4:0] lane;
  } origin_t;

  typedef struct packed {
    int           send_cycle;
    logic [63:0]  row;
    logic [255:0] data;
  } return_t;

  typedef struct packed {
    int           issue_cycle;
    logic [2:0]   warp;
    logic [2:0]   group;
    logic [3:0]   mask;
    logic         last;
    logic [255:0] data;
  } drain_beat_t;

  // Knobs
  int  take_rate      = 100;
  int  issue_rate     = 100;
  int  min_lanes      = 1;
  int  max_lanes      = 4;
  int  latency_min    = 2;
  int  latency_max    = 2;
  int  stray_rate     = 0;
  int  ready_mode     = 0;
  int  reset_cycles   = 0;

  // Bench state
  beat_t       intake [$];
  origin_t     pool [$];
  int          forced [$];
  return_t     returns [$];
  drain_beat_t beats [$];
  logic [TAGS-1:0] outstanding_model;
  bit          message_live [TAGS];
  bit          message_sent [TAGS];
  int          message_due [TAGS];
  logic [63:0] message_row [TAGS];

  bit          send_valid;
  int          send_tag;
  logic [255:0] send_data;
  bit          check_valid;
  int          check_tag;
  logic [255:0] check_data;
  int          check_cycle;
  bit          expect_ev_ret;
  bit          expect_ev_drop;
  bit          expect_ev_beat;
  bit          reset_seen;
  int          ready_hold;
  int          pool_wait;

  // Warp slot model
  bit          model_open [WARPS];
  bit          model_draining [WARPS];
  int          model_pending [WARPS];
  logic [31:0] model_mask [WARPS];
  logic [63:0] model_bank [WARPS][LANES];
  int          model_priority;
  int          drain_warp_model;
  int          drain_group_model;

  // Results
  int          errors;
  int          passed;
  int          failed;
  int          test_errors;
  int          count_ret;
  int          count_drop;
  int          count_beat;
  int          count_take_lanes;
  int          drain_order [$];
  logic [31:0] drain_masks [$];
  int          first_beat_cycle [WARPS];
  bit          ready_gap [WARPS];
  int          drain_cycles_max;
  int          held_max;
  int          ready_low_run;
  int          ready_low_max;
  int          blocked_beats;
  int          first_take_after_reset;
  int          reset_end_cycle;
  int          cover_four_lanes_one_warp;
  int          cover_take_and_write_same_warp;
  int          cover_read_and_write;
  int          cover_double_take;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("  cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic bit model_drainable(input int w);
    return !model_open[w] && !model_draining[w] && model_pending[w] == 0;
  endfunction

  function automatic logic [255:0] random_rgba();
    logic [255:0] value;
    for (int k = 0; k < 8; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  // Model reset, as rst_n also resets the texture unit and the traversal unit
  task automatic model_reset();
    intake.delete();
    pool.delete();
    forced.delete();
    returns.delete();
    beats.delete();
    outstanding_model = '0;
    for (int t = 0; t < TAGS; t++) begin
      message_live[t] = 1'b0;
      message_sent[t] = 1'b0;
    end
    for (int w = 0; w < WARPS; w++) begin
      model_open[w]       = 1'b1;
      model_draining[w]   = 1'b0;
      model_pending[w]    = 0;
      model_mask[w]       = '0;
      first_beat_cycle[w] = -1;
    end
    model_priority    = 0;
    drain_warp_model  = -1;
    drain_group_model = 0;
    check_valid       = 1'b0;
    expect_ev_ret     = 1'b0;
    expect_ev_drop    = 1'b0;
    expect_ev_beat    = 1'b0;
  endtask

  // Drive phase: inputs for this cycle
  task automatic drive();
    beat_t       beat;
    bit          enter;
    int          tag;
    int          due [$];
    logic [63:0] row;
    logic [3:0]  used;
    int          lanes;
    int          want;
    int          scan;

    rst = reset_cycles > 0;
    if (reset_cycles > 0) begin
      reset_cycles--;
    end

    outstanding   = outstanding_model;
    take          = 1'b0;
    take_lane_vld = 2'($urandom);
    take_eow      = 2'($urandom);
    take_warp0    = 3'($urandom);
    take_warp1    = 3'($urandom);
    take_lane0    = 5'($urandom);
    take_lane1    = 5'($urandom);
    ret_valid     = 1'b0;
    ret_tag       = 7'($urandom);
    ret_data      = random_rgba();
    lot_wen       = 1'b0;
    lot_waddr     = 7'($urandom);
    lot_wdata     = {$urandom, $urandom};
    send_valid    = 1'b0;

    // Register file
    case (ready_mode)
      0: drn_ready = 1'b1;
      1: drn_ready = 1'($urandom);
      2: begin
        if (ready_hold == 0) begin
          drn_ready  = !drn_ready;
          ready_hold = drn_ready ? $urandom_range(1, 12) : $urandom_range(1, 30);
        end
        ready_hold--;
      end
      default: drn_ready = 1'b0;
    endcase

    // Ports in reset: whatever arrives must be ignored
    if (rst) begin
      drn_ready = 1'($urandom);
      take      = 1'($urandom);
      ret_valid = 1'($urandom);
      return;
    end

    // Intake: a beat enters only when every valid lane's warp slot is open, and blocks the beats behind it
    if (intake.size() > 0 && $urandom_range(99) < take_rate) begin
      beat  = intake[0];
      enter = 1'b1;
      if (beat.vld[0] && !warp_open[beat.warp0]) begin
        enter = 1'b0;
      end
      if (beat.vld[1] && !warp_open[beat.warp1]) begin
        enter = 1'b0;
      end
      if (enter) begin
        take          = 1'b1;
        take_lane_vld = beat.vld;
        take_eow      = beat.eow;
        take_warp0    = beat.warp0;
        take_warp1    = beat.warp1;
        take_lane0    = beat.lane0;
        take_lane1    = beat.lane1;
        void'(intake.pop_front());
      end else begin
        blocked_beats++;
      end
    end

    // Packer: one message a cycle, lowest free tag, slot = lane mod 4
    if (pool.size() > 0 && $urandom_range(99) < issue_rate) begin
      tag = -1;
      for (int t = TAG_POOL - 1; t >= 0; t--) begin
        if (!message_live[t]) begin
          tag = t;
        end
      end
      if (tag >= 0) begin
        row   = '0;
        used  = '0;
        lanes = 0;
        want  = $urandom_range(min_lanes, max_lanes);
        scan  = 0;
        while (scan < pool.size() && scan < 8 && lanes < want) begin
          if (!used[pool[scan].lane[1:0]]) begin
            used[pool[scan].lane[1:0]] = 1'b1;
            row[ORIGIN_BITS*pool[scan].lane[1:0] +: ORIGIN_BITS] = {1'b1, pool[scan].lane, pool[scan].warp};
            pool.delete(scan);
            lanes++;
          end else begin
            scan++;
          end
        end
        // Short messages go out only once the pool has stopped growing
        if (lanes >= min_lanes || pool_wait >= 8) begin
          pool_wait = 0;
          for (int s = 0; s < SLOTS; s++) begin
            if (!used[s]) begin
              row[ORIGIN_BITS*s +: ORIGIN_BITS - 1] = 8'($urandom);
            end
          end
          lot_wen             = 1'b1;
          lot_waddr           = 7'(tag);
          lot_wdata           = row;
          message_live[tag]   = 1'b1;
          message_sent[tag]   = 1'b0;
          message_row[tag]    = row;
          message_due[tag]    = cycle + $urandom_range(latency_min, latency_max);
          outstanding_model[tag] = 1'b1;
        end else begin
          pool_wait++;
          for (int s = SLOTS - 1; s >= 0; s--) begin
            if (used[s]) begin
              pool.push_front({row[ORIGIN_BITS*s +: WARP_BITS], row[ORIGIN_BITS*s + WARP_BITS +: 5]});
            end
          end
        end
      end
    end

    // Texture unit: one return a cycle
    tag = -1;
    if (forced.size() > 0) begin
      tag = forced.pop_front();
    end else if (stray_rate > 0 && $urandom_range(99) < stray_rate) begin
      tag = STRAY_TAG + $urandom_range(0, 7);
    end else begin
      due = {};
      for (int t = 0; t < TAG_POOL; t++) begin
        if (message_live[t] && !message_sent[t] && message_due[t] <= cycle) begin
          due.push_back(t);
        end
      end
      if (due.size() > 0) begin
        tag = due[$urandom_range(0, due.size() - 1)];
      end
    end
    if (tag >= 0) begin
      if (message_live[tag]) begin
        message_sent[tag] = 1'b1;
      end
      ret_valid  = 1'b1;
      ret_tag    = 7'(tag);
      send_valid = 1'b1;
      send_tag   = tag;
      send_data  = ret_data;
    end
  endtask

  // Monitor phase: compare this cycle with the model, then commit the edge
  task automatic monitor();
    bit          expect_release;
    logic [3:0]  expect_wen;
    return_t     record;
    bit          have_record;
    int          w;
    int          g;
    int          pick;
    drain_beat_t expected;
    logic [3:0]  write_warp_hit [WARPS];
    bit          closing [WARPS];
    int          taken_lanes [WARPS];

    if (rst) begin
      if (reset_seen) begin
        if (drn_valid || bank_wen != 0 || bank_ren || tag_release || warp_open != '1 || ev_ret || ev_drop || ev_beat) begin
          fail("outputs active while in reset");
        end
      end
      if (!reset_seen) begin
        $display("  reset with %0d lanes pending, %0d beats held", model_pending.sum(), beats.size());
      end
      reset_seen = 1'b1;
      reset_end_cycle = cycle + 1;
      first_take_after_reset = -1;
      model_reset();
      return;
    end
    reset_seen = 1'b0;

    // Warp slot state
    for (int k = 0; k < WARPS; k++) begin
      if (warp_open[k] !== model_open[k]) begin
        fail($sformatf("warp %0d open %0b, expected %0b", k, warp_open[k], model_open[k]));
      end
      if (warp_drainable[k] !== model_drainable(k)) begin
        fail($sformatf("warp %0d drainable %0b, expected %0b", k, warp_drainable[k], model_drainable(k)));
      end
      if (warp_mask[k] !== model_mask[k]) begin
        fail($sformatf("warp %0d mask %h, expected %h", k, warp_mask[k], model_mask[k]));
      end
    end
    if (idle !== (model_pending.sum() == 0)) begin
      fail("idle does not match the pending counts");
    end

    // Tag check of the return captured at the last edge
    expect_release = check_valid && outstanding[check_tag];
    if (tag_release !== expect_release || lot_ren !== expect_release) begin
      fail($sformatf("tag %0d release %0b, expected %0b", check_tag, tag_release, expect_release));
    end
    if (expect_release && (tag_release_id !== 7'(check_tag) || lot_raddr !== 7'(check_tag))) begin
      fail($sformatf("released tag %0d, expected %0d", tag_release_id, check_tag));
    end
    if (ev_ret !== expect_ev_ret || ev_drop !== expect_ev_drop) begin
      fail("return or drop event out of step");
    end
    if (ev_beat !== expect_ev_beat) begin
      fail("beat event out of step");
    end
    count_ret  += int'(ev_ret);
    count_drop += int'(ev_drop);
    count_beat += int'(ev_beat);

    // Bank writes, exactly three edges after arrival
    have_record = returns.size() > 0 && returns[0].send_cycle + BOUND_EDGES == cycle;
    expect_wen  = '0;
    if (returns.size() > 0 && returns[0].send_cycle + BOUND_EDGES < cycle) begin
      fail("return was never written into its banks");
      void'(returns.pop_front());
    end
    if (have_record) begin
      record = returns.pop_front();
      for (int s = 0; s < SLOTS; s++) begin
        expect_wen[s] = record.row[ORIGIN_BITS*s + ORIGIN_BITS - 1];
      end
    end
    if (bank_wen !== expect_wen || ret_lane_vld !== expect_wen) begin
      fail($sformatf("bank write enables %b, expected %b", bank_wen, expect_wen));
    end
    for (int k = 0; k < WARPS; k++) begin
      write_warp_hit[k] = '0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (expect_wen[s]) begin
        w = int'(record.row[ORIGIN_BITS*s +: WARP_BITS]);
        g = int'(record.row[ORIGIN_BITS*s + WARP_BITS + 2 +: 3]);
        if (bank_waddr[s] !== 6'({3'(w), 3'(g)}) || ret_warp[s] !== 3'(w)) begin
          fail($sformatf("slot %0d written at row %0d, expected warp %0d group %0d", s, bank_waddr[s], w, g));
        end
        if (bank_wdata[s] !== record.data[RGBA_BITS*s +: RGBA_BITS]) begin
          fail($sformatf("slot %0d write data %h", s, bank_wdata[s]));
        end
        write_warp_hit[w][s] = 1'b1;
      end
    end

    // Drain read issue
    if (drain_warp_model < 0) begin
      pick = -1;
      for (int k = WARPS - 1; k >= 0; k--) begin
        if (model_drainable((model_priority + k) % WARPS)) begin
          pick = (model_priority + k) % WARPS;
        end
      end
      if (drain_start !== (pick >= 0)) begin
        fail($sformatf("drain start %0b, expected %0b", drain_start, pick >= 0));
      end else if (pick >= 0 && drain_warp !== 3'(pick)) begin
        fail($sformatf("drain picked warp %0d, expected %0d", drain_warp, pick));
      end
      if (bank_ren || drain_done) begin
        fail("bank read without a draining warp");
      end
    end else begin
      if (drain_start) begin
        fail("drain start while a warp drains");
      end
      if (bank_ren !== (beats.size() < QUEUE_BEATS)) begin
        fail($sformatf("bank read %0b with %0d beats held", bank_ren, beats.size()));
      end
      if (drain_done !== (bank_ren && drain_group_model == GROUPS - 1)) begin
        fail("drain done out of step");
      end
      if (bank_ren && bank_raddr !== 6'({3'(drain_warp_model), 3'(drain_group_model)})) begin
        fail($sformatf("bank read row %0d, expected warp %0d group %0d", bank_raddr, drain_warp_model,
                       drain_group_model));
      end
      if (drain_warp !== 3'(drain_warp_model)) begin
        fail("drain warp changed while draining");
      end
    end

    // Drain port
    if (drn_valid !== (beats.size() > 0 && beats[0].issue_cycle + 4 <= cycle)) begin
      fail($sformatf("drn_valid %0b out of step", drn_valid));
    end
    if (drn_valid && beats.size() > 0) begin
      expected = beats[0];
      if (drn_warp !== expected.warp || drn_group !== expected.group || drn_mask !== expected.mask ||
          drn_last !== expected.last) begin
        fail($sformatf("beat warp %0d group %0d mask %b last %0b, expected %0d %0d %b %0b", drn_warp, drn_group,
                       drn_mask, drn_last, expected.warp, expected.group, expected.mask, expected.last));
      end
      if (drn_data !== expected.data) begin
        fail($sformatf("beat data of warp %0d group %0d differs", drn_warp, drn_group));
      end
    end

    // Coverage
    for (int k = 0; k < WARPS; k++) begin
      taken_lanes[k] = 0;
    end
    if (take) begin
      for (int i = 0; i < 2; i++) begin
        if (take_lane_vld[i]) begin
          taken_lanes[i == 0 ? take_warp0 : take_warp1]++;
        end
      end
    end
    for (int k = 0; k < WARPS; k++) begin
      if (write_warp_hit[k] == 4'b1111) begin
        cover_four_lanes_one_warp++;
      end
      if (write_warp_hit[k] != 0 && taken_lanes[k] == 2) begin
        cover_take_and_write_same_warp++;
      end
      if (taken_lanes[k] == 2) begin
        cover_double_take++;
      end
    end
    if (bank_ren && bank_wen != 0) begin
      cover_read_and_write++;
    end
    held_max = beats.size() > held_max ? beats.size() : held_max;
    ready_low_run = drn_ready ? 0 : ready_low_run + 1;
    ready_low_max = ready_low_run > ready_low_max ? ready_low_run : ready_low_max;

    // Commit: returns leave the port register
    expect_ev_ret  = expect_release;
    expect_ev_drop = check_valid && !expect_release;
    if (expect_release) begin
      returns.push_back({check_cycle, message_row[check_tag], check_data});
      message_live[check_tag]      = 1'b0;
      outstanding_model[check_tag] = 1'b0;
    end
    check_valid = send_valid;
    check_tag   = send_tag;
    check_data  = send_data;
    check_cycle = cycle;

    // Commit: bank writes
    for (int s = 0; s < SLOTS; s++) begin
      if (expect_wen[s]) begin
        w = int'(record.row[ORIGIN_BITS*s +: WARP_BITS]);
        model_pending[w]--;
        model_bank[w][record.row[ORIGIN_BITS*s + WARP_BITS +: 5]] = record.data[RGBA_BITS*s +: RGBA_BITS];
      end
    end

    // Commit: lanes entering G1
    for (int k = 0; k < WARPS; k++) begin
      closing[k] = 1'b0;
    end
    if (take) begin
      for (int i = 0; i < 2; i++) begin
        if (take_lane_vld[i]) begin
          w = i == 0 ? int'(take_warp0) : int'(take_warp1);
          if (!model_open[w]) begin
            fail($sformatf("lane taken into closed warp %0d", w));
          end
          model_pending[w]++;
          model_mask[w][i == 0 ? take_lane0 : take_lane1] = 1'b1;
          closing[w] = closing[w] | take_eow[i];
          pool.push_back({3'(w), i == 0 ? take_lane0 : take_lane1});
          count_take_lanes++;
          if (first_take_after_reset < 0) begin
            first_take_after_reset = cycle;
          end
        end
      end
    end
    for (int k = 0; k < WARPS; k++) begin
      if (closing[k]) begin
        model_open[k] = 1'b0;
      end
    end

    // Commit: drain
    if (drain_warp_model < 0 && drain_start) begin
      drain_warp_model           = int'(drain_warp);
      drain_group_model          = 0;
      model_draining[drain_warp] = 1'b1;
      model_priority             = (int'(drain_warp) + 1) % WARPS;
      drain_order.push_back(int'(drain_warp));
      drain_masks.push_back(model_mask[drain_warp]);
    end else if (drain_warp_model >= 0 && bank_ren) begin
      expected.issue_cycle = cycle;
      expected.warp        = 3'(drain_warp_model);
      expected.group       = 3'(drain_group_model);
      expected.mask        = model_mask[drain_warp_model][4*drain_group_model +: 4];
      expected.last        = drain_group_model == GROUPS - 1;
      for (int i = 0; i < SLOTS; i++) begin
        expected.data[RGBA_BITS*i +: RGBA_BITS] = expected.mask[i] ?
          model_bank[drain_warp_model][4*drain_group_model + i] : '0;
      end
      beats.push_back(expected);
      if (drain_group_model == GROUPS - 1) begin
        model_open[drain_warp_model]     = 1'b1;
        model_draining[drain_warp_model] = 1'b0;
        model_mask[drain_warp_model]     = '0;
        drain_warp_model                 = -1;
      end else begin
        drain_group_model++;
      end
    end

    // Commit: beats leaving the port
    expect_ev_beat = drn_valid && drn_ready;
    if (drn_valid && drn_ready && beats.size() > 0) begin
      expected = beats.pop_front();
      w = int'(expected.warp);
      if (expected.group == 0) begin
        first_beat_cycle[w] = cycle;
        ready_gap[w]        = 1'b0;
      end
      if (expected.last && !ready_gap[w] && first_beat_cycle[w] >= 0) begin
        drain_cycles_max = cycle - first_beat_cycle[w] + 1 > drain_cycles_max ?
          cycle - first_beat_cycle[w] + 1 : drain_cycles_max;
      end
    end
    for (int k = 0; k < WARPS; k++) begin
      if (!drn_ready && first_beat_cycle[k] >= 0) begin
        ready_gap[k] = 1'b1;
      end
    end
  endtask

  // Cycle engine
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      #0.2;
      drive();
      #0.5;
      monitor();
    end
  end

  // Traffic builders
  task automatic push_warp(input int warp, input logic [31:0] lanes, input bit shuffle);
    int order [$];
    beat_t beat;

    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        order.push_back(l);
      end
    end
    if (shuffle) begin
      order.shuffle();
    end
    while (order.size() > 0) begin
      beat = '0;
      if (order.size() == 1 || $urandom_range(0, 5) == 0) begin
        beat.vld = $urandom_range(0, 1) == 1 ? 2'b01 : 2'b10;
      end else begin
        beat.vld = 2'b11;
      end
      beat.warp0 = 3'(warp);
      beat.warp1 = 3'(warp);
      beat.lane0 = 5'($urandom);
      beat.lane1 = 5'($urandom);
      beat.eow   = '0;
      if (beat.vld[0]) begin
        beat.lane0 = 5'(order.pop_front());
        beat.eow[0] = order.size() == 0;
      end
      if (beat.vld[1]) begin
        beat.lane1 = 5'(order.pop_front());
        beat.eow[1] = order.size() == 0;
      end
      intake.push_back(beat);
    end
  endtask

  // Lanes of several warps, interleaved so that one beat can carry two warps
  task automatic push_mixed(input int count);
    int          warp_queue [$];
    int          lane_queue [$];
    bit          eow_queue [$];
    int          pick;
    int          lanes [$];
    int          warp;
    beat_t       beat;
    int          job_warp [$];
    int          job_lanes [$][$];

    for (int j = 0; j < count; j++) begin
      warp = $urandom_range(0, WARPS - 1);
      lanes = {};
      for (int l = 0; l < LANES; l++) begin
        if ($urandom_range(0, 3) != 0) begin
          lanes.push_back(l);
        end
      end
      if (lanes.size() == 0) begin
        lanes.push_back($urandom_range(0, LANES - 1));
      end
      lanes.shuffle();
      job_warp.push_back(warp);
      job_lanes.push_back(lanes);
    end

    // Two jobs at a time, never two of one warp slot, so a slot finishes its warp before the next begins
    while (job_warp.size() > 0) begin
      pick = 1;
      while (pick < job_warp.size() && job_warp[pick] == job_warp[0]) begin
        pick++;
      end
      warp_queue = {};
      lane_queue = {};
      eow_queue  = {};
      while (job_lanes[0].size() > 0 || (pick < job_warp.size() && job_lanes[pick].size() > 0)) begin
        if (job_lanes[0].size() > 0 && ($urandom_range(0, 1) == 0 || pick >= job_warp.size() ||
                                        job_lanes[pick].size() == 0)) begin
          warp_queue.push_back(job_warp[0]);
          lane_queue.push_back(job_lanes[0].pop_front());
          eow_queue.push_back(job_lanes[0].size() == 0);
        end else begin
          warp_queue.push_back(job_warp[pick]);
          lane_queue.push_back(job_lanes[pick].pop_front());
          eow_queue.push_back(job_lanes[pick].size() == 0);
        end
      end
      while (warp_queue.size() > 0) begin
        beat       = '0;
        beat.warp1 = 3'($urandom);
        beat.lane1 = 5'($urandom);
        beat.warp0 = 3'(warp_queue.pop_front());
        beat.lane0 = 5'(lane_queue.pop_front());
        beat.eow[0] = eow_queue.pop_front();
        beat.vld    = 2'b01;
        if (warp_queue.size() > 0 && $urandom_range(0, 4) != 0 && !beat.eow[0]) begin
          beat.warp1  = 3'(warp_queue.pop_front());
          beat.lane1  = 5'(lane_queue.pop_front());
          beat.eow[1] = eow_queue.pop_front();
          beat.vld    = 2'b11;
        end
        intake.push_back(beat);
        if ($urandom_range(0, 15) == 0) begin
          beat     = beat_t'(20'($urandom));
          beat.vld = 2'b00;
          intake.push_back(beat);
        end
      end
      if (pick < job_warp.size()) begin
        job_warp.delete(pick);
        job_lanes.delete(pick);
      end
      job_warp.delete(0);
      job_lanes.delete(0);
    end
  endtask

  // Waits until every lane is drained and the units are idle
  task automatic wait_quiet();
    int waited;

    waited = 0;
    while (waited < QUIET_LIMIT) begin
      @(posedge clk);
      #0.8;
      if (intake.size() == 0 && pool.size() == 0 && returns.size() == 0 && beats.size() == 0 &&
          drain_warp_model < 0 && model_pending.sum() == 0 && !drn_valid && warp_open == '1 &&
          !check_valid && !send_valid) begin
        break;
      end
      waited++;
    end
    if (waited == QUIET_LIMIT) begin
      fail("units did not drain");
    end
    repeat (4) @(posedge clk);
  endtask

  // Test bookkeeping
  string test_name;

  task automatic begin_test(input string name);
    test_name        = name;
    test_errors      = errors;
    drain_order      = {};
    drain_masks      = {};
    drain_cycles_max = 0;
    held_max         = 0;
    ready_low_max    = 0;
    blocked_beats    = 0;
    count_ret        = 0;
    count_drop       = 0;
    count_beat       = 0;
    count_take_lanes = 0;
    cover_four_lanes_one_warp      = 0;
    cover_take_and_write_same_warp = 0;
    cover_read_and_write           = 0;
    cover_double_take              = 0;
  endtask

  function automatic string order_text();
    string text;
    text = "";
    foreach (drain_order[k]) begin
      text = {text, k == 0 ? "" : " ", $sformatf("%0d", drain_order[k])};
    end
    return text;
  endfunction

  task automatic expect_that(input bit condition, input string text);
    if (!condition) begin
      fail(text);
    end
  endtask

  task automatic end_test();
    if (errors == test_errors) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors - test_errors);
    end
  endtask

  task automatic set_traffic(input int take_percent, input int issue_percent, input int lanes_min, input int lanes_max,
                             input int latency_low, input int latency_high, input int ready);
    take_rate   = take_percent;
    issue_rate  = issue_percent;
    min_lanes   = lanes_min;
    max_lanes   = lanes_max;
    latency_min = latency_low;
    latency_max = latency_high;
    ready_mode  = ready;
  endtask

  // Tests
  int seed;
  int wait_start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("seed %0d", seed);

    errors     = 0;
    passed     = 0;
    failed     = 0;
    ready_hold = 0;
    pool_wait  = 0;
    drn_ready  = 1'b0;
    reset_seen = 1'b0;
    model_reset();
    reset_cycles = 4;
    repeat (6) @(posedge clk);

    // One full warp in lane order: returns land three edges after arrival, eight consecutive beats
    begin_test("full_warp");
    set_traffic(100, 100, 4, 4, 8, 8, 0);
    push_warp(2, 32'hFFFF_FFFF, 1'b0);
    wait_quiet();
    expect_that(drain_order.size() == 1 && drain_order[0] == 2, "warp 2 drained once");
    expect_that(count_beat == GROUPS, "eight beats counted");
    expect_that(drain_cycles_max == GROUPS, $sformatf("drain took %0d cycles", drain_cycles_max));
    end_test();

    // Few lanes on a slot whose banks still hold the last warp: the rest drain as zeros, mask low
    begin_test("sparse_warp");
    set_traffic(100, 100, 1, 4, 2, 6, 0);
    push_warp(2, 32'h8002_0010, 1'b1);
    wait_quiet();
    expect_that(drain_masks.size() == 1 && drain_masks[0] == 32'h8002_0010, "sparse mask drained");
    end_test();

    // A return for a free tag, and a repeated return in the cycle after its first arrival and later
    begin_test("stray_and_repeated_return");
    set_traffic(100, 100, 4, 4, 100000, 100000, 0);
    forced.push_back(STRAY_TAG);
    repeat (4) @(posedge clk);
    push_warp(6, 32'h0000_000F, 1'b0);
    while (!message_live[0]) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    forced.push_back(0);
    forced.push_back(0);
    repeat (12) @(posedge clk);
    forced.push_back(0);
    wait_quiet();
    expect_that(count_ret == 1 && count_drop == 3, $sformatf("%0d returns and %0d drops", count_ret, count_drop));
    expect_that(drain_order.size() == 1, "warp 6 drained once");
    end_test();

    // A warp stalled in the drain while four others become drainable: round-robin from the next slot
    begin_test("round_robin");
    set_traffic(100, 100, 1, 4, 2, 4, 3);
    push_warp(7, 32'hFFFF_FFFF, 1'b0);
    wait_start = cycle;
    while (drain_order.size() == 0 && cycle < wait_start + 2000) begin
      @(posedge clk);
    end
    push_warp(6, 32'h0000_0003, 1'b0);
    push_warp(1, 32'h0000_0100, 1'b0);
    push_warp(3, 32'hF000_0000, 1'b0);
    push_warp(0, 32'h0001_0000, 1'b0);
    wait_start = cycle;
    while (!(model_drainable(6) && model_drainable(1) && model_drainable(3) && model_drainable(0)) &&
           cycle < wait_start + 2000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    expect_that(beats.size() == QUEUE_BEATS, $sformatf("%0d beats held with drn_ready low", beats.size()));
    ready_mode = 0;
    wait_quiet();
    expect_that(order_text() == "7 0 1 3 6", {"drain order ", order_text()});
    end_test();

    // A beat for a closed slot waits until the old warp has drained, and blocks the beats behind it
    begin_test("closed_slot_reuse");
    set_traffic(100, 100, 1, 4, 40, 60, 0);
    push_warp(3, 32'h0000_00FF, 1'b1);
    push_warp(3, 32'h0000_FF00, 1'b1);
    push_warp(4, 32'h0000_0001, 1'b0);
    wait_quiet();
    expect_that(order_text() == "3 3 4" || order_text() == "3 4 3", {"drain order ", order_text()});
    expect_that(drain_masks.size() == 3 && drain_masks[0] == 32'h0000_00FF &&
                (drain_masks[1] == 32'h0000_FF00 || drain_masks[2] == 32'h0000_FF00),
                "each warp drained with its own lanes");
    expect_that(blocked_beats > 0, "a beat waited for its slot");
    end_test();

    // Lane 1 names the slot that lane 0 closes in the same beat: counted in the closing warp
    begin_test("lane_after_end_of_warp");
    set_traffic(100, 100, 1, 4, 2, 8, 0);
    intake.push_back(beat_t'{vld: 2'b11, eow: 2'b00, warp1: 3'd5, lane1: 5'd1, warp0: 3'd5, lane0: 5'd0});
    intake.push_back(beat_t'{vld: 2'b11, eow: 2'b01, warp1: 3'd5, lane1: 5'd9, warp0: 3'd5, lane0: 5'd2});
    intake.push_back(beat_t'{vld: 2'b01, eow: 2'b01, warp1: 3'd0, lane1: 5'd0, warp0: 3'd5, lane0: 5'd4});
    wait_quiet();
    expect_that(drain_masks.size() == 2 && drain_masks[0] == 32'h0000_0207 && drain_masks[1] == 32'h0000_0010,
                "lanes 0, 1, 2 and 9 in the first warp, lane 4 in the next");
    end_test();

    // Full warps on every slot at the lane rate: takes, writes and drain reads meet in one cycle
    begin_test("concurrent_updates");
    set_traffic(100, 100, 4, 4, 3, 6, 0);
    for (int round = 0; round < 3; round++) begin
      for (int w = 0; w < WARPS; w++) begin
        push_warp(w, 32'hFFFF_FFFF, 1'b0);
      end
    end
    wait_quiet();
    expect_that(cover_four_lanes_one_warp > 0, "four lanes of one warp written in one cycle");
    expect_that(cover_take_and_write_same_warp > 0, "two lanes taken and written for one warp in one cycle");
    expect_that(cover_read_and_write > 0, "drain read and bank write in one cycle");
    expect_that(drain_order.size() == 3 * WARPS, "every warp drained");
    expect_that(drain_cycles_max == GROUPS, $sformatf("drain took %0d cycles", drain_cycles_max));
    $display("  drain_cycles %0d", drain_cycles_max);
    end_test();

    // drn_ready held low for long stretches: the queue fills to five and nothing is lost
    begin_test("drain_backpressure");
    set_traffic(80, 70, 1, 4, 2, 30, 2);
    push_mixed(24);
    wait_quiet();
    expect_that(held_max == QUEUE_BEATS, $sformatf("%0d beats held at most", held_max));
    expect_that(ready_low_max >= 10, "drn_ready low for ten cycles or more");
    end_test();

    // Random traffic with strays, empty beats and random drn_ready
    begin_test("random_traffic");
    set_traffic(70, 60, 1, 4, 2, 40, 1);
    stray_rate = 3;
    push_mixed(120);
    wait_quiet();
    stray_rate = 0;
    expect_that(count_drop > 0, "stray returns dropped");
    expect_that(cover_double_take > 0, "two lanes of one warp taken in one cycle");
    $display("  %0d lanes, %0d returns, %0d drops, %0d beats", count_take_lanes, count_ret, count_drop, count_beat);
    end_test();

    // Reset in mid-traffic, then a beat and a stray return in the first cycle after it
    begin_test("reset_mid_traffic");
    set_traffic(100, 80, 1, 4, 2, 20, 1);
    push_mixed(20);
    repeat (100) @(posedge clk);
    wait_start = cycle;
    while (!(model_pending.sum() > 0 && beats.size() > 1 && returns.size() > 0) && cycle < wait_start + 2000) begin
      @(posedge clk);
      #0.8;
    end
    expect_that(beats.size() > 1, "reset taken with beats in the drain queue");
    @(posedge clk);
    reset_cycles = 3;
    repeat (3) @(posedge clk);
    #0.1;
    set_traffic(100, 100, 1, 4, 2, 20, 0);
    push_warp(1, 32'h00F0_000F, 1'b1);
    forced.push_back(5);
    wait_quiet();
    expect_that(first_take_after_reset == reset_end_cycle, $sformatf("first lane taken in cycle %0d, reset ended %0d",
                                                                    first_take_after_reset, reset_end_cycle));
    expect_that(drain_order.size() > 0 && drain_masks[drain_masks.size() - 1] == 32'h00F0_000F,
                "warp after reset drained");
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
