// SRAM clock gate
module pbc_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // Keep the gate shut in shift as well. The macros are not on the scan
  // chains, and their clock pins draw the same energy on every edge whether
  // or not the macro is enabled.
  ICGx2_ASAP7_75t_L u_icg (
    .ENA (enable),
    .SE  (1'b0),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
