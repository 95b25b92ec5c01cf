// Scan shift testbench for the gate-level netlist of todorokite_trs
`timescale 1ps/1ps

module scan_shift_tb;

  // Scan port width, from the netlist
  parameter int SCAN_WIDTH = 1;
  localparam int PERIOD = 5000;
  localparam int SAMPLE_BEFORE_FALL = 100;
  localparam int MAX_CYCLES = 4096;
  localparam int EXTRA_BITS = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `include "dut_instance.svh"

  // Chain list
  int       flops [SCAN_WIDTH];
  bit       inverting [SCAN_WIDTH];
  string    clocks [SCAN_WIDTH];
  int       chains;
  int       longest;

  // Bits driven into scan_in and seen on scan_out, by shift cycle
  bit       driven [SCAN_WIDTH][MAX_CYCLES];
  logic     observed [SCAN_WIDTH][MAX_CYCLES];
  int       cycles;

  int       passed;
  int       failed;

  function automatic void stop_run(string message);
    $display("FAIL %s", message);
    $display("0 passed, 1 failed");
    $finish;
  endfunction

  task automatic read_chains(string path);
    int    file;
    int    fields;
    int    number;
    int    length;
    string line;
    string clock;
    string parity;
    string first;
    string last;
    string extra;

    file = $fopen(path, "r");
    if (file == 0) stop_run($sformatf("cannot open the chain list %s", path));
    if ($fgets(line, file) == 0 || line != "chain clock flops inverting first last\n") begin
      stop_run($sformatf("%s does not begin with the header line", path));
    end
    chains = 0;
    longest = 0;
    while ($fgets(line, file) != 0) begin
      fields = $sscanf(line, "%d %s %d %s %s %s %s", number, clock, length, parity, first, last, extra);
      if (fields != 6) stop_run($sformatf("unparsed line in %s: %s", path, line.substr(0, line.len() - 2)));
      if (number != chains) stop_run($sformatf("chain %0d listed where chain %0d was due", number, chains));
      if (chains == SCAN_WIDTH) begin
        stop_run($sformatf("more chains in the list than the %0d scan_in ports of the netlist", SCAN_WIDTH));
      end
      if (clock != "clk" && clock != "hclk") stop_run($sformatf("chain %0d on unknown clock %s", number, clock));
      if (parity != "yes" && parity != "no") stop_run($sformatf("chain %0d inverting is %s", number, parity));
      if (length < 1 || 2 * length + EXTRA_BITS >= MAX_CYCLES) begin
        stop_run($sformatf("chain %0d of %0d flops is outside the testbench range", number, length));
      end
      flops[chains] = length;
      inverting[chains] = parity == "yes";
      clocks[chains] = clock;
      if (length > longest) longest = length;
      chains++;
    end
    $fclose(file);
    if (chains != SCAN_WIDTH) begin
      stop_run($sformatf("chain count %0d in the list, %0d scan_in ports in the netlist", chains, SCAN_WIDTH));
    end
  endtask

  // Pattern, a different xorshift sequence on every chain
  task automatic make_pattern();
    int unsigned state;
    for (int chain = 0; chain < chains; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        driven[chain][cycle] = state[31];
      end
    end
  endtask

  // Length and parity that explain what a failed chain gave, as 2 * length + parity, or -1.
  // The loops end on their conditions because a return inside them crashes Icarus 13.
  function automatic int explain(int chain);
    int result = -1;
    bit agrees;
    for (int length = 1; length + EXTRA_BITS <= cycles && result < 0; length++) begin
      for (int parity = 0; parity < 2 && result < 0; parity++) begin
        agrees = 1'b1;
        for (int cycle = length; cycle <= cycles && agrees; cycle++) begin
          agrees = observed[chain][cycle] === (driven[chain][cycle - length] ^ parity[0]);
        end
        if (agrees) result = 2 * length + parity;
      end
    end
    return result;
  endfunction

  task automatic check_chain(int chain);
    int    length = flops[chain];
    int    first_bad = -1;
    int    found;
    int    parity;
    string note;
    logic  expected;
    for (int cycle = length; cycle <= cycles && first_bad < 0; cycle++) begin
      expected = driven[chain][cycle - length] ^ inverting[chain];
      if (observed[chain][cycle] !== expected) first_bad = cycle;
    end
    if (first_bad < 0) begin
      passed++;
      if (inverting[chain]) note = "inverting";
      else note = "true";
      $display("PASS chain %0d on %s, %0d flops, %s", chain, clocks[chain], length, note);
    end else begin
      failed++;
      found = explain(chain);
      parity = found & 1;
      found = found < 0 ? -1 : found / 2;
      if (found == length) begin
        if (parity) $display("FAIL chain %0d inverts the pattern, listed as not inverting", chain);
        else $display("FAIL chain %0d passes the pattern true, listed as inverting", chain);
      end else if (found > 0) begin
        if (parity == inverting[chain]) note = "";
        else if (parity) note = " and inverts";
        else note = " and does not invert";
        $display("FAIL chain %0d is %0d flops long%s, listed with %0d", chain, found, note, length);
      end else if (observed[chain][first_bad] !== 1'b0 && observed[chain][first_bad] !== 1'b1) begin
        $display("FAIL chain %0d gives X on scan_out[%0d] after %0d shift cycles", chain, chain, first_bad);
      end else begin
        $display("FAIL chain %0d loses a bit after %0d shift cycles, expected %b and got %b", chain, first_bad,
                 driven[chain][first_bad - length] ^ inverting[chain], observed[chain][first_bad]);
      end
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) stop_run("no +chains= file given");
    read_chains(path);
    cycles = 2 * longest + EXTRA_BITS;
    make_pattern();

    // Shift, both clocks in phase. scan_in changes at the start of each cycle and scan_out is
    // sampled shortly before the falling edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < chains; chain++) scan_in[chain] = driven[chain][cycle];
      #(PERIOD / 2);
      clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2 - SAMPLE_BEFORE_FALL);
      for (int chain = 0; chain < chains; chain++) observed[chain][cycle + 1] = scan_out[chain];
      #(SAMPLE_BEFORE_FALL);
      clk = 1'b0;
      hclk = 1'b0;
    end
    $display("shifted %0d cycles of %0d ps with scan_en high", cycles, PERIOD);

    for (int chain = 0; chain < chains; chain++) check_chain(chain);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
