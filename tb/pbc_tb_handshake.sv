// Valid and ready checker
`timescale 1ns / 1ps

module pbc_tb_handshake #(
  parameter int WIDTH = 1,
  parameter string NAME = "channel"
) (
  input  logic             clk,
  input  logic             active,
  input  logic             quiet,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               errors
);

  logic             waiting = 1'b0;
  logic [WIDTH-1:0] held;
  longint           transfers = 0;

  initial errors = 0;

  // Check a pending transfer against the previous cycle
  always @(posedge clk) begin
    if (!active || quiet) begin
      waiting <= 1'b0;
    end else begin
      if ($isunknown(valid) || $isunknown(ready)) begin
        errors <= errors + 1;
        $display("BENCH FAIL %s: valid or ready unknown", NAME);
      end
      if (waiting && !valid) begin
        errors <= errors + 1;
        $display("BENCH FAIL %s: valid fell without a transfer", NAME);
      end
      if (waiting && valid && payload !== held) begin
        errors <= errors + 1;
        $display("BENCH FAIL %s: payload changed while waiting, was %h now %h", NAME, held, payload);
      end
      if (valid && ready) begin
        transfers <= transfers + 1;
      end
      waiting <= valid && !ready;
      held <= payload;
    end
  end

endmodule
