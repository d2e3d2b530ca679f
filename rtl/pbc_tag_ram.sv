// Dedupe tag memory
module pbc_tag_ram (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  logic macro_clk;

  pbc_sram_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (chip_enable),
    .gated_clk(macro_clk)
  );

  fakeram_32x46 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write_enable),
    .wd_in  (write_data),
    .clk    (macro_clk),
    .ce_in  (chip_enable)
  );

endmodule
