// AXI4 block writer
module axi_writer
  import pbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Block stream
  input  logic         block_info_valid,
  output logic         block_info_ready,
  input  logic [7:0]   block_info_length,
  input  logic [7:0]   block_info_vertex_count,
  input  logic [8:0]   block_info_triangle_count,
  input  logic         block_info_end_of_draw,
  input  logic         block_info_dropped,
  input  logic         block_beat_valid,
  output logic         block_beat_ready,
  input  logic [255:0] block_beat_data,

  // Configuration copy
  input  logic         config_arrived,
  input  logic         config_restart,
  input  logic [34:0]  config_base,
  input  logic [34:0]  config_limit,

  // Write address and data channels
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // Block record to the response tracker
  output logic         record_valid,
  input  logic         record_ready,
  output logic [63:0]  record_descriptor,
  output logic [3:0]   record_bursts,

  // Status
  output logic         writer_held,
  output logic         writer_idle
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    SUM,
    COMPARE,
    LAUNCH,
    HOLD,
    WRITE
  } writer_state_t;

  writer_state_t state;

  // Block being written
  logic [7:0]  length_q;
  logic [7:0]  vertex_count_q;
  logic [8:0]  triangle_count_q;
  logic        end_of_draw_q;
  logic        dropped_q;
  logic        overflow_q;
  // Beat addresses carry bit 35, set at 2^40 bytes: a block placed there lies
  // above every limit and is held
  logic [35:0] block_address;
  logic [34:0] limit_q;
  logic [35:0] last_address;
  logic        fits;
  logic [3:0]  bursts_q;
  // Write address: where the next block starts. A restart taken by a block
  // moves it, so a block that is then held keeps that place on its retries.
  logic [35:0] next_address;

  // Copies arrived since the block took its configuration
  logic        restart_pending;
  logic        fresh_copy;
  logic        restart_now;

  // Burst and beat counters
  logic [34:0] burst_address;
  logic [7:0]  address_remaining;
  logic [4:0]  burst_beats;
  logic [3:0]  beat_address;
  logic [7:0]  beat_remaining;

  // Output registers
  logic         awvalid_q;
  logic [34:0]  awaddr_q;
  logic [3:0]   awlen_q;
  logic         wvalid_q;
  logic         wlast_q;
  logic [255:0] wdata_q;
  logic         write_start;
  logic         aw_load;
  logic         address_issue;
  logic         w_enable;
  logic         beat_take;
  logic         data_clk;

  assign block_info_ready = state == IDLE;
  assign restart_now = restart_pending || config_restart;
  assign record_valid = state == LAUNCH && fits;
  assign record_descriptor = {overflow_q, 1'b0, dropped_q, end_of_draw_q, triangle_count_q, vertex_count_q, length_q, block_address[34:0]};
  assign record_bursts = bursts_q;
  assign write_start = record_valid && record_ready;

  // Sequence each block. It takes the configuration, checks the limit, and
  // then writes or holds until the next copy arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (block_info_valid) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          state <= SUM;
        end
        SUM: begin
          state <= COMPARE;
        end
        COMPARE: begin
          state <= LAUNCH;
        end
        LAUNCH: begin
          if (!fits) begin
            state <= HOLD;
          end else if (record_ready) begin
            state <= WRITE;
          end
        end
        HOLD: begin
          if (fresh_copy) begin
            state <= TAKE;
          end
        end
        default: begin
          if (address_remaining == 8'd0 && beat_remaining == 8'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      length_q <= block_info_length;
      vertex_count_q <= block_info_vertex_count;
      triangle_count_q <= block_info_triangle_count;
      end_of_draw_q <= block_info_end_of_draw;
      dropped_q <= block_info_dropped;
      overflow_q <= 1'b0;
    end else if (state == LAUNCH && !fits) begin
      overflow_q <= 1'b1;
    end
  end

  // Track restarts and fresh copies
  always_ff @(posedge clk) begin
    if (!rst_n || state == TAKE) begin
      restart_pending <= 1'b0;
      fresh_copy <= 1'b0;
    end else begin
      if (config_restart) begin
        restart_pending <= 1'b1;
      end
      if (config_arrived) begin
        fresh_copy <= 1'b1;
      end
    end
  end

  // Place the block and find its last beat and burst count
  always_ff @(posedge clk) begin
    if (state == TAKE) begin
      block_address <= restart_now ? {1'b0, config_base} : next_address;
      limit_q <= config_limit;
    end
    if (state == SUM) begin
      last_address <= block_address + {28'd0, length_q} - 36'd1;
      bursts_q <= 4'(({4'd0, block_address[3:0]} + length_q - 8'd1) >> 4) + 4'd1;
    end
    if (state == COMPARE) begin
      fits <= last_address <= {1'b0, limit_q};
    end
  end

  // The first copy after a core reset arrives as a restart, so every block
  // takes a restart before it first reads the write address
  always_ff @(posedge clk) begin
    if (state == TAKE && restart_now) begin
      next_address <= {1'b0, config_base};
    end else if (write_start) begin
      next_address <= last_address + 36'd1;
    end
  end

  // Issue the address bursts, each ending at the next 512-byte boundary or at
  // the end of the block, so every burst after the first starts on a boundary
  assign burst_beats = (address_remaining < 8'(5'd16 - {1'b0, burst_address[3:0]})) ? address_remaining[4:0] : 5'd16 - {1'b0, burst_address[3:0]};
  // Load a burst only into an empty address register. axi_awready then clears
  // the valid bit alone and stays out of the address adders, at the cost of one
  // idle cycle between bursts of up to 16 beats.
  assign address_issue = state == WRITE && address_remaining != 8'd0;
  assign aw_load = !awvalid_q && address_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
    end else if (aw_load) begin
      awvalid_q <= 1'b1;
    end else if (axi_awready) begin
      awvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_remaining <= '0;
    end else if (write_start) begin
      address_remaining <= length_q;
    end else if (aw_load) begin
      address_remaining <= address_remaining - 8'(burst_beats);
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      burst_address <= block_address[34:0];
    end else if (aw_load) begin
      burst_address <= {burst_address[34:4] + 31'd1, 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaddr_q <= '0;
      awlen_q <= '0;
    end else if (aw_load) begin
      awaddr_q <= burst_address;
      awlen_q <= 4'(burst_beats - 5'd1);
    end
  end

  // Pass the beats to the write data register as the fabric takes them
  assign w_enable = !wvalid_q || axi_wready;
  assign block_beat_ready = state == WRITE && beat_remaining != 8'd0 && w_enable;
  assign beat_take = block_beat_ready && block_beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q <= 1'b0;
      beat_remaining <= '0;
    end else begin
      if (w_enable) begin
        wvalid_q <= beat_take;
      end
      if (write_start) begin
        beat_remaining <= length_q;
      end else if (beat_take) begin
        beat_remaining <= beat_remaining - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      beat_address <= block_address[3:0];
    end else if (beat_take) begin
      beat_address <= beat_address + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wlast_q <= 1'b0;
    end else if (beat_take) begin
      wlast_q <= beat_address == 4'd15 || beat_remaining == 8'd1;
    end
  end

  pbc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_take),
    .scan_enable (scan_en),
    .reset_active(!rst_n),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wdata_q <= block_beat_data;
  end

  // Drive the ports, with the valids forced low by reset
  assign axi_awaddr = {awaddr_q, 5'd0};
  assign axi_awlen = {4'd0, awlen_q};
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awvalid = awvalid_q && rst_n;
  assign axi_wdata = wdata_q;
  assign axi_wstrb = '1;
  assign axi_wlast = wlast_q;
  assign axi_wvalid = wvalid_q && rst_n;

  assign writer_held = state == HOLD;
  assign writer_idle = state == IDLE && !awvalid_q && !wvalid_q;

endmodule
