// Block step unit
module step_unit
  import pbc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    advance,
  input  logic                    start,
  input  logic [COMPONENTS*32-1:0] range_min,
  input  logic [COMPONENTS*32-1:0] range_max,
  input  logic [COMPONENTS*5-1:0] widths,
  output logic                    reading_done,
  output logic                    params_ready,
  output logic                    header_ready,

  // Lane parameters
  output logic [COMPONENTS*8-1:0]  exponents,
  output logic [COMPONENTS*26-1:0] bases,
  output logic [COMPONENTS*6-1:0]  shifts,
  output logic [COMPONENTS*5-1:0]  range_bits,

  // Header fields
  input  logic                    header_shift,
  output logic [127:0]            header_base,
  output logic [COMPONENTS*9-1:0] header_steps
);

  // Four components a cycle pass five stages. The lane and header
  // parameters fill shift chains of five groups, so group 0 sits at the
  // head once the fifth group is in. The unit moves with the lanes, so the
  // lane chain is first written four advancing cycles after start.

  localparam int GROUPS = COMPONENTS / 4;

  logic reset_active;

  assign reset_active = ~rst_n;

  // Sequence the groups
  logic [2:0] group;
  logic       reading;
  logic [3:0] stage_valid;
  logic [2:0] lane_loads;
  logic [2:0] header_loads;

  assign reading_done = advance && reading && (group == GROUPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= 3'd0;
      reading <= 1'b0;
      stage_valid <= 4'd0;
      lane_loads <= 3'd0;
      header_loads <= 3'd0;
      params_ready <= 1'b0;
      header_ready <= 1'b0;
    end else begin
      if (advance) begin
        stage_valid <= {stage_valid[2:0], reading};
      end
      if (start) begin
        reading <= 1'b1;
        group <= 3'd0;
        lane_loads <= 3'd0;
        header_loads <= 3'd0;
        params_ready <= 1'b0;
        header_ready <= 1'b0;
      end else begin
        if (advance && reading) begin
          group <= group + 3'd1;
          if (group == GROUPS - 1) begin
            reading <= 1'b0;
          end
        end
        if (advance && stage_valid[2]) begin
          lane_loads <= lane_loads + 3'd1;
          if (lane_loads == GROUPS - 1) begin
            params_ready <= 1'b1;
          end
        end
        if (advance && stage_valid[3]) begin
          header_loads <= header_loads + 3'd1;
          if (header_loads == GROUPS - 1) begin
            header_ready <= 1'b1;
          end
        end
      end
    end
  end

  // Select the group's ranges
  logic [3:0][31:0] group_min;
  logic [3:0][31:0] group_max;
  logic [3:0][4:0]  group_width;

  always_comb begin
    group_min = range_min[127:0];
    group_max = range_max[127:0];
    group_width = widths[19:0];
    for (int g = 1; g < GROUPS; g++) begin
      if (group == g) begin
        group_min = range_min[128*g +: 128];
        group_max = range_max[128*g +: 128];
        group_width = widths[20*g +: 20];
      end
    end
  end

  // Stage clocks
  logic pipe_clk;
  logic lane_clk;
  logic header_clk;

  pbc_clock_gate u_pipe_gate (
    .clk          (clk),
    .enable       (advance && (reading || (stage_valid[2:0] != 3'd0))),
    .scan_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (pipe_clk)
  );

  pbc_clock_gate u_lane_gate (
    .clk          (clk),
    .enable       (advance && stage_valid[2]),
    .scan_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (lane_clk)
  );

  pbc_clock_gate u_header_gate (
    .clk          (clk),
    .enable       ((advance && stage_valid[3]) || header_shift),
    .scan_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (header_clk)
  );

  // Stage 1: common exponent and alignment distances
  logic [3:0]       stage1_negative_min;
  logic [3:0]       stage1_negative_max;
  logic [3:0][23:0] stage1_significand_min;
  logic [3:0][23:0] stage1_significand_max;
  logic [3:0][4:0]  stage1_distance_min;
  logic [3:0][4:0]  stage1_distance_max;
  logic [3:0][7:0]  stage1_exponent;
  logic [3:0][4:0]  stage1_width;

  // Ranges hold replaced values, so a zero exponent is a zero value
  function automatic logic [23:0] significand(input logic [31:0] value);
    significand = (value[30:23] == 8'd0) ? 24'd0 : {1'b1, value[22:0]};
  endfunction

  // Double the significand, less one ulp when negative, for the floor
  function automatic logic [24:0] operand(input logic negative, input logic [23:0] value);
    if (negative) begin
      operand = {value - 24'd1, 1'b1};
    end else begin
      operand = {value, 1'b0};
    end
  endfunction

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [31:0] low;
      logic [31:0] high;
      logic [8:0]  min_over_max;
      logic [8:0]  max_over_min;
      low = group_min[i];
      high = group_max[i];
      min_over_max = {1'b0, low[30:23]} - {1'b0, high[30:23]};
      max_over_min = {1'b0, high[30:23]} - {1'b0, low[30:23]};
      stage1_negative_min[i] <= low[31];
      stage1_negative_max[i] <= high[31];
      stage1_significand_min[i] <= significand(low);
      stage1_significand_max[i] <= significand(high);
      stage1_width[i] <= group_width[i];
      if (min_over_max[8]) begin
        stage1_exponent[i] <= high[30:23];
        stage1_distance_min[i] <= (max_over_min[7:5] != 3'd0) ? 5'd31 : max_over_min[4:0];
        stage1_distance_max[i] <= 5'd0;
      end else begin
        stage1_exponent[i] <= low[30:23];
        stage1_distance_min[i] <= 5'd0;
        stage1_distance_max[i] <= (min_over_max[7:5] != 3'd0) ? 5'd31 : min_over_max[4:0];
      end
    end
  end

  // Stage 2: align, rounding toward minus infinity
  logic [3:0]       stage2_negative_min;
  logic [3:0]       stage2_negative_max;
  logic [3:0][24:0] stage2_aligned_min;
  logic [3:0][24:0] stage2_aligned_max;
  logic [3:0][7:0]  stage2_exponent;
  logic [3:0][4:0]  stage2_width;

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 4; i++) begin
      stage2_negative_min[i] <= stage1_negative_min[i];
      stage2_negative_max[i] <= stage1_negative_max[i];
      stage2_aligned_min[i] <= operand(stage1_negative_min[i], stage1_significand_min[i]) >> stage1_distance_min[i];
      stage2_aligned_max[i] <= operand(stage1_negative_max[i], stage1_significand_max[i]) >> stage1_distance_max[i];
      stage2_exponent[i] <= stage1_exponent[i];
      stage2_width[i] <= stage1_width[i];
    end
  end

  // Stage 3: fixed-point base, range and base magnitude
  logic [3:0]       stage3_negative;
  logic [3:0][25:0] stage3_base;
  logic [3:0][25:0] stage3_range;
  logic [3:0][24:0] stage3_magnitude;
  logic [3:0][7:0]  stage3_exponent;
  logic [3:0][4:0]  stage3_width;

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [25:0] fixed_min;
      logic [25:0] fixed_max;
      fixed_min = stage2_negative_min[i] ? ~{1'b0, stage2_aligned_min[i]} : {1'b0, stage2_aligned_min[i]};
      fixed_max = stage2_negative_max[i] ? ~{1'b0, stage2_aligned_max[i]} : {1'b0, stage2_aligned_max[i]};
      stage3_negative[i] <= stage2_negative_min[i];
      stage3_base[i] <= fixed_min;
      stage3_range[i] <= fixed_max - fixed_min;
      stage3_magnitude[i] <= stage2_aligned_min[i] + {24'd0, stage2_negative_min[i]};
      stage3_exponent[i] <= stage2_exponent[i];
      stage3_width[i] <= stage2_width[i];
    end
  end

  // Count significant bits
  function automatic logic [4:0] bit_length(input logic [25:0] value);
    bit_length = 5'd0;
    for (int b = 0; b < 26; b++) begin
      if (value[b]) begin
        bit_length = 5'(b + 1);
      end
    end
  endfunction

  // Stage 4: shift, loaded into the lane chain
  logic [GROUPS-1:0][3:0][7:0]  lane_exponent;
  logic [GROUPS-1:0][3:0][25:0] lane_base;
  logic [GROUPS-1:0][3:0][5:0]  lane_shift;
  logic [GROUPS-1:0][3:0][4:0]  lane_range_bits;

  logic [3:0][4:0] range_length;
  logic [3:0][5:0] step_shift;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      range_length[i] = bit_length(stage3_range[i]);
      step_shift[i] = {1'b0, range_length[i]} - {1'b0, stage3_width[i]} + 6'd16;
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int g = 0; g < GROUPS - 1; g++) begin
      lane_exponent[g] <= lane_exponent[g+1];
      lane_base[g] <= lane_base[g+1];
      lane_shift[g] <= lane_shift[g+1];
      lane_range_bits[g] <= lane_range_bits[g+1];
    end
    for (int i = 0; i < 4; i++) begin
      lane_exponent[GROUPS-1][i] <= stage3_exponent[i];
      lane_base[GROUPS-1][i] <= stage3_base[i];
      lane_shift[GROUPS-1][i] <= step_shift[i];
      lane_range_bits[GROUPS-1][i] <= range_length[i];
    end
  end

  assign exponents = lane_exponent;
  assign bases = lane_base;
  assign shifts = lane_shift;
  assign range_bits = lane_range_bits;

  // Stage 4 for the header: base magnitude and step
  logic [3:0]       stage4_negative;
  logic [3:0][24:0] stage4_magnitude;
  logic [3:0][4:0]  stage4_length;
  logic [3:0][7:0]  stage4_exponent;
  logic [3:0][5:0]  stage4_shift;
  logic [3:0]       stage4_dropped;

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 4; i++) begin
      stage4_negative[i] <= stage3_negative[i];
      stage4_magnitude[i] <= stage3_magnitude[i];
      stage4_length[i] <= bit_length({1'b0, stage3_magnitude[i]});
      stage4_exponent[i] <= stage3_exponent[i];
      stage4_shift[i] <= step_shift[i];
      stage4_dropped[i] <= (stage3_width[i] == 5'd0);
    end
  end

  // Stage 5: FP32 base and step exponent, loaded into the header chain
  logic [3:0][31:0] header_value;
  logic [3:0][8:0]  header_step;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [9:0]  biased;
      logic [24:0] normalized;
      biased = {5'd0, stage4_length[i]} + {2'd0, stage4_exponent[i]} - 10'd25;
      normalized = stage4_magnitude[i] << (5'd25 - stage4_length[i]);
      if (stage4_dropped[i] || (stage4_magnitude[i] == 25'd0)) begin
        header_value[i] = 32'd0;
      end else if (biased[9] || (biased == 10'd0)) begin
        header_value[i] = {stage4_negative[i], 31'd0};
      end else begin
        header_value[i] = {stage4_negative[i], biased[7:0], normalized[23:1]};
      end
      header_step[i] = stage4_dropped[i] ? 9'd0 : ({1'b0, stage4_exponent[i]} + {3'd0, stage4_shift[i]} - 9'd167);
    end
  end

  logic [GROUPS-1:0][127:0]    base_chain;
  logic [GROUPS-1:0][3:0][8:0] step_chain;

  always_ff @(posedge header_clk) begin
    for (int g = 0; g < GROUPS - 1; g++) begin
      base_chain[g] <= base_chain[g+1];
    end
    base_chain[GROUPS-1] <= header_value;
    if (advance && stage_valid[3]) begin
      for (int g = 0; g < GROUPS - 1; g++) begin
        step_chain[g] <= step_chain[g+1];
      end
      step_chain[GROUPS-1] <= header_step;
    end
  end

  assign header_base = base_chain[0];
  assign header_steps = step_chain;

endmodule
