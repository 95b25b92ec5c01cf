// The four open bins and the single-cycle handle-match and append loop.
// Each lane's compare against the bins is made one stage early, on the handle
// that will reach P next, and registered. In P the registered match is qualified
// with the bins that are still open after this cycle's start closes, and every
// bin that the previous cycle opened takes the lane-to-lane compare instead.
// Lane 0 is resolved first and lane 1 sees its append, open or close.
module trs_packer_bins (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        early_close,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_age_limit,
  input  logic [1:0]  lane_at_p,
  input  logic [1:0]  lane0_slot,
  input  logic [1:0]  lane1_slot,
  input  logic [15:0] lane0_handle,
  input  logic [15:0] lane1_handle,
  input  logic [1:0]  next_valid,
  input  logic [15:0] lane0_next_handle,
  input  logic [15:0] lane1_next_handle,
  output logic [3:0]  start_close,
  output logic [3:0]  lane0_bin,
  output logic [3:0]  lane1_bin,
  output logic        lane0_close,
  output logic        lane1_close,
  output logic        lane0_full,
  output logic        lane1_full
);

  import trs_pkg::*;

  // Bin state
  // bin_older[4*b + a] is set when bin b opened before bin a.
  logic [BINS-1:0]      bin_open;
  logic [15:0]          bin_handle [BINS];
  logic [SLOTS-1:0]     bin_filled [BINS];
  logic [7:0]           bin_age [BINS];
  logic [BINS-1:0]      bin_aged;
  logic [BINS*BINS-1:0] bin_older;

  // Early compare
  logic [BINS-1:0]      lane0_match;
  logic [BINS-1:0]      lane1_match;
  logic                 same_handle;

  function automatic logic [BINS-1:0] oldest_in(input logic [BINS-1:0] set, input logic [BINS*BINS-1:0] older);
    for (int b = 0; b < BINS; b++) begin
      oldest_in[b] = set[b];
      for (int a = 0; a < BINS; a++) begin
        if (a != b && set[a] && !older[BINS*b + a])
          oldest_in[b] = 1'b0;
      end
    end
  endfunction

  function automatic logic [BINS-1:0] lowest_in(input logic [BINS-1:0] set);
    lowest_in = set & (~set + 1'b1);
  endfunction

  // Start-of-cycle closes
  // An early close happens only while the pipeline is stalled, so the lanes
  // work from the bins left after the age and flush closes and never wait for
  // the oldest-bin search.
  logic [BINS-1:0] oldest_open;
  logic [BINS-1:0] available;
  logic [BINS-1:0] remaining;

  always_comb begin
    oldest_open = oldest_in(bin_open, bin_older);
    available = bin_open & ~bin_aged & {BINS{cfg_enable}};
    start_close = bin_open & ~available | (oldest_open & {BINS{early_close}});
    remaining = available & ~start_close;
  end

  // Lane 0
  logic [SLOTS-1:0] slot0;
  logic [BINS-1:0]  hit0;
  logic [BINS-1:0]  slot0_taken;
  logic [BINS-1:0]  fills_with0;
  logic [BINS-1:0]  first_free;
  logic [BINS-1:0]  oldest_available;
  logic [BINS-1:0]  victim0;
  logic [BINS-1:0]  opened0;
  logic             all_available;
  logic             conflict0;
  logic             append0;
  logic             miss0;
  logic             evict0;

  always_comb begin
    slot0 = 4'b0001 << lane0_slot;
    for (int b = 0; b < BINS; b++) begin
      slot0_taken[b] = bin_filled[b][lane0_slot];
      fills_with0[b] = &(bin_filled[b] | slot0);
    end
    hit0 = lane0_match & available & {BINS{lane_at_p[0]}};
    all_available = &available;
    oldest_available = oldest_in(available, bin_older);
    first_free = lowest_in(~available);
    conflict0 = |(hit0 & slot0_taken);
    append0 = (|hit0) && !conflict0;
    lane0_full = |(hit0 & ~slot0_taken & fills_with0);
    miss0 = lane_at_p[0] && !(|hit0);
    evict0 = miss0 && all_available;
    victim0 = all_available ? oldest_available : first_free;
    lane0_bin = hit0 | (victim0 & {BINS{miss0}});
    opened0 = lane0_bin & {BINS{conflict0 || miss0}};
    lane0_close = conflict0 || evict0 || lane0_full;
  end

  // Lane 1, after lane 0
  // Lane 1 either follows lane 0 into its bin (same handle) or looks at the
  // other bins, so both outcomes are prepared from lane 0's early signals and
  // chosen late, to keep the second lane short.
  logic [SLOTS-1:0] slot1;
  logic [BINS-1:0]  slot1_taken;
  logic [BINS-1:0]  fills_with1;
  logic [BINS-1:0]  fills_with_both;
  logic [BINS-1:0]  hit_other;
  logic [BINS-1:0]  hit1;
  logic [BINS-1:0]  free_after_full;
  logic [BINS-1:0]  oldest_without [BINS];
  logic [BINS-1:0]  oldest_after_open;
  logic [BINS-1:0]  free_bin1;
  logic [BINS-1:0]  oldest1;
  logic [BINS-1:0]  victim1;
  logic [BINS-1:0]  opened1;
  logic             same_slot;
  logic             follows0;
  logic             other_lane;
  logic             taken_follow;
  logic             fills_follow;
  logic             one_free;
  logic             all_available1;
  logic             conflict1;
  logic             miss1;

  always_comb begin
    slot1 = 4'b0001 << lane1_slot;
    same_slot = lane0_slot == lane1_slot;
    for (int b = 0; b < BINS; b++) begin
      slot1_taken[b] = bin_filled[b][lane1_slot];
      fills_with1[b] = &(bin_filled[b] | slot1);
      fills_with_both[b] = &(bin_filled[b] | slot0 | slot1);
      oldest_without[b] = oldest_in(available & ~(4'b0001 << b), bin_older);
    end

    // Same handle as lane 0
    follows0 = lane_at_p[1] && lane_at_p[0] && same_handle && !lane0_full;
    taken_follow = same_slot || (append0 && (|(hit0 & slot1_taken)));
    fills_follow = append0 && (|(hit0 & fills_with_both));

    // Any other open bin
    other_lane = lane_at_p[1] && !(lane_at_p[0] && same_handle);
    hit_other = lane1_match & available & ~(oldest_available & {BINS{evict0}}) & {BINS{other_lane}};

    hit1 = follows0 ? lane0_bin : hit_other;
    conflict1 = (follows0 && taken_follow) || (|(hit_other & slot1_taken));
    lane1_full = (follows0 && !taken_follow && fills_follow) || (|(hit_other & ~slot1_taken & fills_with1));
    miss1 = lane_at_p[1] && !follows0 && !(|hit_other);

    // Victim for a miss
    one_free = (first_free == ~available);
    all_available1 = !lane0_full && (all_available || (miss0 && one_free));
    free_after_full = lowest_in(~available | hit0);
    if (lane0_full)
      free_bin1 = free_after_full;
    else if (miss0)
      free_bin1 = lowest_in(~available & ~first_free);
    else
      free_bin1 = first_free;
    oldest_after_open = '0;
    for (int b = 0; b < BINS; b++) begin
      if (lane0_bin[b])
        oldest_after_open = oldest_after_open | oldest_without[b];
    end
    oldest1 = (conflict0 || evict0) ? oldest_after_open : oldest_available;
    victim1 = all_available1 ? oldest1 : free_bin1;

    lane1_bin = hit1 | (victim1 & {BINS{miss1}});
    opened1 = lane1_bin & {BINS{conflict1 || miss1}};
    lane1_close = conflict1 || (miss1 && all_available1) || lane1_full;
  end

  // State after lane 0
  logic [SLOTS-1:0] filled1 [BINS];
  logic [BINS-1:0]  available1;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      if (opened0[b])
        filled1[b] = slot0;
      else if (lane0_bin[b])
        filled1[b] = bin_filled[b] | slot0;
      else
        filled1[b] = bin_filled[b];
      available1[b] = lane0_bin[b] ? !lane0_full : remaining[b];
    end
  end

  // Bin update
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_open <= '0;
      bin_older <= '0;
      for (int b = 0; b < BINS; b++)
        bin_filled[b] <= '0;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        bin_open[b] <= lane1_bin[b] ? !lane1_full : available1[b];
        if (opened1[b])
          bin_filled[b] <= slot1;
        else if (lane1_bin[b])
          bin_filled[b] <= filled1[b] | slot1;
        else
          bin_filled[b] <= filled1[b];
        for (int a = 0; a < BINS; a++) begin
          if (a == b)
            bin_older[BINS*a + b] <= 1'b0;
          else if (opened1[b])
            bin_older[BINS*a + b] <= 1'b1;
          else if (opened1[a])
            bin_older[BINS*a + b] <= 1'b0;
          else if (opened0[b])
            bin_older[BINS*a + b] <= 1'b1;
          else if (opened0[a])
            bin_older[BINS*a + b] <= 1'b0;
        end
      end
    end
  end

  // Bin age
  // The age limit is compared one cycle ahead and the result registered, to
  // keep the comparator out of the loop. A new limit applies one cycle later.
  logic [7:0] age_next [BINS];

  always_comb begin
    for (int b = 0; b < BINS; b++)
      age_next[b] = bin_age[b] == 8'hff ? 8'hff : bin_age[b] + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_aged <= '0;
      for (int b = 0; b < BINS; b++)
        bin_age[b] <= '0;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        if (opened0[b] || opened1[b]) begin
          bin_age[b] <= 8'd1;
          bin_aged[b] <= cfg_age_limit <= 8'd1;
        end else begin
          bin_age[b] <= age_next[b];
          bin_aged[b] <= age_next[b] >= cfg_age_limit;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BINS; b++) begin
      if (opened1[b])
        bin_handle[b] <= lane1_handle;
      else if (opened0[b])
        bin_handle[b] <= lane0_handle;
    end
  end

  // Early compare for the next lanes
  // The match bits hold while the pipeline is stalled. No bin can open without
  // a lane at P, so the bin handles stay put and every close of a stalled cycle
  // is seen through bin_open when the lane reaches P.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane0_match <= '0;
      lane1_match <= '0;
      same_handle <= 1'b0;
    end else if (!stall) begin
      for (int b = 0; b < BINS; b++) begin
        if (next_valid[0] && opened1[b])
          lane0_match[b] <= lane0_next_handle == lane1_handle;
        else if (next_valid[0] && opened0[b])
          lane0_match[b] <= lane0_next_handle == lane0_handle;
        else if (next_valid[0])
          lane0_match[b] <= lane0_next_handle == bin_handle[b];
        if (next_valid[1] && opened1[b])
          lane1_match[b] <= lane1_next_handle == lane1_handle;
        else if (next_valid[1] && opened0[b])
          lane1_match[b] <= lane1_next_handle == lane0_handle;
        else if (next_valid[1])
          lane1_match[b] <= lane1_next_handle == bin_handle[b];
      end
      if (next_valid == 2'b11)
        same_handle <= lane0_next_handle == lane1_next_handle;
    end
  end

  // Invariants
  logic [BINS-1:0] check_hit1;

  always_comb begin
    for (int b = 0; b < BINS; b++)
      check_hit1[b] = available1[b] && (lane0_bin[b] ? lane0_handle : bin_handle[b]) == lane1_handle;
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
      for (int b = 0; b < BINS; b++) begin
        for (int a = 0; a < b; a++)
          assert (!(bin_open[a] && bin_open[b] && bin_handle[a] == bin_handle[b]));
        assert (!hit0[b] || bin_handle[b] == lane0_handle);
        assert (!(lane_at_p[0] && available[b] && bin_handle[b] == lane0_handle) || hit0[b]);
        assert (!lane_at_p[1] || hit1[b] == check_hit1[b]);
      end
      assert ((lane0_bin & (lane0_bin - 4'd1)) == 4'd0);
      assert ((lane1_bin & (lane1_bin - 4'd1)) == 4'd0);
      assert (!lane_at_p[0] || lane0_bin != 4'd0);
      assert (!lane_at_p[1] || lane1_bin != 4'd0);
      assert (!early_close || lane_at_p == 2'b00);
    end
  end

endmodule
