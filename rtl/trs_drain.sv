// Drain of finished warps from the context banks to the register-file port
//
// One drainable warp at a time is picked round-robin, and its lane groups 0 to 7 are read from all four banks on
// consecutive cycles. Each read passes two register stages on its way to the west edge, where unsubmitted lanes
// are zeroed, and is then queued for the port. The banks cannot hold a read, so a read is issued only while the
// queue has room for every beat already issued and not yet sent.
module trs_drain
  import trs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [WARPS-1:0]            warp_drainable,
  input  logic [LANES-1:0]            warp_mask0,
  input  logic [LANES-1:0]            warp_mask1,
  input  logic [LANES-1:0]            warp_mask2,
  input  logic [LANES-1:0]            warp_mask3,
  input  logic [LANES-1:0]            warp_mask4,
  input  logic [LANES-1:0]            warp_mask5,
  input  logic [LANES-1:0]            warp_mask6,
  input  logic [LANES-1:0]            warp_mask7,
  output logic                        drain_start,
  output logic                        drain_done,
  output logic [WARP_BITS-1:0]        drain_warp,

  output logic                        bank_ren,
  output logic [5:0]                  bank_raddr,
  input  logic [RGBA_BITS-1:0]        bank_rdata0,
  input  logic [RGBA_BITS-1:0]        bank_rdata1,
  input  logic [RGBA_BITS-1:0]        bank_rdata2,
  input  logic [RGBA_BITS-1:0]        bank_rdata3,

  output logic                        drn_valid,
  output logic [WARP_BITS-1:0]        drn_warp,
  output logic [2:0]                  drn_group,
  output logic [SLOTS-1:0]            drn_mask,
  output logic                        drn_last,
  output logic [SLOTS*RGBA_BITS-1:0]  drn_data,
  input  logic                        drn_ready,

  output logic                        ev_beat
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int BEAT_BITS  = 1 + SLOTS + GROUP_BITS + WARP_BITS + SLOTS*RGBA_BITS;

  // A read issued in cycle n is sent at the earliest from the head register in cycle n + 4, and the beat's
  // space is seen free again in cycle n + 5. Five beats therefore keep the port busy every cycle.
  localparam int QUEUE_BEATS = 5;
  localparam int STORE_BEATS = QUEUE_BEATS - 1;
  localparam int STORE_BITS  = $clog2(STORE_BEATS);
  localparam int HELD_BITS   = $clog2(QUEUE_BEATS + 1);

  logic [LANES-1:0] mask [WARPS];

  assign mask[0] = warp_mask0;
  assign mask[1] = warp_mask1;
  assign mask[2] = warp_mask2;
  assign mask[3] = warp_mask3;
  assign mask[4] = warp_mask4;
  assign mask[5] = warp_mask5;
  assign mask[6] = warp_mask6;
  assign mask[7] = warp_mask7;

  // Round-robin pick
  logic                  active;
  logic [WARP_BITS-1:0]  warp;
  logic [GROUP_BITS-1:0] group;
  logic [WARP_BITS-1:0]  priority_warp;
  logic                  pick_valid;
  logic [WARP_BITS-1:0]  pick_warp;

  always_comb begin
    pick_valid = |warp_drainable;
    pick_warp  = priority_warp;
    for (int offset = WARPS - 1; offset >= 0; offset--) begin
      if (warp_drainable[WARP_BITS'(priority_warp + offset)]) begin
        pick_warp = WARP_BITS'(priority_warp + offset);
      end
    end
  end

  // Read issue
  // A warp is read only once nothing of it is pending, and its count falls at the edge of its last bank write,
  // so a drain read never meets a bank write of the same row.
  logic [HELD_BITS-1:0] held;
  logic                 pop;

  assign drain_start = !active && pick_valid;
  assign drain_warp  = active ? warp : pick_warp;
  assign bank_ren    = active && held != HELD_BITS'(QUEUE_BEATS);
  assign bank_raddr  = {warp, group};
  assign drain_done  = bank_ren && group == GROUP_BITS'(GROUPS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      warp          <= '0;
      group         <= '0;
      priority_warp <= '0;
    end else if (drain_start) begin
      active        <= 1'b1;
      warp          <= pick_warp;
      group         <= '0;
      priority_warp <= pick_warp + 1'b1;
    end else if (bank_ren) begin
      group <= group + 1'b1;
      if (drain_done) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= held + bank_ren - pop;
    end
  end

  // Bank read
  logic                  read_valid;
  logic [WARP_BITS-1:0]  read_warp;
  logic [GROUP_BITS-1:0] read_group;
  logic [SLOTS-1:0]      read_mask;
  logic                  read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= bank_ren;
    end
  end

  always_ff @(posedge clk) begin
    read_warp  <= warp;
    read_group <= group;
    read_mask  <= mask[warp][SLOTS*group +: SLOTS];
    read_last  <= drain_done;
  end

  // Stage 1, bank data registered
  logic                     stage1_valid;
  logic [WARP_BITS-1:0]     stage1_warp;
  logic [GROUP_BITS-1:0]    stage1_group;
  logic [SLOTS-1:0]         stage1_mask;
  logic                     stage1_last;
  logic [SLOTS*RGBA_BITS-1:0] stage1_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_warp  <= read_warp;
    stage1_group <= read_group;
    stage1_mask  <= read_mask;
    stage1_last  <= read_last;
    stage1_data  <= {bank_rdata3, bank_rdata2, bank_rdata1, bank_rdata0};
  end

  // Stage 2, unsubmitted lanes zeroed
  logic                 stage2_valid;
  logic [BEAT_BITS-1:0] stage2_beat;
  logic [SLOTS*RGBA_BITS-1:0] lane_data;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      lane_data[RGBA_BITS*i +: RGBA_BITS] = stage1_data[RGBA_BITS*i +: RGBA_BITS] & {RGBA_BITS{stage1_mask[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_beat <= {stage1_last, stage1_mask, stage1_group, stage1_warp, lane_data};
  end

  // Output queue
  // Every arriving beat is written into the store, and a beat that finds the store empty is also copied straight
  // into the head. The store write then never depends on drn_ready, which reaches only the head and pointers.
  logic [BEAT_BITS-1:0]  store [STORE_BEATS];
  logic [STORE_BITS-1:0] store_write;
  logic [STORE_BITS-1:0] store_read;
  logic [HELD_BITS-1:0]  store_count;
  logic                  store_empty;
  logic                  head_valid;
  logic [BEAT_BITS-1:0]  head_beat;
  logic                  head_load;
  logic                  head_fill;
  logic [BEAT_BITS-1:0]  head_next;

  assign store_empty = store_count == '0;
  assign pop         = head_valid && drn_ready;
  assign head_load   = !head_valid || drn_ready;
  assign head_fill   = head_load && (!store_empty || stage2_valid);
  assign head_next   = store_empty ? stage2_beat : store[store_read];

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      store[store_write] <= stage2_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_write <= '0;
      store_read  <= '0;
      store_count <= '0;
      head_valid  <= 1'b0;
    end else begin
      if (stage2_valid) begin
        store_write <= store_write == STORE_BITS'(STORE_BEATS - 1) ? '0 : store_write + 1'b1;
      end
      if (head_fill) begin
        store_read <= store_read == STORE_BITS'(STORE_BEATS - 1) ? '0 : store_read + 1'b1;
      end
      store_count <= store_count + stage2_valid - head_fill;
      if (head_load) begin
        head_valid <= head_fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_beat <= head_next;
    end
  end

  assign drn_valid = head_valid;
  assign {drn_last, drn_mask, drn_group, drn_warp, drn_data} = head_beat;

  // Beat counter event, registered to keep drn_ready away from the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_beat <= 1'b0;
    end else begin
      ev_beat <= pop;
    end
  end

  // Checks start once the unit has seen its reset, since the reset tree takes three edges to arrive
  logic checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // Queue bounds
  always_ff @(posedge clk) begin
    if (!rst && checking) begin
      assert (held <= HELD_BITS'(QUEUE_BEATS))
        else $error("trs_drain: %0d beats held against a queue of %0d", held, QUEUE_BEATS);
      assert (!stage2_valid || store_count < HELD_BITS'(STORE_BEATS) || head_fill)
        else $error("trs_drain: beat arrived at a full queue");
    end
  end

endmodule
