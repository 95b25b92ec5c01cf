// Message output queue and lane-origin row write
module trs_msg_out #(
  parameter int MSG_QUEUE_ENTRIES = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         issue_valid,
  input  logic [15:0]  issue_handle,
  input  logic [6:0]   issue_tag,
  input  logic [3:0]   issue_slot_vld,
  input  logic [87:0]  rd_data0,
  input  logic [87:0]  rd_data1,
  input  logic [87:0]  rd_data2,
  input  logic [87:0]  rd_data3,
  input  logic         msg_ready,
  output logic         msg_valid,
  output logic [6:0]   msg_tag,
  output logic [15:0]  msg_handle,
  output logic [3:0]   msg_slot_vld,
  output logic [127:0] msg_u,
  output logic [127:0] msg_v,
  output logic [63:0]  msg_grad,
  output logic         msg_pop,
  output logic         lot_wen,
  output logic [6:0]   lot_waddr,
  output logic [63:0]  lot_wdata
);

  import trs_pkg::*;

  localparam int MESSAGE_BITS = 7 + 16 + 4 + 4 * 80;
  localparam int COUNT_BITS   = $clog2(MSG_QUEUE_ENTRIES + 1);

  // Message from the read ports
  logic [87:0]             rd_data [SLOTS];
  logic [MESSAGE_BITS-1:0] arriving;
  logic [127:0]            arriving_u;
  logic [127:0]            arriving_v;
  logic [63:0]             arriving_grad;
  logic [63:0]             origin_row;

  assign rd_data[0] = rd_data0;
  assign rd_data[1] = rd_data1;
  assign rd_data[2] = rd_data2;
  assign rd_data[3] = rd_data3;

  always_comb begin
    origin_row = '0;
    for (int s = 0; s < SLOTS; s++) begin
      arriving_u[32*s +: 32] = rd_data[s][ENTRY_U +: 32];
      arriving_v[32*s +: 32] = rd_data[s][ENTRY_V +: 32];
      arriving_grad[16*s +: 16] = rd_data[s][ENTRY_GRAD +: 16];
      origin_row[ORIGIN_BITS*s +: ORIGIN_BITS] = {issue_slot_vld[s], rd_data[s][ENTRY_WARP +: 8]};
    end
    arriving = {issue_tag, issue_handle, issue_slot_vld, arriving_grad, arriving_v, arriving_u};
  end

  // Queue, head at entry 0
  logic [MESSAGE_BITS-1:0] message [MSG_QUEUE_ENTRIES];
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   push_position;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    pop;

  assign pop = msg_valid && msg_ready;
  assign push_position = count - COUNT_BITS'(pop);
  assign count_next = push_position + COUNT_BITS'(issue_valid);
  assign {msg_tag, msg_handle, msg_slot_vld, msg_grad, msg_v, msg_u} = message[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      msg_valid <= 1'b0;
      count <= '0;
    end else begin
      msg_valid <= count_next != '0;
      count <= count_next;
    end
  end

  for (genvar k = 0; k < MSG_QUEUE_ENTRIES; k++) begin : g_message
    if (k < MSG_QUEUE_ENTRIES - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (issue_valid && push_position == COUNT_BITS'(k))
          message[k] <= arriving;
        else if (pop)
          message[k] <= message[k + 1];
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (issue_valid && push_position == COUNT_BITS'(k))
          message[k] <= arriving;
      end
    end
  end

  // Pop notice and lane-origin write, both one cycle after the event
  always_ff @(posedge clk) begin
    if (rst) begin
      msg_pop <= 1'b0;
      lot_wen <= 1'b0;
    end else begin
      msg_pop <= pop;
      lot_wen <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      lot_waddr <= issue_tag;
      lot_wdata <= origin_row;
    end
  end

  // Checks start once the unit has seen its reset, since the reset tree takes three edges to arrive
  logic checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checking)
      assert (!(issue_valid && !pop && count == COUNT_BITS'(MSG_QUEUE_ENTRIES)));
  end

endmodule
