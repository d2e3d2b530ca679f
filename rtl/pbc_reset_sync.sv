// Reset synchronizer
module pbc_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  // The cell stores the inverse of D at QN. RESETN drives QN high and SETN
  // drives QN low, so the first stage clears through RESETN and the second
  // through SETN, and the second stage's QN is the active-low reset.
  logic stage1_qn;
  logic tie_high;

  assign tie_high = 1'b1;

  // Release stage
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .QN    (stage1_qn),
    .D     (tie_high),
    .RESETN(reset_pin_n),
    .SETN  (tie_high),
    .CLK   (clk)
  );

  // Output stage
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .QN    (reset_n),
    .D     (stage1_qn),
    .RESETN(tie_high),
    .SETN  (reset_pin_n),
    .CLK   (clk)
  );

endmodule
