// AHB-Lite subordinate for the settings, status and counter reads.
// Register reads are answered from a flop loaded at the end of the address phase, with the write
// of the data phase in progress forwarded, so every transfer except a counter read has no wait state.
// A counter read holds ahb_hreadyout low until the snapshot crossing reports it done.
module trs_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        set_write,
  output logic        set_enable,
  output logic [7:0]  set_age_limit,
  output logic [7:0]  set_out_limit,
  input  logic        cfg_busy,
  input  logic        core_reset,

  output logic        read_wait,
  output logic [2:0]  read_select,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  localparam logic [5:0] CTRL_WORD   = 6'd0;
  localparam logic [5:0] AGE_WORD    = 6'd1;
  localparam logic [5:0] OUTLIM_WORD = 6'd2;
  localparam logic [5:0] STATUS_WORD = 6'd3;
  localparam logic [5:0] LANES_WORD  = 6'd4;
  localparam logic [5:0] BEATS_WORD  = 6'd8;

  logic hrst;

  assign hrst = !hresetn;

  // Address phase
  logic       transfer;
  logic [5:0] word;
  logic       counter_word;
  logic       counter_read;

  assign transfer     = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word         = ahb_haddr[7:2];
  assign counter_word = word >= LANES_WORD && word <= BEATS_WORD;
  assign counter_read = transfer && !ahb_hwrite && counter_word;

  // Write data phase
  logic write_ctrl;
  logic write_age;
  logic write_outlim;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      write_ctrl   <= 1'b0;
      write_age    <= 1'b0;
      write_outlim <= 1'b0;
    end else begin
      write_ctrl   <= transfer && ahb_hwrite && word == CTRL_WORD;
      write_age    <= transfer && ahb_hwrite && word == AGE_WORD;
      write_outlim <= transfer && ahb_hwrite && word == OUTLIM_WORD;
    end
  end

  assign set_write = write_ctrl || write_age || write_outlim;

  // Settings
  logic       enable_next;
  logic [7:0] age_limit_next;
  logic [7:0] out_limit_next;

  assign enable_next    = write_ctrl ? ahb_hwdata[0] : set_enable;
  assign age_limit_next = write_age ? ahb_hwdata[7:0] : set_age_limit;
  assign out_limit_next = write_outlim ? ahb_hwdata[7:0] : set_out_limit;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      set_enable    <= 1'b0;
      set_age_limit <= 8'd16;
      set_out_limit <= 8'd128;
    end else begin
      set_enable    <= enable_next;
      set_age_limit <= age_limit_next;
      set_out_limit <= out_limit_next;
    end
  end

  // Read data
  logic [31:0] register_data;

  always_comb begin
    case (word)
      CTRL_WORD:   register_data = {31'd0, enable_next};
      AGE_WORD:    register_data = {24'd0, age_limit_next};
      OUTLIM_WORD: register_data = {24'd0, out_limit_next};
      STATUS_WORD: register_data = {30'd0, cfg_busy || set_write, core_reset};
      default:     register_data = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      ahb_hrdata <= '0;
    end else if (read_wait) begin
      if (read_done) begin
        ahb_hrdata <= read_data;
      end
    end else if (transfer && !ahb_hwrite) begin
      ahb_hrdata <= register_data;
    end
  end

  // Counter reads
  always_ff @(posedge hclk) begin
    if (hrst) begin
      read_wait <= 1'b0;
    end else if (read_done) begin
      read_wait <= 1'b0;
    end else if (counter_read && !core_reset) begin
      read_wait <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (counter_read) begin
      read_select <= 3'(word - LANES_WORD);
    end
  end

  assign ahb_hreadyout = !read_wait;
  assign ahb_hresp     = 1'b0;

endmodule
