// Four-state reset bench, which holds the control outputs of todorokite_trs free of X and Z once the resets have acted
`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 48;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int MIN_SAMPLES = 100;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  always #1.25 hclk = ~hclk;

  // Every other input starts at X
  logic         rst_n;
  logic         hresetn;
  logic         hit_valid;
  logic [1:0]   hit_lane_vld;
  logic [1:0]   hit_eow;
  logic [399:0] hit_data;
  logic         drn_ready;
  logic         msg_ready;
  logic         ret_valid;
  logic [6:0]   ret_tag;
  logic [255:0] ret_data;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         scan_en;
  logic [20:0]  scan_in;

  // Outputs
  logic         hit_ready;
  logic         drn_valid;
  logic [2:0]   drn_warp;
  logic [2:0]   drn_group;
  logic [3:0]   drn_mask;
  logic         drn_last;
  logic [255:0] drn_data;
  logic         msg_valid;
  logic [6:0]   msg_tag;
  logic [15:0]  msg_handle;
  logic [3:0]   msg_slot_vld;
  logic [127:0] msg_u;
  logic [127:0] msg_v;
  logic [63:0]  msg_grad;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [20:0]  scan_out;

  todorokite_trs dut (.*);

  // Control outputs
  // The handshake and response outputs are checked on their own clock. The data buses (msg_*, drn_*
  // other than the valids, ahb_hrdata) are only read while their valid or a read data phase is
  // asserted, so an X on them during reset or idle is allowed.
  localparam int CORE_OUTPUTS = 24;
  localparam int FABRIC_OUTPUTS = 2;

  string       core_names [CORE_OUTPUTS];
  string       fabric_names [FABRIC_OUTPUTS];
  logic [CORE_OUTPUTS-1:0]   core_values;
  logic [FABRIC_OUTPUTS-1:0] fabric_values;

  assign core_values = {scan_out, drn_valid, msg_valid, hit_ready};
  assign fabric_values = {ahb_hresp, ahb_hreadyout};

  initial begin
    core_names[0] = "hit_ready";
    core_names[1] = "msg_valid";
    core_names[2] = "drn_valid";
    for (int b = 0; b < 21; b++)
      core_names[3 + b] = $sformatf("scan_out[%0d]", b);
    fabric_names[0] = "ahb_hreadyout";
    fabric_names[1] = "ahb_hresp";
  end

  bit  core_checking = 1'b0;
  bit  fabric_checking = 1'b0;
  int  core_samples = 0;
  int  fabric_samples = 0;
  real core_first_bad [CORE_OUTPUTS];
  real fabric_first_bad [FABRIC_OUTPUTS];

  initial begin
    for (int k = 0; k < CORE_OUTPUTS; k++)
      core_first_bad[k] = -1.0;
    for (int k = 0; k < FABRIC_OUTPUTS; k++)
      fabric_first_bad[k] = -1.0;
  end

  // Sampling at the falling edge, away from the register updates
  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      for (int k = 0; k < CORE_OUTPUTS; k++)
        if ($isunknown(core_values[k]) && core_first_bad[k] < 0.0)
          core_first_bad[k] = $realtime;
    end
  end

  always @(negedge hclk) begin
    if (fabric_checking) begin
      fabric_samples++;
      for (int k = 0; k < FABRIC_OUTPUTS; k++)
        if ($isunknown(fabric_values[k]) && fabric_first_bad[k] < 0.0)
          fabric_first_bad[k] = $realtime;
    end
  end

  // Reset, release and idle
  // scan_en is a mode pin and is held at its functional value from the reset on, like the valids.
  real release_time;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    hit_valid = 1'b0;
    hit_lane_vld = 2'b00;
    ret_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    scan_en = 1'b0;
    fork
      begin
        repeat (SETTLE_CYCLES) @(negedge clk);
        core_checking = 1'b1;
        $display("resets acted at %.3f ns", $realtime);
      end
      begin
        repeat (SETTLE_CYCLES) @(negedge hclk);
        fabric_checking = 1'b1;
      end
    join

    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    release_time = $realtime;

    repeat (IDLE_CYCLES) @(negedge clk);
    report();
    $finish(0);
  end

  // Summary
  int passed = 0;
  int failed = 0;

  function void judge(string name, real first_bad, int samples);
    if (samples < MIN_SAMPLES) begin
      $display("FAIL %s sampled only %0d times", name, samples);
      failed++;
    end else if (first_bad >= 0.0) begin
      $display("FAIL %s unknown at %.3f ns (%s)", name, first_bad,
               first_bad < release_time ? "in reset" : "after release");
      failed++;
    end else begin
      passed++;
    end
  endfunction

  task automatic report();
    for (int k = 0; k < CORE_OUTPUTS; k++)
      judge(core_names[k], core_first_bad[k], core_samples);
    for (int k = 0; k < FABRIC_OUTPUTS; k++)
      judge(fabric_names[k], fabric_first_bad[k], fabric_samples);
    $display("resets released at %.3f ns, %0d core and %0d fabric samples", release_time, core_samples, fabric_samples);
    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule
