// Register ring node
module ring_node
  import pbc_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      scan_en,

  // Ring
  input  logic                      ring_in_valid,
  input  logic [FLIT_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [FLIT_BITS-1:0]      ring_out_data,

  // Core status copy
  input  logic [31:0]               ring_status,

  // Committed copy
  output logic [CONFIG_RESTART-1:0] committed_config,
  output logic [7:0]                commit_sequence,
  output logic                      commit,
  output logic                      commit_restart
);

  localparam logic [1:0] WRITE_REQUEST = 2'd0;
  localparam logic [1:0] READ_REQUEST = 2'd1;
  localparam logic [1:0] WRITE_RESPONSE = 2'd2;
  localparam logic [1:0] READ_RESPONSE = 2'd3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h01;
  localparam logic [7:0] ADDRESS_BASE_LO = 8'h02;
  localparam logic [7:0] ADDRESS_BASE_HI = 8'h03;
  localparam logic [7:0] ADDRESS_LIMIT_LO = 8'h04;
  localparam logic [7:0] ADDRESS_LIMIT_HI = 8'h05;
  localparam logic [7:0] ADDRESS_BLOCK_LIMITS = 8'h06;
  localparam logic [7:0] ADDRESS_NORMAL_WIDTH = 8'h07;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_WIDTH = 8'h10;

  // Reset value of the working registers and the committed copy
  localparam logic [CONFIG_RESTART-1:0] CONFIG_RESET = {
    {COMPONENTS{5'd16}},
    5'd16,
    9'd256,
    8'd128,
    {35{1'b1}},
    35'd0
  };

  // Flit fields
  logic [1:0]  kind;
  logic [5:0]  hop;
  logic [7:0]  address;
  logic [31:0] data;
  logic        take;
  logic        write;
  logic [31:0] read_data;

  // Working registers, one clock gate per register
  wire  [CONFIG_RESTART-1:0] working;
  logic [CONFIG_RESTART-1:0] field_write;

  assign kind = ring_in_data[47:46];
  assign hop = ring_in_data[45:40];
  assign address = ring_in_data[39:32];
  assign data = ring_in_data[31:0];

  assign take = ring_in_valid && !kind[1] && hop == 6'd0;
  assign write = take && kind == WRITE_REQUEST;

  // Decode the write into fields of the working copy
  always_comb begin
    field_write = '0;
    if (write) begin
      case (address)
        ADDRESS_BASE_LO: field_write[CONFIG_BASE +: 27] = '1;
        ADDRESS_BASE_HI: field_write[CONFIG_BASE + 27 +: 8] = '1;
        ADDRESS_LIMIT_LO: field_write[CONFIG_LIMIT +: 27] = '1;
        ADDRESS_LIMIT_HI: field_write[CONFIG_LIMIT + 27 +: 8] = '1;
        ADDRESS_BLOCK_LIMITS: field_write[CONFIG_VERTEX_LIMIT +: 17] = '1;
        ADDRESS_NORMAL_WIDTH: field_write[CONFIG_NORMAL_WIDTH +: 5] = '1;
        default: begin
          for (int c = 0; c < COMPONENTS; c++) begin
            if (address == ADDRESS_WIDTH + 8'(c)) begin
              field_write[CONFIG_WIDTHS + 5 * c +: 5] = '1;
            end
          end
        end
      endcase
    end
  end

  // Place the write data at each field
  logic [CONFIG_RESTART-1:0] field_data;

  always_comb begin
    field_data[CONFIG_BASE +: 27] = data[31:5];
    field_data[CONFIG_BASE + 27 +: 8] = data[7:0];
    field_data[CONFIG_LIMIT +: 27] = data[31:5];
    field_data[CONFIG_LIMIT + 27 +: 8] = data[7:0];
    field_data[CONFIG_VERTEX_LIMIT +: 8] = data[7:0];
    field_data[CONFIG_TRIANGLE_LIMIT +: 9] = data[24:16];
    field_data[CONFIG_NORMAL_WIDTH +: 5] = data[4:0];
    for (int c = 0; c < COMPONENTS; c++) begin
      field_data[CONFIG_WIDTHS + 5 * c +: 5] = data[4:0];
    end
  end

  // Gate each register by its field write. A register is found by its lowest
  // field bit, which every write to it sets.
  localparam int REGISTERS = 6 + COMPONENTS;

  function automatic int register_lsb(input int r);
    case (r)
      0: register_lsb = CONFIG_BASE;
      1: register_lsb = CONFIG_BASE + 27;
      2: register_lsb = CONFIG_LIMIT;
      3: register_lsb = CONFIG_LIMIT + 27;
      4: register_lsb = CONFIG_VERTEX_LIMIT;
      5: register_lsb = CONFIG_NORMAL_WIDTH;
      default: register_lsb = CONFIG_WIDTHS + 5 * (r - 6);
    endcase
  endfunction

  function automatic int register_bits(input int r);
    case (r)
      0: register_bits = 27;
      1: register_bits = 8;
      2: register_bits = 27;
      3: register_bits = 8;
      4: register_bits = 17;
      default: register_bits = 5;
    endcase
  endfunction

  for (genvar r = 0; r < REGISTERS; r++) begin : g_register
    localparam int LSB = register_lsb(r);
    localparam int BITS = register_bits(r);

    logic            register_clk;
    logic [BITS-1:0] register_q;

    pbc_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (field_write[LSB]),
      .scan_enable (scan_en),
      .reset_active(!ring_rst_n),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
      if (!ring_rst_n) begin
        register_q <= CONFIG_RESET[LSB +: BITS];
      end else begin
        register_q <= field_data[LSB +: BITS];
      end
    end

    assign working[LSB +: BITS] = register_q;
  end

  // Commit the working copy
  logic commit_clk;

  assign commit = write && address == ADDRESS_COMMIT && data[0];
  assign commit_restart = data[1];

  pbc_clock_gate u_commit_gate (
    .clk         (ring_clk),
    .enable      (commit),
    .scan_enable (scan_en),
    .reset_active(!ring_rst_n),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!ring_rst_n) begin
      committed_config <= CONFIG_RESET;
      commit_sequence <= '0;
    end else begin
      committed_config <= working;
      commit_sequence <= commit_sequence + 8'd1;
    end
  end

  // Read a register
  always_comb begin
    read_data = '0;
    case (address)
      ADDRESS_ID: read_data = BLOCK_ID;
      ADDRESS_BASE_LO: read_data = {working[CONFIG_BASE +: 27], 5'd0};
      ADDRESS_BASE_HI: read_data = {24'd0, working[CONFIG_BASE + 27 +: 8]};
      ADDRESS_LIMIT_LO: read_data = {working[CONFIG_LIMIT +: 27], 5'd0};
      ADDRESS_LIMIT_HI: read_data = {24'd0, working[CONFIG_LIMIT + 27 +: 8]};
      ADDRESS_BLOCK_LIMITS: read_data = {7'd0, working[CONFIG_TRIANGLE_LIMIT +: 9], 8'd0, working[CONFIG_VERTEX_LIMIT +: 8]};
      ADDRESS_NORMAL_WIDTH: read_data = {27'd0, working[CONFIG_NORMAL_WIDTH +: 5]};
      ADDRESS_STATUS: read_data = ring_status;
      default: begin
        for (int c = 0; c < COMPONENTS; c++) begin
          if (address == ADDRESS_WIDTH + 8'(c)) begin
            read_data = {27'd0, working[CONFIG_WIDTHS + 5 * c +: 5]};
          end
        end
      end
    endcase
  end

  // Answer a request addressed here, pass the others on
  logic                 valid_q;
  logic [FLIT_BITS-1:0] flit_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take && kind == WRITE_REQUEST) begin
      flit_q <= {WRITE_RESPONSE, 6'd0, address, data};
    end else if (take && kind == READ_REQUEST) begin
      flit_q <= {READ_RESPONSE, 6'd0, address, read_data};
    end else if (!kind[1]) begin
      flit_q <= {kind, hop - 6'd1, address, data};
    end else begin
      flit_q <= ring_in_data;
    end
  end

  assign ring_out_valid = valid_q && ring_rst_n;
  assign ring_out_data = flit_q;

endmodule
