// Settings crossing from hclk to clk.
// A send loads the hold registers and raises req, but only once req and the synchronized ack are both
// low, so the held settings never change while the core may be sampling them. The core takes them on
// the rising edge of its synchronized req, and its ack simply follows that req, in reset as well, so a
// reset on either side never leaves the handshake stuck. The core's reload request is set by its reset
// and cleared by the first send that the hclk side started after seeing it.
module trs_cdc_config (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       set_write,
  input  logic       set_enable,
  input  logic [7:0] set_age_limit,
  input  logic [7:0] set_out_limit,
  output logic       cfg_busy,
  output logic       core_reset,

  input  logic       clk,
  input  logic       rst,
  output logic       cfg_enable,
  output logic [7:0] cfg_age_limit,
  output logic [7:0] cfg_out_limit,
  output logic       cfg_loaded
);

  logic hrst;
  logic req;
  logic req_sync;
  logic ack;
  logic ack_sync;
  logic reload_request;
  logic reload_sync;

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

  trs_sync u_reload_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (reload_request),
    .sync_out (reload_sync)
  );

  // Start guard after hresetn
  logic [1:0] settle;

  // hresetn withdraws req, but the core may already have taken the withdrawn send, and its ack
  // can reach the synchronizer up to about four clk cycles later. No send starts in the first
  // two hclk cycles after the reset, so that a late ack is never taken for the next send's.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      settle <= 2'b11;
    end else begin
      settle <= {settle[0], 1'b0};
    end
  end

  // Send control
  logic pending;
  logic start;

  assign start = !hrst && settle == 2'b00 && !req && !ack_sync && (pending || reload_sync);

  always_ff @(posedge hclk) begin
    if (hrst) begin
      pending <= 1'b1;
    end else if (set_write) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  assign cfg_busy   = pending || req || reload_sync;
  assign core_reset = reload_sync;

  // Held settings
  logic       hold_reload;
  logic       hold_enable;
  logic [7:0] hold_age_limit;
  logic [7:0] hold_out_limit;

  always_ff @(posedge hclk) begin
    if (start) begin
      hold_reload    <= reload_sync;
      hold_enable    <= set_enable;
      hold_age_limit <= set_age_limit;
      hold_out_limit <= set_out_limit;
    end
  end

  // Core side
  logic capture;

  always_ff @(posedge clk) begin
    ack <= req_sync;
  end

  assign capture = req_sync && !ack;

  // A send that arrives during the core's reset is acknowledged and dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable     <= 1'b0;
      cfg_age_limit  <= 8'd16;
      cfg_out_limit  <= 8'd128;
      reload_request <= 1'b1;
    end else if (capture) begin
      cfg_enable     <= hold_enable;
      cfg_age_limit  <= hold_age_limit;
      cfg_out_limit  <= hold_out_limit;
      reload_request <= reload_request && !hold_reload;
    end
  end

  assign cfg_loaded = !reload_request;

endmodule
