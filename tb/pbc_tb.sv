// Compactor testbench
`timescale 1ns / 1ps

module pbc_tb;

  // Case memory sizes
  localparam int COMMAND_WORDS = 65536;
  localparam int VERTICES = 8192;
  localparam int BURSTS = 8192;
  localparam int WRITE_BEATS = 32768;
  localparam int DESCRIPTORS = 4096;
  localparam int BLOCKS = 4096;
  localparam int RING_SLOTS = 256;

  // Commands
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_TEXT = 8'h01;
  localparam logic [7:0] OP_PRINT = 8'h02;
  localparam logic [7:0] OP_RING = 8'h10;
  localparam logic [7:0] OP_RING_EXPECT = 8'h11;
  localparam logic [7:0] OP_RING_MASK = 8'h12;
  localparam logic [7:0] OP_RING_SYNC = 8'h13;
  localparam logic [7:0] OP_POLL = 8'h14;
  localparam logic [7:0] OP_POLL_VALUE = 8'h15;
  localparam logic [7:0] OP_POLL_MASK = 8'h16;
  localparam logic [7:0] OP_POLL_LIMIT = 8'h18;
  localparam logic [7:0] OP_SEND = 8'h20;
  localparam logic [7:0] OP_WAIT_VERTEX = 8'h21;
  localparam logic [7:0] OP_STALL = 8'h22;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h23;
  localparam logic [7:0] OP_WAIT_DESCRIPTORS = 8'h24;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h25;
  localparam logic [7:0] OP_WAIT_READY = 8'h26;
  localparam logic [7:0] OP_WAIT_RING_CYCLES = 8'h27;
  localparam logic [7:0] OP_WAIT_RESPONSES = 8'h28;
  localparam logic [7:0] OP_EXPECT_COUNTS = 8'h29;
  localparam logic [7:0] OP_MEASURE = 8'h2B;
  localparam logic [7:0] OP_PRESSURE = 8'h30;
  localparam logic [7:0] OP_DESCRIPTOR_HOLD = 8'h31;
  localparam logic [7:0] OP_CHECKS = 8'h32;
  localparam logic [7:0] OP_WRITE_HOLD = 8'h33;
  localparam logic [7:0] OP_SEGMENT_BURSTS = 8'h40;
  localparam logic [7:0] OP_SEGMENT_BEATS = 8'h41;
  localparam logic [7:0] OP_SEGMENT_DESCRIPTORS = 8'h42;
  localparam logic [7:0] OP_SEGMENT_VERTICES = 8'h43;
  localparam logic [7:0] OP_CORE_RESET = 8'h50;
  localparam logic [7:0] OP_RING_RESET = 8'h51;
  localparam logic [7:0] OP_BOTH_RESET = 8'h52;
  localparam logic [7:0] OP_FIGURE = 8'h60;

  // Reset anchors
  localparam int ANCHOR_RING = 1;
  localparam int ANCHOR_DESCRIPTOR = 2;
  localparam int ANCHOR_RELEASE = 3;
  localparam int ANCHOR_MEASURED = 4;

  // Cycles ahead of the measured status renewal at which a measured sweep starts
  localparam int MEASURED_WINDOW = 130;

  localparam logic [7:0] MAGIC = 8'hA5;
  localparam int HEADER_DEADLINE = 32;
  localparam int RING_GRACE = 3;

  // Clocks
  real    period_ns = 1.0;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Keep ring edges away from core edges so that no edge order is assumed
  initial begin
    #3.25;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Ports. Both resets are held from time zero, so that nothing the block drives before its first reset
  // counts, whatever state its registers start in.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] vtx_data = '0;
  logic         vtx_last = 1'b0;
  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [1:0]   axi_bresp = 2'd0;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [63:0]  desc_data;
  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  pbc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vtx_data       (vtx_data),
    .vtx_last       (vtx_last),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case memories
  string        test_name = "workload";
  logic [63:0]  command_memory [COMMAND_WORDS];
  logic [255:0] vertex_memory [3 * VERTICES + 1];
  logic [31:0]  last_memory [VERTICES + 1];
  logic [63:0]  burst_memory [BURSTS + 1];
  logic [255:0] beat_memory [WRITE_BEATS + 1];
  logic [127:0] descriptor_memory [DESCRIPTORS + 1];
  logic [127:0] block_memory [BLOCKS + 1];
  int           command_count = 0;
  int           vertex_total = 0;
  int           burst_total = 0;
  int           beat_total = 0;
  int           descriptor_total = 0;
  int           block_total = 0;
  longint       watchdog_limit = 0;

  // Run state
  int     errors = 0;
  logic   armed = 1'b0;
  logic   reset_seen = 1'b0;
  logic   finished = 1'b0;
  longint core_release_cycle = 0;
  logic   deadline_checks = 1'b1;
  logic   bready_checks = 1'b1;
  int     blocks_timed = 0;
  longint header_cycles_max = 0;
  int     ring_dropped = 0;

  // Segments of the expected streams
  int segment_burst_start = 0;
  int segment_burst_end = 0;
  int segment_beat_start = 0;
  int segment_beat_end = 0;
  int segment_descriptor_start = 0;
  int segment_descriptor_end = 0;
  int segment_vertex_start = 0;
  int next_burst_start = 0;
  int next_burst_end = 0;
  int next_beat_start = 0;
  int next_beat_end = 0;
  int next_descriptor_start = 0;
  int next_descriptor_end = 0;
  int next_vertex_start = 0;

  // Back-pressure
  logic [31:0] pressure_seed = 32'h1;
  logic [3:0]  vertex_gap = 4'd0;
  logic [3:0]  address_stall = 4'd0;
  logic [3:0]  data_stall = 4'd0;
  logic [3:0]  response_delay = 4'd0;
  logic [3:0]  descriptor_stall = 4'd0;
  logic        descriptor_hold = 1'b0;
  logic        data_hold = 1'b0;
  logic        address_hold = 1'b0;

  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    if (value == 32'd0) begin
      value = 32'h9E3779B9;
    end
    return value;
  endfunction

  function automatic logic stall_draw(input logic [31:0] state, input logic [3:0] chance);
    return state[27:24] < chance;
  endfunction

  function automatic string hex_text(input logic [255:0] value);
    return $sformatf("%064h", value);
  endfunction

  task automatic fail(input string text);
    if (finished) begin
      return;
    end
    errors++;
    $display("BENCH FAIL [cycle %0d] %s", cycle, text);
    if (errors >= 10) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      finished = 1'b1;
      $finish;
    end
  endtask

  task automatic stop(input string text);
    fail(text);
    if (!finished) begin
      $display("BENCH FAIL %0d errors", errors);
      finished = 1'b1;
      $finish;
    end
  endtask

  // Load and check one memory header
  function automatic int header_count(input logic [255:0] word, input int width, input string name);
    if (word[width-1 -: 8] !== MAGIC) begin
      $display("BENCH FAIL case file %s of test %s is missing or damaged", name, test_name);
      return -1;
    end
    return int'(word[23:0]);
  endfunction

  task automatic load_case();
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    folder = {"tests/cases/", test_name, "/"};
    $display("[cycle 0] test %s, clk period %0.3f ns, cases from %s", test_name, period_ns, folder);
    $readmemh({folder, "cmd.hex"}, command_memory);
    $readmemh({folder, "vtx.hex"}, vertex_memory);
    $readmemh({folder, "last.hex"}, last_memory);
    $readmemh({folder, "burst.hex"}, burst_memory);
    $readmemh({folder, "wbeat.hex"}, beat_memory);
    $readmemh({folder, "desc.hex"}, descriptor_memory);
    $readmemh({folder, "block.hex"}, block_memory);
    command_count = header_count({192'd0, command_memory[0]}, 64, "cmd.hex");
    vertex_total = header_count(vertex_memory[0], 256, "vtx.hex");
    if (header_count({224'd0, last_memory[0]}, 32, "last.hex") != vertex_total) begin
      vertex_total = -1;
    end
    burst_total = header_count({192'd0, burst_memory[0]}, 64, "burst.hex");
    beat_total = header_count(beat_memory[0], 256, "wbeat.hex");
    descriptor_total = header_count({128'd0, descriptor_memory[0]}, 128, "desc.hex");
    block_total = header_count({128'd0, block_memory[0]}, 128, "block.hex");
    watchdog_limit = longint'(command_memory[1][47:0]);
    if (command_count < 3 || vertex_total < 0 || burst_total < 0 || beat_total < 0
        || descriptor_total < 0 || block_total < 0 || command_memory[1][63:56] !== MAGIC) begin
      stop($sformatf("case %s cannot be used", test_name));
    end
    if (vertex_total > VERTICES || burst_total > BURSTS || beat_total > WRITE_BEATS
        || descriptor_total > DESCRIPTORS || block_total > BLOCKS || command_count > COMMAND_WORDS) begin
      stop($sformatf("case %s is larger than the testbench memories", test_name));
    end
    $display("[cycle 0] %0d commands, %0d vertices, %0d bursts, %0d beats, %0d descriptors, %0d blocks, watchdog %0d cycles",
             command_count, vertex_total, burst_total, beat_total, descriptor_total, block_total, watchdog_limit);
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (watchdog_limit != 0 && cycle > watchdog_limit && !finished) begin
      stop($sformatf("watchdog: run still going after %0d cycles", cycle));
    end
  end

  // Vertex stream driver
  int          vertex_limit = 0;
  int          beat_pointer = 0;
  int          beats_accepted = 0;
  logic [31:0] vertex_random = 32'h1;
  longint      vertex_first_cycle [VERTICES];
  longint      vertex_done_cycle [VERTICES];
  logic        vertex_in_segment [VERTICES];

  always @(posedge clk or negedge rst_n) begin
    int next_pointer;
    logic [31:0] random_state;
    if (!rst_n) begin
      vtx_valid <= 1'b0;
      beat_pointer <= 3 * segment_vertex_start;
    end else begin
      next_pointer = beat_pointer;
      random_state = shuffle(vertex_random);
      vertex_random <= random_state;
      if (vtx_valid && vtx_ready) begin
        if (beat_pointer % 3 == 0) begin
          vertex_first_cycle[beat_pointer / 3] <= cycle;
        end
        if (beat_pointer % 3 == 2) begin
          vertex_done_cycle[beat_pointer / 3] <= cycle;
          vertex_in_segment[beat_pointer / 3] <= 1'b1;
        end
        next_pointer = beat_pointer + 1;
        beat_pointer <= next_pointer;
        beats_accepted <= beats_accepted + 1;
      end
      if (!vtx_valid || vtx_ready) begin
        if (next_pointer < 3 * vertex_limit && !stall_draw(random_state, vertex_gap)) begin
          vtx_valid <= 1'b1;
          vtx_data <= vertex_memory[1 + next_pointer];
          vtx_last <= last_memory[1 + next_pointer / 3][next_pointer % 3];
        end else begin
          vtx_valid <= 1'b0;
          vtx_data <= {8{random_state}};
          vtx_last <= random_state[3];
        end
      end
    end
  end

  // Write port stalls, for the header deadline
  longint last_stall_cycle = -1;

  // Write address channel
  int          address_pointer = 0;
  logic [31:0] address_random = 32'h2;

  always @(posedge clk or negedge rst_n) begin
    logic [63:0] expected;
    logic [31:0] random_state;
    if (!rst_n) begin
      axi_awready <= 1'b0;
      address_pointer <= segment_burst_start;
    end else begin
      random_state = shuffle(address_random);
      address_random <= random_state;
      if (axi_awvalid && axi_awready) begin
        expected = burst_memory[1 + address_pointer];
        if (axi_awsize !== 3'd5 || axi_awburst !== 2'd1) begin
          fail($sformatf("burst %0d: AWSIZE %0d AWBURST %0d, expected 5 and 1 (INCR)", address_pointer, axi_awsize, axi_awburst));
        end
        if (axi_awlen > 8'd15) begin
          fail($sformatf("burst %0d: AWLEN %0d above 15", address_pointer, axi_awlen));
        end
        if (axi_awaddr[4:0] != 5'd0 || {1'b0, axi_awaddr[8:0]} + 10'd32 * ({2'b0, axi_awlen} + 10'd1) > 10'd512) begin
          fail($sformatf("burst %0d: address %h length %0d is unaligned or crosses a 512-byte boundary", address_pointer, axi_awaddr, axi_awlen + 1));
        end
        if (address_pointer >= segment_burst_end) begin
          fail($sformatf("unexpected burst at %h length %0d after the last expected burst %0d", axi_awaddr, axi_awlen + 1, segment_burst_end));
        end else if (axi_awaddr !== expected[39:0] || axi_awlen !== expected[47:40]) begin
          fail($sformatf("burst %0d of block %0d: address %h length %0d, expected address %h length %0d",
                         address_pointer, expected[63:50], axi_awaddr, axi_awlen + 1, expected[39:0], expected[47:40] + 1));
        end
        address_pointer <= address_pointer + 1;
      end
      axi_awready <= !address_hold && !stall_draw(random_state, address_stall);
    end
  end

  // Write data channel
  int          data_pointer = 0;
  int          data_burst = 0;
  int          data_offset = 0;
  logic [31:0] data_random = 32'h3;
  longint      last_data_cycle = -1;
  logic        data_seen = 1'b0;

  function automatic string beat_part(input int pointer, input int block);
    logic [127:0] entry;
    int offset;
    int records;
    entry = block_memory[1 + block];
    offset = pointer - int'(entry[71:48]);
    records = int'(entry[111:104]);
    if (offset < 4) begin
      return $sformatf("header beat %0d", offset);
    end
    if (offset < 4 + records) begin
      return $sformatf("record beat %0d of %0d", offset - 4, records);
    end
    return $sformatf("index list beat %0d", offset - 4 - records);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    logic [63:0] burst;
    logic [127:0] block;
    logic [31:0] random_state;
    logic expected_last;
    int block_number;
    longint input_cycle;
    if (!rst_n) begin
      axi_wready <= 1'b0;
      data_pointer <= segment_beat_start;
      data_burst <= segment_burst_start;
      data_offset <= 0;
      data_seen <= 1'b0;
    end else begin
      random_state = shuffle(data_random);
      data_random <= random_state;
      if (axi_wvalid && axi_wready) begin
        burst = burst_memory[1 + data_burst];
        block_number = int'(burst[63:50]);
        expected_last = data_offset == int'(burst[47:40]);
        if (axi_wstrb !== 32'hFFFFFFFF) begin
          fail($sformatf("beat %0d: WSTRB %h, expected all ones", data_pointer, axi_wstrb));
        end
        if (data_pointer >= segment_beat_end) begin
          fail($sformatf("unexpected write beat %s after the last expected beat %0d", hex_text(axi_wdata), segment_beat_end));
        end else begin
          if (axi_wdata !== beat_memory[1 + data_pointer]) begin
            fail($sformatf("beat %0d, %s of block %0d (burst %0d beat %0d):\n  expected %s\n  got      %s\n  differs  %s",
                           data_pointer, beat_part(data_pointer, block_number), block_number, data_burst, data_offset,
                           hex_text(beat_memory[1 + data_pointer]), hex_text(axi_wdata),
                           hex_text(axi_wdata ^ beat_memory[1 + data_pointer])));
          end
          if (axi_wlast !== expected_last) begin
            fail($sformatf("beat %0d of burst %0d: WLAST %0d, expected %0d", data_pointer, data_burst, axi_wlast, expected_last));
          end
          block = block_memory[1 + block_number];
          if (data_pointer == int'(block[71:48])) begin
            input_cycle = vertex_done_cycle[int'(block[95:72])];
            if (deadline_checks && !block[96] && !block[98] && vertex_in_segment[int'(block[95:72])]
                && (!data_seen || last_data_cycle <= input_cycle) && last_stall_cycle < input_cycle) begin
              blocks_timed <= blocks_timed + 1;
              if (cycle - input_cycle > header_cycles_max) header_cycles_max <= cycle - input_cycle;
              if (cycle - input_cycle > longint'(HEADER_DEADLINE)) begin
                fail($sformatf("block %0d: first header beat %0d cycles after its last input beat, more than %0d",
                               block_number, cycle - input_cycle, HEADER_DEADLINE));
              end
            end
          end
        end
        data_pointer <= data_pointer + 1;
        last_data_cycle <= cycle;
        data_seen <= 1'b1;
        if (expected_last) begin
          data_burst <= data_burst + 1;
          data_offset <= 0;
        end else begin
          data_offset <= data_offset + 1;
        end
      end
      axi_wready <= !data_hold && !stall_draw(random_state, data_stall);
    end
  end

  // Write response channel
  int          response_pointer = 0;
  logic [31:0] response_random = 32'h4;
  logic        response_waiting = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    int next_pointer;
    logic [31:0] random_state;
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      response_pointer <= segment_burst_start;
      response_waiting <= 1'b0;
    end else begin
      random_state = shuffle(response_random);
      response_random <= random_state;
      next_pointer = response_pointer;
      if (axi_bvalid && axi_bready) begin
        next_pointer = response_pointer + 1;
        response_pointer <= next_pointer;
      end
      response_waiting <= 1'b0;
      if (!axi_bvalid || axi_bready) begin
        if (next_pointer < address_pointer && next_pointer < data_burst) begin
          if (stall_draw(random_state, response_delay)) begin
            axi_bvalid <= 1'b0;
            response_waiting <= 1'b1;
          end else begin
            axi_bvalid <= 1'b1;
            axi_bresp <= burst_memory[1 + next_pointer][49:48];
          end
        end else begin
          axi_bvalid <= 1'b0;
          axi_bresp <= random_state[9:8];
        end
      end
    end
  end

  // Descriptor sink
  int          descriptor_pointer = 0;
  int          descriptor_ready_pointer = 0;
  int          descriptor_handshakes = 0;
  longint      descriptor_cycle = 0;
  logic [31:0] descriptor_random = 32'h5;

  always @(posedge clk or negedge rst_n) begin
    logic [127:0] expected;
    logic [31:0] random_state;
    if (!rst_n) begin
      desc_ready <= 1'b0;
      descriptor_pointer <= segment_descriptor_start;
    end else begin
      random_state = shuffle(descriptor_random);
      descriptor_random <= random_state;
      if (desc_valid && desc_ready) begin
        expected = descriptor_memory[1 + descriptor_pointer];
        if (descriptor_pointer >= segment_descriptor_end) begin
          fail($sformatf("unexpected descriptor %h after the last expected descriptor %0d", desc_data, segment_descriptor_end));
        end else begin
          if (desc_data !== expected[63:0]) begin
            fail($sformatf("descriptor %0d of block %0d: got %h, expected %h (address %h length %0d vertices %0d triangles %0d flags %b)",
                           descriptor_pointer, expected[79:64], desc_data, expected[63:0],
                           {expected[34:0], 5'd0}, expected[42:35], expected[50:43], expected[59:51], expected[63:60]));
          end
          if (response_pointer < int'(expected[103:80])) begin
            fail($sformatf("descriptor %0d of block %0d sent before the last write response of its block", descriptor_pointer, expected[79:64]));
          end
        end
        descriptor_pointer <= descriptor_pointer + 1;
        descriptor_handshakes <= descriptor_handshakes + 1;
        descriptor_cycle <= cycle;
        if (!finished) begin
          $display("[cycle %0d] descriptor %0d: address %h, %0d beats, %0d vertices, %0d triangles, flags %b",
                   cycle, descriptor_pointer, {desc_data[34:0], 5'd0}, desc_data[42:35], desc_data[50:43],
                   desc_data[59:51], desc_data[63:60]);
        end
      end
      desc_ready <= !descriptor_hold && !stall_draw(random_state, descriptor_stall);
    end
  end

  // Response ready rule: high unless in reset or the descriptor queue is full

  always @(posedge clk) begin
    if (!rst_n) begin
      descriptor_ready_pointer <= segment_descriptor_start;
    end else begin
      if (descriptor_ready_pointer < segment_descriptor_end
          && int'(descriptor_memory[1 + descriptor_ready_pointer][103:80]) <= response_pointer) begin
        descriptor_ready_pointer <= descriptor_ready_pointer + 1;
      end
      if (armed && bready_checks && cycle > core_release_cycle + 6 && !axi_bready
          && descriptor_ready_pointer - descriptor_pointer <= 2) begin
        fail($sformatf("axi_bready low with %0d descriptors waiting", descriptor_ready_pointer - descriptor_pointer));
      end
      if ((axi_awvalid && !axi_awready) || (axi_wvalid && !axi_wready) || (desc_valid && !desc_ready)
          || (axi_bvalid && !axi_bready) || response_waiting) begin
        last_stall_cycle <= cycle;
      end
    end
  end

  // Outputs held low in reset and never unknown
  task automatic check_core_outputs_low(input string when);
    if (vtx_ready !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0 || desc_valid !== 1'b0) begin
      fail($sformatf("%s: vtx_ready %b axi_awvalid %b axi_wvalid %b axi_bready %b desc_valid %b, expected all low",
                     when, vtx_ready, axi_awvalid, axi_wvalid, axi_bready, desc_valid));
    end
  endtask

  always @(posedge clk) begin
    if (reset_seen && !rst_n) begin
      check_core_outputs_low("in core reset");
    end
    if (armed && $isunknown({vtx_ready, axi_awvalid, axi_wvalid, axi_bready, desc_valid, ring_out_valid})) begin
      fail("control output unknown after reset");
    end
  end

  always @(posedge ring_clk) begin
    if (reset_seen && !ring_rst_n && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high in ring reset");
    end
  end

  // Handshake checkers
  int vertex_errors;
  int address_errors;
  int data_errors;
  int response_errors;
  int descriptor_errors;

  pbc_tb_handshake #(.WIDTH(257), .NAME("vertex stream")) vertex_check (
    .clk(clk), .active(armed && rst_n), .quiet(finished), .valid(vtx_valid), .ready(vtx_ready),
    .payload({vtx_last, vtx_data}), .errors(vertex_errors));

  pbc_tb_handshake #(.WIDTH(53), .NAME("write address")) address_check (
    .clk(clk), .active(armed && rst_n), .quiet(finished), .valid(axi_awvalid), .ready(axi_awready),
    .payload({axi_awaddr, axi_awlen, axi_awsize, axi_awburst}), .errors(address_errors));

  pbc_tb_handshake #(.WIDTH(289), .NAME("write data")) data_check (
    .clk(clk), .active(armed && rst_n), .quiet(finished), .valid(axi_wvalid), .ready(axi_wready),
    .payload({axi_wlast, axi_wstrb, axi_wdata}), .errors(data_errors));

  pbc_tb_handshake #(.WIDTH(2), .NAME("write response")) response_check (
    .clk(clk), .active(armed && rst_n), .quiet(finished), .valid(axi_bvalid), .ready(axi_bready),
    .payload(axi_bresp), .errors(response_errors));

  pbc_tb_handshake #(.WIDTH(64), .NAME("descriptor")) descriptor_check (
    .clk(clk), .active(armed && rst_n), .quiet(finished), .valid(desc_valid), .ready(desc_ready),
    .payload(desc_data), .errors(descriptor_errors));

  // Ring master
  logic [47:0] ring_flit [RING_SLOTS];
  logic [47:0] ring_expect [RING_SLOTS];
  logic [47:0] ring_mask [RING_SLOTS];
  logic [3:0]  ring_flags [RING_SLOTS];
  int          ring_pushed = 0;
  int          ring_pushed_valid = 0;
  int          ring_taken = 0;
  int          ring_captured = 0;
  int          ring_responses = 0;
  longint      ring_capture_cycle = 0;
  logic [47:0] ring_response = '0;
  logic        ring_response_valid = 1'b0;
  logic [31:0] ring_random = 32'h6;
  int          ring_since_release = 0;

  typedef struct packed {
    logic        active;
    logic        sent;
    logic [3:0]  flags;
    logic [47:0] flit;
    logic [47:0] expect_flit;
    logic [47:0] mask;
  } ring_stage_t;

  localparam int FLAG_VALID = 0;
  localparam int FLAG_CHECK = 1;
  localparam int FLAG_EXPECT_VALID = 2;
  localparam int FLAG_CAPTURE = 3;

  ring_stage_t ring_stage0 = '0;
  ring_stage_t ring_stage1 = '0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    ring_stage_t next_stage;
    logic [31:0] random_state;
    int slot;
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
      ring_stage0 <= '0;
      ring_stage1 <= '0;
      ring_since_release <= 0;
    end else begin
      random_state = shuffle(ring_random);
      ring_random <= random_state;
      if (ring_since_release < 1000) begin
        ring_since_release <= ring_since_release + 1;
      end

      // Check the output of the flit captured at the previous edge
      if (ring_stage1.active && ring_stage1.sent) begin
        if (ring_since_release <= RING_GRACE && ring_stage1.flags[FLAG_EXPECT_VALID] && !ring_out_valid) begin
          ring_dropped <= ring_dropped + 1;
          if (!finished) begin
            $display("[cycle %0d] ring flit %h in the first cycles after the ring reset was not answered", cycle, ring_stage1.flit);
          end
        end else if (ring_out_valid !== ring_stage1.flags[FLAG_EXPECT_VALID]) begin
          fail($sformatf("ring: ring_out_valid %b one cycle after input flit %h with valid %b",
                         ring_out_valid, ring_stage1.flit, ring_stage1.flags[FLAG_VALID]));
        end else if (ring_out_valid && ring_stage1.flags[FLAG_CHECK]
                     && (ring_out_data & ring_stage1.mask) !== (ring_stage1.expect_flit & ring_stage1.mask)) begin
          fail($sformatf("ring: request %h gave %h, expected %h under mask %h",
                         ring_stage1.flit, ring_out_data, ring_stage1.expect_flit, ring_stage1.mask));
        end
        if (ring_stage1.flags[FLAG_CAPTURE]) begin
          ring_response <= ring_out_data;
          ring_response_valid <= ring_out_valid;
          ring_responses <= ring_responses + 1;
        end
      end else if (ring_since_release > RING_GRACE && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring: ring_out_valid %b one cycle after an idle input", ring_out_valid));
      end
      ring_stage1 <= ring_stage0;
      if (ring_stage0.active && ring_stage0.flags[FLAG_VALID]) begin
        ring_captured <= ring_captured + 1;
        ring_capture_cycle <= cycle - 1;
      end

      // Drive the next flit
      next_stage = '0;
      if (ring_taken < ring_pushed) begin
        slot = ring_taken % RING_SLOTS;
        next_stage.active = 1'b1;
        next_stage.sent = 1'b1;
        next_stage.flags = ring_flags[slot];
        next_stage.flit = ring_flit[slot];
        next_stage.expect_flit = ring_expect[slot];
        next_stage.mask = ring_mask[slot];
        ring_taken <= ring_taken + 1;
        ring_in_valid <= ring_flags[slot][FLAG_VALID];
        ring_in_data <= ring_flags[slot][FLAG_VALID] ? ring_flit[slot] : {random_state[15:0], random_state};
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= {random_state[15:0], random_state};
      end
      ring_stage0 <= next_stage;
    end
  end

  task automatic ring_push(input logic [47:0] flit, input logic [47:0] expect_flit, input logic [47:0] mask, input logic [3:0] flags);
    int slot;
    while (ring_pushed - ring_taken >= RING_SLOTS - 1) begin
      @(posedge ring_clk);
    end
    slot = ring_pushed % RING_SLOTS;
    ring_flit[slot] = flit;
    ring_expect[slot] = expect_flit;
    ring_mask[slot] = mask;
    ring_flags[slot] = flags;
    ring_pushed++;
    if (flags[FLAG_VALID]) begin
      ring_pushed_valid++;
    end
  endtask

  task automatic ring_sync();
    longint start;
    start = cycle;
    while (ring_taken < ring_pushed || ring_stage0.active || ring_stage1.active) begin
      @(posedge ring_clk);
      if (cycle - start > 100000) begin
        stop("ring master stuck");
      end
    end
    @(posedge ring_clk);
  endtask

  // Sequencer helpers
  task automatic wait_for(input string what, input longint limit);
    if (cycle > limit) begin
      stop($sformatf("timed out waiting for %s", what));
    end
  endtask

  task automatic apply_segment();
    segment_burst_start = next_burst_start;
    segment_burst_end = next_burst_end;
    segment_beat_start = next_beat_start;
    segment_beat_end = next_beat_end;
    segment_descriptor_start = next_descriptor_start;
    segment_descriptor_end = next_descriptor_end;
    segment_vertex_start = next_vertex_start;
    vertex_limit = next_vertex_start;
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      vertex_in_segment[vertex] = 1'b0;
    end
  endtask

  // Call at a rising edge of clk, where cycle still reads the number of that edge
  task automatic wait_core_edge(input longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
    if (cycle > target) begin
      stop($sformatf("reset anchor passed: cycle %0d, wanted %0d", cycle, target));
    end
  endtask

  task automatic core_reset(input int length, input logic check, input int anchor, input int offset);
    longint target;
    int count;
    case (anchor)
      ANCHOR_RING: begin
        do begin
          @(posedge clk);
        end while (ring_captured < ring_pushed_valid);
        target = ring_capture_cycle + 1 + longint'(offset);
        wait_core_edge(target);
      end
      ANCHOR_DESCRIPTOR: begin
        count = descriptor_handshakes;
        do begin
          @(posedge clk);
        end while (descriptor_handshakes == count);
        target = descriptor_cycle + 1 + longint'(offset);
        wait_core_edge(target);
      end
      ANCHOR_RELEASE: begin
        @(posedge clk);
        target = core_release_cycle + 1 + longint'(offset);
        wait_core_edge(target);
      end
      ANCHOR_MEASURED: begin
        @(posedge clk);
        target = core_release_cycle + 1 + longint'(offset) + measured_latency - longint'(MEASURED_WINDOW);
        if (target < core_release_cycle + 1) begin
          target = core_release_cycle + 1 + longint'(offset);
        end
        wait_core_edge(target);
      end
      default: begin
        @(posedge clk);
      end
    endcase
    #(0.3 * period_ns);
    apply_segment();
    rst_n = 1'b0;
    #(0.2 * period_ns);
    if (check) begin
      check_core_outputs_low("cycle in which rst_n fell");
    end
    repeat (length) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    core_release_cycle = cycle - 1;
  endtask

  task automatic ring_reset(input int length, input logic in_flight);
    ring_sync();
    if (in_flight) begin
      ring_push({2'd1, 6'd0, 8'h00, 32'd0}, '0, '0, 4'b0101);
      do begin
        @(posedge ring_clk);
        #1.0;
      end while (ring_captured < ring_pushed_valid);
      #2.0;
      if (ring_out_valid !== 1'b1) begin
        fail("ring: no response flit on the ring when the ring reset was to cut it");
      end
    end else begin
      @(posedge ring_clk);
      #3.0;
    end
    ring_rst_n = 1'b0;
    #1.0;
    if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid still high in the cycle in which ring_rst_n fell");
    end
    repeat (length) @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset(input int core_length, input int ring_length, input logic check);
    ring_sync();
    @(posedge clk);
    #(0.3 * period_ns);
    apply_segment();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_seen = 1'b1;
    #(0.2 * period_ns);
    if (check) begin
      check_core_outputs_low("cycle in which both resets fell");
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid still high in the cycle in which both resets fell");
      end
    end
    fork
      begin
        repeat (core_length) @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b1;
        core_release_cycle = cycle - 1;
      end
      begin
        repeat (ring_length) @(posedge ring_clk);
        #3.0;
        ring_rst_n = 1'b1;
      end
    join
  endtask

  longint longest_poll = 0;
  longint measured_latency = 0;

  task automatic poll(input logic [47:0] flit, input logic [47:0] value, input logic [47:0] mask, input int limit);
    int attempts;
    int count;
    longint start;
    attempts = 0;
    start = cycle;
    forever begin
      count = ring_responses;
      ring_push(flit, '0, '0, 4'b1101);
      while (ring_responses == count) begin
        @(posedge ring_clk);
      end
      if (ring_response_valid && (ring_response & mask) == (value & mask)) begin
        if (cycle - start > longest_poll) begin
          longest_poll = cycle - start;
        end
        break;
      end
      attempts++;
      if (attempts >= limit) begin
        stop($sformatf("poll of %h: last answer %h (valid %b), waited for %h under mask %h",
                       flit, ring_response, ring_response_valid, value, mask));
      end
    end
  endtask

  // Figure
  longint longest_ready_latency = 0;
  int     figure_vertex = -1;
  longint figure_cycles = 0;

  task automatic finish_run();
    longint limit;
    real per_vertex;
    int total_errors;
    limit = cycle + 400000;
    while (beat_pointer < 3 * vertex_limit || address_pointer < segment_burst_end || data_pointer < segment_beat_end
           || response_pointer < segment_burst_end || descriptor_pointer < segment_descriptor_end) begin
      @(posedge clk);
      wait_for($sformatf("the end of the run: vertices %0d of %0d, bursts %0d of %0d, beats %0d of %0d, responses %0d, descriptors %0d of %0d",
                         beat_pointer / 3, vertex_limit, address_pointer, segment_burst_end, data_pointer, segment_beat_end,
                         response_pointer, descriptor_pointer, segment_descriptor_end), limit);
    end
    repeat (200) @(posedge clk);
    ring_sync();
    total_errors = errors + vertex_errors + address_errors + data_errors + response_errors + descriptor_errors;
    $display("[cycle %0d] summary: %0d vertices, %0d bursts, %0d beats, %0d descriptors, %0d blocks timed against the header deadline, %0d ring flits unanswered after a ring reset",
             cycle, beat_pointer / 3, address_pointer, data_pointer, descriptor_pointer, blocks_timed, ring_dropped);
    if (longest_ready_latency != 0) begin
      $display("[cycle %0d] vtx_ready rose at most %0d cycles after a core reset ended", cycle, longest_ready_latency);
    end
    $display("[cycle %0d] longest register poll %0d cycles", cycle, longest_poll);
    if (figure_vertex >= 0) begin
      figure_cycles = vertex_done_cycle[vertex_limit - 1] - vertex_first_cycle[figure_vertex] + 1;
      per_vertex = real'(figure_cycles) / real'(vertex_limit - figure_vertex);
      $display("FIGURE cycles_per_vertex %0.4f", per_vertex);
    end
    $display("FIGURE cycles %0d", cycle);
    if (blocks_timed != 0) $display("FIGURE header_cycles_max %0d", header_cycles_max);
    if (finished) begin
      return;
    end
    if (total_errors != 0) begin
      $display("BENCH FAIL %0d errors", total_errors);
    end else begin
      $display("BENCH PASS");
    end
    finished = 1'b1;
    $finish;
  endtask

  // Sequencer
  initial begin : sequencer
    int pc;
    logic [63:0] command;
    logic [63:0] second;
    logic [63:0] third;
    logic [7:0] op;
    string message;
    longint limit;
    int poll_limit;
    longint ready_latency;
    poll_limit = 400;
    message = "";
    load_case();
    for (int vertex = 0; vertex < VERTICES; vertex++) begin
      vertex_in_segment[vertex] = 1'b0;
      vertex_first_cycle[vertex] = 0;
      vertex_done_cycle[vertex] = 0;
    end
    pc = 2;
    while (!finished) begin
      if (pc >= command_count) begin
        stop("command list ends without END");
      end
      command = command_memory[pc];
      op = command[63:56];
      pc++;
      case (op)
        OP_END: begin
          finish_run();
        end
        OP_TEXT: begin
          for (int index = 6; index >= 0; index--) begin
            if (command[8 * index +: 8] != 8'd0) begin
              message = $sformatf("%s%c", message, command[8 * index +: 8]);
            end
          end
        end
        OP_PRINT: begin
          if (!finished) begin
            $display("[cycle %0d] %s", cycle, message);
          end
          message = "";
        end
        OP_RING: begin
          second = command_memory[pc];
          third = command_memory[pc + 1];
          pc += 2;
          if (second[63:56] != OP_RING_EXPECT || third[63:56] != OP_RING_MASK) begin
            stop($sformatf("ring command at %0d is incomplete", pc - 3));
          end
          ring_push(command[47:0], second[47:0], third[47:0],
                    {1'b0, second[48], second[49], command[48]});
        end
        OP_RING_SYNC: begin
          ring_sync();
        end
        OP_POLL: begin
          second = command_memory[pc];
          third = command_memory[pc + 1];
          pc += 2;
          if (second[63:56] != OP_POLL_VALUE || third[63:56] != OP_POLL_MASK) begin
            stop($sformatf("poll command at %0d is incomplete", pc - 3));
          end
          poll(command[47:0], second[47:0], third[47:0], poll_limit);
        end
        OP_MEASURE: begin
          second = command_memory[pc];
          third = command_memory[pc + 1];
          pc += 2;
          poll(command[47:0], second[47:0], third[47:0], poll_limit);
          measured_latency = cycle - core_release_cycle;
          $display("[cycle %0d] status renewed %0d cycles after the core reset ended", cycle, measured_latency);
        end
        OP_POLL_LIMIT: begin
          poll_limit = int'(command[31:0]);
        end
        OP_SEND: begin
          vertex_limit = vertex_limit + int'(command[31:0]);
          if (vertex_limit > vertex_total) begin
            stop("send beyond the vertex list");
          end
        end
        OP_WAIT_VERTEX: begin
          limit = cycle + 400000;
          while (beat_pointer < 3 * int'(command[31:0])) begin
            @(posedge clk);
            wait_for($sformatf("vertex %0d to be accepted", command[31:0]), limit);
          end
        end
        OP_STALL: begin
          int accepted;
          accepted = beats_accepted;
          repeat (int'(command[31:0])) begin
            @(posedge clk);
            if (!vtx_valid) begin
              fail("stall check with no vertex beat offered");
            end
          end
          if (beats_accepted != accepted) begin
            fail($sformatf("%0d vertex beats accepted while the input had to stall", beats_accepted - accepted));
          end
        end
        OP_WAIT_CYCLES: begin
          repeat (int'(command[31:0])) @(posedge clk);
        end
        OP_WAIT_DESCRIPTORS: begin
          limit = cycle + 400000;
          while (descriptor_pointer < int'(command[31:0])) begin
            @(posedge clk);
            wait_for($sformatf("descriptor %0d", command[31:0]), limit);
          end
        end
        OP_WAIT_BEATS: begin
          limit = cycle + 400000;
          while (data_pointer < int'(command[31:0])) begin
            @(posedge clk);
            wait_for($sformatf("write beat %0d", command[31:0]), limit);
          end
        end
        OP_WAIT_READY: begin
          limit = cycle + longint'(command[31:0]);
          do begin
            @(posedge clk);
            wait_for("vtx_ready after the configuration copy", limit);
          end while (vtx_ready !== 1'b1);
          ready_latency = cycle - core_release_cycle;
          if (ready_latency > longest_ready_latency) begin
            longest_ready_latency = ready_latency;
          end
        end
        OP_WAIT_RING_CYCLES: begin
          repeat (int'(command[31:0])) @(posedge ring_clk);
        end
        OP_WAIT_RESPONSES: begin
          limit = cycle + 400000;
          while (response_pointer < int'(command[31:0])) begin
            @(posedge clk);
            wait_for($sformatf("write response %0d", command[31:0]), limit);
          end
        end
        OP_EXPECT_COUNTS: begin
          if (address_pointer != int'(command[23:0]) || data_pointer != int'(command[47:24])) begin
            fail($sformatf("%0d bursts and %0d beats written, expected %0d and %0d",
                           address_pointer, data_pointer, command[23:0], command[47:24]));
          end
        end
        OP_PRESSURE: begin
          pressure_seed = command[31:0];
          vertex_gap = command[35:32];
          address_stall = command[39:36];
          data_stall = command[43:40];
          response_delay = command[47:44];
          descriptor_stall = command[51:48];
          vertex_random = shuffle(pressure_seed ^ 32'h1111);
          address_random = shuffle(pressure_seed ^ 32'h2222);
          data_random = shuffle(pressure_seed ^ 32'h3333);
          response_random = shuffle(pressure_seed ^ 32'h4444);
          descriptor_random = shuffle(pressure_seed ^ 32'h5555);
          ring_random = shuffle(pressure_seed ^ 32'h6666);
        end
        OP_DESCRIPTOR_HOLD: begin
          descriptor_hold = command[0];
        end
        OP_CHECKS: begin
          deadline_checks = command[0];
          bready_checks = command[1];
        end
        OP_WRITE_HOLD: begin
          data_hold = command[0];
          address_hold = command[1];
        end
        OP_SEGMENT_BURSTS: begin
          next_burst_start = int'(command[23:0]);
          next_burst_end = int'(command[47:24]);
        end
        OP_SEGMENT_BEATS: begin
          next_beat_start = int'(command[23:0]);
          next_beat_end = int'(command[47:24]);
        end
        OP_SEGMENT_DESCRIPTORS: begin
          next_descriptor_start = int'(command[23:0]);
          next_descriptor_end = int'(command[47:24]);
        end
        OP_SEGMENT_VERTICES: begin
          next_vertex_start = int'(command[23:0]);
        end
        OP_CORE_RESET: begin
          core_reset(int'(command[31:0]), command[32], int'(command[35:33]), int'(command[55:36]));
          armed = 1'b1;
        end
        OP_RING_RESET: begin
          ring_reset(int'(command[31:0]), command[32]);
        end
        OP_BOTH_RESET: begin
          both_reset(int'(command[31:0]), int'(command[47:32]), command[48]);
          armed = 1'b1;
        end
        OP_FIGURE: begin
          figure_vertex = int'(command[31:0]);
        end
        default: begin
          stop($sformatf("unknown command %h at %0d", command, pc - 1));
        end
      endcase
    end
  end

endmodule
