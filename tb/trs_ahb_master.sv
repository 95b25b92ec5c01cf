// AHB-Lite manager on the fabric clock
module trs_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [7:0]  ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);
  import trs_tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int TIMEOUT = 400;

  // Outputs change this long after an hclk edge, as a flop's clock-to-output would
  localparam time DRIVE_DELAY = 100ps;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
  } operation_t;

  operation_t operations [$];
  logic [31:0] read_data [$];
  int wait_states [$];
  int reset_edges;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    reset_edges = 0;
  end

  function automatic void add(bit write, logic [7:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                              logic [1:0] trans = NONSEQ, bit select = 1'b1);
    operation_t operation;
    operation.trans = trans;
    operation.select = select;
    operation.write = write;
    operation.address = address;
    operation.data = data;
    operation.size = size;
    operations.push_back(operation);
  endfunction

  task automatic present(int index);
    if (index < operations.size()) begin
      ahb_hsel = operations[index].select;
      ahb_haddr = operations[index].address;
      ahb_htrans = operations[index].trans;
      ahb_hwrite = operations[index].write;
      ahb_hsize = operations[index].size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
      ahb_hwrite = 1'b0;
    end
  endtask

  // Wait for an edge with HREADY high and count the wait states before it
  task automatic wait_ready(output int stalls);
    stalls = 0;
    @(posedge hclk);
    while (!ahb_hready && stalls < TIMEOUT) begin
      stalls++;
      @(posedge hclk);
    end
    if (!ahb_hready)
      bench_error("AHB transfer never completed");
  endtask

  // Run the queued operations back to back, from the hclk edge at which it is called
  task automatic run();
    int stalls;
    read_data.delete();
    wait_states.delete();
    #(DRIVE_DELAY);
    present(0);
    wait_ready(stalls);
    for (int index = 0; index < operations.size(); index++) begin
      #(DRIVE_DELAY);
      if (operations[index].write)
        ahb_hwdata = operations[index].data;
      present(index + 1);
      wait_ready(stalls);
      wait_states.push_back(stalls);
      if (operations[index].address[7:2] >= 6'd4 && operations[index].address[7:2] <= 6'd8
          && !operations[index].write && operations[index].select && operations[index].trans[1]) begin
        if (stalls > 7)
          bench_error($sformatf("counter read at %h took %0d wait states", operations[index].address, stalls));
      end else if (stalls != 0) begin
        bench_error($sformatf("transfer at %h took %0d wait states", operations[index].address, stalls));
      end
      if (ahb_hresp)
        bench_error($sformatf("AHB ERROR response at address %h", operations[index].address));
      if (!operations[index].write)
        read_data.push_back(ahb_hrdata);
    end
    operations.delete();
    #(DRIVE_DELAY);
    ahb_hwdata = '0;
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data);
    add(1'b1, address, data);
    @(posedge hclk);
    run();
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] data);
    add(1'b0, address, '0);
    @(posedge hclk);
    run();
    data = read_data[0];
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      bench_error($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  // While hresetn is asserted the subordinate must answer ready with zero data
  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_edges++;
      if (reset_edges > 1 && (ahb_hready !== 1'b1 || ahb_hrdata !== 32'h0 || ahb_hresp !== 1'b0))
        bench_error($sformatf("AHB outputs in reset: hreadyout %b hrdata %h hresp %b", ahb_hready, ahb_hrdata, ahb_hresp));
    end else begin
      reset_edges = 0;
      if (ahb_hresp !== 1'b0)
        bench_error("hresp is not OKAY");
    end
  end

endmodule
