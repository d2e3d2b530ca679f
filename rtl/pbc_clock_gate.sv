// Clock gate
module pbc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  input  logic reset_active,
  output logic gated_clk
);

  // Open the gate during reset so that synchronous resets reach the registers
  // behind it
  logic gate_enable;
  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_L u_icg (
    .ENA (gate_enable),
    .SE  (scan_enable),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
