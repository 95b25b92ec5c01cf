// Warp slot state: open or closed, lanes submitted and lanes pending
//
// Lanes are counted when their beat enters G1 and leave the count when they are written into the context banks.
// A slot closes when its end-of-warp lane is taken and can drain once nothing is pending. It opens again, with an
// empty lane mask, when the drain reads its last lane group.
module trs_warp_track
  import trs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        take,
  input  logic [1:0]                  take_lane_vld,
  input  logic [1:0]                  take_eow,
  input  logic [WARP_BITS-1:0]        take_warp0,
  input  logic [WARP_BITS-1:0]        take_warp1,
  input  logic [LANE_NUMBER_BITS-1:0] take_lane0,
  input  logic [LANE_NUMBER_BITS-1:0] take_lane1,

  input  logic [SLOTS-1:0]            ret_lane_vld,
  input  logic [WARP_BITS-1:0]        ret_warp0,
  input  logic [WARP_BITS-1:0]        ret_warp1,
  input  logic [WARP_BITS-1:0]        ret_warp2,
  input  logic [WARP_BITS-1:0]        ret_warp3,

  input  logic                        drain_start,
  input  logic                        drain_done,
  input  logic [WARP_BITS-1:0]        drain_warp,

  output logic [WARPS-1:0]            warp_open,
  output logic [WARPS-1:0]            warp_drainable,
  output logic [LANES-1:0]            warp_mask0,
  output logic [LANES-1:0]            warp_mask1,
  output logic [LANES-1:0]            warp_mask2,
  output logic [LANES-1:0]            warp_mask3,
  output logic [LANES-1:0]            warp_mask4,
  output logic [LANES-1:0]            warp_mask5,
  output logic [LANES-1:0]            warp_mask6,
  output logic [LANES-1:0]            warp_mask7,
  output logic                        idle
);

  localparam int PENDING_BITS = $clog2(LANES + 1);

  logic [WARP_BITS-1:0]        lane_warp [2];
  logic [LANE_NUMBER_BITS-1:0] lane_number [2];
  logic [WARP_BITS-1:0]        return_warp [SLOTS];

  assign lane_warp[0]   = take_warp0;
  assign lane_warp[1]   = take_warp1;
  assign lane_number[0] = take_lane0;
  assign lane_number[1] = take_lane1;
  assign return_warp[0] = ret_warp0;
  assign return_warp[1] = ret_warp1;
  assign return_warp[2] = ret_warp2;
  assign return_warp[3] = ret_warp3;

  logic [PENDING_BITS-1:0] pending  [WARPS];
  logic [LANES-1:0]        mask     [WARPS];
  logic [WARPS-1:0]        draining;

  // Per-slot events of this cycle
  // The take strobe comes late from the intake's slot check, so both next counts and masks are formed from the
  // lane fields alone and the strobe only selects between them.
  logic [WARPS-1:0]        ending;
  logic [WARPS-1:0]        starting;
  logic [WARPS-1:0]        finishing;
  logic [LANES-1:0]        mask_set [WARPS];
  logic [PENDING_BITS-1:0] entering [WARPS];
  logic [PENDING_BITS-1:0] removed  [WARPS];
  logic [PENDING_BITS-1:0] pending_returned [WARPS];
  logic [PENDING_BITS-1:0] pending_taken    [WARPS];

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      ending[w]    = 1'b0;
      mask_set[w]  = '0;
      entering[w]  = '0;
      removed[w]   = '0;
      starting[w]  = drain_start && drain_warp == WARP_BITS'(w);
      finishing[w] = drain_done && drain_warp == WARP_BITS'(w);
      for (int i = 0; i < 2; i++) begin
        if (take_lane_vld[i] && lane_warp[i] == WARP_BITS'(w)) begin
          entering[w]                 = entering[w] + 1'b1;
          mask_set[w][lane_number[i]] = 1'b1;
          ending[w]                   = ending[w] | take_eow[i];
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (ret_lane_vld[s] && return_warp[s] == WARP_BITS'(w)) begin
          removed[w] = removed[w] + 1'b1;
        end
      end
      pending_returned[w] = pending[w] - removed[w];
      pending_taken[w]    = pending_returned[w] + entering[w];
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      warp_open <= '1;
      draining  <= '0;
      for (int w = 0; w < WARPS; w++) begin
        pending[w] <= '0;
        mask[w]    <= '0;
      end
    end else begin
      for (int w = 0; w < WARPS; w++) begin
        pending[w] <= take ? pending_taken[w] : pending_returned[w];
        if (finishing[w]) begin
          warp_open[w] <= 1'b1;
          draining[w]  <= 1'b0;
          mask[w]      <= '0;
        end else begin
          if (take && ending[w]) begin
            warp_open[w] <= 1'b0;
          end
          if (starting[w]) begin
            draining[w] <= 1'b1;
          end
          if (take) begin
            mask[w] <= mask[w] | mask_set[w];
          end
        end
      end
    end
  end

  // Outputs
  always_comb begin
    idle = 1'b1;
    for (int w = 0; w < WARPS; w++) begin
      warp_drainable[w] = !warp_open[w] && !draining[w] && pending[w] == '0;
      idle              = idle && pending[w] == '0;
    end
  end

  assign warp_mask0 = mask[0];
  assign warp_mask1 = mask[1];
  assign warp_mask2 = mask[2];
  assign warp_mask3 = mask[3];
  assign warp_mask4 = mask[4];
  assign warp_mask5 = mask[5];
  assign warp_mask6 = mask[6];
  assign warp_mask7 = mask[7];

  // Checks start once the unit has seen its reset, since the reset tree takes three edges to arrive
  logic checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // Slot protocol
  always_ff @(posedge clk) begin
    if (!rst && checking) begin
      for (int w = 0; w < WARPS; w++) begin
        assert (pending[w] + (take ? entering[w] : '0) >= removed[w])
          else $error("trs_warp_track: warp %0d has more lanes returned than pending", w);
        assert (!take || entering[w] == '0 || warp_open[w])
          else $error("trs_warp_track: lane taken into closed warp %0d", w);
        assert (!starting[w] || warp_drainable[w])
          else $error("trs_warp_track: drain started on warp %0d, which is not drainable", w);
      end
    end
  end

endmodule
