// Control subsystem on two asynchronous clocks: AHB registers, both crossings, counters and reset tree
module trs_control_tb;

  localparam int CLK_HIGH    = 454;
  localparam int CLK_LOW     = 455;
  localparam int CLK_PERIOD  = CLK_HIGH + CLK_LOW;
  localparam int HCLK_HALF   = 1250;
  localparam int HCLK_PERIOD = 2 * HCLK_HALF;
  localparam int MAX_WAITS   = 16;
  localparam int SETTLE_READS = 40;

  localparam logic [7:0] CTRL   = 8'h00;
  localparam logic [7:0] AGE    = 8'h04;
  localparam logic [7:0] OUTLIM = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] LANES  = 8'h10;
  localparam logic [7:0] BEATS  = 8'h20;

  // Random numbers (xorshift, seeded from +seed)
  logic [63:0] random_state;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[47:16] % 32'(limit));
  endfunction

  // Results
  int passed;
  int failed;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL at %0t ps: %s", $time, what);
      end
    end
  endtask

  // Clocks
  logic clk;
  logic hclk;
  int   clk_offset;
  int   hclk_offset;
  int   stretch_chance;

  initial begin
    clk = 1'b0;
    #(clk_offset + 1);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_LOW);
    end
  end

  // An occasional longer hclk low phase moves the phase between the clocks faster than the
  // natural drift of 909 ps against 2.5 ns.
  initial begin
    hclk = 1'b0;
    #(hclk_offset + 1);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      if (stretch_chance > 0 && random_below(stretch_chance) == 0) begin
        #(HCLK_HALF + random_below(CLK_PERIOD));
      end else begin
        #(HCLK_HALF);
      end
    end
  end

  // Design
  logic        rst_n;
  logic        hresetn;
  logic        rst;
  logic        ahb_hsel;
  logic [7:0]  ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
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
  logic [1:0]  ev_lanes;
  logic        ev_msg;
  logic        ev_ret;
  logic        ev_drop;
  logic        ev_beat;
  logic [31:0] count_lanes;
  logic [31:0] count_msgs;
  logic [31:0] count_rets;
  logic [31:0] count_drops;
  logic [31:0] count_beats;
  logic        cfg_enable;
  logic [7:0]  cfg_age_limit;
  logic [7:0]  cfg_out_limit;
  logic        cfg_loaded;

  trs_rst_tree u_rst_tree (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  trs_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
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

  // Events and the counter model
  bit          events_on;
  logic [1:0]  model_event [5];
  logic [31:0] model_count [5];

  always @(negedge clk) begin
    if (events_on && !rst) begin
      ev_lanes <= 2'(random_below(3));
      ev_msg   <= random_below(2) == 0;
      ev_ret   <= random_below(3) == 0;
      ev_drop  <= random_below(9) == 0;
      ev_beat  <= random_below(4) == 0;
    end else begin
      ev_lanes <= '0;
      ev_msg   <= 1'b0;
      ev_ret   <= 1'b0;
      ev_drop  <= 1'b0;
      ev_beat  <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 5; i++) begin
        model_event[i] <= '0;
        model_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        model_count[i] <= model_count[i] + 32'(model_event[i]);
      end
      model_event[0] <= ev_lanes;
      model_event[1] <= 2'(ev_msg);
      model_event[2] <= 2'(ev_ret);
      model_event[3] <= 2'(ev_drop);
      model_event[4] <= 2'(ev_beat);
    end
  end

  // Values a counter read may return: the counter at any clk edge of the read
  bit          window_on;
  int          window_counter;
  logic [31:0] window_values [$];

  always @(posedge clk) begin
    if (window_on) begin
      window_values.push_back(model_count[window_counter]);
    end
  end

  // STATUS follows a core reset through a synchronizer, so it can read clear for a few hclk
  // cycles after the core has entered reset
  time core_reset_started;

  always @(posedge rst) begin
    core_reset_started = $time;
  end

  // Register model
  logic [16:0] since_reset [$];
  logic       model_enable;
  logic [7:0] model_age_limit;
  logic [7:0] model_out_limit;
  logic       fabric_in_reset;

  always @(posedge hclk) begin
    fabric_in_reset <= !hresetn;
    if (!hresetn) begin
      model_enable    = 1'b0;
      model_age_limit = 8'd16;
      model_out_limit = 8'd128;
      since_reset.push_back({model_enable, model_age_limit, model_out_limit});
    end
  end

  // Checks on every edge
  logic [2:0] rst_n_history;
  int         rst_n_samples;
  logic       rst_before;

  always @(posedge clk) begin
    if (rst_n_samples >= 3) begin
      check(rst == !rst_n_history[2], "core reset is rst_n three edges late");
    end
    if (rst_before) begin
      check(!cfg_loaded, "cfg_loaded low while the core is in reset");
      check(cfg_enable == 1'b0 && cfg_age_limit == 8'd16 && cfg_out_limit == 8'd128,
            "core settings at reset values while the core is in reset");
    end
    rst_n_history <= {rst_n_history[1:0], rst_n};
    rst_n_samples <= rst_n_samples + 1;
    rst_before    <= rst;
  end

  always @(posedge hclk) begin
    if (fabric_in_reset) begin
      check(ahb_hreadyout && ahb_hrdata == '0, "ready and zero read data during hresetn");
    end
    check(ahb_hresp == 1'b0, "hresp OKAY");
  end

  // Held data must be stable for a destination period before it is sampled, as the crossing's
  // max-delay constraint assumes. These checks see a reset that changes data under a capture.
  time settings_changed;
  time select_changed;
  time snapshot_changed;
  int  captures;

  // Flops change only at rising edges, so each value is compared at the falling edge and a
  // change is dated to the rising edge before it.
  time        hclk_rise;
  time        clk_rise;
  logic [17:0] settings_seen;
  logic [2:0]  select_seen;
  logic [31:0] snapshot_seen;

  always @(posedge hclk) begin
    hclk_rise = $time;
  end

  always @(posedge clk) begin
    clk_rise = $time;
  end

  always @(negedge hclk) begin
    if ({u_cdc_config.hold_reload, u_cdc_config.hold_enable, u_cdc_config.hold_age_limit,
         u_cdc_config.hold_out_limit} !== settings_seen) begin
      settings_changed = hclk_rise;
      settings_seen = {u_cdc_config.hold_reload, u_cdc_config.hold_enable, u_cdc_config.hold_age_limit,
                       u_cdc_config.hold_out_limit};
    end
    if (u_cdc_counter.hold_select !== select_seen) begin
      select_changed = hclk_rise;
      select_seen = u_cdc_counter.hold_select;
    end
  end

  always @(negedge clk) begin
    if (u_cdc_counter.snapshot !== snapshot_seen) begin
      snapshot_changed = clk_rise;
      snapshot_seen = u_cdc_counter.snapshot;
    end
  end

  always @(posedge clk) begin
    if (u_cdc_config.capture && !rst) begin
      check($time - settings_changed >= time'(CLK_PERIOD), "settings stable when the core takes them");
      captures++;
    end
    if (u_cdc_counter.capture) begin
      check($time - select_changed >= time'(CLK_PERIOD), "counter select stable when the core takes it");
    end
  end

  always @(posedge hclk) begin
    if (hresetn && read_wait && read_done && !core_reset) begin
      check($time - snapshot_changed >= time'(HCLK_PERIOD), "snapshot stable when hclk takes it");
    end
  end

  // While hresetn is asserted the core may only take a send that was already under way
  logic       reset_hold_enable;
  logic [7:0] reset_hold_age_limit;
  logic [7:0] reset_hold_out_limit;

  always @(posedge hclk) begin
    if (!hresetn && !fabric_in_reset) begin
      reset_hold_enable    = u_cdc_config.hold_enable;
      reset_hold_age_limit = u_cdc_config.hold_age_limit;
      reset_hold_out_limit = u_cdc_config.hold_out_limit;
    end
  end

  always @(posedge clk) begin
    if (fabric_in_reset && !rst && u_cdc_config.capture) begin
      check(u_cdc_config.hold_enable == reset_hold_enable &&
            u_cdc_config.hold_age_limit == reset_hold_age_limit &&
            u_cdc_config.hold_out_limit == reset_hold_out_limit,
            "no new send while hresetn is asserted");
    end
  end

  // AHB master: a list of transfers, pipelined, with idle cycles before each
  localparam int LIST = 32;

  int          list_count;
  logic        list_write [LIST];
  logic [7:0]  list_addr [LIST];
  logic [31:0] list_wdata [LIST];
  int          list_gap [LIST];
  logic [31:0] list_rdata [LIST];
  int          list_waits [LIST];
  bit          list_done [LIST];
  bit          list_aborted;
  int          counter_reads;
  int          waits_min;
  int          waits_max;

  task automatic list_add(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                          input int gap);
    list_write[list_count] = write;
    list_addr[list_count]  = addr;
    list_wdata[list_count] = wdata;
    list_gap[list_count]   = gap;
    list_done[list_count]  = 1'b0;
    list_count++;
  endtask

  function automatic bit is_counter(input logic [7:0] addr);
    return addr[7:2] >= LANES[7:2] && addr[7:2] <= BEATS[7:2];
  endfunction

  function automatic logic [31:0] register_value(input logic [7:0] addr);
    case (addr[7:2])
      CTRL[7:2]:   return {31'd0, model_enable};
      AGE[7:2]:    return {24'd0, model_age_limit};
      OUTLIM[7:2]: return {24'd0, model_out_limit};
      default:     return '0;
    endcase
  endfunction

  // The master drives and samples at the falling edge of hclk. The values read there are the ones
  // that the subordinate sees at the next rising edge, which keeps the bench free of races with
  // the design's flops. Every stimulus of the bench is driven at a falling edge for that reason.
  task automatic ahb_run();
    int          next;
    int          gap;
    bit          data_phase;
    int          data_index;
    int          waits;
    bit          address_driven;
    bit          ready;
    bit          in_reset;
    bit          core_in_reset;
    logic [31:0] read_value;
    logic [31:0] expected;
    bit          expect_zero;
    bit          status_match;
    bit          core_matches;

    next           = 0;
    gap            = list_count > 0 ? list_gap[0] : 0;
    data_phase     = 1'b0;
    data_index     = 0;
    waits          = 0;
    expected       = '0;
    expect_zero    = 1'b0;
    status_match   = 1'b0;
    list_aborted   = 1'b0;

    if (hclk) begin
      @(negedge hclk);
    end
    while (next < list_count || data_phase) begin
      // Drive the coming cycle
      address_driven = next < list_count && gap == 0;
      if (address_driven) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = list_write[next];
        ahb_haddr  = list_addr[next];
      end else begin
        ahb_hsel   = random_below(2) == 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'(random_below(2));
        ahb_haddr  = 8'(random_below(256));
      end
      if (data_phase) begin
        ahb_hwdata = list_wdata[data_index];
      end else begin
        ahb_hwdata = 32'(random_below(1 << 30));
      end

      // What the subordinate sees at the rising edge, read once the other stimulus of this falling
      // edge (a reset, for example) has been applied
      #1;
      ready         = ahb_hreadyout;
      read_value    = ahb_hrdata;
      in_reset      = !hresetn;
      core_in_reset = core_reset;
      core_matches  = cfg_loaded && cfg_enable == model_enable && cfg_age_limit == model_age_limit &&
                      cfg_out_limit == model_out_limit ||
                      $time - core_reset_started <= time'(3 * HCLK_PERIOD) + time'(CLK_PERIOD);

      @(negedge hclk);

      if (in_reset) begin
        list_aborted = 1'b1;
        window_on = 1'b0;
        break;
      end

      // Data phase
      if (data_phase) begin
        if (ready) begin
          list_rdata[data_index] = read_value;
          list_waits[data_index] = waits;
          list_done[data_index]  = 1'b1;
          data_phase = 1'b0;
          if (list_write[data_index]) begin
            case (list_addr[data_index][7:2])
              CTRL[7:2]:   model_enable = list_wdata[data_index][0];
              AGE[7:2]:    model_age_limit = list_wdata[data_index][7:0];
              OUTLIM[7:2]: model_out_limit = list_wdata[data_index][7:0];
              default:     ;
            endcase
            since_reset.push_back({model_enable, model_age_limit, model_out_limit});
          end else if (is_counter(list_addr[data_index])) begin
            window_on = 1'b0;
            counter_reads++;
            if (waits < waits_min) waits_min = waits;
            if (waits > waits_max) waits_max = waits;
            check(waits <= MAX_WAITS, $sformatf("counter read wait states %0d within %0d", waits, MAX_WAITS));
            if (expect_zero) begin
              check(read_value == '0 && waits == 0, "counter read during core reset gives zero at once");
            end else begin
              check(read_value inside {window_values},
                    $sformatf("counter %0d read %0d is a value of the read's window",
                              window_counter, read_value));
            end
          end else if (list_addr[data_index][7:2] == STATUS[7:2]) begin
            check(waits == 0, "status read without wait");
            if (read_value[1:0] == 2'b00) begin
              check(status_match, "status clear means the core holds the registers' values");
            end
            check(read_value[31:2] == '0, "status unused bits zero");
          end else begin
            check(waits == 0, "register read without wait");
            check(read_value == expected, $sformatf("read %02h gives %0h, expected %0h",
                                                    list_addr[data_index], read_value, expected));
          end
        end else begin
          waits++;
        end
      end

      // Address phase, sampled only with hready high
      if (address_driven && ready) begin
        data_phase = 1'b1;
        data_index = next;
        waits = 0;
            expected = register_value(list_addr[next]);
        expect_zero = 1'b0;
        if (!list_write[next] && is_counter(list_addr[next])) begin
          expect_zero = core_in_reset;
          window_counter = int'(list_addr[next][7:2]) - int'(LANES[7:2]);
          window_values.delete();
          window_on = 1'b1;
        end
        status_match = core_matches;
        next++;
        gap = next < list_count ? list_gap[next] : 0;
      end else if (!address_driven && next < list_count) begin
        gap--;
      end
    end

    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data);
    list_count = 0;
    list_add(1'b1, addr, data, 0);
    ahb_run();
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
    list_count = 0;
    list_add(1'b0, addr, '0, 0);
    ahb_run();
    data = list_rdata[0];
  endtask

  // Resets, each asserted for a number of rising edges of its own clock
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic delayed_core_reset(input int delay, input int cycles);
    repeat (delay) @(posedge clk);
    core_reset_pulse(cycles);
  endtask

  task automatic delayed_fabric_reset(input int delay, input int cycles);
    repeat (delay) @(posedge hclk);
    fabric_reset_pulse(cycles);
  endtask

  task automatic delayed_run(input int delay);
    repeat (delay) @(posedge hclk);
    ahb_run();
  endtask

  // Poll STATUS until the core holds the registers' values, then compare
  task automatic settle_and_compare(input string where);
    logic [31:0] status;
    int          reads;

    status = '1;
    reads  = 0;
    repeat (4) @(posedge hclk);
    while (status[1:0] != 2'b00 && reads < SETTLE_READS) begin
      ahb_read(STATUS, status);
      reads++;
    end
    check(status[1:0] == 2'b00, {where, ": status clears"});
    check(cfg_loaded, {where, ": settings loaded"});
    check(cfg_enable == model_enable && cfg_age_limit == model_age_limit &&
          cfg_out_limit == model_out_limit, {where, ": core holds the registers' values"});
  endtask

  // Latency figures
  int write_latency_min;
  int write_latency_max;
  int reload_latency_min;
  int reload_latency_max;

  // Write a new age limit and time its arrival at the core
  time age_changed;
  time loaded_changed;

  logic [7:0] age_seen;
  logic       loaded_seen;

  // After a core reset, intake opens with settings that the registers held at some time after the
  // reset began. A reset that meets a reload still crossing may be answered by that reload.
  always @(posedge rst) begin
    if (loaded_seen) begin
      since_reset.delete();
      since_reset.push_back({model_enable, model_age_limit, model_out_limit});
    end
  end

  always @(negedge clk) begin
    if (cfg_age_limit !== age_seen) begin
      age_changed = clk_rise;
      age_seen = cfg_age_limit;
    end
    if (cfg_loaded === 1'b1 && loaded_seen !== 1'b1 && rst_n_samples > 3 && !rst) begin
      loaded_changed = clk_rise;
      check({cfg_enable, cfg_age_limit, cfg_out_limit} inside {since_reset},
            "reload carries settings from after the core reset");
    end
    loaded_seen = cfg_loaded;
  end

  task automatic timed_age_write(input logic [7:0] new_value);
    time         written;
    int          edges;
    int          latency;
    logic [7:0]  value;

    value = new_value;
    if (set_age_limit == value) begin
      value++;
    end
    ahb_write(AGE, {24'd0, value});
    written = $time - time'(HCLK_HALF);
    edges = 0;
    while (cfg_age_limit != value && edges < 100) begin
      @(negedge clk);
      edges++;
    end
    #1;
    check(cfg_age_limit == value, "age limit reaches the core");
    latency = int'(age_changed - written);
    if (latency < write_latency_min) write_latency_min = latency;
    if (latency > write_latency_max) write_latency_max = latency;
  endtask

  // Core reset released before clk edge R; time from R until cfg_loaded rises. Coroutines of the
  // bench read the design only at falling edges.
  task automatic timed_core_reset(input int cycles);
    time released;
    int  edges;
    int  latency;

    core_reset_pulse(cycles);
    @(posedge clk);
    released = $time;
    edges = 0;
    @(negedge clk);
    while (!rst) begin
      @(negedge clk);
    end
    while (rst) begin
      @(negedge clk);
    end
    while (!cfg_loaded && edges < 200) begin
      @(negedge clk);
      edges++;
    end
    #1;
    check(cfg_loaded, "reload arrives after a core reset");
    latency = int'(loaded_changed - released);
    if (latency < reload_latency_min) reload_latency_min = latency;
    if (latency > reload_latency_max) reload_latency_max = latency;
  endtask

  // Tests
  logic [31:0] data;
  int          iterations;

  task automatic test_power_up();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    if (random_below(2) == 0) begin
      fabric_reset_pulse(1);
      repeat (random_below(6)) @(posedge hclk);
      core_reset_pulse(1);
    end else begin
      core_reset_pulse(1);
      repeat (random_below(6)) @(posedge clk);
      fabric_reset_pulse(1);
    end

    // Reset values, read back to back
    list_count = 0;
    list_add(1'b0, CTRL, '0, 0);
    list_add(1'b0, AGE, '0, 0);
    list_add(1'b0, OUTLIM, '0, 0);
    ahb_run();
    check(list_rdata[0] == 32'h0 && list_rdata[1] == 32'd16 && list_rdata[2] == 32'd128,
          "reset values of CTRL, AGE and OUTLIM");
    settle_and_compare("power-up");
  endtask

  task automatic test_registers();
    list_count = 0;
    list_add(1'b1, CTRL, 32'hFFFF_FFFF, 0);
    list_add(1'b0, CTRL, '0, 0);
    list_add(1'b1, AGE, 32'h1234_5605, 0);
    list_add(1'b0, AGE, '0, 0);
    list_add(1'b1, OUTLIM, 32'h0000_0177, 1);
    list_add(1'b0, OUTLIM, '0, 0);
    list_add(1'b0, 8'h05, '0, 0);
    list_add(1'b0, 8'h24, '0, 0);
    list_add(1'b0, 8'hFC, '0, 2);
    list_add(1'b1, STATUS, 32'hFFFF_FFFF, 0);
    list_add(1'b1, LANES, 32'hFFFF_FFFF, 0);
    list_add(1'b1, AGE, 32'h0000_0005, 0);
    list_add(1'b0, STATUS, '0, 0);
    list_add(1'b1, 8'h0B, 32'h0000_0009, 0);
    list_add(1'b0, OUTLIM, '0, 0);
    ahb_run();
    check(list_rdata[1] == 32'd1, "CTRL keeps bit 0 only");
    check(list_rdata[3] == 32'h05, "AGE keeps bits 7:0");
    check(list_rdata[12][1] == 1'b1, "status shows a send after a write");
    check(list_rdata[14] == 32'h09, "byte address bits are ignored");
    settle_and_compare("register writes");

    // Write to core latency over many phases
    for (int i = 0; i < 60; i++) begin
      repeat (random_below(4)) @(posedge hclk);
      timed_age_write(8'(i * 37 + 1));
    end
    settle_and_compare("timed writes");
  endtask

  task automatic test_counters();
    events_on = 1'b1;
    repeat (200 + random_below(200)) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    for (int c = 0; c < 5; c++) begin
      ahb_read(8'(LANES + 4 * c), data);
      check(data == model_count[c], $sformatf("counter %0d reads %0d, model %0d", c, data, model_count[c]));
    end

    // Back-to-back counter reads while events run
    events_on = 1'b1;
    for (int i = 0; i < 40; i++) begin
      list_count = 0;
      for (int j = 0; j < 6; j++) begin
        list_add(1'b0, 8'(LANES + 4 * random_below(5)), '0, random_below(2));
      end
      ahb_run();
    end
    events_on = 1'b0;
  endtask

  task automatic long_core_reset_reads();
    repeat (8) @(posedge hclk);
    ahb_read(STATUS, data);
    check(data[1:0] == 2'b11, "status shows the core in reset");
    ahb_read(8'h14, data);
    check(data == '0 && list_waits[0] == 0, "counter read in core reset");
    ahb_write(AGE, 32'd44);
  endtask

  task automatic test_core_reset();
    int delay;
    int cycles;

    ahb_write(CTRL, 32'd1);
    ahb_write(AGE, 32'd3);
    ahb_write(OUTLIM, 32'd57);
    settle_and_compare("before core reset");
    events_on = 1'b1;

    // Core reset alone in mid-traffic, with counter and status reads during it
    for (int i = 0; i < 20; i++) begin
      list_count = 0;
      for (int j = 0; j < 8; j++) begin
        list_add(1'b0, random_below(3) == 0 ? STATUS : 8'(LANES + 4 * random_below(5)), '0,
                 random_below(3));
      end
      delay  = random_below(8);
      cycles = 1 + random_below(30);
      fork
        timed_core_reset(cycles);
        delayed_run(delay);
      join
      settle_and_compare("after core reset");
    end

    // Two writes back to back with a short core reset while their sends cross
    for (int i = 0; i < 40; i++) begin
      list_count = 0;
      list_add(1'b1, AGE, 32'(100 + i), 0);
      list_add(1'b1, AGE, 32'(200 + i), 0);
      delay  = 1 + random_below(8);
      cycles = 1 + random_below(3);
      fork
        ahb_run();
        delayed_core_reset(delay, cycles);
      join
      settle_and_compare("writes across a core reset");
    end

    // Counter reads during a long core reset complete at once with zero
    fork
      core_reset_pulse(60);
      long_core_reset_reads();
    join
    settle_and_compare("write during core reset");

    // Core reset while a snapshot is pending
    for (int i = 0; i < 40; i++) begin
      list_count = 0;
      list_add(1'b0, 8'(LANES + 4 * random_below(5)), '0, 0);
      list_add(1'b0, 8'(LANES + 4 * random_below(5)), '0, 0);
      delay  = random_below(12);
      cycles = 1 + random_below(6);
      fork
        ahb_run();
        delayed_core_reset(delay, cycles);
      join
      check(list_done[0] && list_done[1], "counter reads complete across a core reset");
    end
    settle_and_compare("snapshot and core reset");
    events_on = 1'b0;
  endtask

  task automatic test_fabric_reset();
    int delay;
    int cycles;

    ahb_write(CTRL, 32'd1);
    ahb_write(OUTLIM, 32'd99);
    settle_and_compare("before fabric reset");
    events_on = 1'b1;

    // hresetn while a send is in flight, then a write and reads in the first cycles after it
    for (int i = 0; i < 60; i++) begin
      list_count = 0;
      list_add(1'b1, AGE, 32'(8 + i), 0);
      list_add(1'b1, CTRL, 32'(i % 2), random_below(2));
      delay  = 1 + random_below(5);
      cycles = 1 + (random_below(3) == 0 ? random_below(4) : 0);
      fork
        ahb_run();
        delayed_fabric_reset(delay, cycles);
      join
      list_count = 0;
      list_add(1'b1, OUTLIM, 32'(i + 1), 0);
      list_add(1'b0, OUTLIM, '0, 0);
      list_add(1'b0, CTRL, '0, 0);
      ahb_run();
      check(!list_aborted && list_rdata[1] == 32'(i + 1) && list_rdata[2] == 32'd0,
            "first transfers after hresetn are taken");
      settle_and_compare("after fabric reset");
      ahb_write(CTRL, 32'd1);
    end

    // hresetn while a snapshot is pending, then a counter read in the first cycle after it
    for (int i = 0; i < 60; i++) begin
      list_count = 0;
      list_add(1'b0, 8'(LANES + 4 * random_below(5)), '0, 0);
      list_add(1'b0, 8'(LANES + 4 * random_below(5)), '0, 0);
      delay  = 1 + random_below(5);
      cycles = 1 + random_below(2);
      fork
        ahb_run();
        delayed_fabric_reset(delay, cycles);
      join
      list_count = 0;
      list_add(1'b0, 8'(LANES + 4 * random_below(5)), '0, 0);
      ahb_run();
      check(list_done[0], "counter read after hresetn completes");
    end
    events_on = 1'b0;
    settle_and_compare("snapshot and fabric reset");
  endtask

  task automatic test_both_resets();
    int delay;
    int cycles;
    int core_cycles;

    for (int i = 0; i < 30; i++) begin
      ahb_write(CTRL, 32'd1);
      ahb_write(AGE, 32'(i + 2));
      events_on = 1'b1;
      delay  = random_below(12);
      cycles = 1 + random_below(6);
      core_cycles = 1 + random_below(12);
      fork
        fabric_reset_pulse(cycles);
        delayed_core_reset(delay, core_cycles);
      join
      settle_and_compare("after both resets");
      events_on = 1'b0;
    end
  endtask

  // Random traffic with resets of either domain at random times
  task automatic test_random();
    int delay;
    int cycles;
    int kind;

    for (int i = 0; i < iterations; i++) begin
      events_on = random_below(2) == 0;
      list_count = 0;
      for (int j = 0; j < 1 + random_below(8); j++) begin
        case (random_below(6))
          0: list_add(1'b1, CTRL, 32'(random_below(2)), random_below(3));
          1: list_add(1'b1, random_below(2) == 0 ? AGE : OUTLIM, 32'(random_below(256)), random_below(3));
          2: list_add(1'b0, STATUS, '0, random_below(3));
          3: list_add(1'b0, 8'(random_below(256)), '0, random_below(3));
          default: list_add(1'b0, 8'(LANES + 4 * random_below(5)), '0, random_below(3));
        endcase
      end
      kind = random_below(8);
      delay = random_below(kind == 0 ? 10 : 30);
      cycles = 1 + random_below(kind == 0 ? 3 : 15);
      case (kind)
        0: begin
          fork
            ahb_run();
            delayed_fabric_reset(delay, cycles);
          join
        end
        1: begin
          fork
            ahb_run();
            delayed_core_reset(delay, cycles);
          join
        end
        default: begin
          ahb_run();
        end
      endcase
      if (random_below(8) == 0) begin
        settle_and_compare("random traffic");
      end
    end
    events_on = 1'b0;
    settle_and_compare("end of random traffic");
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 400;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'd2654435761;
    clk_offset   = random_below(CLK_PERIOD);
    hclk_offset  = random_below(HCLK_PERIOD);
    stretch_chance = 6;

    passed = 0;
    failed = 0;
    waits_min = 1 << 30;
    waits_max = 0;
    write_latency_min = 1 << 30;
    write_latency_max = 0;
    reload_latency_min = 1 << 30;
    reload_latency_max = 0;
    counter_reads = 0;
    captures = 0;
    rst_n_samples = 0;
    settings_changed = 0;
    core_reset_started = 0;
    select_changed = 0;
    snapshot_changed = 0;
    events_on = 1'b0;
    window_on = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = '0;

    test_power_up();
    test_registers();
    test_counters();
    test_core_reset();
    test_fabric_reset();
    test_both_resets();
    test_random();

    $display("seed %0d: clk offset %0d ps, hclk offset %0d ps, %0d settings captures, %0d counter reads",
             seed, clk_offset, hclk_offset, captures, counter_reads);
    $display("write to core settings: %0d to %0d ps after the end of the write's data phase",
             write_latency_min, write_latency_max);
    $display("reload after rst_n: cfg_loaded rises %0d to %0d clk cycles after edge R",
             reload_latency_min / CLK_PERIOD, reload_latency_max / CLK_PERIOD);
    $display("counter read: %0d to %0d wait states", waits_min, waits_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // A hung handshake shows as a timeout
  initial begin
    #(64'd2_000_000_000);
    check(1'b0, "simulation timeout");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
