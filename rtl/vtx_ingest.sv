// Vertex ingest
module vtx_ingest
  import pbc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Vertex stream
  input  logic [255:0]               vtx_data,
  input  logic                       vtx_last,
  input  logic                       vtx_valid,
  output logic                       vtx_ready,

  // Configuration copy
  input  logic                       config_valid,
  input  logic [7:0]                 config_vertex_limit,
  input  logic [8:0]                 config_triangle_limit,
  input  logic [COMPONENTS*5-1:0]    config_widths,
  input  logic [4:0]                 config_normal_width,

  // Beat to the stage buffer and range tracker
  output logic                       beat_valid,
  output logic [1:0]                 beat,
  output logic                       beat_half,
  output logic [6:0]                 beat_slot,
  output logic                       beat_first_vertex,
  output logic [255:0]               beat_data,

  // Dedupe
  output logic                       lookup_valid,
  output logic [31:0]                lookup_index,
  input  logic                       decision_valid,
  input  logic [6:0]                 decision_slot,
  input  logic [7:0]                 slot_count,
  input  logic [7:0]                 next_slot_count,
  output logic                       block_close,

  // Triangle to the index store
  output logic                       index_write_valid,
  output logic                       index_write_half,
  output logic [7:0]                 index_write_triangle,
  output logic [20:0]                index_write_vertices,

  // Close handoff
  output logic                       close_valid,
  input  logic                       close_ready,
  output logic                       close_half,
  output logic [7:0]                 close_vertex_count,
  output logic [8:0]                 close_triangle_count,
  output logic                       close_end_of_draw,
  output logic                       close_dropped,
  output logic [COMPONENTS*5-1:0]    close_widths,
  output logic [4:0]                 close_normal_width,
  input  logic                       half_release,
  input  logic                       half_release_id,

  // Status
  output logic                       ingest_idle
);

  typedef enum logic [1:0] {
    FILL,
    CHECK,
    CLOSED
  } ingest_state_t;

  // Replace NaN, infinities, subnormals and negative zero
  function automatic logic [31:0] replace_special(input logic [31:0] value);
    logic exponent_ones;
    logic exponent_zero;
    logic mantissa_zero;
    exponent_ones = &value[30:23];
    exponent_zero = ~|value[30:23];
    mantissa_zero = ~|value[22:0];
    if (exponent_zero || (exponent_ones && !mantissa_zero)) begin
      replace_special = 32'd0;
    end else if (exponent_ones) begin
      replace_special = {value[31], 31'h7F7F_FFFF};
    end else begin
      replace_special = value;
    end
  endfunction

  ingest_state_t state;
  ingest_state_t state_next;

  logic        ready_q;
  logic        accept;
  logic        check;
  logic        may_close_q;

  // Accept-side counters
  logic [1:0]  accept_beat;
  logic [1:0]  accept_position;
  logic [8:0]  accept_triangles;
  logic [2:0]  outstanding;
  logic        block_open;
  logic        first_vertex;

  // Block parameters
  logic        parameter_clk;
  logic [7:0]  vertex_limit_less3;
  logic [8:0]  triangle_limit;

  // Beat register
  logic         beat_clk;
  logic [255:0] replaced_data;
  logic [6:0]   vertex_slot_q;

  // Decision-side state
  logic [1:0]  decision_position;
  logic [6:0]  first_slot;
  logic [6:0]  second_slot;
  logic [8:0]  triangle_count;

  // Close state
  logic        check_last;
  logic        check_position2;
  logic        settled;
  logic        limit_reached;
  logic        evaluate;
  logic        close_now;
  logic        fill_half;
  logic [1:0]  half_busy;
  logic        restart;

  assign vtx_ready = ready_q && rst_n;
  assign accept = vtx_valid && vtx_ready;

  // Flag the last beat of a triangle that may close the block
  assign check = accept && accept_beat == 2'd2 && (vtx_last || (accept_position == 2'd2 && may_close_q));

  // Bound the block's unique count and triangle count one cycle ahead. The
  // bound counts every looked-up vertex still undecided as new, so it never
  // falls short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      may_close_q <= 1'b0;
    end else begin
      may_close_q <= (accept_triangles + 9'd1 >= triangle_limit) || (slot_count + 8'(outstanding) > vertex_limit_less3);
    end
  end

  // Sequence the block. The limits are compared a cycle after the last
  // decision has settled, which keeps the compare out of the close fanout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= state == CHECK && !beat_valid && outstanding == 3'd0;
    end
    limit_reached <= triangle_count >= triangle_limit || slot_count > vertex_limit_less3;
  end

  assign evaluate = state == CHECK && settled;
  assign close_now = check_last || limit_reached;
  assign restart = (!close_valid || close_ready) && !half_busy[fill_half];

  always_comb begin
    state_next = state;
    case (state)
      FILL: begin
        if (check) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (evaluate) begin
          if (close_now) begin
            state_next = CLOSED;
          end else begin
            state_next = FILL;
          end
        end
      end
      default: begin
        if (restart) begin
          state_next = FILL;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FILL;
      ready_q <= 1'b0;
    end else begin
      state <= state_next;
      ready_q <= config_valid && state_next == FILL;
    end
  end

  assign block_close = evaluate && close_now;

  // Count beats, vertices and triangles as they are accepted
  always_ff @(posedge clk) begin
    if (!rst_n || block_close) begin
      accept_beat <= '0;
      accept_position <= '0;
      accept_triangles <= '0;
      block_open <= 1'b0;
      first_vertex <= 1'b1;
    end else if (accept) begin
      block_open <= 1'b1;
      if (accept_beat == 2'd2) begin
        accept_beat <= '0;
        first_vertex <= 1'b0;
        if (accept_position == 2'd2) begin
          accept_position <= '0;
          accept_triangles <= accept_triangles + 9'd1;
        end else begin
          accept_position <= accept_position + 2'd1;
        end
      end else begin
        accept_beat <= accept_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      check_last <= vtx_last;
      check_position2 <= accept_position == 2'd2;
    end
  end

  // Count lookups not yet decided
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(accept && accept_beat == 2'd0) - 3'(decision_valid);
    end
  end

  // Clamp the configuration copy
  logic [7:0]                 clamped_vertex_limit;
  logic [8:0]                 clamped_triangle_limit;
  logic [COMPONENTS*5-1:0]    clamped_widths;
  logic [4:0]                 clamped_normal_width;

  always_comb begin
    if (config_vertex_limit < 8'd3) begin
      clamped_vertex_limit = 8'd3;
    end else if (config_vertex_limit > 8'd128) begin
      clamped_vertex_limit = 8'd128;
    end else begin
      clamped_vertex_limit = config_vertex_limit;
    end
    if (config_triangle_limit == 9'd0) begin
      clamped_triangle_limit = 9'd1;
    end else if (config_triangle_limit > 9'd256) begin
      clamped_triangle_limit = 9'd256;
    end else begin
      clamped_triangle_limit = config_triangle_limit;
    end
    for (int c = 0; c < COMPONENTS; c++) begin
      if (config_widths[5*c +: 5] > 5'd16) begin
        clamped_widths[5*c +: 5] = 5'd16;
      end else begin
        clamped_widths[5*c +: 5] = config_widths[5*c +: 5];
      end
    end
    if (config_normal_width < 5'd4) begin
      clamped_normal_width = 5'd4;
    end else if (config_normal_width > 5'd16) begin
      clamped_normal_width = 5'd16;
    end else begin
      clamped_normal_width = config_normal_width;
    end
  end

  // Take the block's parameters with its first beat
  pbc_clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (accept && !block_open),
    .scan_enable (scan_en),
    .reset_active(!rst_n),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    if (!rst_n) begin
      vertex_limit_less3 <= '0;
      triangle_limit <= '0;
    end else begin
      vertex_limit_less3 <= clamped_vertex_limit - 8'd3;
      triangle_limit <= clamped_triangle_limit;
    end
  end

  always_ff @(posedge parameter_clk) begin
    close_widths <= clamped_widths;
    close_normal_width <= clamped_normal_width;
  end

  // Register the beat with special values replaced. Word 0 of the first beat
  // is the index and passes unchanged.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      replaced_data[32*lane +: 32] = replace_special(vtx_data[32*lane +: 32]);
    end
    if (accept_beat == 2'd0) begin
      replaced_data[31:0] = vtx_data[31:0];
    end
  end

  pbc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .scan_enable (scan_en),
    .reset_active(!rst_n),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= replaced_data;
    beat <= accept_beat;
    beat_first_vertex <= first_vertex;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // Write every beat at the block's next free slot
  assign beat_half = fill_half;
  assign beat_slot = beat == 2'd0 ? next_slot_count[6:0] : vertex_slot_q;
  assign lookup_valid = beat_valid && beat == 2'd0;
  assign lookup_index = beat_data[31:0];

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      vertex_slot_q <= next_slot_count[6:0];
    end
  end

  // Collect each triangle's slots in decision order
  assign index_write_valid = decision_valid && decision_position == 2'd2;
  assign index_write_half = fill_half;
  assign index_write_triangle = triangle_count[7:0];
  assign index_write_vertices = {decision_slot, second_slot, first_slot};

  always_ff @(posedge clk) begin
    if (!rst_n || block_close) begin
      decision_position <= '0;
      triangle_count <= '0;
    end else if (decision_valid) begin
      if (decision_position == 2'd2) begin
        decision_position <= '0;
        triangle_count <= triangle_count + 9'd1;
      end else begin
        decision_position <= decision_position + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid && decision_position == 2'd0) begin
      first_slot <= decision_slot;
    end
    if (decision_valid && decision_position == 2'd1) begin
      second_slot <= decision_slot;
    end
  end

  // Hand the closed block over and switch halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      fill_half <= 1'b0;
      half_busy <= '0;
    end else begin
      if (block_close) begin
        close_valid <= 1'b1;
      end else if (close_ready) begin
        close_valid <= 1'b0;
      end
      if (block_close) begin
        fill_half <= !fill_half;
      end
      for (int h = 0; h < 2; h++) begin
        if (block_close && fill_half == 1'(h)) begin
          half_busy[h] <= 1'b1;
        end else if (half_release && half_release_id == 1'(h)) begin
          half_busy[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_close) begin
      close_half <= fill_half;
      close_vertex_count <= slot_count;
      close_triangle_count <= triangle_count;
      close_end_of_draw <= check_last;
      close_dropped <= check_last && !check_position2;
    end
  end

  assign ingest_idle = state == FILL && !block_open && !beat_valid && !close_valid && half_busy == 2'b00;

endmodule
