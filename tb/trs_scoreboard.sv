// End-to-end scoreboard of the stager. It follows every lane taken at the intake into exactly one message,
// through the return of that message and into the drain of its warp, and checks each port's content against
// the bench's own gradient and texel functions. Warp uses are kept per slot in intake order, so a beat held
// at the intake for a closed slot is counted in the slot's next use.
module trs_scoreboard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hit_valid,
  input  logic [1:0]   hit_lane_vld,
  input  logic [1:0]   hit_eow,
  input  logic [399:0] hit_data,
  input  logic         hit_ready,
  input  logic         msg_valid,
  input  logic [6:0]   msg_tag,
  input  logic [15:0]  msg_handle,
  input  logic [3:0]   msg_slot_vld,
  input  logic [127:0] msg_u,
  input  logic [127:0] msg_v,
  input  logic [63:0]  msg_grad,
  input  logic         msg_ready,
  input  logic         ret_valid,
  input  logic [6:0]   ret_tag,
  input  logic [255:0] ret_data,
  input  logic         drn_valid,
  input  logic [2:0]   drn_warp,
  input  logic [2:0]   drn_group,
  input  logic [3:0]   drn_mask,
  input  logic         drn_last,
  input  logic [255:0] drn_data,
  input  logic         drn_ready
);
  import trs_tb_pkg::*;

  lane_entry waiting [logic [31:0]];
  int beat_serial = 0;
  bit single_beat_messages = 1'b0;
  int high_edges = 0;
  message_entry outstanding [int];
  warp_use uses [8][$];
  int use_serial = 0;

  // Drain in progress
  warp_use draining;
  int drain_group = 0;
  longint drain_first = 0;

  // Counts since the last core reset, as the counters keep them
  int lanes_taken = 0;
  int messages = 0;
  int returns = 0;
  int drops = 0;
  int beats = 0;

  // Run statistics
  int total_lanes = 0;
  int total_messages = 0;
  int total_message_lanes = 0;
  int partial_messages = 0;
  longint first_take = -1;
  longint last_take = -1;
  longint first_take_after_reset = -1;
  int accept_peak = 0;
  int drain_peak = 0;
  int full_warps = 0;

  // Directed cases: lane numbers by u, expected messages and their order of closing by signature,
  // and the cycle at which each lane was accepted
  int case_lane [logic [31:0]];
  int case_expected [logic [63:0]];
  int case_order [logic [63:0]];
  longint case_taken [int];

  function automatic void clear();
    waiting.delete();
    outstanding.delete();
    foreach (uses[warp])
      uses[warp].delete();
    draining = null;
    drain_group = 0;
    lanes_taken = 0;
    messages = 0;
    returns = 0;
    drops = 0;
    beats = 0;
    first_take_after_reset = -1;
    case_lane.delete();
  endfunction

  function automatic bit idle();
    foreach (uses[warp])
      if (uses[warp].size() > 0)
        return 1'b0;
    return waiting.size() == 0 && outstanding.size() == 0 && draining == null;
  endfunction

  function automatic void report_state();
    $display("scoreboard: %0d lanes wait for a message, %0d messages outstanding", waiting.size(), outstanding.size());
    foreach (uses[warp])
      foreach (uses[warp][index])
        $display("  warp %0d use %0d: %0d lanes, %0d pending, closed %0b, mask %h", warp, uses[warp][index].serial,
                 uses[warp][index].lanes, uses[warp][index].pending, uses[warp][index].closed, uses[warp][index].mask);
  endfunction

  function automatic void expect_case_lane(logic [31:0] u, int index);
    case_lane[u] = index;
  endfunction

  function automatic void expect_case_message(logic [63:0] signature, int order);
    if (case_expected.exists(signature))
      case_expected[signature]++;
    else
      case_expected[signature] = 1;
    case_order[signature] = order;
  endfunction

  function automatic void clear_case();
    case_expected.delete();
    case_order.delete();
    case_lane.delete();
    case_taken.delete();
  endfunction

  function automatic int case_missing();
    int missing = 0;
    foreach (case_expected[signature])
      missing += case_expected[signature];
    return missing;
  endfunction

  initial
    clear();

  // Intake
  task automatic take_lane(logic [199:0] record, bit end_of_warp);
    lane_entry lane;
    warp_use owner;
    int warp;
    int number;
    warp = int'(record[2:0]);
    number = int'(record[7:3]);
    if (uses[warp].size() == 0 || uses[warp][$].closed) begin
      owner = new();
      owner.warp = warp;
      owner.serial = use_serial++;
      owner.closed = 1'b0;
      owner.lanes = 0;
      owner.pending = 0;
      owner.mask = '0;
      owner.first_take = now_cycle;
      owner.last_return = -1;
      foreach (owner.texel[index])
        owner.texel[index] = '0;
      uses[warp].push_back(owner);
    end
    owner = uses[warp][$];
    if (owner.mask[number])
      bench_error($sformatf("stimulus sends lane %0d of warp %0d twice", number, warp));
    lane = new();
    lane.record = record;
    lane.grad = gradient(record);
    lane.texel = texel(record[23:8], record[55:24], record[87:56], lane.grad);
    lane.owner = owner;
    lane.beat = beat_serial;
    lane.case_index = case_lane.exists(record[55:24]) ? case_lane[record[55:24]] : -1;
    if (lane.case_index >= 0)
      case_taken[lane.case_index] = now_cycle;
    if (waiting.exists(record[55:24]))
      bench_error($sformatf("stimulus repeats u %h", record[55:24]));
    waiting[record[55:24]] = lane;
    owner.mask[number] = 1'b1;
    owner.texel[number] = lane.texel;
    owner.lanes++;
    owner.pending++;
    owner.last_take = now_cycle;
    if (end_of_warp) begin
      owner.closed = 1'b1;
      if (owner.lanes == 32) begin
        full_warps++;
        if (owner.last_take - owner.first_take + 1 > accept_peak)
          accept_peak = int'(owner.last_take - owner.first_take + 1);
      end
    end
    lanes_taken++;
    total_lanes++;
    if (first_take < 0)
      first_take = now_cycle;
    if (first_take_after_reset < 0)
      first_take_after_reset = now_cycle;
    last_take = now_cycle;
  endtask

  // Drain beats
  task automatic drain_beat();
    logic [3:0] mask;
    logic [255:0] data;
    int warp;
    warp = int'(drn_warp);
    if (draining == null) begin
      if (uses[warp].size() == 0 || !uses[warp][0].closed) begin
        bench_error($sformatf("drain of warp %0d, which has no closed use", warp));
        return;
      end
      if (uses[warp][0].pending != 0) begin
        bench_error($sformatf("drain of warp %0d starts with %0d lanes not returned", warp, uses[warp][0].pending));
        return;
      end
      if (uses[warp][0].last_return + 4 > now_cycle) begin
        bench_error($sformatf("drain of warp %0d starts %0d edges after its last return", warp,
                              now_cycle - uses[warp][0].last_return));
        return;
      end
      draining = uses[warp].pop_front();
      drain_group = 0;
      drain_first = now_cycle;
    end else if (warp != draining.warp) begin
      bench_error($sformatf("drain beat of warp %0d inside the drain of warp %0d", warp, draining.warp));
      return;
    end
    if (int'(drn_group) != drain_group)
      bench_error($sformatf("warp %0d drains group %0d, expected %0d", warp, drn_group, drain_group));
    if (drn_last !== (drain_group == 7))
      bench_error($sformatf("warp %0d group %0d has drn_last %b", warp, drain_group, drn_last));
    mask = draining.mask[4*drain_group+:4];
    for (int index = 0; index < 4; index++)
      data[64*index+:64] = mask[index] ? draining.texel[4*drain_group+index] : 64'h0;
    if (drn_mask !== mask)
      bench_error($sformatf("warp %0d group %0d mask %b, expected %b", warp, drain_group, drn_mask, mask));
    if (drn_data !== data)
      bench_error($sformatf("warp %0d group %0d data %h, expected %h", warp, drain_group, drn_data, data));
    beats++;
    if (drain_group == 7) begin
      if (draining.lanes == 32 && now_cycle - drain_first + 1 > drain_peak)
        drain_peak = int'(now_cycle - drain_first + 1);
      draining = null;
      drain_group = 0;
    end else begin
      drain_group++;
    end
  endtask

  function automatic int first_slot(message_entry entry);
    for (int slot = 0; slot < 4; slot++)
      if (entry.slot[slot] != null)
        return slot;
    return 0;
  endfunction

  // Messages
  task automatic message();
    message_entry entry;
    lane_entry lane;
    logic [31:0] u;
    logic [63:0] signature;
    bit directed;
    int slot_lanes;
    entry = new();
    entry.handle = msg_handle;
    entry.slot_valid = msg_slot_vld;
    signature = {12'h0, msg_handle, msg_slot_vld, 32'h0};
    directed = 1'b0;
    slot_lanes = 0;
    if (msg_slot_vld == 4'b0000)
      bench_error($sformatf("message with tag %0d carries no lane", msg_tag));
    for (int slot = 0; slot < 4; slot++) begin
      entry.slot[slot] = null;
      u = msg_u[32*slot+:32];
      if (!msg_slot_vld[slot]) begin
        if (u != 0 || msg_v[32*slot+:32] != 0 || msg_grad[16*slot+:16] != 0)
          bench_error($sformatf("message tag %0d empty slot %0d is not zero", msg_tag, slot));
        continue;
      end
      if (!waiting.exists(u)) begin
        bench_error($sformatf("message tag %0d slot %0d carries u %h, which no lane waits for", msg_tag, slot, u));
        continue;
      end
      lane = waiting[u];
      waiting.delete(u);
      entry.slot[slot] = lane;
      slot_lanes++;
      if (int'(lane.record[4:3]) != slot)
        bench_error($sformatf("lane %0d of warp %0d in slot %0d", lane.record[7:3], lane.record[2:0], slot));
      if (lane.record[23:8] != msg_handle)
        bench_error($sformatf("lane %0d of warp %0d with handle %h sent with handle %h", lane.record[7:3],
                              lane.record[2:0], lane.record[23:8], msg_handle));
      if (lane.record[87:56] != msg_v[32*slot+:32])
        bench_error($sformatf("lane %0d of warp %0d v %h, sent %h", lane.record[7:3], lane.record[2:0],
                              lane.record[87:56], msg_v[32*slot+:32]));
      if (lane.grad != msg_grad[16*slot+:16])
        bench_error($sformatf("lane %0d of warp %0d gradient %h, expected %h (record %h)", lane.record[7:3],
                              lane.record[2:0], msg_grad[16*slot+:16], lane.grad, lane.record[199:88]));
      if (single_beat_messages && entry.slot[first_slot(entry)].beat != lane.beat)
        bench_error($sformatf("message tag %0d mixes lanes of two beats under age limit 1", msg_tag));
      if (lane.case_index >= 0) begin
        directed = 1'b1;
        signature[8*slot+:8] = 8'(lane.case_index);
      end
    end
    if (directed) begin
      if (case_expected.exists(signature) && case_expected[signature] > 0) begin
        case_expected[signature]--;
        foreach (case_expected[other])
          if (case_expected[other] > 0 && case_order[other] < case_order[signature])
            bench_error($sformatf("message %h left before %h, which the model closes earlier", signature, other));
      end else begin
        bench_error($sformatf("message %h (handle, slots, lane indices) is not among the model's messages", signature));
      end
    end
    if (outstanding.exists(int'(msg_tag)))
      bench_error($sformatf("message tag %0d reused while outstanding", msg_tag));
    outstanding[int'(msg_tag)] = entry;
    messages++;
    total_messages++;
    total_message_lanes += slot_lanes;
    if (slot_lanes < 4)
      partial_messages++;
  endtask

  // Returns
  task automatic return_in();
    message_entry entry;

    // The core is still in reset until edge R + 3 and must ignore the port
    if (high_edges < 4)
      return;
    if (!outstanding.exists(int'(ret_tag))) begin
      drops++;
      return;
    end
    entry = outstanding[int'(ret_tag)];
    outstanding.delete(int'(ret_tag));
    for (int slot = 0; slot < 4; slot++) begin
      if (entry.slot[slot] == null)
        continue;
      if (ret_data[64*slot+:64] != entry.slot[slot].texel)
        bench_error($sformatf("sampler model returned %h for tag %0d slot %0d", ret_data[64*slot+:64], ret_tag, slot));
      entry.slot[slot].owner.pending--;
      entry.slot[slot].owner.last_return = now_cycle;
    end
    returns++;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
      high_edges = 0;
    end else begin
      high_edges++;
      if (hit_valid && hit_ready) begin
        if (hit_lane_vld[0])
          take_lane(hit_data[199:0], hit_eow[0]);
        if (hit_lane_vld[1])
          take_lane(hit_data[399:200], hit_eow[1]);
        beat_serial++;
      end
      if (drn_valid && drn_ready)
        drain_beat();
      if (msg_valid && msg_ready)
        message();
      if (ret_valid)
        return_in();
    end
  end

endmodule
