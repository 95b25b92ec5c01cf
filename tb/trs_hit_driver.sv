// Ray-traversal side of the hit intake
module trs_hit_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         hit_valid,
  output logic [1:0]   hit_lane_vld,
  output logic [1:0]   hit_eow,
  output logic [399:0] hit_data,
  input  logic         hit_ready
);
  import trs_tb_pkg::*;

  typedef struct {
    logic [1:0]   lane_valid;
    logic [1:0]   end_of_warp;
    logic [399:0] data;
    int           gap;
  } beat_t;

  beat_t beats [$];
  logic offer;
  int waited;
  trs_random random = new(7);

  // The traversal unit shares rst_n, so its valid falls with it at once
  assign hit_valid = rst_n && offer;

  function automatic void push(logic [1:0] lane_valid, logic [1:0] end_of_warp, logic [399:0] data, int gap);
    beat_t beat;
    beat.lane_valid = lane_valid;
    beat.end_of_warp = end_of_warp;
    beat.data = data;
    beat.gap = gap;
    beats.push_back(beat);
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

  function automatic void flush();
    beats.delete();
  endfunction

  function automatic void reseed(int seed);
    random = new(seed);
  endfunction

  initial begin
    offer = 1'b0;
    waited = 0;
    hit_lane_vld = '0;
    hit_eow = '0;
    hit_data = '0;
  end

  always @(posedge clk) begin
    logic presenting;
    presenting = offer;
    if (hit_valid && hit_ready) begin
      void'(beats.pop_front());
      presenting = 1'b0;
      waited = 0;
    end
    if (beats.size() == 0)
      presenting = 1'b0;
    if (!presenting && beats.size() > 0) begin
      if (waited >= beats[0].gap)
        presenting = 1'b1;
      else
        waited++;
    end
    offer <= presenting;

    // Idle cycles carry junk that the intake must ignore
    if (presenting) begin
      hit_lane_vld <= beats[0].lane_valid;
      hit_eow <= beats[0].end_of_warp;
      hit_data <= beats[0].data;
    end else begin
      hit_lane_vld <= random.next()[1:0];
      hit_eow <= random.next()[1:0];
      hit_data <= 400'({13{random.next()}});
    end
  end

endmodule
