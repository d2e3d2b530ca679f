// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 5.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // Unused outputs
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

  // Shift mode, resets released, function inputs idle
  pbc_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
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
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks in phase, rising at 2.5 ns into each period
  always #(PERIOD / 2) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  string stimulus_file;
  string trace_file;
  int    cycles;
  int    stimulus;
  int    trace;
  int    word;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb needs +stimulus=FILE +trace=FILE +cycles=N");
    end
    stimulus = $fopen(stimulus_file, "r");
    trace = $fopen(trace_file, "w");
    if (stimulus == 0 || trace == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_file, trace_file);
    end
    $display("Shift: %0d cycles of %0.1f ns", cycles, PERIOD);

    // Apply each input after the falling edge and sample just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #0.5;
      if ($fscanf(stimulus, "%h\n", word) != 1) begin
        $fatal(1, "stimulus ends at cycle %0d", cycle);
      end
      scan_in = word[7:0];
      #1.5;
      $fwrite(trace, "%b\n", scan_out);
      #3.0;
      if (cycle % 500 == 499) begin
        $display("Shift: cycle %0d", cycle + 1);
        $fflush();
      end
    end

    $fclose(trace);
    $display("Shift: done");
    $finish;
  end

endmodule
