// Response tracker and descriptor queue
module desc_out
  import pbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Block records from the writer
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [63:0] record_descriptor,
  input  logic [3:0]  record_bursts,

  // Write response channel
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,

  // Descriptor port
  output logic [63:0] desc_data,
  output logic        desc_valid,
  input  logic        desc_ready,

  // Status
  output logic [15:0] descriptors_sent,
  output logic        write_error,
  output logic        responses_idle
);

  localparam int QUEUE_ENTRIES = DESCRIPTOR_QUEUE_DEPTH - 1;
  localparam int ERROR_BIT = 62;

  // Blocks waiting for their responses
  wire  [63:0]                      block_descriptor [BLOCK_QUEUE_DEPTH];
  wire  [BLOCK_QUEUE_DEPTH-1:0]     block_error;
  wire  [3:0]                       block_bursts [BLOCK_QUEUE_DEPTH];
  logic                             block_head;
  logic                             block_tail;
  logic [1:0]                       block_count;
  logic                             record_take;
  logic                             response;
  logic                             response_error;
  logic                             block_done;
  logic [63:0]                      done_descriptor;

  // Descriptor queue behind the output register
  wire  [63:0]                      queue_data [QUEUE_ENTRIES];
  logic [1:0]                       queue_head;
  logic [1:0]                       queue_tail;
  logic [1:0]                       queue_count;
  logic                             desc_valid_q;
  logic                             bready_q;
  logic                             desc_enable;
  logic                             desc_load;
  logic                             desc_clk;
  logic                             desc_taken;
  logic                             queue_push;
  logic                             queue_pop;
  logic [2:0]                       held_next;

  assign record_ready = block_count != 2'(BLOCK_QUEUE_DEPTH);
  assign record_take = record_valid && record_ready;
  assign response = axi_bvalid && axi_bready;
  assign response_error = axi_bresp != 2'd0;
  assign block_done = response && block_bursts[block_head] == 4'd1;

  // Track the bursts of each block in issue order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_head <= 1'b0;
      block_tail <= 1'b0;
      block_count <= '0;
    end else begin
      if (record_take) begin
        block_tail <= !block_tail;
      end
      if (block_done) begin
        block_head <= !block_head;
      end
      block_count <= block_count + 2'(record_take) - 2'(block_done);
    end
  end

  for (genvar b = 0; b < BLOCK_QUEUE_DEPTH; b++) begin : g_block
    logic        record_clk;
    logic [63:0] descriptor_q;
    logic [3:0]  bursts_q;
    logic        error_q;

    pbc_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_take && block_tail == 1'(b)),
      .scan_enable (scan_en),
      .reset_active(!rst_n),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      descriptor_q <= record_descriptor;
    end

    // Count the responses and collect their errors
    always_ff @(posedge clk) begin
      if (record_take && block_tail == 1'(b)) begin
        bursts_q <= record_bursts;
        error_q <= 1'b0;
      end else if (response && block_head == 1'(b)) begin
        bursts_q <= bursts_q - 4'd1;
        error_q <= error_q || response_error;
      end
    end

    assign block_descriptor[b] = descriptor_q;
    assign block_bursts[b] = bursts_q;
    assign block_error[b] = error_q;
  end

  always_comb begin
    done_descriptor = block_descriptor[block_head];
    done_descriptor[ERROR_BIT] = block_error[block_head] || response_error;
  end

  // Keep the sticky error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error <= 1'b0;
    end else if (response && response_error) begin
      write_error <= 1'b1;
    end
  end

  // Queue finished descriptors. The output register takes the queue head, or
  // the new descriptor when the queue is empty.
  assign desc_enable = !desc_valid_q || desc_ready;
  assign desc_taken = desc_valid && desc_ready;
  assign queue_pop = desc_enable && queue_count != 2'd0;
  assign queue_push = block_done && !(desc_enable && queue_count == 2'd0);
  assign desc_load = desc_enable && (queue_count != 2'd0 || block_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
    end else if (desc_enable) begin
      desc_valid_q <= queue_count != 2'd0 || block_done;
    end
  end

  pbc_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_load),
    .scan_enable (scan_en),
    .reset_active(!rst_n),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (queue_count != 2'd0) begin
      desc_data <= queue_data[queue_head];
    end else begin
      desc_data <= done_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail == 2'(QUEUE_ENTRIES - 1) ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head == 2'(QUEUE_ENTRIES - 1) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  for (genvar q = 0; q < QUEUE_ENTRIES; q++) begin : g_queue
    logic        queue_clk;
    logic [63:0] queue_q;

    pbc_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail == 2'(q)),
      .scan_enable (scan_en),
      .reset_active(!rst_n),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_q <= done_descriptor;
    end

    assign queue_data[q] = queue_q;
  end

  // Accept responses while the queue has room
  assign held_next = 3'(queue_count) + 3'(desc_valid_q) + 3'(block_done) - 3'(desc_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b1;
    end else begin
      bready_q <= held_next != 3'(DESCRIPTOR_QUEUE_DEPTH);
    end
  end

  // Count the descriptors sent, a cycle late to keep desc_ready off the carry
  logic desc_taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_taken_q <= 1'b0;
      descriptors_sent <= '0;
    end else begin
      desc_taken_q <= desc_taken;
      if (desc_taken_q) begin
        descriptors_sent <= descriptors_sent + 16'd1;
      end
    end
  end

  assign axi_bready = bready_q && rst_n;
  assign desc_valid = desc_valid_q && rst_n;
  assign responses_idle = block_count == 2'd0 && !desc_valid_q;

endmodule
