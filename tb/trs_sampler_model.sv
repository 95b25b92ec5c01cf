// Texture unit: takes messages and answers each with one return
module trs_sampler_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         msg_valid,
  input  logic [6:0]   msg_tag,
  input  logic [15:0]  msg_handle,
  input  logic [3:0]   msg_slot_vld,
  input  logic [127:0] msg_u,
  input  logic [127:0] msg_v,
  input  logic [63:0]  msg_grad,
  output logic         msg_ready,
  output logic         ret_valid,
  output logic [6:0]   ret_tag,
  output logic [255:0] ret_data
);
  import trs_tb_pkg::*;

  typedef struct {
    logic [6:0]   tag;
    logic [255:0] data;
    longint       due;
  } return_t;

  // Knobs set by the test
  int ready_percent = 100;
  int stretch_percent = 0;
  int stretch_length = 40;
  int latency_low = 12;
  int latency_high = 12;
  int duplicate_percent = 0;

  // Outstanding-limit bound, kept at the larger of old and new while a change crosses
  localparam int LIMIT_WINDOW = 200;
  int limit_now = 128;
  int limit_before = 128;
  longint limit_changed = -1000;

  // Tag history for the lowest-free check. A tag is busy from the issue of its message until the edge after its
  // return arrives, and an issue at edge q sees a tag free only if that edge is q - 1 or earlier.
  bit tag_used [128];
  longint tag_return [128];
  longint head_since;
  longint issue_low;
  longint sent_at [$];

  return_t waiting [$];
  logic [6:0] stray [$];
  bit busy [128];
  int outstanding;
  int outstanding_peak;
  int messages;
  int stretch_left;
  int strays_sent;
  bit duplicate_pending;
  logic [6:0] duplicate_tag;
  logic ready_next;
  logic drive_valid;
  trs_random random = new(11);

  // A forced return ignores rst_n, to probe the port while the core is in reset
  logic forced_valid;
  logic [6:0] forced_tag;
  logic [6:0] drive_tag;

  assign msg_ready = rst_n && ready_next;
  assign ret_valid = (rst_n && drive_valid) || forced_valid;
  assign ret_tag = forced_valid ? forced_tag : drive_tag;

  function automatic void reseed(int seed);
    random = new(seed);
  endfunction

  function automatic void set_limit(int value);
    int bounded;
    bounded = value > 128 ? 128 : value;
    if (now_cycle - limit_changed < LIMIT_WINDOW && limit_before > limit_now)
      limit_now = limit_before;
    limit_before = limit_now;
    limit_now = bounded;
    limit_changed = now_cycle;
  endfunction

  function automatic int limit_bound();
    if (now_cycle - limit_changed < LIMIT_WINDOW && limit_before > limit_now)
      return limit_before;
    return limit_now;
  endfunction

  function automatic void send_stray(logic [6:0] tag);
    stray.push_back(tag);
  endfunction

  function automatic bit is_busy(int tag);
    return busy[tag];
  endfunction

  function automatic bit tag_busy(int tag, longint issue);
    return tag_used[tag] && (tag_return[tag] < 0 || tag_return[tag] >= issue - 1);
  endfunction

  function automatic int lowest_free(longint issue);
    for (int tag = 0; tag < 128; tag++)
      if (!tag_busy(tag, issue))
        return tag;
    return 128;
  endfunction

  function automatic void forget_tags();
    foreach (tag_used[tag]) begin
      tag_used[tag] = 1'b0;
      tag_return[tag] = -1;
    end
    head_since = -1;
    issue_low = now_cycle;
    sent_at.delete();
  endfunction

  // A message first seen at the head at edge e was issued (Q) at edge e - 2 at the latest, and after the
  // message before it and after the message four places ahead had left
  function automatic void check_lowest_free(int tag);
    longint issue_high;
    bit found;
    int expected;
    issue_high = head_since - 2;
    if (sent_at.size() >= 4 && sent_at[sent_at.size() - 4] + 1 > issue_low)
      issue_low = sent_at[sent_at.size() - 4] + 1;
    if (issue_low > issue_high)
      issue_low = issue_high;
    found = 1'b0;
    for (longint issue = issue_low; issue <= issue_high && !found; issue++)
      found = lowest_free(issue) == tag;
    if (!found) begin
      expected = lowest_free(issue_high);
      bench_error($sformatf("message tag %0d, but the lowest free tag at issue (edges %0d to %0d) is %0d", tag,
                            issue_low, issue_high, expected));
    end
    issue_low++;
    sent_at.push_back(now_cycle);
    if (sent_at.size() > 4)
      void'(sent_at.pop_front());
    tag_used[tag] = 1'b1;
    tag_return[tag] = -1;
  endfunction

  function automatic bit idle();
    return waiting.size() == 0 && stray.size() == 0 && !duplicate_pending && !drive_valid;
  endfunction

  initial begin
    ready_next = 1'b0;
    drive_valid = 1'b0;
    drive_tag = '0;
    forced_valid = 1'b0;
    forced_tag = '0;
    ret_data = '0;
    outstanding = 0;
    outstanding_peak = 0;
    messages = 0;
    stretch_left = 0;
    strays_sent = 0;
    duplicate_pending = 1'b0;
    forget_tags();
  end

  always @(posedge clk) begin
    return_t answer;
    int pick;

    // The texture unit is reset with the core and forgets every request
    if (!rst_n) begin
      waiting.delete();
      stray.delete();
      duplicate_pending = 1'b0;
      foreach (busy[tag])
        busy[tag] = 1'b0;
      outstanding = 0;
      forget_tags();
      ready_next <= 1'b0;
      drive_valid <= 1'b0;
    end else begin

      // Return on the port
      if (ret_valid && !forced_valid && busy[ret_tag]) begin
        busy[ret_tag] = 1'b0;
        tag_return[ret_tag] = now_cycle;
        outstanding--;
      end

      // Message taken
      if (msg_valid && head_since < 0)
        head_since = now_cycle;
      if (msg_valid && msg_ready) begin
        messages++;
        check_lowest_free(int'(msg_tag));
        head_since = -1;
        if (busy[msg_tag])
          bench_error($sformatf("message tag %0d is already outstanding", msg_tag));
        busy[msg_tag] = 1'b1;
        outstanding++;
        if (outstanding > outstanding_peak)
          outstanding_peak = outstanding;
        if (outstanding > limit_bound())
          bench_error($sformatf("%0d messages outstanding against a limit of %0d", outstanding, limit_bound()));
        if (int'(msg_tag) >= limit_bound())
          bench_error($sformatf("tag %0d is not the lowest free tag under a limit of %0d", msg_tag, limit_bound()));
        answer.tag = msg_tag;
        for (int slot = 0; slot < 4; slot++) begin
          if (msg_slot_vld[slot])
            answer.data[64*slot+:64] = texel(msg_handle, msg_u[32*slot+:32], msg_v[32*slot+:32], msg_grad[16*slot+:16]);
          else
            answer.data[64*slot+:64] = empty_texel(msg_tag, slot);
        end
        answer.due = now_cycle + random.range(latency_low, latency_high);
        waiting.push_back(answer);
      end

      // Ready for the next cycle, with long low stretches when asked
      if (stretch_left > 0) begin
        stretch_left--;
        ready_next <= 1'b0;
      end else if (random.chance(stretch_percent)) begin
        stretch_left = random.range(stretch_length / 2, stretch_length);
        ready_next <= 1'b0;
      end else begin
        ready_next <= random.chance(ready_percent);
      end

      // One return a cycle, the earliest due first, and now and then the same tag again right behind it
      pick = -1;
      foreach (waiting[index])
        if (waiting[index].due <= now_cycle && (pick < 0 || waiting[index].due < waiting[pick].due))
          pick = index;
      if (duplicate_pending) begin
        drive_valid <= 1'b1;
        drive_tag <= duplicate_tag;
        ret_data <= {8{random.next()}};
        duplicate_pending = 1'b0;
        strays_sent++;
      end else if (pick >= 0) begin
        drive_valid <= 1'b1;
        drive_tag <= waiting[pick].tag;
        ret_data <= waiting[pick].data;
        duplicate_pending = random.chance(duplicate_percent);
        duplicate_tag = waiting[pick].tag;
        waiting.delete(pick);
      end else if (stray.size() > 0) begin
        strays_sent++;
        drive_valid <= 1'b1;
        drive_tag <= stray.pop_front();
        ret_data <= {8{random.next()}};
      end else begin
        drive_valid <= 1'b0;
        drive_tag <= random.next()[6:0];
        ret_data <= {8{random.next()}};
      end
    end
  end

endmodule
