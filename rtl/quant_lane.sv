// Quantizer lane
module quant_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [31:0] word,
  input  logic [7:0]  exponent,
  input  logic [25:0] base,
  input  logic [5:0]  shift,
  input  logic [4:0]  range_bits,
  input  logic [4:0]  width,
  output logic [15:0] field,
  output logic [4:0]  field_width
);

  logic gated_clk;

  pbc_clock_gate u_gate (
    .clk          (clk),
    .enable       (advance),
    .scan_enable  (scan_en),
    .reset_active (~rst_n),
    .gated_clk    (gated_clk)
  );

  // Staged words hold replaced values, so a zero exponent is a zero value
  logic [7:0]  value_exponent;
  logic        is_zero;
  logic        negative;
  logic [23:0] significand;
  logic [23:0] significand_less_one;

  assign value_exponent = word[30:23];
  assign is_zero = (value_exponent == 8'd0);
  assign negative = word[31];
  assign significand = {1'b1, word[22:0]};
  assign significand_less_one = significand - 24'd1;

  // Find the alignment distance
  logic [7:0] distance;
  logic [4:0] distance_clamped;

  assign distance = exponent - value_exponent;
  assign distance_clamped = (distance[7:5] != 3'd0) ? 5'd31 : distance[4:0];

  // Stage 1: sign, shifted operand, distance
  logic        stage1_negative;
  logic [24:0] stage1_operand;
  logic [4:0]  stage1_distance;

  always_ff @(posedge gated_clk) begin
    stage1_negative <= negative;
    stage1_distance <= distance_clamped;
    if (is_zero) begin
      stage1_operand <= 25'd0;
    end else if (negative) begin
      stage1_operand <= {significand_less_one, 1'b1};
    end else begin
      stage1_operand <= {significand, 1'b0};
    end
  end

  // Align to the block scale, rounding toward minus infinity
  logic [24:0] aligned;

  assign aligned = stage1_operand >> stage1_distance;

  logic [25:0] stage2_fixed;

  always_ff @(posedge gated_clk) begin
    stage2_fixed <= stage1_negative ? ~{1'b0, aligned} : {1'b0, aligned};
  end

  // Subtract the base
  logic [26:0] stage3_difference;

  always_ff @(posedge gated_clk) begin
    stage3_difference <= {stage2_fixed[25], stage2_fixed} - {base[25], base};
  end

  // Shift by the step and clamp to the width
  logic        below_zero;
  logic [25:0] range_mask;
  logic        above_range;
  logic [41:0] extended;
  logic [15:0] shifted;
  logic [15:0] width_mask;

  assign below_zero = stage3_difference[26];
  assign extended = {stage3_difference[25:0], 16'd0} >> shift;
  assign shifted = extended[15:0];

  always_comb begin
    for (int i = 0; i < 26; i++) begin
      range_mask[i] = (i < range_bits);
    end
    for (int i = 0; i < 16; i++) begin
      width_mask[i] = (i < width);
    end
  end

  assign above_range = (stage3_difference[25:0] & ~range_mask) != 26'd0;

  always_ff @(posedge gated_clk) begin
    field_width <= width;
    if (below_zero) begin
      field <= 16'd0;
    end else begin
      field <= (shifted | {16{above_range}}) & width_mask;
    end
  end

endmodule
