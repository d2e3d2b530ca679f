// Component range tracker
module range_tracker
  import pbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Beat stream, special values already replaced
  input  logic                     beat_valid,
  input  logic [1:0]               beat,
  input  logic                     first_vertex,
  input  logic [255:0]             beat_data,

  // Ranges of the block
  output logic [COMPONENTS*32-1:0] range_min,
  output logic [COMPONENTS*32-1:0] range_max
);

  // Map a replaced FP32 value to an unsigned key of the same order
  function automatic logic [31:0] order_key(input logic [31:0] value);
    if (value[31]) begin
      order_key = ~value;
    end else begin
      order_key = {1'b1, value[30:0]};
    end
  endfunction

  // Compare two keys as a tree of nibble compares, so the depth grows with
  // the logarithm of the width rather than along a carry chain
  function automatic logic key_less(input logic [31:0] a, input logic [31:0] b);
    logic [7:0] less;
    logic [7:0] equal;
    logic [3:0] less2;
    logic [3:0] equal2;
    logic [1:0] less4;
    logic       equal_upper;
    for (int g = 0; g < 8; g++) begin
      less[g] = a[4*g +: 4] < b[4*g +: 4];
      equal[g] = a[4*g +: 4] == b[4*g +: 4];
    end
    for (int g = 0; g < 4; g++) begin
      less2[g] = less[2*g+1] || (equal[2*g+1] && less[2*g]);
      equal2[g] = equal[2*g+1] && equal[2*g];
    end
    for (int g = 0; g < 2; g++) begin
      less4[g] = less2[2*g+1] || (equal2[2*g+1] && less2[2*g]);
    end
    equal_upper = equal2[3] && equal2[2];
    key_less = less4[1] || (equal_upper && less4[0]);
  endfunction

  for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
    localparam int WORD = c + 1;
    localparam int BEAT = WORD / 8;
    localparam int LANE = WORD % 8;

    logic [31:0] value;
    logic [31:0] value_key;
    logic        update;
    logic        load_min;
    logic        load_max;
    logic        min_clk;
    logic        max_clk;
    logic [31:0] min_q;
    logic [31:0] max_q;

    assign value = beat_data[32*LANE +: 32];
    assign value_key = order_key(value);
    assign update = beat_valid && beat == 2'(BEAT);

    // Compare against both ends
    assign load_min = update && (first_vertex || key_less(value_key, order_key(min_q)));
    assign load_max = update && (first_vertex || key_less(order_key(max_q), value_key));

    // Write the new end through its clock gate
    pbc_clock_gate u_min_gate (
      .clk         (clk),
      .enable      (load_min),
      .scan_enable (scan_en),
      .reset_active(!rst_n),
      .gated_clk   (min_clk)
    );

    pbc_clock_gate u_max_gate (
      .clk         (clk),
      .enable      (load_max),
      .scan_enable (scan_en),
      .reset_active(!rst_n),
      .gated_clk   (max_clk)
    );

    always_ff @(posedge min_clk) begin
      min_q <= value;
    end

    always_ff @(posedge max_clk) begin
      max_q <= value;
    end

    assign range_min[32*c +: 32] = min_q;
    assign range_max[32*c +: 32] = max_q;
  end

endmodule
