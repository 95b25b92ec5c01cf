// Hit port register, a two-entry skid buffer, and the take into G1
module trs_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         hit_valid,
  input  logic [1:0]   hit_lane_vld,
  input  logic [1:0]   hit_eow,
  input  logic [399:0] hit_data,
  input  logic         stall,
  input  logic         intake_open,
  input  logic [7:0]   warp_open,
  output logic         hit_ready,
  output logic         take,
  output logic [1:0]   take_lane_vld,
  output logic [1:0]   take_eow,
  output logic [399:0] take_data
);

  import trs_pkg::*;

  localparam int BEAT_BITS = 2 * LANE_BITS + 4;

  logic [1:0]           held;
  logic [BEAT_BITS-1:0] beat [2];
  logic                 push;
  logic                 warps_ok;
  logic [2:0]           warp0;
  logic [2:0]           warp1;

  assign push = hit_valid && hit_ready;

  // Take from the head
  assign {take_eow, take_lane_vld, take_data} = beat[0];
  assign warp0 = take_data[LANE_WARP +: WARP_BITS];
  assign warp1 = take_data[LANE_BITS + LANE_WARP +: WARP_BITS];
  assign warps_ok = (!take_lane_vld[0] || warp_open[warp0]) && (!take_lane_vld[1] || warp_open[warp1]);
  assign take = held[0] && !stall && intake_open && warps_ok;

  // Skid control
  // hit_ready is registered from the occupancy after this cycle, so a beat
  // offered while one entry is held always finds the second entry free.
  logic [1:0] held_next;

  always_comb begin
    case ({push, take})
      2'b10:   held_next = {held[0], 1'b1};
      2'b01:   held_next = {1'b0, held[1]};
      default: held_next = held;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'b00;
      hit_ready <= 1'b0;
    end else begin
      held <= held_next;
      hit_ready <= !held_next[1];
    end
  end

  // Beat storage
  always_ff @(posedge clk) begin
    if (take && held[1])
      beat[0] <= beat[1];
    else if (push && (!held[0] || take))
      beat[0] <= {hit_eow, hit_lane_vld, hit_data};
    if (push && held[0] && !take)
      beat[1] <= {hit_eow, hit_lane_vld, hit_data};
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
      assert (!(push && held[1]));
      assert (held[0] || !held[1]);
    end
  end

endmodule
