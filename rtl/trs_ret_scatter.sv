// Return scatter from the sampler port into the four context banks
//
// A return is captured in the port register and checked against the outstanding vector in the next cycle. A
// live tag is released in that cycle and its lane-origin row is read at the following edge. The row's four
// {valid, lane, warp} fields are registered next to their banks together with the RGBA words, and the banks are
// written one edge later, three edges after arrival. A return whose tag is not outstanding is dropped and counted.
module trs_ret_scatter
  import trs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        ret_valid,
  input  logic [TAG_BITS-1:0]         ret_tag,
  input  logic [SLOTS*RGBA_BITS-1:0]  ret_data,

  input  logic [TAGS-1:0]             outstanding,
  output logic                        tag_release,
  output logic [TAG_BITS-1:0]         tag_release_id,

  output logic                        lot_ren,
  output logic [TAG_BITS-1:0]         lot_raddr,
  input  logic [63:0]                 lot_rdata,

  output logic [SLOTS-1:0]            bank_wen,
  output logic [5:0]                  bank_waddr0,
  output logic [5:0]                  bank_waddr1,
  output logic [5:0]                  bank_waddr2,
  output logic [5:0]                  bank_waddr3,
  output logic [RGBA_BITS-1:0]        bank_wdata0,
  output logic [RGBA_BITS-1:0]        bank_wdata1,
  output logic [RGBA_BITS-1:0]        bank_wdata2,
  output logic [RGBA_BITS-1:0]        bank_wdata3,

  output logic [SLOTS-1:0]            ret_lane_vld,
  output logic [WARP_BITS-1:0]        ret_warp0,
  output logic [WARP_BITS-1:0]        ret_warp1,
  output logic [WARP_BITS-1:0]        ret_warp2,
  output logic [WARP_BITS-1:0]        ret_warp3,

  output logic                        ev_ret,
  output logic                        ev_drop
);

  // Lane-origin field, {valid, lane, warp}
  localparam int ORIGIN_WARP  = 0;
  localparam int ORIGIN_LANE  = WARP_BITS;
  localparam int ORIGIN_VALID = WARP_BITS + LANE_NUMBER_BITS;
  localparam int GROUP_BITS   = $clog2(GROUPS);
  localparam int ROW_BITS     = WARP_BITS + GROUP_BITS;

  // Port register
  // The tag is also kept decoded, so the check is one AND-OR over the outstanding vector rather than a 128-way
  // mux behind heavily loaded select bits.
  logic                        port_valid;
  logic [TAG_BITS-1:0]         port_tag;
  logic [TAGS-1:0]             port_select;
  logic [SLOTS*RGBA_BITS-1:0]  port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_tag    <= ret_tag;
    port_select <= TAGS'(1) << ret_tag;
    port_data   <= ret_data;
  end

  // Tag check
  logic tag_live;

  assign tag_live       = |(port_select & outstanding);
  assign tag_release    = port_valid & tag_live;
  assign tag_release_id = port_tag;
  assign lot_ren        = tag_release;
  assign lot_raddr      = port_tag;

  // Counter events, registered because the counters sit far from the port
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_ret  <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      ev_ret  <= tag_release;
      ev_drop <= port_valid & ~tag_live;
    end
  end

  // Origin read
  logic                        read_valid;
  logic [SLOTS*RGBA_BITS-1:0]  read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= tag_release;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= port_data;
  end

  // Bank write registers
  // The origin row arrives late from the macro and has to cross to the farthest bank, so these registers take
  // it with nothing in between but the valid gate.
  logic [ROW_BITS-1:0]   write_row  [SLOTS];
  logic [RGBA_BITS-1:0]  write_data [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wen <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        bank_wen[s] <= read_valid & lot_rdata[ORIGIN_BITS*s + ORIGIN_VALID];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      write_row[s]  <= {lot_rdata[ORIGIN_BITS*s + ORIGIN_WARP +: WARP_BITS],
                        lot_rdata[ORIGIN_BITS*s + ORIGIN_LANE + 2 +: GROUP_BITS]};
      write_data[s] <= read_data[RGBA_BITS*s +: RGBA_BITS];
    end
  end

  assign bank_waddr0 = write_row[0];
  assign bank_waddr1 = write_row[1];
  assign bank_waddr2 = write_row[2];
  assign bank_waddr3 = write_row[3];
  assign bank_wdata0 = write_data[0];
  assign bank_wdata1 = write_data[1];
  assign bank_wdata2 = write_data[2];
  assign bank_wdata3 = write_data[3];

  // Pending counts fall with the bank write
  assign ret_lane_vld = bank_wen;
  assign ret_warp0    = write_row[0][ROW_BITS-1 -: WARP_BITS];
  assign ret_warp1    = write_row[1][ROW_BITS-1 -: WARP_BITS];
  assign ret_warp2    = write_row[2][ROW_BITS-1 -: WARP_BITS];
  assign ret_warp3    = write_row[3][ROW_BITS-1 -: WARP_BITS];

  // Return bound
  // Bit k of unwritten marks a return that passed the check k + 1 edges ago and has not reached its banks. The
  // pipeline is in order, so every bank write retires the oldest one.
  logic [2:0] unwritten;
  logic [3:0] unwritten_next;
  logic       bank_write;
  int         oldest;

  assign bank_write = |bank_wen;

  always_comb begin
    unwritten_next = {unwritten, tag_release};
    oldest         = 0;
    for (int k = 1; k < 4; k++) begin
      if (unwritten_next[k]) begin
        oldest = k;
      end
    end
    if (bank_write && oldest != 0) begin
      unwritten_next[oldest] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unwritten <= '0;
    end else begin
      unwritten <= unwritten_next[2:0];
      assert (!bank_write || oldest != 0)
        else $error("trs_ret_scatter: bank write without a checked return");
      assert (!unwritten_next[3])
        else $error("trs_ret_scatter: return not in its banks four edges after arrival");
    end
  end

endmodule
