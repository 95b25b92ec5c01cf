// Handshake, reset and unknown-value rules on the core ports
module trs_port_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hit_ready,
  input  logic         msg_valid,
  input  logic [6:0]   msg_tag,
  input  logic [15:0]  msg_handle,
  input  logic [3:0]   msg_slot_vld,
  input  logic [127:0] msg_u,
  input  logic [127:0] msg_v,
  input  logic [63:0]  msg_grad,
  input  logic         msg_ready,
  input  logic         drn_valid,
  input  logic [2:0]   drn_warp,
  input  logic [2:0]   drn_group,
  input  logic [3:0]   drn_mask,
  input  logic         drn_last,
  input  logic [255:0] drn_data,
  input  logic         drn_ready,
  input  logic         ahb_hreadyout,
  input  logic         ahb_hresp
);
  import trs_tb_pkg::*;

  // The pin register and the reset tree delay rst_n by three edges on its way in
  localparam int RESET_DEPTH = 3;

  logic [346:0] message_held;
  logic [266:0] drain_held;
  logic message_stalled;
  logic drain_stalled;
  int low_edges;
  int high_edges;

  initial begin
    message_stalled = 1'b0;
    drain_stalled = 1'b0;
    low_edges = 0;
    high_edges = 0;
  end

  always @(posedge clk) begin
    logic [346:0] message_now;
    logic [266:0] drain_now;
    message_now = {msg_tag, msg_handle, msg_slot_vld, msg_u, msg_v, msg_grad};
    drain_now = {drn_warp, drn_group, drn_mask, drn_last, drn_data};

    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      if (high_edges > RESET_DEPTH + 1)
        low_edges = 0;
    end

    // Every port stays closed while the core is in reset
    if (low_edges > RESET_DEPTH + 1 && (hit_ready !== 1'b0 || msg_valid !== 1'b0 || drn_valid !== 1'b0))
      bench_error($sformatf("port open in core reset: hit_ready %b msg_valid %b drn_valid %b", hit_ready, msg_valid, drn_valid));

    // Valid holds with stable data until taken, except across a core reset
    if (low_edges == 0) begin
      if (message_stalled && (msg_valid !== 1'b1 || message_now !== message_held))
        bench_error($sformatf("message with tag %0d changed or withdrawn before it was taken", message_held[346:340]));
      if (drain_stalled && (drn_valid !== 1'b1 || drain_now !== drain_held))
        bench_error($sformatf("drain beat of warp %0d group %0d changed or withdrawn before it was taken",
                              drain_held[266:264], drain_held[263:261]));
    end
    message_stalled = msg_valid === 1'b1 && msg_ready === 1'b0;
    drain_stalled = drn_valid === 1'b1 && drn_ready === 1'b0;
    message_held = message_now;
    drain_held = drain_now;

    // No unknown control outputs once reset has acted
    if (high_edges > RESET_DEPTH + 1 || low_edges > RESET_DEPTH + 1) begin
      if ($isunknown({hit_ready, msg_valid, drn_valid}))
        bench_error("unknown value on hit_ready, msg_valid or drn_valid");
      if (msg_valid === 1'b1 && $isunknown({msg_tag, msg_handle, msg_slot_vld}))
        bench_error("unknown message tag, handle or slot valid");
      if (drn_valid === 1'b1 && $isunknown({drn_warp, drn_group, drn_mask, drn_last}))
        bench_error("unknown drain warp, group, mask or last");
    end
    if (rst_n && $isunknown({ahb_hreadyout, ahb_hresp}))
      bench_error("unknown hreadyout or hresp");
  end

endmodule
