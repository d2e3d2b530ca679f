// Triangle index store
module index_store
  import pbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Fill side, one triangle at a time
  input  logic        write_valid,
  input  logic        write_half,
  input  logic [7:0]  write_triangle,
  input  logic [20:0] write_vertices,

  // Drain side
  input  logic        index_read_en,
  input  logic        index_read_half,
  input  logic [6:0]  index_read_addr,
  output logic [63:0] index_read_data
);

  logic [1:0]  write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask_q;
  logic        read_half_q;
  wire  [1:0][63:0] read_data;

  // Register the write next to the macros. An even triangle writes the whole
  // word, so the odd half and bits 63:42 start at zero, and an odd triangle
  // writes only bits 41:21.
  always_ff @(posedge clk) begin
    if (!rst_n || !write_valid) begin
      write_enable_q <= '0;
    end else begin
      write_enable_q <= 2'b01 << write_half;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_triangle[7:1];
    if (write_triangle[0]) begin
      write_data_q <= {22'd0, write_vertices, 21'd0};
      write_mask_q <= {22'd0, {21{1'b1}}, 21'd0};
    end else begin
      write_data_q <= {43'd0, write_vertices};
      write_mask_q <= '1;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    pbc_index_rf u_rf (
      .clk          (clk),
      .read_enable  (index_read_en && index_read_half == 1'(h)),
      .read_address (index_read_addr),
      .read_data    (read_data[h]),
      .write_enable (write_enable_q[h]),
      .write_address(write_address_q),
      .write_data   (write_data_q),
      .write_mask   (write_mask_q)
    );
  end

  // Select the half that was read
  always_ff @(posedge clk) begin
    if (index_read_en) begin
      read_half_q <= index_read_half;
    end
  end

  assign index_read_data = read_data[read_half_q];

endmodule
