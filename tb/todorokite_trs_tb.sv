// Top-level testbench of todorokite_trs, one run per +test
module todorokite_trs_tb;
  import trs_tb_pkg::*;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] AGE = 8'h04;
  localparam logic [7:0] OUTLIM = 8'h08;
  localparam logic [7:0] STATUS = 8'h0c;
  localparam logic [7:0] LANES = 8'h10;
  localparam logic [7:0] MSGS = 8'h14;
  localparam logic [7:0] RETS = 8'h18;
  localparam logic [7:0] DROPS = 8'h1c;
  localparam logic [7:0] BEATS = 8'h20;

  localparam int MAX_ERRORS = 20;

  // Resets change this long after their clock edge, so they are deasserted synchronously without a race
  localparam time DRIVE_DELAY = 100ps;
  localparam int VECTORS = 8192;
  localparam int CORNER_PAIRS = 450;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Core ports
  logic         hit_valid;
  logic [1:0]   hit_lane_vld;
  logic [1:0]   hit_eow;
  logic [399:0] hit_data;
  logic         hit_ready;
  logic         drn_valid;
  logic [2:0]   drn_warp;
  logic [2:0]   drn_group;
  logic [3:0]   drn_mask;
  logic         drn_last;
  logic [255:0] drn_data;
  logic         drn_ready;
  logic         msg_valid;
  logic [6:0]   msg_tag;
  logic [15:0]  msg_handle;
  logic [3:0]   msg_slot_vld;
  logic [127:0] msg_u;
  logic [127:0] msg_v;
  logic [63:0]  msg_grad;
  logic         msg_ready;
  logic         ret_valid;
  logic [6:0]   ret_tag;
  logic [255:0] ret_data;

  // AHB and scan
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  todorokite_trs dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .hit_valid     (hit_valid),
    .hit_lane_vld  (hit_lane_vld),
    .hit_eow       (hit_eow),
    .hit_data      (hit_data),
    .hit_ready     (hit_ready),
    .drn_valid     (drn_valid),
    .drn_warp      (drn_warp),
    .drn_group     (drn_group),
    .drn_mask      (drn_mask),
    .drn_last      (drn_last),
    .drn_data      (drn_data),
    .drn_ready     (drn_ready),
    .msg_valid     (msg_valid),
    .msg_tag       (msg_tag),
    .msg_handle    (msg_handle),
    .msg_slot_vld  (msg_slot_vld),
    .msg_u         (msg_u),
    .msg_v         (msg_v),
    .msg_grad      (msg_grad),
    .msg_ready     (msg_ready),
    .ret_valid     (ret_valid),
    .ret_tag       (ret_tag),
    .ret_data      (ret_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  trs_hit_driver driver (
    .clk          (clk),
    .rst_n        (rst_n),
    .hit_valid    (hit_valid),
    .hit_lane_vld (hit_lane_vld),
    .hit_eow      (hit_eow),
    .hit_data     (hit_data),
    .hit_ready    (hit_ready)
  );

  trs_sampler_model sampler (
    .clk          (clk),
    .rst_n        (rst_n),
    .msg_valid    (msg_valid),
    .msg_tag      (msg_tag),
    .msg_handle   (msg_handle),
    .msg_slot_vld (msg_slot_vld),
    .msg_u        (msg_u),
    .msg_v        (msg_v),
    .msg_grad     (msg_grad),
    .msg_ready    (msg_ready),
    .ret_valid    (ret_valid),
    .ret_tag      (ret_tag),
    .ret_data     (ret_data)
  );

  trs_drain_sink sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .drn_valid (drn_valid),
    .drn_ready (drn_ready)
  );

  trs_ahb_master ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .ahb_hsel   (ahb_hsel),
    .ahb_haddr  (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize  (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hreadyout),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hresp  (ahb_hresp)
  );

  trs_scoreboard scoreboard (
    .clk          (clk),
    .rst_n        (rst_n),
    .hit_valid    (hit_valid),
    .hit_lane_vld (hit_lane_vld),
    .hit_eow      (hit_eow),
    .hit_data     (hit_data),
    .hit_ready    (hit_ready),
    .msg_valid    (msg_valid),
    .msg_tag      (msg_tag),
    .msg_handle   (msg_handle),
    .msg_slot_vld (msg_slot_vld),
    .msg_u        (msg_u),
    .msg_v        (msg_v),
    .msg_grad     (msg_grad),
    .msg_ready    (msg_ready),
    .ret_valid    (ret_valid),
    .ret_tag      (ret_tag),
    .ret_data     (ret_data),
    .drn_valid    (drn_valid),
    .drn_warp     (drn_warp),
    .drn_group    (drn_group),
    .drn_mask     (drn_mask),
    .drn_last     (drn_last),
    .drn_data     (drn_data),
    .drn_ready    (drn_ready)
  );

  trs_port_checker port_rules (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit_ready     (hit_ready),
    .msg_valid     (msg_valid),
    .msg_tag       (msg_tag),
    .msg_handle    (msg_handle),
    .msg_slot_vld  (msg_slot_vld),
    .msg_u         (msg_u),
    .msg_v         (msg_v),
    .msg_grad      (msg_grad),
    .msg_ready     (msg_ready),
    .drn_valid     (drn_valid),
    .drn_warp      (drn_warp),
    .drn_group     (drn_group),
    .drn_mask      (drn_mask),
    .drn_last      (drn_last),
    .drn_data      (drn_data),
    .drn_ready     (drn_ready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // Run options
  string test = "workload";
  int seed = 1;
  real period_ns = 0.909;
  longint cycle_limit = 40000;
  trs_random stimulus;

  // Core clock from +period_ns, split into whole picoseconds
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps);
      clk = 1'b1;
      #((period_ps - high_ps) * 1ps);
      clk = 1'b0;
    end
  end

  // Fabric clock, 2.5 ns, at a phase unrelated to clk
  initial begin
    #1313ps;
    forever begin
      hclk = 1'b1;
      #1250ps;
      hclk = 1'b0;
      #1250ps;
    end
  end

  // clk edges counted at every hclk edge, to time a settings write against the core
  longint clk_edges = 0;
  longint clk_edges_at_hclk = 0;

  always @(posedge clk)
    clk_edges++;

  always @(posedge hclk)
    clk_edges_at_hclk = clk_edges;

  // Cycle count and watchdog
  always @(negedge clk) begin
    now_cycle++;
    if (now_cycle > cycle_limit) begin
      bench_error($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      scoreboard.report_state();
      finish_run();
    end
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("%s: %0d lanes, %0d messages (%0d lanes in them), %0d drain beats, peak of %0d outstanding, %0d cycles",
             test, scoreboard.total_lanes, scoreboard.total_messages, scoreboard.total_message_lanes,
             sink.beats, sampler.outstanding_peak, now_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Reset sequences
  task automatic core_reset_assert();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    driver.flush();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_assert();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
  endtask

  // Release hresetn after the current hclk edge, with the first address phase beside it
  task automatic fabric_reset_release_and_run();
    fork
      begin
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
      ahb.run();
    join
  endtask

  // One return, called at a clk edge and sampled at the next one
  task automatic force_return(logic [6:0] tag);
    #(DRIVE_DELAY);
    sampler.forced_tag = tag;
    sampler.forced_valid = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    sampler.forced_valid = 1'b0;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until the core has taken the registers' settings
  task automatic settle(string what);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      ahb.read(STATUS, status);
      if (status[1:0] == 2'b00)
        return;
    end
    bench_error($sformatf("%s: STATUS still %h after 100 reads", what, status));
  endtask

  task automatic configure(bit enable, int age, int limit);
    ahb.write(AGE, 32'(age));
    ahb.write(OUTLIM, 32'(limit));
    sampler.set_limit(limit);
    ahb.write(CTRL, 32'(enable));
    settle("configure");
  endtask

  task automatic start();
    fork
      begin
        repeat (6) @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
      begin
        repeat (15) @(posedge clk);
        core_reset_release();
      end
    join
    cycles(8);
  endtask

  // Wait for every lane, message, return and drain to finish
  task automatic wait_quiet(int limit, string what);
    int calm = 0;
    int waited = 0;
    while (calm < 24) begin
      @(posedge clk);
      waited++;
      if (driver.pending() == 0 && !hit_valid && scoreboard.idle() && sampler.idle() && !msg_valid && !drn_valid)
        calm++;
      else
        calm = 0;
      if (waited > limit) begin
        bench_error($sformatf("%s: traffic still in flight after %0d cycles", what, limit));
        scoreboard.report_state();
        return;
      end
    end
  endtask

  task automatic wait_intake(int limit);
    int waited = 0;
    while (driver.pending() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Counters against the bench's own counts, with the core quiet
  task automatic check_counters(string what);
    logic [31:0] value;
    int expected [5];
    logic [7:0] address [5] = '{LANES, MSGS, RETS, DROPS, BEATS};
    expected = '{scoreboard.lanes_taken, scoreboard.messages, scoreboard.returns, scoreboard.drops, scoreboard.beats};
    for (int index = 0; index < 5; index++) begin
      ahb.read(address[index], value);
      if (value != 32'(expected[index]))
        bench_error($sformatf("%s: counter at %h reads %0d, bench counted %0d", what, address[index], value, expected[index]));
    end
    if (scoreboard.messages != scoreboard.returns)
      bench_error($sformatf("%s: %0d messages and %0d returns", what, scoreboard.messages, scoreboard.returns));
  endtask

  // Stimulus
  // Neighbouring handles differ in one bit from 7 up, so one-bit handle compares are exercised
  function automatic logic [15:0] pool_handle(int index);
    logic [15:0] base [8] = '{16'h1a2b, 16'h9c40, 16'h63f7, 16'he5d8, 16'h7601, 16'hb019, 16'h48e2, 16'hd37c};
    logic [15:0] handle;
    handle = base[(index / 2) % 8];
    if (index % 2 == 1)
      handle ^= 16'h0080 << ((index / 2) % 9);
    return handle;
  endfunction

  function automatic void push_lanes(logic [199:0] lane0, bit valid0, bit end0, logic [199:0] lane1, bit valid1,
                                     bit end1, int gap);
    logic [399:0] data;
    data[199:0] = valid0 ? lane0 : 200'({7{stimulus.next()}});
    data[399:200] = valid1 ? lane1 : 200'({7{stimulus.next()}});
    // eow on a lane that is not valid must be ignored, so it is set at random there
    driver.push({valid1, valid0}, {valid1 ? end1 : stimulus.next()[0], valid0 ? end0 : stimulus.next()[1]}, data, gap);
  endfunction

  // A whole warp in lane order, two lanes a beat, back to back
  //   kind 0: one handle, kind 1: one of four handles per quad, kind 2: one of four per lane,
  //   kind 3: one of sixteen per lane
  function automatic void queue_full_warp(int warp, int kind);
    logic [199:0] lanes [32];
    logic [15:0] handle;
    for (int number = 0; number < 32; number++) begin
      case (kind)
        0: handle = number == 0 ? pool_handle(stimulus.range(0, 3)) : handle;
        1: handle = number % 4 == 0 ? pool_handle(stimulus.range(0, 3)) : handle;
        2: handle = pool_handle(stimulus.range(0, 3));
        default: handle = pool_handle(stimulus.range(0, 15));
      endcase
      lanes[number] = random_lane(stimulus, warp, number, handle);
    end
    for (int beat = 0; beat < 16; beat++)
      push_lanes(lanes[2 * beat], 1'b1, 1'b0, lanes[2 * beat + 1], 1'b1, beat == 15, 0);
  endfunction

  // Interleaved warps with random lane subsets, orders, handles, gaps and lane patterns
  class warp_source;
    int warp;
    int numbers [$];
  endclass

  int free_warps [$];

  function automatic warp_source new_source();
    warp_source source = new();
    int order [32];
    int count;
    source.warp = free_warps.pop_front();
    foreach (order[index])
      order[index] = index;
    if (stimulus.chance(60)) begin
      for (int index = 31; index > 0; index--) begin
        int other = stimulus.range(0, index);
        int swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
    end
    count = stimulus.chance(30) ? 32 : stimulus.range(1, 32);
    for (int index = 0; index < count; index++)
      source.numbers.push_back(order[index]);
    return source;
  endfunction

  function automatic void queue_mixed(int lanes_total, int active_count, int handle_count, int gap_percent,
                                      int single_percent);
    warp_source active [$];
    logic [199:0] lane [2];
    bit valid [2];
    bit closing [2];
    int chosen [2];
    int emitted = 0;
    logic [15:0] handle = pool_handle(0);
    free_warps.delete();
    for (int warp = 0; warp < 8; warp++)
      free_warps.push_back(warp);
    for (int index = 0; index < active_count; index++)
      active.push_back(new_source());
    while (active.size() > 0) begin
      int pattern = stimulus.range(0, 99);
      valid = '{1'b0, 1'b0};
      closing = '{1'b0, 1'b0};
      chosen = '{-1, -1};
      for (int position = 0; position < 2; position++) begin
        int pick;
        if (pattern < 2 || (pattern < 2 + single_percent && position == pattern % 2))
          continue;
        pick = stimulus.range(0, active.size() - 1);
        if (position == 1 && chosen[0] == pick && closing[0]) begin
          if (active.size() == 1)
            continue;
          pick = (pick + 1) % active.size();
        end
        chosen[position] = pick;
        if (stimulus.chance(40))
          handle = pool_handle(stimulus.range(0, handle_count - 1));
        lane[position] = random_lane(stimulus, active[pick].warp, active[pick].numbers.pop_front(), handle);
        valid[position] = 1'b1;
        closing[position] = active[pick].numbers.size() == 0;
        emitted++;
      end
      push_lanes(lane[0], valid[0], closing[0], lane[1], valid[1], closing[1],
                 stimulus.chance(gap_percent) ? stimulus.range(1, 6) : 0);

      // Retire finished warps, the later index first, and start new ones while lanes remain
      for (int position = 1; position >= 0; position--) begin
        if (valid[position] && closing[position]) begin
          free_warps.push_back(active[chosen[position]].warp);
          active.delete(chosen[position]);
          if (position == 1 && chosen[0] > chosen[1])
            chosen[0]--;
          if (emitted < lanes_total)
            active.push_back(new_source());
        end
      end
    end
  endfunction

  // Runs

  task automatic run_workload();
    int kind [4] = '{0, 1, 2, 2};
    longint first;
    longint last;
    configure(1'b1, 16, 128);
    sampler.latency_low = 24;
    sampler.latency_high = 24;
    for (int warp = 0; warp < 48; warp++)
      queue_full_warp(warp % 8, kind[warp % 4]);
    wait_quiet(4000, "workload");
    check_counters("workload");
    first = scoreboard.first_take;
    last = scoreboard.last_take;
    if (scoreboard.full_warps != 48)
      bench_error($sformatf("workload closed %0d 32-lane warps, not 48", scoreboard.full_warps));
    $display("FIGURE warp_accept_cycles %0d", scoreboard.accept_peak);
    $display("FIGURE drain_cycles %0d", scoreboard.drain_peak);
    $display("workload: %0d lanes in %0d cycles, %0.2f lanes a cycle", scoreboard.total_lanes, last - first + 1,
             real'(scoreboard.total_lanes) / real'(last - first + 1));
    $display("workload: packing density %0.2f lanes a message (%0d messages)",
             real'(scoreboard.total_message_lanes) / real'(scoreboard.total_messages), scoreboard.total_messages);
  endtask

  task automatic run_backpressure();
    configure(1'b1, stimulus.range(4, 40), 24);
    sampler.ready_percent = 70;
    sampler.stretch_percent = 3;
    sampler.stretch_length = 60;
    sampler.latency_low = 4;
    sampler.latency_high = 70;
    sink.ready_percent = 60;
    sink.stretch_percent = 3;
    sink.stretch_length = 80;
    queue_mixed(1400, 3, 6, 10, 15);
    wait_quiet(12000, "backpressure");
    check_counters("backpressure");
    if (sampler.outstanding != 0)
      bench_error($sformatf("%0d messages still outstanding", sampler.outstanding));
  endtask

  // Directed packing cases, compared with the reference model
  logic [63:0] cases [VECTORS];

  task automatic run_cases();
    int index = 0;
    int count = 0;
    int lane_index;
    int age;
    int cycle;
    int planned [int];
    logic [199:0] lane [2];
    foreach (cases[entry])
      cases[entry] = '1;
    $readmemh("tests/cases/stager_cases.hex", cases);
    while (index < VECTORS && cases[index][63:60] == 4'h1) begin
      age = int'(cases[index][15:8]);
      configure(1'b1, age == 0 ? 255 : age, 128);
      index++;
      lane_index = 0;
      cycle = -1;
      planned.delete();
      while (cases[index][63:60] == 4'h2) begin
        cycle += 1 + int'(cases[index][59:52]);
        for (int position = 0; position < 2; position++) begin
          logic [25:0] field = cases[index][26*position+:26];
          lane[position] = random_lane(stimulus, int'(field[23:21]), int'(field[20:16]), field[15:0]);
          if (field[25]) begin
            scoreboard.expect_case_lane(lane[position][55:24], lane_index);
            planned[lane_index] = cycle;
            lane_index++;
          end
        end
        push_lanes(lane[0], cases[index][25], cases[index][24], lane[1], cases[index][51], cases[index][50],
                   int'(cases[index][59:52]));
        index++;
      end
      while (cases[index][63:60] == 4'h3) begin
        scoreboard.expect_case_message({12'h0, cases[index][51:0]}, int'(cases[index][59:52]));
        index++;
      end

      // Untimed cases end on a flush, which stands for the model's closes at the end
      wait_intake(2000);
      cycles(40);
      if (age == 0) begin
        ahb.write(CTRL, 32'h0);
        settle("case flush");
        cycles(20);
        ahb.write(CTRL, 32'h1);
        settle("case enable");
      end
      wait_quiet(2000, "directed case");

      // A timed case holds only if its beats were accepted as planned
      if (age != 0)
        foreach (planned[number])
          if (scoreboard.case_taken[number] - scoreboard.case_taken[0] != planned[number] - planned[0])
            bench_error($sformatf("case %0d: lane %0d accepted %0d cycles after the first, planned %0d", count, number,
                                  scoreboard.case_taken[number] - scoreboard.case_taken[0], planned[number] - planned[0]));
      if (scoreboard.case_missing() != 0)
        bench_error($sformatf("directed case %0d: %0d of the model's messages never came", count, scoreboard.case_missing()));
      scoreboard.clear_case();
      count++;
    end
    if (count == 0 || cases[index][63:60] != 4'hf)
      bench_error("tests/cases/stager_cases.hex holds no complete case list");
    $display("handles: %0d directed cases compared with the model", count);
  endtask

  task automatic run_handles();
    int lanes_before;
    int messages_before;
    int message_lanes_before;
    longint first;
    run_cases();
    configure(1'b1, 16, 128);
    sampler.latency_low = 24;
    sampler.latency_high = 24;
    lanes_before = scoreboard.total_lanes;
    messages_before = scoreboard.total_messages;
    message_lanes_before = scoreboard.total_message_lanes;
    for (int warp = 0; warp < 24; warp++)
      queue_full_warp(warp % 8, 3);
    @(posedge clk);
    while (!(hit_valid && hit_ready))
      @(posedge clk);
    first = now_cycle;
    wait_quiet(6000, "handles");
    check_counters("handles");
    $display("handles: lane rate %0.2f lanes a cycle with sixteen live handles",
             real'(scoreboard.total_lanes - lanes_before) / real'(scoreboard.last_take - first + 1));
    $display("handles: packing density %0.2f lanes a message",
             real'(scoreboard.total_message_lanes - message_lanes_before) / real'(scoreboard.total_messages - messages_before));
  endtask

  task automatic run_age_flush();
    int lanes_before;
    // With age limit 1 a bin only takes lanes of the cycle it opened in, so a message holds lanes of one beat
    configure(1'b1, 1, 128);
    sampler.latency_low = 8;
    sampler.latency_high = 40;
    queue_mixed(2400, 3, 5, 5, 10);
    scoreboard.single_beat_messages = 1'b1;
    cycles(250);
    scoreboard.single_beat_messages = 1'b0;
    ahb.write(AGE, 32'd6);
    cycles(150);
    ahb.write(AGE, 32'd1);
    settle("age 1");
    cycles(30);
    scoreboard.single_beat_messages = 1'b1;
    cycles(100);
    scoreboard.single_beat_messages = 1'b0;
    ahb.write(OUTLIM, 32'd2);
    sampler.set_limit(2);
    cycles(150);
    ahb.write(OUTLIM, 32'd0);
    sampler.set_limit(0);
    cycles(300);
    ahb.write(OUTLIM, 32'd16);
    sampler.set_limit(16);
    ahb.write(AGE, 32'd0);
    cycles(150);

    // Disable in mid-traffic: bins flush and at most the port register's two beats get in
    ahb.write(CTRL, 32'h0);
    settle("disable");
    cycles(10);
    lanes_before = scoreboard.total_lanes;
    cycles(200);
    if (scoreboard.total_lanes - lanes_before > 4)
      bench_error($sformatf("%0d lanes taken while disabled", scoreboard.total_lanes - lanes_before));
    if (driver.pending() == 0)
      bench_error("age_flush: stimulus ran out before the disable");
    ahb.write(CTRL, 32'h1);
    ahb.write(AGE, 32'd3);
    wait_quiet(12000, "age_flush");
    check_counters("age_flush");
  endtask

  // One lane a beat and four lanes a handle, so bins close full until the staging file runs out
  task automatic run_stall_age();
    int episodes = 3;
    int stalled;
    int partial_before;
    configure(1'b1, 12, 128);
    sampler.latency_low = 6;
    sampler.latency_high = 6;
    for (int episode = 0; episode < episodes; episode++) begin
      sampler.ready_percent = 0;
      cycles(4);
      for (int warp = 0; warp < 2; warp++) begin
        int slot = (2 * episode + warp) % 8;
        for (int number = 0; number < 32; number++) begin
          logic [199:0] lane = random_lane(stimulus, slot, number, pool_handle(number / 4 + 8 * warp));
          push_lanes(lane, 1'b1, number == 31, lane, 1'b0, 1'b0, 0);
        end
      end
      stalled = 0;
      for (int waited = 0; waited < 2000 && stalled < 8; waited++) begin
        @(posedge clk);
        stalled = hit_ready ? 0 : stalled + 1;
      end
      if (stalled < 8)
        bench_error($sformatf("episode %0d: intake never stalled with msg_ready low", episode));
      partial_before = scoreboard.partial_messages;
      cycles(60);
      sampler.ready_percent = 100;
      wait_quiet(3000, "stall_age");
      if (scoreboard.partial_messages == partial_before)
        bench_error($sformatf("episode %0d: the bin open during the stall never closed by age", episode));
    end
    check_counters("stall_age");
  endtask

  task automatic run_slot_reuse();
    logic [199:0] lane [12];
    configure(1'b1, 16, 128);
    sampler.latency_low = 150;
    sampler.latency_high = 150;
    for (int index = 0; index < 12; index++)
      lane[index] = random_lane(stimulus, 3, index < 4 ? 4 * index + 1 : index + 7, pool_handle(index % 2));
    push_lanes(lane[0], 1'b1, 1'b0, lane[1], 1'b1, 1'b0, 0);
    push_lanes(lane[2], 1'b1, 1'b0, lane[3], 1'b1, 1'b1, 0);
    for (int beat = 2; beat < 6; beat++)
      push_lanes(lane[2 * beat], 1'b1, 1'b0, lane[2 * beat + 1], 1'b1, beat == 5, 0);
    queue_full_warp(5, 2);
    cycles(30);
    if (scoreboard.uses[3].size() != 2)
      bench_error("slot_reuse: the second use of warp slot 3 was not captured while the first was out");
    wait_quiet(2000, "slot_reuse");
    check_counters("slot_reuse");
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    longint released;
    configure(1'b1, 6, 3);
    sampler.latency_low = 30;
    sampler.latency_high = 60;
    queue_mixed(800, 3, 4, 5, 10);
    cycles(300);

    // A counter read in flight as the core enters reset, and one during reset
    fork
      ahb.read(LANES, value);
      begin
        repeat (2) @(posedge hclk);
        core_reset_assert();
      end
    join
    cycles(40);
    ahb.expect_read(STATUS, 32'h3, "STATUS in core reset");
    ahb.read(MSGS, value);
    if (value != 0 || ahb.wait_states[0] != 0)
      bench_error($sformatf("counter read in core reset gave %h after %0d wait states", value, ahb.wait_states[0]));

    // A settings write in reset is applied with the reload
    ahb.write(OUTLIM, 32'd4);
    sampler.set_limit(4);

    // A return in reset is ignored
    @(posedge clk);
    force_return(7'd5);
    cycles(10);

    // A hit offered in the first cycle after reset is taken once hit_ready rises, at R + 4
    queue_mixed(500, 3, 4, 5, 10);
    cycles(8);
    sampler.outstanding_peak = 0;
    core_reset_release();
    released = now_cycle;
    #1ps;
    if (!hit_valid)
      bench_error("core_reset: the bench did not offer a hit in the first cycle after reset");

    // Returns at R + 2 and R + 3: only the second is captured, as a stray
    cycles(2);
    force_return(7'd9);
    force_return(7'd10);
    cycles(20);
    if (scoreboard.first_take_after_reset != released + 5)
      bench_error($sformatf("core_reset: first hit taken at edge R + %0d, expected R + 4",
                            scoreboard.first_take_after_reset - released - 1));
    wait_quiet(8000, "core_reset");
    check_counters("core_reset");
    ahb.expect_read(STATUS, 32'h0, "STATUS after core reset");
    if (sampler.outstanding_peak != 4)
      bench_error($sformatf("core_reset: peak of %0d outstanding after reset, limit 4", sampler.outstanding_peak));
    if (scoreboard.drops != 1)
      bench_error($sformatf("core_reset: bench counted %0d strays after reset, expected 1", scoreboard.drops));
  endtask

  task automatic run_fabric_reset();
    int lanes_before;
    int activity;
    configure(1'b1, 8, 4);
    sampler.latency_low = 30;
    sampler.latency_high = 50;
    queue_mixed(1000, 3, 4, 5, 10);
    cycles(250);

    // The core runs on while hresetn is asserted
    fabric_reset_assert();
    activity = scoreboard.total_lanes + scoreboard.total_messages + sink.beats;
    repeat (40) @(posedge hclk);
    if (scoreboard.total_lanes + scoreboard.total_messages + sink.beats == activity)
      bench_error("fabric_reset: no lane, message or drain beat while hresetn was asserted");

    // A write and reads from the first address phase after hresetn
    sampler.set_limit(128);
    ahb.add(1'b1, OUTLIM, 32'd6);
    ahb.add(1'b0, OUTLIM, '0);
    ahb.add(1'b0, CTRL, '0);
    ahb.add(1'b0, AGE, '0);
    fabric_reset_release_and_run();
    sampler.set_limit(6);
    if (ahb.read_data[0] != 6 || ahb.read_data[1] != 0 || ahb.read_data[2] != 16)
      bench_error($sformatf("fabric_reset: read OUTLIM %0d CTRL %0d AGE %0d after reset, expected 6 0 16",
                            ahb.read_data[0], ahb.read_data[1], ahb.read_data[2]));

    // The reset settings disable the core
    settle("fabric_reset");
    cycles(20);
    lanes_before = scoreboard.total_lanes;
    cycles(200);
    if (scoreboard.total_lanes - lanes_before > 4)
      bench_error($sformatf("fabric_reset: %0d lanes taken after the reset settings arrived", scoreboard.total_lanes - lanes_before));
    if (driver.pending() == 0)
      bench_error("fabric_reset: stimulus ran out before the reset settings arrived");
    sampler.outstanding_peak = 0;
    ahb.write(CTRL, 32'h1);
    wait_quiet(12000, "fabric_reset");
    check_counters("fabric_reset");
    if (sampler.outstanding_peak != 6)
      bench_error($sformatf("fabric_reset: peak of %0d outstanding under the new limit of 6", sampler.outstanding_peak));

    // Counter reads cut off by hresetn at each point of their wait, then a counter read in the first address
    // phase after the reset, while LANES counts two lanes a cycle
    configure(1'b1, 16, 128);
    sampler.latency_low = 12;
    sampler.latency_high = 12;
    for (int warp = 0; warp < 80; warp++)
      queue_full_warp(warp % 8, 0);
    cycles(40);
    for (int trial = 0; trial < 12; trial++) begin
      int lanes_low;
      int lanes_high;
      logic [31:0] value;
      @(posedge hclk);
      fork
        begin
          ahb.add(1'b0, LANES, '0);
          ahb.add(1'b0, BEATS, '0);
          ahb.run();
        end
        begin
          repeat (trial) @(posedge hclk);
          fabric_reset_assert();
        end
      join
      repeat (trial % 3 == 2 ? 12 : trial % 3) @(posedge hclk);
      ahb.add(1'b0, LANES, '0);
      fork
        fabric_reset_release_and_run();
        begin
          @(posedge hclk);
          lanes_low = scoreboard.lanes_taken;
        end
      join
      lanes_high = scoreboard.lanes_taken;
      value = ahb.read_data[0];
      $display("DIAG trial %0d value %0d low %0d high %0d waits %0d", trial, value, lanes_low, lanes_high, ahb.wait_states[0]);
      if (value + 6 < lanes_low || value > lanes_high)
        bench_error($sformatf("fabric_reset: LANES read %0d at the first address phase after hresetn, bench counted %0d to %0d",
                              value, lanes_low, lanes_high));
      ahb.write(CTRL, 32'h1);
      settle("fabric_reset trial");
      cycles(20);
    end
    if (driver.pending() == 0)
      bench_error("fabric_reset: stimulus ran out before the last counter read");
    wait_quiet(12000, "fabric_reset counter reads");
    check_counters("fabric_reset counter reads");
  endtask

  // Tags stay below the limit of 8, so tags from 8 up are never outstanding
  task automatic run_stray_return();
    logic [6:0] strays [5] = '{7'd100, 7'd127, 7'd8, 7'd120, 7'd64};
    configure(1'b1, 16, 8);
    sampler.latency_low = 10;
    sampler.latency_high = 30;
    sampler.duplicate_percent = 4;
    queue_mixed(600, 3, 4, 5, 10);
    for (int index = 0; index < 5; index++) begin
      cycles(80);
      sampler.send_stray(strays[index]);
    end
    wait_quiet(6000, "stray_return");
    sampler.duplicate_percent = 0;

    // Repeated returns for tags that came back already
    sampler.send_stray(7'd0);
    cycles(3);
    sampler.send_stray(7'd1);
    cycles(20);
    if (scoreboard.drops != sampler.strays_sent || sampler.strays_sent < 8)
      bench_error($sformatf("stray_return: bench saw %0d strays, sent %0d", scoreboard.drops, sampler.strays_sent));
    check_counters("stray_return");
    queue_mixed(300, 3, 4, 5, 10);
    wait_quiet(4000, "stray_return after strays");
    check_counters("stray_return after strays");

    // Every tag in use. With age limit 1 and a new handle on every lane, each lane is a message of its own,
    // and the texture unit holds its returns long enough for the limit of 128 to be reached.
    configure(1'b1, 1, 128);
    sampler.outstanding_peak = 0;
    sampler.latency_low = 200;
    sampler.latency_high = 600;
    for (int round = 0; round < 2; round++) begin
      for (int warp = 0; warp < 8; warp++) begin
        logic [199:0] lane [2];
        for (int beat = 0; beat < 16; beat++) begin
          for (int position = 0; position < 2; position++)
            lane[position] = random_lane(stimulus, warp, 2 * beat + position, pool_handle((2 * beat + position + warp) % 16));
          push_lanes(lane[0], 1'b1, 1'b0, lane[1], 1'b1, beat == 15, 0);
        end
      end
      wait_quiet(4000, "stray_return with every tag");
    end
    check_counters("stray_return with every tag");
    if (sampler.outstanding_peak != 128)
      bench_error($sformatf("stray_return: peak of %0d outstanding under a limit of 128", sampler.outstanding_peak));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    longint taken_before;
    int beats_before;

    // Reset values, with the settings still on their way after hresetn
    fabric_reset_assert();
    @(posedge hclk);
    ahb.write(CTRL, 32'h1);
    ahb.write(AGE, 32'h3);
    @(posedge hclk);
    ahb.add(1'b0, STATUS, '0);
    ahb.add(1'b0, CTRL, '0);
    ahb.add(1'b0, AGE, '0);
    ahb.add(1'b0, OUTLIM, '0);
    fabric_reset_release_and_run();
    if (ahb.read_data[0] != 32'h2 || ahb.read_data[1] != 32'h0 || ahb.read_data[2] != 32'h10 || ahb.read_data[3] != 32'h80)
      bench_error($sformatf("reset values STATUS %h CTRL %h AGE %h OUTLIM %h", ahb.read_data[0], ahb.read_data[1],
                            ahb.read_data[2], ahb.read_data[3]));
    settle("registers");
    ahb.expect_read(STATUS, 32'h0, "STATUS settled");
    for (logic [7:0] address = LANES; address <= BEATS; address += 4)
      ahb.expect_read(address, 32'h0, "counter after reset");

    // Read and write, unused bits
    ahb.write(CTRL, 32'hffff_ffff);
    ahb.expect_read(CTRL, 32'h1, "CTRL");
    ahb.write(CTRL, 32'h0);
    ahb.expect_read(CTRL, 32'h0, "CTRL");
    ahb.write(AGE, 32'h1234_56a5);
    ahb.expect_read(AGE, 32'ha5, "AGE");
    ahb.write(OUTLIM, 32'hffff_ff3c);
    ahb.expect_read(OUTLIM, 32'h3c, "OUTLIM");

    // Only haddr[7:2] decoded, every size a word
    ahb.add(1'b1, 8'h06, 32'h0000_0033, 3'd0);
    ahb.add(1'b0, 8'h05, '0, 3'd1);
    ahb.add(1'b0, AGE, '0, 3'd0);
    ahb.run();
    if (ahb.read_data[0] != 32'h33 || ahb.read_data[1] != 32'h33)
      bench_error($sformatf("AGE by byte address and size reads %h %h", ahb.read_data[0], ahb.read_data[1]));

    // A read right behind a write on the bus
    ahb.add(1'b1, OUTLIM, 32'h55);
    ahb.add(1'b0, OUTLIM, '0);
    ahb.add(1'b1, AGE, 32'h21);
    ahb.add(1'b0, AGE, '0);
    ahb.run();
    if (ahb.read_data[0] != 32'h55 || ahb.read_data[1] != 32'h21)
      bench_error($sformatf("read after write gives %h %h", ahb.read_data[0], ahb.read_data[1]));

    // Unmapped, read-only, IDLE and unselected transfers change nothing
    ahb.write(8'h24, 32'hffff_ffff);
    ahb.write(STATUS, 32'hffff_ffff);
    ahb.write(LANES, 32'hffff_ffff);
    ahb.write(BEATS, 32'hffff_ffff);
    ahb.add(1'b1, CTRL, 32'h1, 3'd2, 2'b00);
    ahb.add(1'b1, CTRL, 32'h1, 3'd2, 2'b01);
    ahb.add(1'b1, CTRL, 32'h1, 3'd2, 2'b10, 1'b0);
    ahb.run();
    for (int address = 8'h24; address < 256; address += 28)
      ahb.expect_read(8'(address), 32'h0, "unmapped address");
    ahb.expect_read(8'hfc, 32'h0, "unmapped address");
    ahb.expect_read(CTRL, 32'h0, "CTRL after ignored transfers");
    settle("registers");
    ahb.expect_read(STATUS, 32'h0, "STATUS");
    ahb.expect_read(LANES, 32'h0, "LANES after write");
    ahb.expect_read(BEATS, 32'h0, "BEATS after write");

    // Two limit writes back to back: the core must end on the second
    configure(1'b1, 2, 2);
    ahb.add(1'b1, OUTLIM, 32'd1);
    ahb.add(1'b1, OUTLIM, 32'd5);
    ahb.run();
    sampler.set_limit(1);
    sampler.set_limit(5);
    settle("registers");
    sampler.latency_low = 40;
    sampler.latency_high = 40;
    queue_mixed(200, 3, 4, 5, 10);
    cycles(150);

    // Counter reads in traffic fall between the counts at address phase and completion
    taken_before = scoreboard.lanes_taken;
    beats_before = scoreboard.beats;
    ahb.read(LANES, value);
    if (value + 4 < taken_before || value > scoreboard.lanes_taken)
      bench_error($sformatf("LANES read %0d in traffic, bench counted %0d to %0d", value, taken_before, scoreboard.lanes_taken));
    beats_before = scoreboard.beats;
    ahb.read(BEATS, value);
    if (value < beats_before || value > scoreboard.beats)
      bench_error($sformatf("BEATS read %0d in traffic, bench counted %0d to %0d", value, beats_before, scoreboard.beats));
    sampler.send_stray(7'd99);
    wait_quiet(6000, "registers");
    check_counters("registers");
    if (sampler.outstanding_peak != 5)
      bench_error($sformatf("registers: peak of %0d outstanding under a limit of 5", sampler.outstanding_peak));

    // Messages held by limit 0, released by a limit write, timed from the write's data phase
    configure(1'b1, 1, 0);
    sampler.latency_low = 8;
    sampler.latency_high = 8;
    for (int trial = 0; trial < 24; trial++) begin
      logic [199:0] lane [4];
      longint written;
      longint requested;
      for (int index = 0; index < 4; index++)
        lane[index] = random_lane(stimulus, trial % 8, index, pool_handle(index));
      push_lanes(lane[0], 1'b1, 1'b0, lane[1], 1'b1, 1'b0, 0);
      push_lanes(lane[2], 1'b1, 1'b0, lane[3], 1'b1, 1'b1, 0);
      cycles(30 + trial % 5);
      if (msg_valid)
        bench_error("registers: message issued under limit 0");
      sampler.set_limit(4);
      ahb.write(OUTLIM, 32'd4);
      written = clk_edges_at_hclk;

      // The send starts in the cycle after the data phase, so its request rises at the next hclk edge. The core
      // takes it two or three clk edges later and uses it from the next cycle, and Q and M add two more edges.
      @(posedge hclk);
      #1ps;
      requested = clk_edges_at_hclk;
      @(negedge clk);
      while (!msg_valid)
        @(negedge clk);
      if (clk_edges - requested < 4)
        bench_error($sformatf("registers: message issued %0d clk edges after the limit send started, before the core can take it",
                              clk_edges - requested));
      wait_quiet(2000, "registers limit release");
      ahb.write(OUTLIM, 32'd0);
      sampler.set_limit(0);
      settle("registers limit 0");
    end
    check_counters("registers limit release");

    // Beats held by a closed intake, released by an enable write, timed from the write's data phase
    configure(1'b0, 1, 128);
    for (int trial = 0; trial < 16; trial++) begin
      logic [199:0] lane [4];
      longint requested;
      longint opened;
      for (int index = 0; index < 4; index++)
        lane[index] = random_lane(stimulus, trial % 8, index, pool_handle(index));
      push_lanes(lane[0], 1'b1, 1'b0, lane[1], 1'b1, 1'b0, 0);
      push_lanes(lane[2], 1'b1, 1'b0, lane[3], 1'b1, 1'b1, 0);
      cycles(20 + trial % 7);
      if (hit_ready || driver.pending() != 0)
        bench_error("registers: the port register did not fill while the intake was closed");
      ahb.write(CTRL, 32'h1);

      // The core takes the enable two or three clk edges after the request rises and takes the head beat at
      // the next edge, so hit_ready rises three edges after the request at the earliest and four at the latest
      @(posedge hclk);
      #1ps;
      requested = clk_edges_at_hclk;
      @(negedge clk);
      while (!hit_ready && clk_edges - requested < 40)
        @(negedge clk);
      opened = clk_edges - requested;
      if (opened < 3 || opened > 4)
        bench_error($sformatf("registers: intake opened %0d clk edges after the enable send started, expected 3 or 4",
                              opened));
      wait_quiet(2000, "registers enable release");
      ahb.write(CTRL, 32'h0);
      settle("registers disable");
    end
    check_counters("registers enable release");
  endtask

  // Operands {scale, ndotd, spread, width, t} aimed at the corners of the width sum and the cone product
  //   kind 0: the FP32 sum is a tie with an even last bit, and its BF16 rounding is a tie too
  //   kind 1: t and the spread both round up to the next binade, so the cone product carries by two
  //   kind 2: the width is the cone product cut to FP16 with the opposite sign, so the sum cancels deeply
  function automatic logic [111:0] corner_operands(int kind);
    logic [31:0] t;
    logic [15:0] spread;
    logic [15:0] width;
    logic [15:0] ndotd;
    logic [31:0] scale;
    logic [31:0] cone;
    bit sign;
    int exponent;
    sign = stimulus.next()[0];
    ndotd = {1'b0, 5'(stimulus.range(10, 20)), stimulus.next()[9:0]};
    scale = {1'b0, 8'(stimulus.range(120, 134)), stimulus.next()[22:0]};
    case (kind)
      0: begin
        exponent = stimulus.range(-8, 8);
        width = {sign, 5'(exponent + 15), stimulus.next()[5:0], 4'b0100};
        t = {sign, 8'(127 + exponent - 12), 23'h0};
        spread = 16'h0c00;
      end
      1: begin
        t = {sign, 8'(stimulus.range(118, 137)), 7'h7f, 16'(stimulus.range(32768, 65535))};
        spread = {stimulus.next()[0], 5'(stimulus.range(3, 20)), 10'(stimulus.range(1020, 1023))};
        width = {stimulus.next()[0], 5'(stimulus.range(1, 28)), stimulus.next()[9:0]};
      end
      default: begin
        t = {sign, 8'(stimulus.range(120, 134)), stimulus.next()[6:0], 16'h0};
        spread = {1'b0, 5'(stimulus.range(8, 22)), stimulus.next()[6:0], 3'b000};
        cone = fp32_mul_exact(t, fp16_to_fp32(spread));
        if (cone[30:23] > 8'd112 && cone[30:23] < 8'd143)
          width = {~cone[31], 5'(cone[30:23] - 8'd112), cone[22:13]} + 16'(stimulus.next()[0]);
        else
          width = {~sign, 5'(stimulus.range(1, 28)), stimulus.next()[9:0]};
      end
    endcase
    return {scale, ndotd, spread, width, t};
  endfunction

  // The model's gradient vectors through the block
  logic [215:0] vectors [VECTORS];

  task automatic run_gradient();
    int count = 0;
    int wrong = 0;
    logic [199:0] lane [2];
    foreach (vectors[index])
      vectors[index] = '1;
    $readmemh("tests/cases/grad_vectors_packed.hex", vectors);
    while (count < VECTORS && vectors[count][215:200] != 16'hffff)
      count++;
    if (count == 0)
      bench_error("no gradient vectors in tests/cases/grad_vectors_packed.hex");
    for (int index = 0; index < count; index++) begin
      if (gradient(vectors[index][199:0]) != vectors[index][215:200]) begin
        wrong++;
        bench_error($sformatf("bench gradient of vector %0d is %h, model %h", index, gradient(vectors[index][199:0]),
                              vectors[index][215:200]));
      end
    end
    $display("gradient: bench function agrees with %0d of %0d model vectors", count - wrong, count);

    // Every vector goes through both gradient lanes, in pairs and then in swapped pairs
    configure(1'b1, 16, 128);
    sampler.latency_low = 16;
    sampler.latency_high = 16;
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index + 1 < count; index += 2) begin
        int serial = pass * count + index;
        for (int position = 0; position < 2; position++) begin
          int number = (serial + position) % 32;
          int warp = ((serial + position) / 32) % 8;
          lane[position] = random_lane(stimulus, warp, number, pool_handle(stimulus.range(0, 3)));
          lane[position][199:88] = vectors[index + (position ^ pass)][199:88];
        end
        push_lanes(lane[0], 1'b1, 1'b0, lane[1], 1'b1, (serial + 1) % 32 == 31 || index + 3 >= count, 0);
      end
    end

    // Corner operands, each pair through both lanes
    for (int index = 0; index < CORNER_PAIRS; index++) begin
      logic [111:0] operands [2];
      for (int position = 0; position < 2; position++)
        operands[position] = corner_operands((2 * index + position) % 3);
      for (int swap = 0; swap < 2; swap++) begin
        int serial = 2 * count + 4 * index + 2 * swap;
        for (int position = 0; position < 2; position++) begin
          lane[position] = random_lane(stimulus, ((serial + position) / 32) % 8, (serial + position) % 32,
                                       pool_handle(stimulus.range(0, 3)));
          lane[position][199:88] = operands[position ^ swap];
        end
        push_lanes(lane[0], 1'b1, 1'b0, lane[1], 1'b1, (serial + 1) % 32 == 31 || (index == CORNER_PAIRS - 1 && swap == 1), 0);
      end
    end
    wait_quiet(20000, "gradient");
    check_counters("gradient");
  endtask

  // Random traffic with settings changes and strays
  task automatic run_mixed();
    int limit;
    // Limits stay at or below 64, so tags from 64 up make safe strays
    configure(1'b1, 10, 32);
    sampler.ready_percent = 80;
    sampler.stretch_percent = 1;
    sampler.latency_low = 2;
    sampler.latency_high = 40;
    sink.ready_percent = 75;
    sink.stretch_percent = 1;
    queue_mixed(2000, 4, 8, 8, 12);
    for (int step = 0; step < 8; step++) begin
      cycles(stimulus.range(60, 200));
      case (stimulus.range(0, 3))
        0: ahb.write(AGE, 32'(stimulus.range(0, 40)));
        1: begin
          limit = stimulus.range(8, 60);
          ahb.write(OUTLIM, 32'(limit));
          sampler.set_limit(limit);
        end
        2: begin
          ahb.write(CTRL, 32'h0);
          cycles(stimulus.range(5, 60));
          ahb.write(CTRL, 32'h1);
        end
        default: sampler.send_stray(7'(stimulus.range(0, 127)) | 7'h40);
      endcase
    end
    wait_quiet(12000, "mixed");
    check_counters("mixed");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(seed);
    driver.reseed(seed + 1);
    sampler.reseed(seed + 2);
    sink.reseed(seed + 3);
    $display("run %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    start();
    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "handles": run_handles();
      "age_flush": run_age_flush();
      "stall_age": run_stall_age();
      "slot_reuse": run_slot_reuse();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "stray_return": run_stray_return();
      "registers": run_registers();
      "gradient": run_gradient();
      "mixed": run_mixed();
      default: bench_error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
