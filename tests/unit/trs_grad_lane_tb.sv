// Gradient lane against the model's vectors, with random stalls and bubbles
module trs_grad_lane_tb;

  // Each vector is {expected gradient, lane record}
  localparam int VECTOR_BITS = 216;
  localparam int STAGES = 6;

  logic         clk;
  logic         rst;
  logic         scan_en;
  logic         advance;
  logic         in_valid;
  logic         in_eow;
  logic [199:0] in_lane;
  logic         next_valid;
  logic [15:0]  next_handle;
  logic         out_valid;
  logic         out_eow;
  logic [2:0]   out_warp;
  logic [4:0]   out_lane;
  logic [15:0]  out_handle;
  logic [31:0]  out_u;
  logic [31:0]  out_v;
  logic [15:0]  out_grad;

  trs_grad_lane dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .advance     (advance),
    .in_valid    (in_valid),
    .in_eow      (in_eow),
    .in_lane     (in_lane),
    .next_valid  (next_valid),
    .next_handle (next_handle),
    .out_valid   (out_valid),
    .out_eow     (out_eow),
    .out_warp    (out_warp),
    .out_lane    (out_lane),
    .out_handle  (out_handle),
    .out_u       (out_u),
    .out_v       (out_v),
    .out_grad    (out_grad)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // Vectors
  logic [VECTOR_BITS-1:0] vectors [$];
  bit                     eow_of [$];

  // Lanes in flight, oldest first, with the number of advances since each was taken
  int in_flight [$];
  int advances [$];

  int passed;
  int failed;
  int reported;
  int stall_percent;
  int bubble_percent;
  int stall_burst;
  int seed;
  int taken;
  int cycles;

  task automatic check_field(input string name, input logic [31:0] actual, input logic [31:0] expected, inout bit ok);
    if (actual !== expected) begin
      ok = 1'b0;
      if (reported < 10) begin
        $display("vector %0d: %s is %h, expected %h", in_flight[0], name, actual, expected);
      end
    end
  endtask

  task automatic check_output();
    logic [VECTOR_BITS-1:0] vector;
    bit ok;
    vector = vectors[in_flight[0]];
    ok = 1'b1;
    check_field("out_grad", {16'd0, out_grad}, {16'd0, vector[215:200]}, ok);
    check_field("out_warp", {29'd0, out_warp}, {29'd0, vector[2:0]}, ok);
    check_field("out_lane", {27'd0, out_lane}, {27'd0, vector[7:3]}, ok);
    check_field("out_handle", {16'd0, out_handle}, {16'd0, vector[23:8]}, ok);
    check_field("out_u", out_u, vector[55:24], ok);
    check_field("out_v", out_v, vector[87:56], ok);
    check_field("out_eow", {31'd0, out_eow}, {31'd0, eow_of[in_flight[0]]}, ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      reported++;
    end
  endtask

  // Valids must follow the lanes in flight exactly
  task automatic check_valids();
    bit expect_out;
    bit expect_next;
    int next_index;
    expect_out = (advances.size() > 0) && (advances[0] == STAGES);
    expect_next = 1'b0;
    next_index = 0;
    foreach (advances[position]) begin
      if (advances[position] == STAGES - 1) begin
        expect_next = 1'b1;
        next_index = in_flight[position];
      end
    end
    if (out_valid !== expect_out || next_valid !== expect_next) begin
      failed++;
      if (reported < 10) begin
        $display("cycle %0d: out_valid %b next_valid %b, expected %b %b", cycles, out_valid, next_valid, expect_out, expect_next);
      end
      reported++;
    end else if (expect_next && next_handle !== vectors[next_index][23:8]) begin
      failed++;
      if (reported < 10) begin
        $display("vector %0d: next_handle is %h, expected %h", next_index, next_handle, vectors[next_index][23:8]);
      end
      reported++;
    end
  endtask

  initial begin
    string path;
    int file;
    string line;
    logic [VECTOR_BITS-1:0] word;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/grad_vectors_packed.hex";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("bubble=%d", bubble_percent)) begin
      bubble_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // A missing or empty vector file is a failure; comment lines are skipped
    file = $fopen(path, "r");
    if (file != 0) begin
      while ($fgets(line, file) != 0) begin
        if ((line.len() >= 2) && (line.substr(0, 1) == "//")) begin
          continue;
        end
        if ($sscanf(line, "%h", word) == 1) begin
          vectors.push_back(word);
          eow_of.push_back(1'($urandom_range(1)));
        end
      end
      $fclose(file);
    end
    if (vectors.size() == 0) begin
      $display("no vectors read from %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end else begin
      $display("%0d vectors from %s, stall %0d%%, bubble %0d%%, seed %0d", vectors.size(), path, stall_percent, bubble_percent, seed);
      run();
    end
  end

  task automatic run();
    // Reset with the pipeline stalled and garbage offered, so only the valid reset clears it
    rst = 1'b1;
    scan_en = 1'b0;
    advance = 1'b0;
    in_valid = 1'b1;
    in_eow = 1'b1;
    in_lane = {200{1'b1}};
    repeat (4) @(negedge clk);
    advance = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;

    // Drive and check on the falling edge, where the outputs are settled
    taken = 0;
    stall_burst = 0;
    cycles = 0;
    while ((taken < vectors.size()) || (in_flight.size() > 0)) begin
      check_valids();

      if (stall_burst > 0) begin
        stall_burst--;
        advance = 1'b0;
      end else if ($urandom_range(99) < 2) begin
        stall_burst = $urandom_range(20, 4);
        advance = 1'b0;
      end else begin
        advance = $urandom_range(99) >= stall_percent;
      end

      in_valid = (taken < vectors.size()) && ($urandom_range(99) >= bubble_percent);
      in_lane = (taken < vectors.size()) ? vectors[taken][199:0] : {200{1'b1}};
      in_eow = (taken < vectors.size()) ? eow_of[taken] : 1'b1;

      if (advance) begin
        if (out_valid && in_flight.size() > 0 && advances[0] == STAGES) begin
          check_output();
          void'(in_flight.pop_front());
          void'(advances.pop_front());
        end
        foreach (advances[position]) begin
          advances[position]++;
        end
        if (in_valid) begin
          in_flight.push_back(taken);
          advances.push_back(1);
          taken++;
        end
      end

      @(negedge clk);
      cycles++;
      if (cycles > 100 * vectors.size() + 1000) begin
        $display("timeout after %0d cycles", cycles);
        failed++;
        break;
      end
    end

    check_valids();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
