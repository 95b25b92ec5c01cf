// Register-file write port that takes the drain
module trs_drain_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic drn_valid,
  output logic drn_ready
);
  import trs_tb_pkg::*;

  // Knobs set by the test
  int ready_percent = 100;
  int stretch_percent = 0;
  int stretch_length = 40;

  int stretch_left;
  int beats;
  logic ready_next;
  trs_random random = new(13);

  assign drn_ready = rst_n && ready_next;

  function automatic void reseed(int seed);
    random = new(seed);
  endfunction

  initial begin
    ready_next = 1'b0;
    stretch_left = 0;
    beats = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_next <= 1'b0;
      stretch_left = 0;
    end else begin
      if (drn_valid && drn_ready)
        beats++;
      if (stretch_left > 0) begin
        stretch_left--;
        ready_next <= 1'b0;
      end else if (random.chance(stretch_percent)) begin
        stretch_left = random.range(stretch_length / 2, stretch_length);
        ready_next <= 1'b0;
      end else begin
        ready_next <= random.chance(ready_percent);
      end
    end
  end

endmodule
