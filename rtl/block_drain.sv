// Block drain sequencer
module block_drain
  import pbc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Close handoff
  input  logic                      close_valid,
  output logic                      close_ready,
  input  logic                      close_half,
  input  logic [7:0]                close_vertex_count,
  input  logic [8:0]                close_triangle_count,
  input  logic                      close_end_of_draw,
  input  logic                      close_dropped,
  input  logic [COMPONENTS*5-1:0]   close_widths,
  input  logic [4:0]                close_normal_width,
  input  logic [COMPONENTS*32-1:0]  range_min,
  input  logic [COMPONENTS*32-1:0]  range_max,

  // Staged vertex reads
  output logic                      stage_read_en,
  output logic                      stage_read_half,
  output logic [6:0]                stage_read_slot,
  input  logic [767:0]              stage_read_data,
  output logic                      normal_read_en,
  output logic                      normal_read_half,
  output logic [6:0]                normal_read_slot,
  input  logic [95:0]               normal_read_data,

  // Index store reads
  output logic                      index_read_en,
  output logic                      index_read_half,
  output logic [6:0]                index_read_addr,
  input  logic [63:0]               index_read_data,

  // Half release
  output logic                      half_release,
  output logic                      half_release_id,

  // Block stream
  output logic                      block_info_valid,
  input  logic                      block_info_ready,
  output logic [7:0]                block_info_length,
  output logic [7:0]                block_info_vertex_count,
  output logic [8:0]                block_info_triangle_count,
  output logic                      block_info_end_of_draw,
  output logic                      block_info_dropped,
  output logic                      block_beat_valid,
  input  logic                      block_beat_ready,
  output logic [255:0]              block_beat_data,

  // Status
  output logic                      drain_idle
);

  // A vertex takes three phases. The stage read is issued in phase 1 and
  // its words sit in the read register from phase 0 to phase 2. The lanes
  // take words 1 to 8 in phase 0, 9 to 16 in phase 1, and 17 to 20 from
  // the tail register in phase 2, which is loaded in phase 1 so that the
  // next read may already return. Normals are read in phase 0, at least
  // ten cycles ahead of their vertex, so the beat-2 macro never sees two
  // reads in one cycle.

  localparam int NORMAL_DEPTH = 8;
  localparam int NORMAL_LEAD = 8;

  logic reset_active;

  assign reset_active = ~rst_n;

  logic       advance;
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (advance) begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // Track the blocks inside
  logic [1:0] blocks_inside;
  logic       take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_inside <= 2'd0;
    end else begin
      blocks_inside <= blocks_inside + {1'b0, take} - {1'b0, half_release};
    end
  end

  assign drain_idle = (blocks_inside == 2'd0);

  // Normal reads run ahead into the next closed block
  logic       taken;
  logic       normal_active;
  logic       normal_half;
  logic [7:0] normal_count;
  logic [7:0] normal_next;
  logic       normal_can;
  logic       normal_sent;
  logic [3:0] normals_issued;
  logic [3:0] normals_used;
  logic [3:0] normals_ready;
  logic [3:0] reads_issued;
  logic [NORMAL_LEAD-1:0] normal_line;
  logic       normal_take;

  assign take = close_valid && !taken && !normal_active;
  assign normal_read_en = normal_can && (phase == 2'd0) && advance;
  assign normal_read_half = normal_half;
  assign normal_read_slot = normal_next[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      normal_active <= 1'b0;
      normal_can <= 1'b0;
      normal_sent <= 1'b0;
      normals_issued <= 4'd0;
      normals_used <= 4'd0;
      normals_ready <= 4'd0;
      normal_line <= '0;
    end else begin
      normal_can <= normal_active && ((normals_issued - normals_used) != 4'(NORMAL_DEPTH));
      if (close_ready) begin
        taken <= 1'b0;
      end else if (take) begin
        taken <= 1'b1;
      end
      if (take) begin
        normal_active <= 1'b1;
      end else if (normal_read_en && (normal_next == normal_count - 8'd1)) begin
        normal_active <= 1'b0;
      end
      if (normal_read_en) begin
        normals_issued <= normals_issued + 4'd1;
      end
      if (normal_take) begin
        normals_used <= normals_used + 4'd1;
      end
      if (advance) begin
        normal_line <= {normal_line[NORMAL_LEAD-2:0], normal_read_en};
        if (normal_line[NORMAL_LEAD-1]) begin
          normals_ready <= normals_ready + 4'd1;
        end
        if (normal_read_en) begin
          normal_sent <= 1'b1;
        end else if (phase == 2'd2) begin
          normal_sent <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      normal_half <= close_half;
      normal_count <= close_vertex_count;
      normal_next <= 8'd0;
    end else if (normal_read_en) begin
      normal_next <= normal_next + 8'd1;
    end
  end

  // Accept a closed block once the lanes are free
  logic front_valid;
  logic issue_pending;
  logic buffer_valid;
  logic step_running;
  logic header_busy;
  logic accept;
  logic reading_done;
  logic params_ready;
  logic header_ready;

  // Accept moves with the lanes: the step unit first writes the lane chain
  // four advancing cycles later, after the last lane use of the block
  // before. The payload is taken at close_ready, after that block's last
  // use of the widths.
  assign accept = advance && close_valid && taken && !front_valid && !step_running && !header_busy
               && !issue_pending && !(buffer_valid && (phase == 2'd0));
  assign close_ready = reading_done;

  // Hold the block's payload
  logic                     payload_clk;
  logic                     front_half;
  logic [7:0]               front_count;
  logic [8:0]               front_triangles;
  logic                     front_end_of_draw;
  logic                     front_dropped;
  logic [COMPONENTS*5-1:0]  front_widths;
  logic [4:0]               front_normal_width;

  pbc_clock_gate u_payload_gate (
    .clk          (clk),
    .enable       (close_ready),
    .scan_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    front_half <= close_half;
    front_count <= close_vertex_count;
    front_triangles <= close_triangle_count;
    front_end_of_draw <= close_end_of_draw;
    front_dropped <= close_dropped;
    front_widths <= close_widths;
    front_normal_width <= close_normal_width;
  end

  // Step unit
  logic [COMPONENTS*8-1:0]  exponents;
  logic [COMPONENTS*26-1:0] bases;
  logic [COMPONENTS*6-1:0]  shifts;
  logic [COMPONENTS*5-1:0]  range_bits;
  logic                     header_shift;
  logic [127:0]             header_base;
  logic [COMPONENTS*9-1:0]  header_steps;

  step_unit u_step_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .start        (accept),
    .range_min    (range_min),
    .range_max    (range_max),
    .widths       (close_widths),
    .reading_done (reading_done),
    .params_ready (params_ready),
    .header_ready (header_ready),
    .exponents    (exponents),
    .bases        (bases),
    .shifts       (shifts),
    .range_bits   (range_bits),
    .header_shift (header_shift),
    .header_base  (header_base),
    .header_steps (header_steps)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_running <= 1'b0;
    end else if (accept) begin
      step_running <= 1'b1;
    end else if (reading_done) begin
      step_running <= 1'b0;
    end
  end

  // Find the record and block lengths
  logic [2:0]  info_stage;
  logic        info_clk;
  logic [8:0]  record_length;
  logic [15:0] record_bits;
  logic [4:0]  list_beats;
  logic [7:0]  block_length;
  logic        info_sent;

  pbc_clock_gate u_info_gate (
    .clk          (clk),
    .enable       (info_stage != 3'd0),
    .scan_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (info_clk)
  );

  logic [8:0]  width_sum;
  logic [6:0]  list_quarter;
  logic [14:0] list_product;
  logic [8:0]  list_numerator;

  always_comb begin
    width_sum = {3'd0, front_normal_width, 1'b0};
    for (int c = 0; c < COMPONENTS; c++) begin
      width_sum = width_sum + {4'd0, front_widths[5*c +: 5]};
    end
  end

  // Divide by twelve as a multiply by 171/512 of a quarter
  assign list_numerator = front_triangles + 9'd11;
  assign list_quarter = list_numerator[8:2];
  assign list_product = list_quarter * 8'd171;

  always_ff @(posedge info_clk) begin
    if (info_stage[0]) begin
      record_length <= width_sum;
      list_beats <= list_product[13:9];
    end
    if (info_stage[1]) begin
      record_bits <= front_count * record_length;
    end
    if (info_stage[2]) begin
      block_length <= 8'd4 + 8'(({1'b0, record_bits} + 17'd255) >> 8) + {3'd0, list_beats};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_stage <= 3'd0;
      block_info_valid <= 1'b0;
      info_sent <= 1'b0;
    end else begin
      info_stage <= {info_stage[1:0], close_ready};
      if (close_ready) begin
        info_sent <= 1'b0;
      end else if (block_info_valid && block_info_ready) begin
        info_sent <= 1'b1;
      end
      if (info_stage[2]) begin
        block_info_valid <= 1'b1;
      end else if (block_info_ready) begin
        block_info_valid <= 1'b0;
      end
    end
  end

  assign block_info_length = block_length;
  assign block_info_vertex_count = front_count;
  assign block_info_triangle_count = front_triangles;
  assign block_info_end_of_draw = front_end_of_draw;
  assign block_info_dropped = front_dropped;

  // Header bits 1023 to 640
  logic [383:0] header_tail;

  assign header_tail = {63'd0, block_length, record_length, front_dropped, front_end_of_draw,
                        front_normal_width, front_triangles, front_count, front_widths, header_steps};

  // Start the header once the packer is free
  logic header_go;
  logic block_ready;
  logic block_start;

  assign block_start = block_ready && front_valid && !header_go && header_ready && info_sent;

  // Issue stage reads
  logic       read_can;
  logic [7:0] read_next;
  logic       issue_last;
  logic       buffer_last;

  assign stage_read_en = read_can && (phase == 2'd1) && advance;
  assign stage_read_half = front_half;
  assign stage_read_slot = read_next[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      header_go <= 1'b0;
      read_can <= 1'b0;
      reads_issued <= 4'd0;
      issue_pending <= 1'b0;
      issue_last <= 1'b0;
      buffer_valid <= 1'b0;
      buffer_last <= 1'b0;
    end else begin
      if (advance) begin
        read_can <= front_valid && params_ready && header_go && (normals_ready != reads_issued);
      end
      if (accept) begin
        front_valid <= 1'b1;
        header_go <= 1'b0;
      end else begin
        if (block_start) begin
          header_go <= 1'b1;
        end
        if (stage_read_en && (read_next == front_count - 8'd1)) begin
          front_valid <= 1'b0;
        end
      end
      if (stage_read_en) begin
        reads_issued <= reads_issued + 4'd1;
        issue_pending <= 1'b1;
        issue_last <= (read_next == front_count - 8'd1);
      end else if (advance && (phase == 2'd2)) begin
        issue_pending <= 1'b0;
      end
      if (advance && (phase == 2'd2)) begin
        buffer_valid <= issue_pending;
        buffer_last <= issue_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_next <= 8'd0;
    end else if (stage_read_en) begin
      read_next <= read_next + 8'd1;
    end
  end

  // Keep words 17 to 20 for phase 2
  logic           tail_clk;
  logic [127:0]   tail;

  pbc_clock_gate u_tail_gate (
    .clk          (clk),
    .enable       (advance && (phase == 2'd1) && buffer_valid),
    .scan_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= stage_read_data[32*17 +: 128];
  end

  // Lane tokens
  logic [4:1] token_valid;
  logic [4:1] token_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 4'd0;
      token_last <= 4'd0;
    end else if (advance) begin
      token_valid <= {token_valid[3:1], buffer_valid};
      token_last <= {token_last[3:1], buffer_valid && buffer_last && (phase == 2'd2)};
    end
  end

  assign normal_take = advance && (phase == 2'd1) && token_valid[2];

  // Feed the lanes: component 8k+j in phase k
  logic [7:0][31:0] lane_word;
  logic [7:0][7:0]  lane_exponent;
  logic [7:0][25:0] lane_base;
  logic [7:0][5:0]  lane_shift;
  logic [7:0][4:0]  lane_range_bits;
  logic [7:0][4:0]  lane_width;
  logic [1:0]       base_phase;

  assign base_phase = (phase == 2'd2) ? 2'd0 : phase + 2'd1;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      int c_now;
      int c_base;
      c_now = 8 * phase + j;
      c_base = 8 * base_phase + j;
      lane_word[j] = 32'd0;
      lane_exponent[j] = 8'd0;
      lane_base[j] = 26'd0;
      lane_shift[j] = 6'd0;
      lane_range_bits[j] = 5'd0;
      lane_width[j] = 5'd0;
      case (phase)
        2'd0: lane_word[j] = stage_read_data[32*(1+j) +: 32];
        2'd1: lane_word[j] = stage_read_data[32*(9+j) +: 32];
        default: lane_word[j] = (j < 4) ? tail[32*(j%4) +: 32] : 32'd0;
      endcase
      for (int c = 0; c < COMPONENTS; c++) begin
        if (c == c_now) begin
          lane_exponent[j] = exponents[8*c +: 8];
          lane_shift[j] = shifts[6*c +: 6];
          lane_range_bits[j] = range_bits[5*c +: 5];
          lane_width[j] = front_widths[5*c +: 5];
        end
        if (c == c_base) begin
          lane_base[j] = bases[26*c +: 26];
        end
      end
    end
  end

  // Lanes
  logic [7:0][15:0] lane_field;
  logic [7:0][4:0]  lane_field_width;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    quant_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .advance     (advance),
      .word        (lane_word[j]),
      .exponent    (lane_exponent[j]),
      .base        (lane_base[j]),
      .shift       (lane_shift[j]),
      .range_bits  (lane_range_bits[j]),
      .width       (lane_width[j]),
      .field       (lane_field[j]),
      .field_width (lane_field_width[j])
    );
  end

  // Octahedral unit
  logic [15:0] coord_x;
  logic [15:0] coord_y;

  oct_encode u_oct_encode (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .normal_valid (normal_sent && (phase == 2'd2)),
    .normal       (normal_read_data),
    .take         (normal_take),
    .normal_width (front_normal_width),
    .coord_x      (coord_x),
    .coord_y      (coord_y)
  );

  // Fields for the packer; the coordinates join phase 2 in slots 4 and 5
  logic [8*16-1:0] field_data;
  logic [8*5-1:0]  field_width;

  always_comb begin
    field_data = lane_field;
    field_width = lane_field_width;
    if (phase == 2'd0) begin
      field_data[16*4 +: 16] = coord_x;
      field_data[16*5 +: 16] = coord_y;
      field_width[5*4 +: 5] = front_normal_width;
      field_width[5*5 +: 5] = front_normal_width;
    end
  end

  packer u_packer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .advance              (advance),
    .block_ready          (block_ready),
    .header_busy          (header_busy),
    .block_start          (block_start),
    .block_half           (front_half),
    .block_triangle_count (front_triangles),
    .block_list_beats     (list_beats),
    .header_base          (header_base),
    .header_tail          (header_tail),
    .header_shift         (header_shift),
    .field_valid          (token_valid[4]),
    .field_last           (token_last[4]),
    .field_data           (field_data),
    .field_width          (field_width),
    .index_read_en        (index_read_en),
    .index_read_half      (index_read_half),
    .index_read_addr      (index_read_addr),
    .index_read_data      (index_read_data),
    .block_beat_valid     (block_beat_valid),
    .block_beat_ready     (block_beat_ready),
    .block_beat_data      (block_beat_data),
    .half_release         (half_release),
    .half_release_id      (half_release_id)
  );

endmodule
