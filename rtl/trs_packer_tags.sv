// Message tags, outstanding vector and outstanding limit
module trs_packer_tags (
  input  logic         clk,
  input  logic         rst,
  input  logic         issue_go,
  input  logic         tag_release,
  input  logic [6:0]   tag_release_id,
  input  logic [7:0]   cfg_out_limit,
  output logic         tags_ok,
  output logic [6:0]   issue_tag,
  output logic [127:0] outstanding
);

  import trs_pkg::*;

  logic [7:0]          outstanding_count;
  logic [TAGS-1:0]     pick;
  logic [TAG_BITS-1:0] pick_index;

  // Lowest free tag, in sixteen groups of eight
  logic [15:0] group_free;
  logic [15:0] group_first;
  logic [7:0]  member_first [16];
  logic [2:0]  member_index [16];
  logic [3:0]  group_index;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = !(&outstanding[8*g +: 8]);
      member_first[g] = '0;
      member_index[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (!outstanding[8*g + i]) begin
          member_first[g] = 8'd1 << i;
          member_index[g] = 3'(i);
        end
      end
    end
    group_first = '0;
    group_index = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_free[g]) begin
        group_first = 16'd1 << g;
        group_index = 4'(g);
      end
    end
    for (int g = 0; g < 16; g++)
      pick[8*g +: 8] = member_first[g] & {8{group_first[g]}};
    pick_index = {group_index, member_index[group_index]};
  end

  // A count of 128 has bit 7 set, so no tag is free then.
  assign tags_ok = !outstanding_count[7] && outstanding_count < cfg_out_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      outstanding_count <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (issue_go && pick[t])
          outstanding[t] <= 1'b1;
        else if (tag_release && tag_release_id == TAG_BITS'(t))
          outstanding[t] <= 1'b0;
      end
      outstanding_count <= outstanding_count + 8'(issue_go) - 8'(tag_release);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go)
      issue_tag <= pick_index;
  end

  // Invariants
  logic [7:0] check_count;

  always_comb begin
    check_count = '0;
    for (int t = 0; t < TAGS; t++)
      check_count = check_count + 8'(outstanding[t]);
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
      assert (!tag_release || outstanding[tag_release_id]);
      assert (!issue_go || pick != '0);
      assert (check_count == outstanding_count);
    end
  end

endmodule
