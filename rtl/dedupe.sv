// Dedupe table
module dedupe
  import pbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Lookup on the first beat of a vertex
  input  logic        lookup_valid,
  input  logic [31:0] lookup_index,

  // Decision three cycles after the lookup
  output logic        decision_valid,
  output logic [6:0]  decision_slot,
  output logic [7:0]  slot_count,
  output logic [7:0]  next_slot_count,

  // Block close
  input  logic        block_close
);

  localparam int SLOT_LSB = TAG_BITS;
  localparam int ENTRY_USED_BITS = TAG_BITS + SLOT_BITS;

  // Lookup pipeline
  logic                 stage1_valid;
  logic [TAG_BITS-1:0]  stage1_tag;
  logic [SET_BITS-1:0]  stage1_set;
  logic                 stage2_valid;
  logic [TAG_BITS-1:0]  stage2_tag;
  logic [SET_BITS-1:0]  stage2_set;
  logic                 stage3_valid;
  logic [TAG_BITS-1:0]  stage3_tag;
  logic [SET_BITS-1:0]  stage3_set;

  // Table state
  logic [WAYS-1:0]           way_valid [SETS];
  logic [1:0]                victim [SETS];
  logic [WAYS-1:0]           set_valid_q;
  logic [1:0]                set_victim_q;

  // Macro ports and registers
  logic [WAYS-1:0]                            ram_enable_q;
  logic [WAYS-1:0]                            ram_write_q;
  logic [SET_BITS-1:0]                        ram_address_q;
  logic [TAG_ENTRY_BITS-1:0]                  ram_data_q;
  wire  [TAG_ENTRY_BITS-1:0]                  ram_read_data [WAYS];
  logic [ENTRY_USED_BITS-1:0]                 read_q [WAYS];

  // Latest table write, kept for forwarding
  logic                       write_pending;
  logic                       forward_valid;
  logic [SET_BITS-1:0]        forward_set;
  logic [1:0]                 forward_way;
  logic [ENTRY_USED_BITS-1:0] forward_entry;

  // Decision
  logic [WAYS-1:0] match;
  logic            hit;
  logic [6:0]      hit_slot;
  logic            miss;
  logic            set_full;
  logic [1:0]      fill_way;
  logic [1:0]      miss_way;

  // Advance the lookup pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tag <= lookup_index[31:SET_BITS];
    stage1_set <= lookup_index[SET_BITS-1:0];
    stage2_tag <= stage1_tag;
    stage2_set <= stage1_set;
    stage3_tag <= stage2_tag;
    stage3_set <= stage2_set;
  end

  // Select the set's valid bits and victim pointer
  always_ff @(posedge clk) begin
    set_valid_q <= way_valid[stage2_set];
    set_victim_q <= victim[stage2_set];
  end

  // Drive the macros. A lookup reads every way and takes the port first, so a
  // pending write waits a cycle and is forwarded to the next decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable_q <= '0;
      ram_write_q <= '0;
    end else if (lookup_valid) begin
      ram_enable_q <= '1;
      ram_write_q <= '0;
    end else if (write_pending) begin
      ram_enable_q <= 4'b0001 << forward_way;
      ram_write_q <= 4'b0001 << forward_way;
    end else begin
      ram_enable_q <= '0;
      ram_write_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      ram_address_q <= lookup_index[SET_BITS-1:0];
    end else begin
      ram_address_q <= forward_set;
    end
    ram_data_q <= {{(TAG_ENTRY_BITS-ENTRY_USED_BITS){1'b0}}, forward_entry};
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    pbc_tag_ram u_ram (
      .clk         (clk),
      .chip_enable (ram_enable_q[w]),
      .write_enable(ram_write_q[w]),
      .address     (ram_address_q),
      .write_data  (ram_data_q),
      .read_data   (ram_read_data[w])
    );
  end

  // Register the ways' outputs, with the latest write in place of its way
  // when the macro was read before that write
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (forward_valid && forward_set == stage2_set && forward_way == 2'(w)) begin
        read_q[w] <= forward_entry;
      end else begin
        read_q[w] <= ram_read_data[w][ENTRY_USED_BITS-1:0];
      end
    end
  end

  // Compare the tags
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      match[w] = set_valid_q[w] && read_q[w][TAG_BITS-1:0] == stage3_tag;
    end
  end

  always_comb begin
    hit_slot = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_slot = hit_slot | ({SLOT_BITS{match[w]}} & read_q[w][SLOT_LSB +: SLOT_BITS]);
    end
  end

  assign hit = |match;
  assign miss = stage3_valid && !hit;

  // Pick the first free way, else the victim
  assign set_full = &set_valid_q;

  always_comb begin
    if (!set_valid_q[0]) begin
      fill_way = 2'd0;
    end else if (!set_valid_q[1]) begin
      fill_way = 2'd1;
    end else if (!set_valid_q[2]) begin
      fill_way = 2'd2;
    end else begin
      fill_way = 2'd3;
    end
  end

  assign miss_way = set_full ? set_victim_q : fill_way;

  // Count the new slot at once, but mark the way valid a cycle later, which
  // is still before the next lookup selects its set
  logic                update_valid;
  logic [SET_BITS-1:0] update_set;
  logic [1:0]          update_way;
  logic                update_victim;
  logic [1:0]          update_victim_next;

  always_ff @(posedge clk) begin
    if (!rst_n || block_close) begin
      slot_count <= '0;
      update_valid <= 1'b0;
    end else begin
      if (miss) begin
        slot_count <= slot_count + 8'd1;
      end
      update_valid <= miss;
    end
  end

  always_ff @(posedge clk) begin
    update_set <= stage3_set;
    update_way <= miss_way;
    update_victim <= set_full;
    update_victim_next <= set_victim_q + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || block_close) begin
      for (int s = 0; s < SETS; s++) begin
        way_valid[s] <= '0;
        victim[s] <= '0;
      end
    end else if (update_valid) begin
      way_valid[update_set][update_way] <= 1'b1;
      if (update_victim) begin
        victim[update_set] <= update_victim_next;
      end
    end
  end

  // Queue the table write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      forward_valid <= 1'b0;
    end else if (miss) begin
      write_pending <= 1'b1;
      forward_valid <= 1'b1;
    end else if (!lookup_valid) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      forward_set <= stage3_set;
      forward_way <= miss_way;
      forward_entry <= {slot_count[SLOT_BITS-1:0], stage3_tag};
    end
  end

  // Report the vertex's slot
  assign decision_valid = stage3_valid;
  assign decision_slot = hit ? hit_slot : slot_count[SLOT_BITS-1:0];
  assign next_slot_count = slot_count + {7'd0, miss};

endmodule
