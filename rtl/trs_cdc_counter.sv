// Counter snapshot crossing between hclk and clk.
// A waiting counter read loads the counter select and raises req once req and the synchronized ack
// are both low. The core copies the selected counter into the snapshot register on the rising edge of
// its synchronized req and returns an ack that follows that req, in reset as well, so a read always
// completes once the ack has crossed back.
module trs_cdc_counter (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        read_wait,
  input  logic [2:0]  read_select,
  output logic        read_done,
  output logic [31:0] read_data,

  input  logic        clk,
  input  logic [31:0] count_lanes,
  input  logic [31:0] count_msgs,
  input  logic [31:0] count_rets,
  input  logic [31:0] count_drops,
  input  logic [31:0] count_beats
);

  logic        hrst;
  logic        req;
  logic        req_sync;
  logic        ack;
  logic        ack_sync;
  logic [31:0] snapshot;

  assign hrst = !hresetn;

  // Synchronizers, without reset so that each always shows the other side's level
  trs_sync u_req_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (req),
    .sync_out (req_sync)
  );

  trs_sync u_ack_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // Start guard after hresetn
  logic [1:0] settle;

  // hresetn withdraws req, but the core may already have answered the withdrawn request, and
  // its ack can reach the synchronizer up to about four clk cycles later. No request starts in
  // the first two hclk cycles after the reset, so that a late ack never completes the next read
  // before its own snapshot has been taken.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      settle <= 2'b11;
    end else begin
      settle <= {settle[0], 1'b0};
    end
  end

  // Request control
  logic launched;
  logic start;

  assign start = !hrst && read_wait && !launched && settle == 2'b00 && !req && !ack_sync;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      launched <= 1'b0;
    end else if (read_done) begin
      launched <= 1'b0;
    end else if (start) begin
      launched <= 1'b1;
    end
  end

  assign read_done = launched && ack_sync;
  assign read_data = snapshot;

  // Held select
  logic [2:0] hold_select;

  always_ff @(posedge hclk) begin
    if (start) begin
      hold_select <= read_select;
    end
  end

  // Core side
  logic        capture;
  logic [31:0] selected;

  always_ff @(posedge clk) begin
    ack <= req_sync;
  end

  assign capture = req_sync && !ack;

  always_comb begin
    case (hold_select)
      3'd0:    selected = count_lanes;
      3'd1:    selected = count_msgs;
      3'd2:    selected = count_rets;
      3'd3:    selected = count_drops;
      default: selected = count_beats;
    endcase
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= selected;
    end
  end

endmodule
