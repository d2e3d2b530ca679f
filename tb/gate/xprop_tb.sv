// Reset testbench in four states
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 0.3;
  localparam int  RESET_CYCLES = 40;
  localparam int  RING_RESET_CYCLES = 8;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  wire          vtx_ready;
  wire  [39:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_awvalid;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_wvalid;
  wire          axi_bready;
  wire  [63:0]  desc_data;
  wire          desc_valid;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [7:0]   scan_out;

  // Function mode with every input idle
  pbc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .vtx_data      (256'b0),
    .vtx_last      (1'b0),
    .vtx_valid     (1'b0),
    .vtx_ready     (vtx_ready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b0),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b0),
    .axi_bresp     (2'b0),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // Clocks, the ring clock offset from clk
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Release each reset at a falling edge after its minimum length
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("Reset: rst_n released at %0.1f ns after %0d clk cycles", $realtime, RESET_CYCLES);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("Reset: ring_rst_n released at %0.1f ns after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
  end

  string trace_file;
  int    cycles;
  int    trace;

  // Sample every output a quarter period before each rising edge of clk
  initial begin
    if (!$value$plusargs("trace=%s", trace_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "xprop_tb needs +trace=FILE +cycles=N");
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "cannot open %s", trace_file);
    end
    $fwrite(trace, "names: time rst_n ring_rst_n vtx_ready axi_awvalid axi_wvalid axi_wlast axi_bready desc_valid ");
    $fwrite(trace, "ring_out_valid axi_awsize axi_awburst axi_wstrb axi_awaddr axi_awlen axi_wdata desc_data ");
    $fwrite(trace, "ring_out_data scan_out\n");
    #(CLK_PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(trace, "%0.2f %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b\n", $realtime, rst_n, ring_rst_n,
              vtx_ready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready, desc_valid, ring_out_valid,
              axi_awsize, axi_awburst, axi_wstrb, axi_awaddr, axi_awlen, axi_wdata, desc_data, ring_out_data,
              scan_out);
      if (cycle % 250 == 249) begin
        $display("Reset: cycle %0d", cycle + 1);
        $fflush();
      end
      #(CLK_PERIOD);
    end
    $fclose(trace);
    $display("Reset: done");
    $finish;
  end

endmodule
