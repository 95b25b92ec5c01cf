// Event counters on the core clock
module trs_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  ev_lanes,
  input  logic        ev_msg,
  input  logic        ev_ret,
  input  logic        ev_drop,
  input  logic        ev_beat,
  output logic [31:0] count_lanes,
  output logic [31:0] count_msgs,
  output logic [31:0] count_rets,
  output logic [31:0] count_drops,
  output logic [31:0] count_beats
);

  logic [1:0] lanes_event;
  logic       msg_event;
  logic       ret_event;
  logic       drop_event;
  logic       beat_event;

  // Several events are late strobes from their units, so they are registered
  // before the 32-bit adders.
  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_event <= '0;
      msg_event   <= 1'b0;
      ret_event   <= 1'b0;
      drop_event  <= 1'b0;
      beat_event  <= 1'b0;
    end else begin
      lanes_event <= ev_lanes;
      msg_event   <= ev_msg;
      ret_event   <= ev_ret;
      drop_event  <= ev_drop;
      beat_event  <= ev_beat;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_lanes <= '0;
      count_msgs  <= '0;
      count_rets  <= '0;
      count_drops <= '0;
      count_beats <= '0;
    end else begin
      count_lanes <= count_lanes + 32'(lanes_event);
      count_msgs  <= count_msgs + 32'(msg_event);
      count_rets  <= count_rets + 32'(ret_event);
      count_drops <= count_drops + 32'(drop_event);
      count_beats <= count_beats + 32'(beat_event);
    end
  end

endmodule
