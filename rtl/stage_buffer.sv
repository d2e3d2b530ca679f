// Staged vertex buffer
module stage_buffer
  import pbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fill side, one beat a cycle
  input  logic         write_valid,
  input  logic [1:0]   write_beat,
  input  logic         write_half,
  input  logic [6:0]   write_slot,
  input  logic [255:0] write_data,

  // Drain side
  input  logic         stage_read_en,
  input  logic         stage_read_half,
  input  logic [6:0]   stage_read_slot,
  output logic [767:0] stage_read_data,
  input  logic         normal_read_en,
  input  logic         normal_read_half,
  input  logic [6:0]   normal_read_slot,
  output logic [95:0]  normal_read_data
);

  // Macro outputs, indexed by half, bank and beat
  wire [255:0] macro_read_data [2][2][3];

  // Cluster write registers, seen by the macros
  wire  [255:0] cluster_write_data [3];
  wire  [5:0]   cluster_write_address [3];
  wire  [3:0]   cluster_write_select [3];

  // Registered read selects
  logic       read_valid_q;
  logic       read_half_q;
  logic       read_bank_q;
  logic       normal_valid_q;
  logic       normal_half_q;
  logic       normal_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      normal_valid_q <= 1'b0;
    end else begin
      read_valid_q <= stage_read_en;
      normal_valid_q <= normal_read_en;
    end
  end

  always_ff @(posedge clk) begin
    read_half_q <= stage_read_half;
    read_bank_q <= stage_read_slot[6];
    normal_half_q <= normal_read_half;
    normal_bank_q <= normal_read_slot[6];
  end

  for (genvar p = 0; p < 3; p++) begin : g_cluster
    logic         write_load;
    logic         write_clk;
    logic [255:0] write_data_q;
    logic [5:0]   write_address_q;
    logic [3:0]   write_select_q;
    logic         read_clk;
    logic [255:0] read_data_q;

    // Capture the beat in its cluster's write register
    assign write_load = write_valid && write_beat == 2'(p);

    pbc_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load),
      .scan_enable (scan_en),
      .reset_active(!rst_n),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data_q <= write_data;
      write_address_q <= write_slot[5:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !write_load) begin
        write_select_q <= '0;
      end else begin
        write_select_q <= 4'b0001 << {write_half, write_slot[6]};
      end
    end

    assign cluster_write_data[p] = write_data_q;
    assign cluster_write_address[p] = write_address_q;
    assign cluster_write_select[p] = write_select_q;

    // Pick the bank's macro for the read register
    pbc_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_valid_q),
      .scan_enable (scan_en),
      .reset_active(!rst_n),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      case ({read_half_q, read_bank_q})
        2'd0: read_data_q <= macro_read_data[0][0][p];
        2'd1: read_data_q <= macro_read_data[0][1][p];
        2'd2: read_data_q <= macro_read_data[1][0][p];
        default: read_data_q <= macro_read_data[1][1][p];
      endcase
    end

    assign stage_read_data[256*p +: 256] = read_data_q;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar b = 0; b < 2; b++) begin : g_bank
      for (genvar p = 0; p < 3; p++) begin : g_beat
        localparam int MACRO = 2 * h + b;

        logic       writing;
        logic       stage_hit;
        logic       normal_hit;
        logic       enable;
        logic [5:0] read_address;
        logic [5:0] address;

        // Share the port between the fill write and the drain reads, which
        // never address the same half
        assign writing = cluster_write_select[p][MACRO];
        assign stage_hit = stage_read_en && stage_read_half == 1'(h) && stage_read_slot[6] == 1'(b);

        if (p == 2) begin : g_normal
          assign normal_hit = normal_read_en && normal_read_half == 1'(h) && normal_read_slot[6] == 1'(b);
        end else begin : g_no_normal
          assign normal_hit = 1'b0;
        end

        assign enable = writing || stage_hit || normal_hit;
        assign read_address = normal_hit ? normal_read_slot[5:0] : stage_read_slot[5:0];
        assign address = writing ? cluster_write_address[p] : read_address;

        pbc_stage_ram u_ram (
          .clk         (clk),
          .chip_enable (enable),
          .write_enable(writing),
          .address     (address),
          .write_data  (cluster_write_data[p]),
          .read_data   (macro_read_data[h][b][p])
        );
      end
    end
  end

  // Take the normal words from the beat-2 macro
  logic        normal_clk;
  logic [95:0] normal_data_q;

  pbc_clock_gate u_normal_gate (
    .clk         (clk),
    .enable      (normal_valid_q),
    .scan_enable (scan_en),
    .reset_active(!rst_n),
    .gated_clk   (normal_clk)
  );

  always_ff @(posedge normal_clk) begin
    case ({normal_half_q, normal_bank_q})
      2'd0: normal_data_q <= macro_read_data[0][0][2][255:160];
      2'd1: normal_data_q <= macro_read_data[0][1][2][255:160];
      2'd2: normal_data_q <= macro_read_data[1][0][2][255:160];
      default: normal_data_q <= macro_read_data[1][1][2][255:160];
    endcase
  end

  assign normal_read_data = normal_data_q;

endmodule
