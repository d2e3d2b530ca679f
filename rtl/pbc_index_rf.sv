// Triangle index register file
module pbc_index_rf (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  pbc_sram_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_enable),
    .gated_clk(read_clk)
  );

  pbc_sram_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_enable),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .raddr_in (read_address),
    .ren_in   (read_enable),
    .wdata_in (write_data),
    .waddr_in (write_address),
    .wen_in   (write_enable),
    .wmask_in (write_mask),
    .rclk     (read_clk),
    .wclk     (write_clk)
  );

endmodule
