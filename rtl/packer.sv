// Record packer
module packer
  import pbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic                 advance,

  // Block start
  output logic                 block_ready,
  output logic                 header_busy,
  input  logic                 block_start,
  input  logic                 block_half,
  input  logic [8:0]           block_triangle_count,
  input  logic [4:0]           block_list_beats,
  input  logic [127:0]         header_base,
  input  logic [383:0]         header_tail,
  output logic                 header_shift,

  // Record fields
  input  logic                 field_valid,
  input  logic                 field_last,
  input  logic [8*16-1:0]      field_data,
  input  logic [8*5-1:0]       field_width,

  // Index store
  output logic                 index_read_en,
  output logic                 index_read_half,
  output logic [6:0]           index_read_addr,
  input  logic [63:0]          index_read_data,

  // Block stream
  output logic                 block_beat_valid,
  input  logic                 block_beat_ready,
  output logic [255:0]         block_beat_data,
  output logic                 half_release,
  output logic                 half_release_id
);

  // Every stage from the field tree to the output queue moves only when
  // advance is high. Advance falls one cycle after the two-entry queue
  // fills, so the whole drain stops together and nothing is lost.

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_HEADER = 3'd1;
  localparam logic [2:0] STATE_RECORDS = 3'd2;
  localparam logic [2:0] STATE_FLUSH = 3'd3;
  localparam logic [2:0] STATE_INDEX = 3'd4;

  localparam int BANKS = 4;

  logic reset_active;

  assign reset_active = ~rst_n;

  logic freeze;

  assign advance = ~freeze;

  // Block state
  logic [2:0] state;
  logic [2:0] header_count;
  logic       half;
  logic [8:0] triangles;
  logic [7:0] word_count;
  logic [4:0] beat_count;
  logic       no_triangles;

  assign block_ready = (state == STATE_IDLE);
  assign header_busy = (state == STATE_HEADER);
  assign header_shift = (state == STATE_HEADER) && advance && (header_count < 3'd4);
  assign no_triangles = (triangles == 9'd0);

  // Tree stage 1: pairs of fields
  logic [7:0][15:0] field;
  logic [7:0][4:0]  width;

  assign field = field_data;
  assign width = field_width;

  logic tree_clk;
  logic tree1_valid;
  logic tree1_last;
  logic tree2_valid;
  logic tree2_last;
  logic tree3_valid;
  logic tree3_last;

  pbc_clock_gate u_tree_gate (
    .clk          (clk),
    .enable       (advance && (field_valid || tree1_valid || tree2_valid)),
    .scan_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (tree_clk)
  );

  logic [3:0][31:0] tree1_data;
  logic [3:0][5:0]  tree1_length;

  always_ff @(posedge tree_clk) begin
    for (int i = 0; i < 4; i++) begin
      tree1_data[i] <= {16'd0, field[2*i]} | ({16'd0, field[2*i+1]} << width[2*i]);
      tree1_length[i] <= {1'b0, width[2*i]} + {1'b0, width[2*i+1]};
    end
  end

  // Tree stage 2: quarters
  logic [1:0][63:0] tree2_data;
  logic [1:0][6:0]  tree2_length;

  always_ff @(posedge tree_clk) begin
    for (int i = 0; i < 2; i++) begin
      tree2_data[i] <= {32'd0, tree1_data[2*i]} | ({32'd0, tree1_data[2*i+1]} << tree1_length[2*i]);
      tree2_length[i] <= {1'b0, tree1_length[2*i]} + {1'b0, tree1_length[2*i+1]};
    end
  end

  // Tree stage 3: chunk of one cycle
  logic [127:0] tree3_data;
  logic [7:0]   tree3_length;

  always_ff @(posedge tree_clk) begin
    tree3_data <= {64'd0, tree2_data[0]} | ({64'd0, tree2_data[1]} << tree2_length[0]);
    tree3_length <= {1'b0, tree2_length[0]} + {1'b0, tree2_length[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree1_valid <= 1'b0;
      tree1_last <= 1'b0;
      tree2_valid <= 1'b0;
      tree2_last <= 1'b0;
      tree3_valid <= 1'b0;
      tree3_last <= 1'b0;
    end else if (advance) begin
      tree1_valid <= field_valid;
      tree1_last <= field_valid && field_last;
      tree2_valid <= tree1_valid;
      tree2_last <= tree1_last;
      tree3_valid <= tree2_valid;
      tree3_last <= tree2_last;
    end
  end

  // Select the chunk: header, records or the closing flush
  logic [127:0] header_chunk;
  logic [127:0] chunk;
  logic [7:0]   chunk_length;
  logic         chunk_valid;
  logic         chunk_flush;

  always_comb begin
    case (header_count)
      3'd5: header_chunk = header_tail[127:0];
      3'd6: header_chunk = header_tail[255:128];
      3'd7: header_chunk = header_tail[383:256];
      default: header_chunk = header_base;
    endcase
    chunk_valid = tree3_valid;
    chunk_flush = 1'b0;
    chunk = tree3_data;
    chunk_length = tree3_length;
    if (state == STATE_HEADER) begin
      chunk_valid = 1'b1;
      chunk = header_chunk;
      chunk_length = 8'd128;
    end else if (state == STATE_FLUSH) begin
      chunk_valid = 1'b1;
      chunk_flush = 1'b1;
      chunk = 128'd0;
      chunk_length = 8'd0;
    end
  end

  // Rotate stage 1: bit offset within sixteen
  logic [7:0] position;
  logic [8:0] position_sum;

  assign position_sum = {1'b0, position} + {1'b0, chunk_length};

  logic         rotate_clk;
  logic         rotate_valid;
  logic         rotate_push;
  logic         rotate_wrap;
  logic         rotate_flush;
  logic         rotate_final;
  logic [7:0]   rotate_position;
  logic [142:0] rotate_data;

  pbc_clock_gate u_rotate_gate (
    .clk          (clk),
    .enable       (advance && chunk_valid),
    .scan_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate_data <= {15'd0, chunk} << position[3:0];
    rotate_position <= position;
    rotate_wrap <= position_sum[8];
    rotate_flush <= chunk_flush;
  end

  // A records-only block ends on its last record beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 8'd0;
      rotate_valid <= 1'b0;
      rotate_push <= 1'b0;
      rotate_final <= 1'b0;
    end else if (advance) begin
      rotate_valid <= chunk_valid;
      rotate_push <= chunk_valid && (position_sum[8] || (chunk_flush && (position != 8'd0)));
      rotate_final <= chunk_valid && no_triangles && (chunk_flush || (tree3_last && (position_sum[7:0] == 8'd0)));
      if (chunk_valid) begin
        position <= chunk_flush ? 8'd0 : position_sum[7:0];
      end
    end
  end

  // Rotate stage 2: sixteen-bit offset, then accumulate
  logic [255:0] rotated;
  logic [255:0] upper;
  logic [255:0] accumulator;
  logic [255:0] filled_beat;

  always_comb begin
    logic [255:0] level;
    level = {113'd0, rotate_data};
    for (int k = 0; k < 4; k++) begin
      if (rotate_position[4+k]) begin
        level = (level << (16 << k)) | (level >> (256 - (16 << k)));
      end
    end
    rotated = level;
    for (int b = 0; b < 256; b++) begin
      upper[b] = (b >= rotate_position);
    end
  end

  // The accumulator counts as empty at position zero, so neither a flush
  // nor a reset has to clear it
  logic [255:0] kept;

  assign kept = accumulator & {256{rotate_position != 8'd0}};
  assign filled_beat = kept | (rotated & upper);

  logic accumulator_clk;

  pbc_clock_gate u_accumulator_gate (
    .clk          (clk),
    .enable       (advance && rotate_valid && !rotate_flush),
    .scan_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (rotate_wrap) begin
      accumulator <= rotated & ~upper;
    end else begin
      accumulator <= kept | rotated;
    end
  end

  // Read index words
  logic [7:0] read_word;
  logic [2:0] read_slot;
  logic [1:0] read_bank;
  logic       read_next;
  logic [BANKS-1:0] bank_full;

  assign read_next = (state != STATE_IDLE) && (read_word != word_count) && !bank_full[read_bank];

  logic       request_final;
  logic [2:0] request_slot;
  logic [1:0] request_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_read_en <= 1'b0;
    end else begin
      index_read_en <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      index_read_addr <= read_word[6:0];
      request_final <= (read_word == word_count - 8'd1);
      request_slot <= read_slot;
      request_bank <= read_bank;
    end
  end

  assign index_read_half = half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= 8'd0;
      read_slot <= 3'd0;
      read_bank <= 2'd0;
    end else if (block_start) begin
      read_word <= 8'd0;
      read_slot <= 3'd0;
      read_bank <= 2'd0;
    end else if (read_next) begin
      read_word <= read_word + 8'd1;
      if (read_slot == 3'd5) begin
        read_slot <= 3'd0;
        read_bank <= read_bank + 2'd1;
      end else begin
        read_slot <= read_slot + 3'd1;
      end
    end
  end

  // Capture the macro output; no read leaves zeros for the fill
  logic        returning;
  logic        returning_final;
  logic [2:0]  returning_slot;
  logic [1:0]  returning_bank;
  logic        capture_valid;
  logic        capture_final;
  logic [2:0]  capture_slot;
  logic [1:0]  capture_bank;
  logic [41:0] capture_data;
  logic        fill_valid;
  logic [2:0]  fill_slot;
  logic [1:0]  fill_bank;

  always_ff @(posedge clk) begin
    returning_slot <= request_slot;
    returning_bank <= request_bank;
    capture_data <= index_read_data[41:0] & {42{returning}};
    capture_slot <= returning_slot;
    capture_bank <= returning_bank;
    fill_slot <= capture_slot;
    fill_bank <= capture_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning <= 1'b0;
      returning_final <= 1'b0;
      capture_valid <= 1'b0;
      capture_final <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      returning <= index_read_en;
      returning_final <= index_read_en && request_final;
      capture_valid <= returning;
      capture_final <= returning_final;
      fill_valid <= capture_valid && capture_final && (capture_slot != 3'd5);
    end
  end

  // An odd count leaves the upper triangle of the last word empty
  logic [41:0] slot_data;

  assign slot_data = {capture_data[41:21] & {21{!(capture_final && triangles[0])}}, capture_data[20:0]};

  // Assemble list beats
  wire  [BANKS*252-1:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar s = 0; s < 6; s++) begin : g_slot
      logic        slot_clk;
      logic        slot_write;
      logic [41:0] slot;

      assign slot_write = (capture_valid && (capture_bank == b) && (capture_slot == s))
                       || (fill_valid && (fill_bank == b) && (fill_slot < s));

      pbc_clock_gate u_slot_gate (
        .clk          (clk),
        .enable       (slot_write),
        .scan_enable  (scan_en),
        .reset_active (reset_active),
        .gated_clk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot <= slot_data;
      end

      assign bank_data[252*b+42*s +: 42] = slot;
    end
  end

  // Push list beats after the records
  logic [1:0] push_bank;
  logic [4:0] pushed_beats;
  logic       list_select;
  logic       index_push;
  logic       index_final;
  logic       head_full;

  // List beats follow the flush, which leaves the rotate stage one
  // advancing cycle into the index phase
  assign index_push = list_select && advance && head_full;
  assign index_final = (pushed_beats + 5'd1 == beat_count);

  // Register the head bank's state so the push decision stays short
  logic [BANKS-1:0] bank_full_next;
  logic [1:0]       push_bank_next;

  always_comb begin
    push_bank_next = (state == STATE_IDLE) ? 2'd0 : push_bank + {1'b0, index_push};
    for (int b = 0; b < BANKS; b++) begin
      bank_full_next[b] = bank_full[b];
      if (block_start) begin
        bank_full_next[b] = 1'b0;
      end else if (capture_valid && (capture_bank == b) && (capture_slot == 3'd5)) begin
        bank_full_next[b] = 1'b1;
      end else if (fill_valid && (fill_bank == b)) begin
        bank_full_next[b] = 1'b1;
      end else if (index_push && (push_bank == b)) begin
        bank_full_next[b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= '0;
      head_full <= 1'b0;
      push_bank <= 2'd0;
    end else begin
      bank_full <= bank_full_next;
      head_full <= bank_full_next[push_bank_next];
      push_bank <= push_bank_next;
    end
  end

  // Sequence the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      header_count <= 3'd0;
      pushed_beats <= 5'd0;
      list_select <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (block_start) begin
            state <= STATE_HEADER;
            header_count <= 3'd0;
            pushed_beats <= 5'd0;
          end
        end
        STATE_HEADER: begin
          if (advance) begin
            header_count <= header_count + 3'd1;
            if (header_count == 3'd7) begin
              state <= STATE_RECORDS;
            end
          end
        end
        STATE_RECORDS: begin
          if (advance && tree3_valid && tree3_last) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (advance) begin
            state <= no_triangles ? STATE_IDLE : STATE_INDEX;
          end
        end
        default: begin
          if (advance) begin
            list_select <= 1'b1;
          end
          if (index_push) begin
            pushed_beats <= pushed_beats + 5'd1;
            if (index_final) begin
              state <= STATE_IDLE;
              list_select <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      half <= block_half;
      triangles <= block_triangle_count;
      word_count <= 8'((block_triangle_count + 9'd1) >> 1);
      beat_count <= block_list_beats;
    end
  end

  // Output queue
  logic         push;
  logic [255:0] push_data;
  logic         push_final;
  logic [1:0]   queue_count;
  logic         queue_pop;
  logic [1:0]   queue_next;
  logic         write_pointer;
  logic         read_pointer;
  wire  [511:0] queue_data;
  wire  [1:0]   queue_final;
  wire  [1:0]   queue_half;

  assign push = (advance && rotate_valid && rotate_push) || index_push;
  assign push_final = list_select ? index_final : rotate_final;
  assign push_data = list_select ? {4'd0, bank_data[252*push_bank +: 252]} : filled_beat;
  assign queue_pop = (queue_count != 2'd0) && block_beat_ready;
  assign queue_next = queue_count + {1'b0, push} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      freeze <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      half_release <= 1'b0;
      half_release_id <= 1'b0;
    end else begin
      queue_count <= queue_next;
      freeze <= (queue_next == 2'd2);
      half_release <= queue_pop && queue_final[read_pointer];
      half_release_id <= queue_half[read_pointer];
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (queue_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic         entry_clk;
    logic         entry_write;
    logic [255:0] entry_data;
    logic         entry_final;
    logic         entry_half;

    assign entry_write = push && (write_pointer == e);

    pbc_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (entry_write),
      .scan_enable  (scan_en),
      .reset_active (reset_active),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
      entry_final <= push_final;
      entry_half <= half;
    end

    assign queue_data[256*e +: 256] = entry_data;
    assign queue_final[e] = entry_final;
    assign queue_half[e] = entry_half;
  end

  assign block_beat_valid = (queue_count != 2'd0);
  assign block_beat_data = queue_data[256*read_pointer +: 256];

endmodule
