// Sequential cell models in four states
`timescale 1ns/1ps

module cell_tb;

  logic clk;
  logic d;
  logic scan_enable;
  logic scan_in;
  logic enable;
  logic reset_n;
  logic set_n;
  int   failures = 0;
  int   checks = 0;

  // Cells under test, both thresholds
  wire [7:0] scan_qn;
  wire [7:0] gated_clk;
  wire [5:0] latch_q;
  wire [1:0] async_qn;

  SDFHx1_ASAP7_75t_L u_sdfh1_l (.QN(scan_qn[0]), .D(d), .SE(scan_enable), .SI(scan_in), .CLK(clk));
  SDFHx2_ASAP7_75t_L u_sdfh2_l (.QN(scan_qn[1]), .D(d), .SE(scan_enable), .SI(scan_in), .CLK(clk));
  SDFHx3_ASAP7_75t_L u_sdfh3_l (.QN(scan_qn[2]), .D(d), .SE(scan_enable), .SI(scan_in), .CLK(clk));
  SDFHx4_ASAP7_75t_L u_sdfh4_l (.QN(scan_qn[3]), .D(d), .SE(scan_enable), .SI(scan_in), .CLK(clk));
  SDFHx1_ASAP7_75t_SL u_sdfh1_sl (.QN(scan_qn[4]), .D(d), .SE(scan_enable), .SI(scan_in), .CLK(clk));
  SDFHx2_ASAP7_75t_SL u_sdfh2_sl (.QN(scan_qn[5]), .D(d), .SE(scan_enable), .SI(scan_in), .CLK(clk));
  SDFHx3_ASAP7_75t_SL u_sdfh3_sl (.QN(scan_qn[6]), .D(d), .SE(scan_enable), .SI(scan_in), .CLK(clk));
  SDFHx4_ASAP7_75t_SL u_sdfh4_sl (.QN(scan_qn[7]), .D(d), .SE(scan_enable), .SI(scan_in), .CLK(clk));
  ICGx1_ASAP7_75t_L u_icg1_l (.GCLK(gated_clk[0]), .ENA(enable), .SE(scan_enable), .CLK(clk));
  ICGx2_ASAP7_75t_L u_icg2_l (.GCLK(gated_clk[1]), .ENA(enable), .SE(scan_enable), .CLK(clk));
  ICGx3_ASAP7_75t_L u_icg3_l (.GCLK(gated_clk[2]), .ENA(enable), .SE(scan_enable), .CLK(clk));
  ICGx4_ASAP7_75t_L u_icg4_l (.GCLK(gated_clk[3]), .ENA(enable), .SE(scan_enable), .CLK(clk));
  ICGx1_ASAP7_75t_SL u_icg1_sl (.GCLK(gated_clk[4]), .ENA(enable), .SE(scan_enable), .CLK(clk));
  ICGx2_ASAP7_75t_SL u_icg2_sl (.GCLK(gated_clk[5]), .ENA(enable), .SE(scan_enable), .CLK(clk));
  ICGx3_ASAP7_75t_SL u_icg3_sl (.GCLK(gated_clk[6]), .ENA(enable), .SE(scan_enable), .CLK(clk));
  ICGx4_ASAP7_75t_SL u_icg4_sl (.GCLK(gated_clk[7]), .ENA(enable), .SE(scan_enable), .CLK(clk));
  DLLx1_ASAP7_75t_L u_dll1_l (.Q(latch_q[0]), .D(d), .CLK(clk));
  DLLx2_ASAP7_75t_L u_dll2_l (.Q(latch_q[1]), .D(d), .CLK(clk));
  DLLx3_ASAP7_75t_L u_dll3_l (.Q(latch_q[2]), .D(d), .CLK(clk));
  DLLx1_ASAP7_75t_SL u_dll1_sl (.Q(latch_q[3]), .D(d), .CLK(clk));
  DLLx2_ASAP7_75t_SL u_dll2_sl (.Q(latch_q[4]), .D(d), .CLK(clk));
  DLLx3_ASAP7_75t_SL u_dll3_sl (.Q(latch_q[5]), .D(d), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_L u_async_l (.QN(async_qn[0]), .D(d), .RESETN(reset_n), .SETN(set_n), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_SL u_async_sl (.QN(async_qn[1]), .D(d), .RESETN(reset_n), .SETN(set_n), .CLK(clk));

  // Compare every copy of a cell with one four-state value
  task automatic expect_all(string what, logic [7:0] actual, int count, logic value);
    int wrong;
    wrong = -1;
    checks++;
    for (int i = count - 1; i >= 0; i--) begin
      if (actual[i] !== value) begin
        wrong = i;
      end
    end
    if (wrong < 0) begin
      $display("  ok: %s = %b", what, value);
    end else begin
      failures++;
      $display("FAIL: %s: copy %0d is %b, expected %b", what, wrong, actual[wrong], value);
    end
  endtask

  task automatic rise();
    #1 clk = 1'b1;
    #1;
  endtask

  task automatic fall();
    #1 clk = 1'b0;
    #1;
  endtask

  initial begin
    clk = 1'b0;
    d = 1'b0;
    scan_enable = 1'b0;
    scan_in = 1'b0;
    enable = 1'b0;
    reset_n = 1'b1;
    set_n = 1'b1;

    // Power-up state must be unknown
    #0.5;
    expect_all("SDFH before any clock", scan_qn, 8, 1'bx);
    expect_all("DFFASRHQN before any clock or reset", {6'b0, async_qn}, 2, 1'bx);

    // Capture D in function mode
    d = 1'b1;
    rise();
    expect_all("SDFH captures D=1 as QN", scan_qn, 8, 1'b0);
    fall();
    d = 1'b0;
    rise();
    expect_all("SDFH captures D=0 as QN", scan_qn, 8, 1'b1);
    fall();
    d = 1'bx;
    rise();
    expect_all("SDFH captures D=X", scan_qn, 8, 1'bx);
    fall();

    // Shift SI while D is unknown
    scan_enable = 1'b1;
    scan_in = 1'b1;
    rise();
    expect_all("SDFH shifts SI=1 with D=X", scan_qn, 8, 1'b0);
    fall();
    scan_in = 1'b0;
    rise();
    expect_all("SDFH shifts SI=0 with D=X", scan_qn, 8, 1'b1);
    fall();
    scan_in = 1'bx;
    rise();
    expect_all("SDFH shifts SI=X", scan_qn, 8, 1'bx);
    fall();

    // Unknown SE matters only where D and SI differ
    scan_enable = 1'bx;
    d = 1'b1;
    scan_in = 1'b1;
    rise();
    expect_all("SDFH with SE=X, D=SI=1", scan_qn, 8, 1'b0);
    fall();
    d = 1'b0;
    rise();
    expect_all("SDFH with SE=X, D=0, SI=1", scan_qn, 8, 1'bx);
    fall();

    // Unknown clock edge with a new value
    scan_enable = 1'b0;
    d = 1'b1;
    rise();
    fall();
    d = 1'b0;
    #1 clk = 1'bx;
    #1;
    expect_all("SDFH on a clock edge to X with new data", scan_qn, 8, 1'bx);
    clk = 1'b0;
    #1;

    // Output follows the clock after its delay, not at the edge
    d = 1'b1;
    rise();
    fall();
    d = 1'b0;
    #1 clk = 1'b1;
    #0.01;
    expect_all("SDFH holds QN just after the edge", scan_qn, 8, 1'b0);
    #0.1;
    expect_all("SDFH changes QN after its delay", scan_qn, 8, 1'b1);
    fall();

    // Clock gate closed, open, opened by SE, and unknown
    scan_enable = 1'b0;
    enable = 1'b0;
    fall();
    #1 clk = 1'b1;
    #0.5;
    expect_all("ICG closed", gated_clk, 8, 1'b0);
    fall();
    enable = 1'b1;
    #1 clk = 1'b1;
    #0.5;
    expect_all("ICG opened by ENA", gated_clk, 8, 1'b1);
    enable = 1'b0;
    #0.5;
    expect_all("ICG ignores ENA while the clock is high", gated_clk, 8, 1'b1);
    fall();
    expect_all("ICG low with the clock", gated_clk, 8, 1'b0);
    scan_enable = 1'b1;
    #1 clk = 1'b1;
    #0.5;
    expect_all("ICG opened by SE", gated_clk, 8, 1'b1);
    fall();
    scan_enable = 1'b0;
    enable = 1'bx;
    #1 clk = 1'b1;
    #0.5;
    expect_all("ICG with ENA=X", gated_clk, 8, 1'bx);
    fall();
    scan_enable = 1'b1;
    #1 clk = 1'b1;
    #0.5;
    expect_all("ICG with ENA=X and SE=1", gated_clk, 8, 1'b1);
    fall();
    scan_enable = 1'b0;
    enable = 1'b0;

    // Lockup latch, open while the clock is low
    d = 1'b1;
    #0.5;
    expect_all("DLL passes D while the clock is low", {2'b0, latch_q}, 6, 1'b1);
    #1 clk = 1'b1;
    #0.5 d = 1'b0;
    #0.5;
    expect_all("DLL holds while the clock is high", {2'b0, latch_q}, 6, 1'b1);
    fall();
    expect_all("DLL passes the new D when the clock falls", {2'b0, latch_q}, 6, 1'b0);
    d = 1'bx;
    #0.5;
    expect_all("DLL passes D=X", {2'b0, latch_q}, 6, 1'bx);
    d = 1'b0;
    #0.5;

    // Asynchronous clear and set, then capture
    reset_n = 1'b0;
    #0.5;
    expect_all("DFFASRHQN cleared by RESETN without a clock", {6'b0, async_qn}, 2, 1'b1);
    reset_n = 1'b1;
    d = 1'b1;
    rise();
    expect_all("DFFASRHQN captures D=1 as QN", {6'b0, async_qn}, 2, 1'b0);
    fall();
    reset_n = 1'b0;
    #0.5;
    expect_all("DFFASRHQN cleared by RESETN between edges", {6'b0, async_qn}, 2, 1'b1);
    reset_n = 1'b1;
    set_n = 1'b0;
    #0.5;
    expect_all("DFFASRHQN set by SETN without a clock", {6'b0, async_qn}, 2, 1'b0);
    rise();
    expect_all("DFFASRHQN ignores the clock while SETN is low", {6'b0, async_qn}, 2, 1'b0);
    fall();
    set_n = 1'b1;
    d = 1'b0;
    rise();
    expect_all("DFFASRHQN captures D=0 as QN", {6'b0, async_qn}, 2, 1'b1);
    fall();
    reset_n = 1'bx;
    #0.5;
    expect_all("DFFASRHQN with RESETN=X", {6'b0, async_qn}, 2, 1'b1);
    set_n = 1'bx;
    #0.5;
    expect_all("DFFASRHQN with RESETN=X and SETN=X", {6'b0, async_qn}, 2, 1'bx);

    if (failures == 0) begin
      $display("CELLS PASS: %0d checks", checks);
    end else begin
      $display("CELLS FAIL: %0d of %0d checks", failures, checks);
    end
    $finish;
  end

endmodule
