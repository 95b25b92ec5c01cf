--- a/tb/trs_ahb_master.sv
+++ b/tb/trs_ahb_master.sv
@@ -28,12 +28,14 @@
     logic [2:0]  size;
     logic [1:0]  trans;
     bit          select;
+    bit          cancel;
+    bit          late;
   } operation_t;
 
   operation_t operations [$];
   logic [31:0] read_data [$];
   int wait_states [$];
-  int reset_edges;
+  int cancelled;
 
   initial begin
     ahb_hsel = 1'b0;
@@ -42,7 +44,6 @@
     ahb_hwrite = 1'b0;
     ahb_hsize = 3'd2;
     ahb_hwdata = '0;
-    reset_edges = 0;
   end
 
   function automatic void add(bit write, logic [7:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
@@ -54,9 +55,32 @@
     operation.address = address;
     operation.data = data;
     operation.size = size;
+    operation.cancel = 1'b0;
+    operation.late = 1'b0;
     operations.push_back(operation);
   endfunction
 
+  // Withdrawn for IDLE if the transfer ahead of it gets ERROR, as a manager may do in the first ERROR cycle
+  function automatic void add_cancelled(bit write, logic [7:0] address, logic [31:0] data);
+    add(write, address, data);
+    operations[$].cancel = 1'b1;
+  endfunction
+
+  // Leaves the bus IDLE for one cycle after the address phase ahead of it
+  function automatic void add_late(bit write, logic [7:0] address, logic [31:0] data);
+    add(write, address, data);
+    operations[$].late = 1'b1;
+  endfunction
+
+  function automatic bit unmapped(operation_t operation);
+    return operation.select && operation.trans[1] && operation.address[7:2] > 6'd8;
+  endfunction
+
+  function automatic bit counter_read(operation_t operation);
+    return operation.select && operation.trans[1] && !operation.write && operation.address[7:2] >= 6'd4
+           && operation.address[7:2] <= 6'd8;
+  endfunction
+
   task automatic present(int index);
     if (index < operations.size()) begin
       ahb_hsel = operations[index].select;
@@ -71,47 +95,89 @@
     end
   endtask
 
-  // Wait for an edge with HREADY high and count the wait states before it
-  task automatic wait_ready(output int stalls);
-    stalls = 0;
-    @(posedge hclk);
-    while (!ahb_hready && stalls < TIMEOUT) begin
-      stalls++;
-      @(posedge hclk);
+  // A transfer whose data phase hresetn cut short is left to the bus monitor below
+  function automatic void complete(int index, int stalls, bit response, logic [31:0] data, bit cut);
+    operation_t operation = operations[index];
+    string kind = operation.write ? "write" : "read";
+    wait_states.push_back(stalls);
+    if (!operation.write)
+      read_data.push_back(data);
+    if (unmapped(operation)) begin
+      if (!cut && (response !== 1'b1 || stalls != 1))
+        bench_error($sformatf("unmapped %s at %h: hresp %b after %0d wait states, expected ERROR after 1",
+                              kind, operation.address, response, stalls));
+      if (!operation.write && data !== 32'h0)
+        bench_error($sformatf("unmapped read at %h returned %h", operation.address, data));
+    end else begin
+      if (response !== 1'b0)
+        bench_error($sformatf("AHB ERROR response at mapped address %h", operation.address));
+      if (counter_read(operation) ? stalls > 7 : stalls != 0)
+        bench_error($sformatf("%s at %h took %0d wait states", counter_read(operation) ? "counter read" : "transfer",
+                              operation.address, stalls));
     end
-    if (!ahb_hready)
-      bench_error("AHB transfer never completed");
-  endtask
+  endfunction
 
   // Run the queued operations back to back, from the hclk edge at which it is called
   task automatic run();
-    int stalls;
+    int next = 0;
+    int active = -1;
+    int stalls = 0;
+    bit shown = 1'b0;
+    bit taken;
+    bit first_error;
+    bit cut = 1'b0;
     read_data.delete();
     wait_states.delete();
+    cancelled = 0;
     #(DRIVE_DELAY);
-    present(0);
-    wait_ready(stalls);
-    for (int index = 0; index < operations.size(); index++) begin
+    present(next);
+    shown = next < operations.size();
+    do begin
+      @(posedge hclk);
+      first_error = 1'b0;
+
+      // Data phase
+      if (active >= 0) begin
+        if (ahb_hready) begin
+          complete(active, stalls, ahb_hresp, ahb_hrdata, cut);
+          active = -1;
+        end else begin
+          stalls++;
+          cut |= !hresetn;
+          first_error = ahb_hresp && stalls == 1;
+          if (stalls > TIMEOUT) begin
+            bench_error("AHB transfer never completed");
+            break;
+          end
+        end
+      end
+
+      // Address phase
+      taken = ahb_hready && shown;
+      if (taken) begin
+        active = next;
+        next++;
+        stalls = 0;
+        cut = !hresetn;
+      end
+
       #(DRIVE_DELAY);
-      if (operations[index].write)
-        ahb_hwdata = operations[index].data;
-      present(index + 1);
-      wait_ready(stalls);
-      wait_states.push_back(stalls);
-      if (operations[index].address[7:2] >= 6'd4 && operations[index].address[7:2] <= 6'd8
-          && !operations[index].write && operations[index].select && operations[index].trans[1]) begin
-        if (stalls > 7)
-          bench_error($sformatf("counter read at %h took %0d wait states", operations[index].address, stalls));
-      end else if (stalls != 0) begin
-        bench_error($sformatf("transfer at %h took %0d wait states", operations[index].address, stalls));
+      if (taken && operations[active].write)
+        ahb_hwdata = operations[active].data;
+      if (first_error && shown && operations[next].cancel) begin
+        cancelled++;
+        next++;
+        present(operations.size());
+        shown = 1'b0;
+      end else if (taken && next < operations.size() && operations[next].late) begin
+        present(operations.size());
+        shown = 1'b0;
+      end else begin
+        present(next);
+        shown = next < operations.size();
       end
-      if (ahb_hresp)
-        bench_error($sformatf("AHB ERROR response at address %h", operations[index].address));
-      if (!operations[index].write)
-        read_data.push_back(ahb_hrdata);
-    end
+    end while (next < operations.size() || active >= 0);
     operations.delete();
-    #(DRIVE_DELAY);
     ahb_hwdata = '0;
   endtask
 
@@ -135,17 +201,43 @@
       bench_error($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
   endtask
 
-  // While hresetn is asserted the subordinate must answer ready with zero data
+  // Bus monitor
+  // Each edge is checked against the state that the previous edge left. hresetn low at an edge sets every
+  // output to its reset value from that edge on, so the values sampled at that edge itself are still the old ones.
+  // hrdata is held to zero in the ERROR cycles of a read only, because a write's hrdata is not defined.
+  int error_cycle = 0;
+  logic [7:0] error_address;
+  bit error_write;
+  bit low_before = 1'b0;
+  bit checking = 1'b0;
+
   always @(posedge hclk) begin
+    if (checking) begin
+      if (low_before) begin
+        if (ahb_hready !== 1'b1 || ahb_hrdata !== 32'h0 || ahb_hresp !== 1'b0)
+          bench_error($sformatf("AHB outputs in reset: hreadyout %b hrdata %h hresp %b", ahb_hready, ahb_hrdata, ahb_hresp));
+      end else if (error_cycle != 0) begin
+        if (ahb_hresp !== 1'b1 || ahb_hready !== (error_cycle == 2) || (!error_write && ahb_hrdata !== 32'h0))
+          bench_error($sformatf("ERROR cycle %0d for %h: hresp %b hreadyout %b hrdata %h", error_cycle, error_address,
+                                ahb_hresp, ahb_hready, ahb_hrdata));
+      end else if (ahb_hresp !== 1'b0) begin
+        bench_error($sformatf("hresp %b outside an ERROR response", ahb_hresp));
+      end
+    end
+
     if (!hresetn) begin
-      reset_edges++;
-      if (reset_edges > 1 && (ahb_hready !== 1'b1 || ahb_hrdata !== 32'h0 || ahb_hresp !== 1'b0))
-        bench_error($sformatf("AHB outputs in reset: hreadyout %b hrdata %h hresp %b", ahb_hready, ahb_hrdata, ahb_hresp));
+      error_cycle = 0;
+    end else if (error_cycle == 1) begin
+      error_cycle = 2;
+    end else if (ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_haddr[7:2] > 6'd8) begin
+      error_cycle = 1;
+      error_address = ahb_haddr;
+      error_write = ahb_hwrite;
     end else begin
-      reset_edges = 0;
-      if (ahb_hresp !== 1'b0)
-        bench_error("hresp is not OKAY");
+      error_cycle = 0;
     end
+    low_before = !hresetn;
+    checking = 1'b1;
   end
 
 endmodule
--- a/tb/todorokite_trs_tb.sv
+++ b/tb/todorokite_trs_tb.sv
@@ -749,6 +749,74 @@
       bench_error("slot_reuse: the second use of warp slot 3 was not captured while the first was out");
     wait_quiet(2000, "slot_reuse");
     check_counters("slot_reuse");
+    check_drain_order();
+  endtask
+
+  // Warps in the order in which their drains start
+  int drain_order [$];
+
+  always @(posedge clk)
+    if (rst_n && drn_valid && drn_ready && drn_group == 3'd0)
+      drain_order.push_back(int'(drn_warp));
+
+  // Round-robin drain. drn_ready is held low while one warp sits in the drain and a set of others finishes
+  // behind it. Once it is released, the rest must drain in warp order from the slot after the first warp.
+  // The interface leaves this order free, so this holds the design's pointer rule and not a port rule.
+  task automatic check_drain_order();
+    int first [6] = '{5, 2, 0, 7, 3, 6};
+    logic [7:0] waiting [6] = '{8'b1100_1010, 8'b0001_0001, 8'b1010_0100, 8'b0111_1111, 8'b0100_0100, 8'b0010_0001};
+    int expected [$];
+    int pointer;
+    int waited;
+    bit same;
+    logic [199:0] lane;
+    configure(1'b1, 1, 128);
+    sampler.latency_low = 8;
+    sampler.latency_high = 8;
+    foreach (first[round]) begin
+      sink.ready_percent = 0;
+      cycles(4);
+      drain_order.delete();
+
+      // The first warp takes the drain alone and stalls in it
+      lane = random_lane(stimulus, first[round], stimulus.range(0, 31), pool_handle(round));
+      push_lanes(lane, 1'b1, 1'b1, lane, 1'b0, 1'b0, 0);
+      waited = 0;
+      while (!drn_valid && waited < 200) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (!drn_valid)
+        bench_error($sformatf("drain order round %0d: warp %0d never reached the drain port", round, first[round]));
+
+      // One lane for each waiting warp, all returned long before the drain frees up
+      for (int warp = 0; warp < 8; warp++) begin
+        if (!waiting[round][warp])
+          continue;
+        lane = random_lane(stimulus, warp, stimulus.range(0, 31), pool_handle(warp + 2));
+        push_lanes(lane, 1'b1, 1'b1, lane, 1'b0, 1'b0, 0);
+      end
+      cycles(80 + round);
+      sink.ready_percent = 100;
+      wait_quiet(2000, "drain order");
+
+      expected.delete();
+      expected.push_back(first[round]);
+      pointer = first[round] + 1;
+      for (int count = 0; count < $countones(waiting[round]); count++) begin
+        while (!waiting[round][pointer % 8])
+          pointer++;
+        expected.push_back(pointer % 8);
+        pointer++;
+      end
+      same = drain_order.size() == expected.size();
+      foreach (expected[index])
+        if (same && drain_order[index] != expected[index])
+          same = 1'b0;
+      if (!same)
+        bench_error($sformatf("drain order round %0d: warps drained %p, expected %p", round, drain_order, expected));
+    end
+    check_counters("drain order");
   endtask
 
   task automatic run_core_reset();
@@ -808,6 +876,30 @@
       bench_error($sformatf("core_reset: peak of %0d outstanding after reset, limit 4", sampler.outstanding_peak));
     if (scoreboard.drops != 1)
       bench_error($sformatf("core_reset: bench counted %0d strays after reset, expected 1", scoreboard.drops));
+
+    // rst_n asserted and released at several points of back-to-back ERROR responses
+    for (int trial = 0; trial < 6; trial++) begin
+      @(posedge hclk);
+      for (int index = 0; index < 8; index++)
+        ahb.add(1'(index), 8'h24 + 8'(4 * index), 32'hffff_ffff);
+      fork
+        ahb.run();
+        begin
+          repeat (2 + trial) @(posedge hclk);
+          cycles(trial);
+          if (trial % 2 == 0)
+            core_reset_assert();
+          else
+            core_reset_release();
+        end
+      join
+      cycles(20);
+    end
+    settle("core_reset errors");
+    ahb.expect_read(CTRL, 32'h1, "CTRL after errors in core reset");
+    ahb.expect_read(AGE, 32'h6, "AGE after errors in core reset");
+    ahb.expect_read(OUTLIM, 32'h4, "OUTLIM after errors in core reset");
+    check_counters("core_reset after errors");
   endtask
 
   task automatic run_fabric_reset();
@@ -901,6 +993,31 @@
       bench_error("fabric_reset: stimulus ran out before the last counter read");
     wait_quiet(12000, "fabric_reset counter reads");
     check_counters("fabric_reset counter reads");
+
+    // hresetn sampled low at each edge of two ERROR responses, from the first address phase on, and an
+    // unmapped access in the first address phase after the reset
+    for (int trial = 0; trial < 6; trial++) begin
+      @(posedge hclk);
+      ahb.add(1'b1, 8'h44, 32'h3);
+      ahb.add(1'b0, 8'h24, '0);
+      fork
+        ahb.run();
+        begin
+          repeat (trial) @(posedge hclk);
+          #(DRIVE_DELAY);
+          hresetn = 1'b0;
+        end
+      join
+      repeat (trial % 3 + 1) @(posedge hclk);
+      ahb.add(1'b0, 8'hfc, '0);
+      ahb.add(1'b1, 8'h24, 32'hffff_ffff);
+      ahb.add(1'b0, CTRL, '0);
+      ahb.add(1'b0, AGE, '0);
+      ahb.add(1'b0, OUTLIM, '0);
+      fabric_reset_release_and_run();
+      check_read_data("fabric_reset behind errors", '{32'h0, 32'h0, 32'h10, 32'h80});
+      settle("fabric_reset errors");
+    end
   endtask
 
   // Tags stay below the limit of 8, so tags from 8 up are never outstanding
@@ -952,6 +1069,99 @@
       bench_error($sformatf("stray_return: peak of %0d outstanding under a limit of 128", sampler.outstanding_peak));
   endtask
 
+  function automatic void check_read_data(string what, logic [31:0] expected [$]);
+    if (ahb.read_data.size() != expected.size()) begin
+      bench_error($sformatf("%s: %0d reads completed, expected %0d", what, ahb.read_data.size(), expected.size()));
+      return;
+    end
+    foreach (expected[index])
+      if (ahb.read_data[index] !== expected[index])
+        bench_error($sformatf("%s: read %0d gave %h, expected %h", what, index, ahb.read_data[index], expected[index]));
+  endfunction
+
+  // ERROR responses, with CTRL 0, AGE 0x21, OUTLIM 0x55 and the core settled
+  task automatic check_error_responses();
+    logic [7:0] offsets [9] = '{8'h24, 8'h25, 8'h27, 8'h40, 8'h44, 8'h48, 8'h8c, 8'hd0, 8'hfc};
+
+    // Single accesses, then STATUS right behind a write whose word aliases OUTLIM in its low bits
+    foreach (offsets[index]) begin
+      ahb.write(offsets[index], 32'hffff_ffff);
+      ahb.expect_read(offsets[index], 32'h0, "unmapped read");
+    end
+    ahb.add(1'b1, 8'h25, 32'h0000_0003, 3'd0);
+    ahb.add(1'b1, 8'h48, 32'h0000_0003);
+    ahb.add(1'b0, STATUS, '0);
+    ahb.add(1'b0, CTRL, '0);
+    ahb.add(1'b0, AGE, '0);
+    ahb.add(1'b0, OUTLIM, '0);
+    ahb.run();
+    check_read_data("registers after unmapped writes", '{32'h0, 32'h0, 32'h21, 32'h55});
+
+    // Offset 0x20 is the last mapped word
+    ahb.add(1'b0, BEATS, '0);
+    ahb.add(1'b0, 8'h23, '0, 3'd0);
+    ahb.add(1'b1, 8'h22, 32'hffff_ffff);
+    ahb.add(1'b0, 8'h24, '0);
+    ahb.add(1'b0, BEATS, '0);
+    ahb.run();
+    check_read_data("around offset 0x20", '{32'h0, 32'h0, 32'h0, 32'h0});
+
+    // IDLE, BUSY and unselected transfers to unmapped offsets are not taken
+    ahb.add(1'b1, 8'hfc, 32'hffff_ffff, 3'd2, 2'b00);
+    ahb.add(1'b0, 8'h24, '0, 3'd2, 2'b01);
+    ahb.add(1'b1, 8'h80, 32'hffff_ffff, 3'd2, 2'b10, 1'b0);
+    ahb.add(1'b0, 8'hc0, '0, 3'd2, 2'b11, 1'b0);
+    ahb.add(1'b0, CTRL, '0);
+    ahb.run();
+
+    // Transfers shown in the first ERROR cycle and withdrawn in the second must not be taken
+    ahb.add(1'b1, 8'h30, 32'hffff_ffff);
+    ahb.add_cancelled(1'b1, CTRL, 32'h1);
+    ahb.add(1'b0, 8'h34, '0);
+    ahb.add_cancelled(1'b0, AGE, '0);
+    ahb.add(1'b1, 8'h38, 32'hffff_ffff);
+    ahb.add_cancelled(1'b0, 8'h3c, '0);
+    ahb.add(1'b0, STATUS, '0);
+    ahb.add(1'b0, CTRL, '0);
+    ahb.run();
+    if (ahb.cancelled != 3)
+      bench_error($sformatf("%0d of 3 transfers withdrawn in the first ERROR cycle", ahb.cancelled));
+    check_read_data("after withdrawn transfers", '{32'h0, 32'h0, 32'h0});
+
+    // A transfer standing in the second ERROR cycle is taken, whether or not it stood in the first
+    ahb.add(1'b1, 8'h50, 32'hffff_ffff);
+    ahb.add(1'b1, AGE, 32'h5a);
+    ahb.add(1'b0, 8'h54, '0);
+    ahb.add_late(1'b1, OUTLIM, 32'h66);
+    ahb.add(1'b0, AGE, '0);
+    ahb.add(1'b0, OUTLIM, '0);
+    ahb.run();
+    check_read_data("transfers behind errors", '{32'h0, 32'h5a, 32'h66});
+    settle("error responses");
+
+    // Back-to-back errors, counter reads right behind errors and errors right behind counter reads
+    ahb.add(1'b0, 8'h24, '0);
+    ahb.add(1'b1, 8'h28, 32'hffff_ffff);
+    ahb.add(1'b0, 8'hfc, '0);
+    ahb.add(1'b1, 8'hf8, 32'hffff_ffff);
+    ahb.add(1'b0, LANES, '0);
+    ahb.add(1'b0, 8'ha0, '0);
+    ahb.add_late(1'b0, BEATS, '0);
+    ahb.add(1'b1, 8'he4, 32'hffff_ffff);
+    ahb.add(1'b0, MSGS, '0);
+    ahb.add(1'b0, 8'h44, '0);
+    ahb.add(1'b1, 8'h40, 32'hffff_ffff);
+    ahb.add(1'b0, STATUS, '0);
+    ahb.run();
+    check_read_data("back-to-back errors", '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0});
+    if (ahb.wait_states[4] < 3 || ahb.wait_states[4] > 4)
+      bench_error($sformatf("LANES read behind an error took %0d wait states with the crossing idle", ahb.wait_states[4]));
+    ahb.expect_read(CTRL, 32'h0, "CTRL after errors");
+    ahb.expect_read(AGE, 32'h5a, "AGE after errors");
+    ahb.expect_read(OUTLIM, 32'h66, "OUTLIM after errors");
+    ahb.expect_read(STATUS, 32'h0, "STATUS after errors");
+  endtask
+
   task automatic run_registers();
     logic [31:0] value;
     longint taken_before;
@@ -1020,6 +1230,7 @@
     ahb.expect_read(STATUS, 32'h0, "STATUS");
     ahb.expect_read(LANES, 32'h0, "LANES after write");
     ahb.expect_read(BEATS, 32'h0, "BEATS after write");
+    check_error_responses();
 
     // Two limit writes back to back: the core must end on the second
     configure(1'b1, 2, 2);
@@ -1162,6 +1373,32 @@
     return {scale, ndotd, spread, width, t};
   endfunction
 
+  // Operands at the range edges of p = wb x sb, with |n.d| zero or denormal for the lower edge and infinite for
+  // the upper one. There the flush or overflow of p alone decides between an infinity, a zero and a NaN.
+  localparam int EDGE_OPERANDS = 80;
+
+  function automatic logic [111:0] range_edge_operands(int index);
+    logic [15:0] low_ndotd [3] = '{16'h0000, 16'h8000, 16'h0155};
+    logic [15:0] high_ndotd [2] = '{16'h7c00, 16'hfc00};
+    logic [15:0] ndotd;
+    logic [15:0] width;
+    logic [31:0] scale;
+    int target;
+    int width_exponent;
+    if (index % 2 == 0) begin
+      target = stimulus.range(-129, -123);
+      width_exponent = stimulus.range(-14, target + 126 > 15 ? 15 : target + 126);
+      ndotd = low_ndotd[stimulus.range(0, 2)];
+    end else begin
+      target = stimulus.range(125, 130);
+      width_exponent = stimulus.range(target - 127 < -14 ? -14 : target - 127, 15);
+      ndotd = high_ndotd[stimulus.range(0, 1)];
+    end
+    width = {stimulus.next()[0], 5'(width_exponent + 15), stimulus.next()[9:0]};
+    scale = {stimulus.next()[0], 8'(target - width_exponent + 127), stimulus.next()[22:0]};
+    return {scale, ndotd, 16'(stimulus.range(16'h0400, 16'h7bff)), width, 32'h0};
+  endfunction
+
   // The model's gradient vectors through the block
   logic [215:0] vectors [VECTORS];
 
@@ -1202,11 +1439,12 @@
       end
     end
 
-    // Corner operands, each pair through both lanes
-    for (int index = 0; index < CORNER_PAIRS; index++) begin
+    // Corner operands, then the range edges of p, each pair through both lanes
+    for (int index = 0; index < CORNER_PAIRS + EDGE_OPERANDS / 2; index++) begin
       logic [111:0] operands [2];
       for (int position = 0; position < 2; position++)
-        operands[position] = corner_operands((2 * index + position) % 3);
+        operands[position] = index < CORNER_PAIRS ? corner_operands((2 * index + position) % 3)
+                                                  : range_edge_operands(2 * (index - CORNER_PAIRS) + position);
       for (int swap = 0; swap < 2; swap++) begin
         int serial = 2 * count + 4 * index + 2 * swap;
         for (int position = 0; position < 2; position++) begin
@@ -1214,7 +1452,8 @@
                                        pool_handle(stimulus.range(0, 3)));
           lane[position][199:88] = operands[position ^ swap];
         end
-        push_lanes(lane[0], 1'b1, 1'b0, lane[1], 1'b1, (serial + 1) % 32 == 31 || (index == CORNER_PAIRS - 1 && swap == 1), 0);
+        push_lanes(lane[0], 1'b1, 1'b0, lane[1], 1'b1,
+                   (serial + 1) % 32 == 31 || (index == CORNER_PAIRS + EDGE_OPERANDS / 2 - 1 && swap == 1), 0);
       end
     end
     wait_quiet(20000, "gradient");
