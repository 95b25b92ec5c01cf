// Staging entry state, the closed-bin queue and the issue selects.
// Every entry records whether it is free, in an open bin or in a closed bin.
// A bin that closes gives its entries the next sequence number, so the
// closed-bin queue is only a head and a tail counter, and up to five bins can
// close in one cycle. Issue selects the entries of the head sequence, one per
// slot, and returns them to the free list at the same edge.
module trs_packer_entries #(
  parameter int STAGE_ENTRIES    = 16,
  parameter int ENTRY_INDEX_BITS = $clog2(STAGE_ENTRIES)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [1:0]                    lane_at_p,
  input  logic [1:0]                    lane0_slot,
  input  logic [1:0]                    lane1_slot,
  input  logic [15:0]                   lane0_handle,
  input  logic [15:0]                   lane1_handle,
  input  logic [3:0]                    start_close,
  input  logic [3:0]                    lane0_bin,
  input  logic [3:0]                    lane1_bin,
  input  logic                          lane0_close,
  input  logic                          lane1_close,
  input  logic                          lane0_full,
  input  logic                          lane1_full,
  input  logic                          issue_go,
  output logic                          stall,
  output logic                          early_close,
  output logic                          closed_waiting,
  output logic [ENTRY_INDEX_BITS-1:0]   wr_index0,
  output logic [ENTRY_INDEX_BITS-1:0]   wr_index1,
  output logic [4*STAGE_ENTRIES-1:0]    rd_select,
  output logic                          issue_valid,
  output logic [15:0]                   issue_handle,
  output logic [3:0]                    issue_slot_vld
);

  import trs_pkg::*;

  localparam int SEQUENCE_BITS = $clog2(STAGE_ENTRIES) + 1;
  localparam int COUNT_BITS    = $clog2(STAGE_ENTRIES + 1);

  // Entry state
  logic [STAGE_ENTRIES-1:0] entry_free;
  logic [STAGE_ENTRIES-1:0] entry_open;
  logic [STAGE_ENTRIES-1:0] entry_closed;
  logic [BINS-1:0]          entry_bin [STAGE_ENTRIES];
  logic [SEQUENCE_BITS-1:0] entry_sequence [STAGE_ENTRIES];
  logic [1:0]               entry_slot [STAGE_ENTRIES];
  logic [15:0]              entry_handle [STAGE_ENTRIES];

  // Closed-bin queue and free count
  logic [SEQUENCE_BITS-1:0] head;
  logic [SEQUENCE_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]    free_count;

  // Entry picks
  logic [STAGE_ENTRIES-1:0] pick0;
  logic [STAGE_ENTRIES-1:0] pick1;
  logic [STAGE_ENTRIES-1:0] alloc0;
  logic [STAGE_ENTRIES-1:0] alloc1;

  always_comb begin
    pick0 = '0;
    pick1 = '0;
    wr_index0 = '0;
    wr_index1 = '0;
    for (int e = STAGE_ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        pick0 = '0;
        pick0[e] = 1'b1;
        wr_index0 = ENTRY_INDEX_BITS'(e);
      end
    end
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      if (entry_free[e]) begin
        pick1 = '0;
        pick1[e] = 1'b1;
        wr_index1 = ENTRY_INDEX_BITS'(e);
      end
    end
    alloc0 = pick0 & {STAGE_ENTRIES{lane_at_p[0]}};
    alloc1 = pick1 & {STAGE_ENTRIES{lane_at_p[1]}};
  end

  // Sequence numbers of this cycle's closes
  // Start closes take the lowest numbers in bin order, then lane 0's close,
  // then lane 1's. Old members of a bin follow the first close of that bin.
  logic [SEQUENCE_BITS-1:0] start_sequence [BINS];
  logic [SEQUENCE_BITS-1:0] lane0_sequence;
  logic [SEQUENCE_BITS-1:0] lane1_sequence;
  logic [BINS-1:0]          early_member_close;
  logic [SEQUENCE_BITS-1:0] early_member_sequence [BINS];
  logic [STAGE_ENTRIES-1:0] member_close;
  logic [SEQUENCE_BITS-1:0] member_sequence [STAGE_ENTRIES];
  logic                     lane0_entry_close;
  logic [SEQUENCE_BITS-1:0] lane0_entry_sequence;

  always_comb begin
    start_sequence[0] = tail;
    for (int b = 1; b < BINS; b++)
      start_sequence[b] = start_sequence[b-1] + SEQUENCE_BITS'(start_close[b-1]);
    lane0_sequence = start_sequence[BINS-1] + SEQUENCE_BITS'(start_close[BINS-1]);
    lane1_sequence = lane0_sequence + SEQUENCE_BITS'(lane0_close);
    early_member_close = start_close | (lane0_bin & {BINS{lane0_close}});
    for (int b = 0; b < BINS; b++)
      early_member_sequence[b] = start_close[b] ? start_sequence[b] : lane0_sequence;

    // Lane 1's close arrives last, so it is applied after the early closes
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      member_sequence[e] = lane1_sequence;
      for (int b = 0; b < BINS; b++) begin
        if (entry_bin[e][b] && early_member_close[b])
          member_sequence[e] = early_member_sequence[b];
      end
      member_close[e] = entry_open[e] && ((|(entry_bin[e] & early_member_close)) || (lane1_close && (|(entry_bin[e] & lane1_bin))));
    end
    lane0_entry_close = lane0_full || (lane1_close && (lane1_bin & lane0_bin) != 4'd0);
    lane0_entry_sequence = lane0_full ? lane0_sequence : lane1_sequence;
  end

  // Queue head
  logic [STAGE_ENTRIES-1:0] head_member;
  logic [SLOTS-1:0]         head_slots;
  logic [15:0]              head_handle;
  logic [STAGE_ENTRIES-1:0] issue_select;
  logic [2:0]               freed;

  always_comb begin
    head_slots = '0;
    head_handle = '0;
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      head_member[e] = entry_closed[e] && entry_sequence[e] == head;
      if (head_member[e]) begin
        head_slots[entry_slot[e]] = 1'b1;
        head_handle = head_handle | entry_handle[e];
      end
    end
    issue_select = head_member & {STAGE_ENTRIES{issue_go}};
    freed = '0;
    for (int s = 0; s < SLOTS; s++)
      freed = freed + 3'(head_slots[s] && issue_go);
    closed_waiting = entry_closed != '0;
  end

  // Free count, stall and early close
  // The early close needs an empty closed-bin queue at the start of the cycle.
  // That is known a cycle ahead, since every close of this cycle adds to it.
  logic [COUNT_BITS-1:0] free_count_next;
  logic                  closed_next;

  always_comb begin
    free_count_next = free_count + COUNT_BITS'(freed) - COUNT_BITS'(lane_at_p[0]) - COUNT_BITS'(lane_at_p[1]);
    closed_next = tail - head != SEQUENCE_BITS'(issue_go) || start_close != '0 || lane0_close || lane1_close;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= COUNT_BITS'(STAGE_ENTRIES);
      stall <= 1'b0;
      early_close <= 1'b0;
      head <= '0;
      tail <= '0;
    end else begin
      free_count <= free_count_next;
      stall <= free_count_next < COUNT_BITS'(2);
      early_close <= free_count_next < COUNT_BITS'(2) && !closed_next;
      head <= head + SEQUENCE_BITS'(issue_go);
      tail <= lane1_sequence + SEQUENCE_BITS'(lane1_close);
    end
  end

  // Entry update
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_free <= '1;
      entry_open <= '0;
      entry_closed <= '0;
    end else begin
      for (int e = 0; e < STAGE_ENTRIES; e++) begin
        if (alloc0[e]) begin
          entry_free[e] <= 1'b0;
          entry_open[e] <= !lane0_entry_close;
          entry_closed[e] <= lane0_entry_close;
        end else if (alloc1[e]) begin
          entry_free[e] <= 1'b0;
          entry_open[e] <= !lane1_full;
          entry_closed[e] <= lane1_full;
        end else if (member_close[e]) begin
          entry_open[e] <= 1'b0;
          entry_closed[e] <= 1'b1;
        end else if (issue_select[e]) begin
          entry_closed[e] <= 1'b0;
          entry_free[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      if (alloc0[e]) begin
        entry_bin[e] <= lane0_bin;
        entry_sequence[e] <= lane0_entry_sequence;
        entry_slot[e] <= lane0_slot;
        entry_handle[e] <= lane0_handle;
      end else if (alloc1[e]) begin
        entry_bin[e] <= lane1_bin;
        entry_sequence[e] <= lane1_sequence;
        entry_slot[e] <= lane1_slot;
        entry_handle[e] <= lane1_handle;
      end else if (member_close[e]) begin
        entry_sequence[e] <= member_sequence[e];
      end
    end
  end

  // Read selects at Q
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_select <= '0;
      issue_valid <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int e = 0; e < STAGE_ENTRIES; e++)
          rd_select[s*STAGE_ENTRIES+e] <= issue_select[e] && entry_slot[e] == 2'(s);
      end
      issue_valid <= issue_go;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      issue_handle <= head_handle;
      issue_slot_vld <= head_slots;
    end
  end

  // Invariants
  logic [COUNT_BITS-1:0]    check_free;
  logic [SEQUENCE_BITS-1:0] check_waiting;

  always_comb begin
    check_free = '0;
    for (int e = 0; e < STAGE_ENTRIES; e++)
      check_free = check_free + COUNT_BITS'(entry_free[e]);
    check_waiting = tail - head;
  end

  // Checks start once the unit has seen its reset, since the reset tree takes three edges to arrive
  logic checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checking) begin
      assert (((alloc0 | alloc1) & ~entry_free) == '0);
      assert ((alloc0 & alloc1) == '0);
      assert ((entry_free & entry_open) == '0 && (entry_free & entry_closed) == '0 && (entry_open & entry_closed) == '0);
      assert ((entry_free | entry_open | entry_closed) == '1);
      assert (check_free == free_count);
      assert (check_waiting <= SEQUENCE_BITS'(STAGE_ENTRIES));
      assert ((check_waiting == '0) == (entry_closed == '0));
      assert (!issue_go || head_member != '0);
      assert (!lane_at_p[0] || !lane_at_p[1] || free_count >= COUNT_BITS'(2));
      assert (early_close == (stall && entry_closed == '0));
    end
  end

endmodule
