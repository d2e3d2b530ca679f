// Octahedral normal encoder
module oct_encode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        normal_valid,
  input  logic [95:0] normal,
  input  logic        take,
  input  logic [4:0]  normal_width,
  output logic [15:0] coord_x,
  output logic [15:0] coord_y
);

  // A normal enters in phase 2 and moves one stage a phase. Each divider
  // unit holds one normal for three phases and forms one radix-4 digit a
  // phase, so the three units keep up with one normal every three cycles.
  // Unit 2 forms its last digit in phase 1 and folds in phase 2.

  localparam int DEPTH = 8;

  logic reset_active;

  assign reset_active = ~rst_n;

  // Count phases here too, which keeps the drain phase off the divider paths
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (advance) begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // Radix-4 restoring step
  function automatic logic [27:0] divide_step(input logic [27:0] partial,
                                               input logic [25:0] divisor,
                                               input logic [27:0] divisor_triple,
                                               input logic first);
    logic [28:0] less_one;
    logic [28:0] less_two;
    logic [28:0] less_three;
    logic [1:0]  digit;
    logic [25:0] remainder;
    less_one = {1'b0, partial} - {3'b0, divisor};
    less_two = {1'b0, partial} - {2'b0, divisor, 1'b0};
    less_three = {1'b0, partial} - {1'b0, divisor_triple};
    if (!first && !less_three[28]) begin
      digit = 2'd3;
      remainder = less_three[25:0];
    end else if (!less_two[28]) begin
      digit = 2'd2;
      remainder = less_two[25:0];
    end else if (!less_one[28]) begin
      digit = 2'd1;
      remainder = less_one[25:0];
    end else begin
      digit = 2'd0;
      remainder = partial[25:0];
    end
    divide_step = {digit, remainder};
  endfunction

  // Staged words hold replaced values, so a zero exponent is a zero value
  logic [2:0]       word_negative;
  logic [2:0][7:0]  word_exponent;
  logic [2:0][23:0] word_significand;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      word_negative[i] = normal[32*i+31];
      word_exponent[i] = normal[32*i+23 +: 8];
      word_significand[i] = (normal[32*i+23 +: 8] == 8'd0) ? 24'd0 : {1'b1, normal[32*i +: 23]};
    end
  end

  // Find the largest exponent
  logic [7:0] largest_xy;
  logic [7:0] largest;

  assign largest_xy = (word_exponent[0] > word_exponent[1]) ? word_exponent[0] : word_exponent[1];
  assign largest = (largest_xy > word_exponent[2]) ? largest_xy : word_exponent[2];

  // Stage clocks
  logic front_clk;
  logic unit_clk;
  logic width_clk;
  logic front_enable;
  logic unit_enable;
  logic width_enable;

  pbc_clock_gate u_front_gate (
    .clk          (clk),
    .enable       (front_enable),
    .scan_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (front_clk)
  );

  pbc_clock_gate u_unit_gate (
    .clk          (clk),
    .enable       (unit_enable),
    .scan_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (unit_clk)
  );

  pbc_clock_gate u_width_gate (
    .clk          (clk),
    .enable       (width_enable),
    .scan_enable  (scan_en),
    .reset_active (reset_active),
    .gated_clk    (width_clk)
  );

  // Stage valid bits
  logic       exponent_valid;
  logic       distance_valid;
  logic       magnitude_valid;
  logic [2:0] unit_valid;
  logic       width_valid;

  assign front_enable = advance && (normal_valid || exponent_valid || distance_valid || magnitude_valid);
  assign unit_enable = advance && (magnitude_valid || (unit_valid != 3'd0));
  assign width_enable = take || width_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
      distance_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      unit_valid <= 3'd0;
      width_valid <= 1'b0;
    end else begin
      width_valid <= take;
      if (advance) begin
        case (phase)
          2'd0: begin
            distance_valid <= exponent_valid;
          end
          2'd1: begin
            magnitude_valid <= distance_valid;
          end
          default: begin
            exponent_valid <= normal_valid;
            unit_valid <= {unit_valid[1:0], magnitude_valid};
          end
        endcase
      end
    end
  end

  // Stage 1 in phase 2: exponents
  logic [2:0]       exponent_negative;
  logic [2:0][7:0]  exponent_value;
  logic [2:0][23:0] exponent_significand;
  logic [7:0]       exponent_largest;

  always_ff @(posedge front_clk) begin
    if (phase == 2'd2) begin
      exponent_negative <= word_negative;
      exponent_value <= word_exponent;
      exponent_significand <= word_significand;
      exponent_largest <= largest;
    end
  end

  // Stage 2 in phase 0: distances
  logic [2:0]       distance_negative;
  logic [2:0][4:0]  distance_value;
  logic [2:0][23:0] distance_significand;

  always_ff @(posedge front_clk) begin
    if (phase == 2'd0) begin
      distance_negative <= exponent_negative;
      distance_significand <= exponent_significand;
      for (int i = 0; i < 3; i++) begin
        logic [7:0] gap;
        gap = exponent_largest - exponent_value[i];
        distance_value[i] <= (gap > 8'd24) ? 5'd24 : gap[4:0];
      end
    end
  end

  // Stage 3 in phase 1: aligned magnitudes
  logic [2:0]       magnitude_negative;
  logic [2:0][23:0] magnitude_value;

  always_ff @(posedge front_clk) begin
    if (phase == 2'd1) begin
      magnitude_negative <= distance_negative;
      for (int i = 0; i < 3; i++) begin
        magnitude_value[i] <= distance_significand[i] >> distance_value[i];
      end
    end
  end

  // Stage 4 in phase 2: L1 norm; a zero normal divides by one
  logic [25:0] norm;
  logic        all_zero;

  assign norm = {2'b0, magnitude_value[0]} + {2'b0, magnitude_value[1]} + {2'b0, magnitude_value[2]};
  assign all_zero = (magnitude_value[0] == 24'd0) && (magnitude_value[1] == 24'd0) && (magnitude_value[2] == 24'd0);

  // Divider units; each register holds the operands of its next step, so
  // the hand-off to the next unit follows the digit select
  logic [2:0][2:0]  unit_negative;
  logic [2:0][25:0] unit_divisor;
  logic [2:0][27:0] unit_triple;
  logic [2:0][27:0] unit_partial_x;
  logic [2:0][27:0] unit_partial_y;
  logic [2:0][15:0] unit_quotient_x;
  logic [2:0][15:0] unit_quotient_y;

  // Step every unit
  logic             first;
  logic [2:0][27:0] next_triple;
  logic [2:0][27:0] next_partial_x;
  logic [2:0][27:0] next_partial_y;
  logic [2:0][15:0] next_quotient_x;
  logic [2:0][15:0] next_quotient_y;

  assign first = (phase == 2'd0);

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      logic [27:0] result_x;
      logic [27:0] result_y;
      logic        head;
      logic [15:0] quotient_x;
      logic [15:0] quotient_y;
      head = first && (u == 0);
      quotient_x = unit_quotient_x[u];
      quotient_y = unit_quotient_y[u];
      result_x = divide_step(unit_partial_x[u], unit_divisor[u], unit_triple[u], head);
      result_y = divide_step(unit_partial_y[u], unit_divisor[u], unit_triple[u], head);
      next_triple[u] = head ? ({2'b0, unit_divisor[u]} + {1'b0, unit_divisor[u], 1'b0}) : unit_triple[u];
      next_partial_x[u] = {result_x[25:0], 2'b0};
      next_partial_y[u] = {result_y[25:0], 2'b0};
      next_quotient_x[u] = {quotient_x[13:0], result_x[27:26]};
      next_quotient_y[u] = {quotient_y[13:0], result_y[27:26]};
    end
  end

  // Hand each normal on in phase 2; unit 2 has then formed all 16 bits
  always_ff @(posedge unit_clk) begin
    if (phase == 2'd2) begin
      unit_negative[0] <= magnitude_negative;
      unit_divisor[0] <= {norm[25:1], norm[0] | all_zero};
      unit_triple[0] <= 28'd0;
      unit_partial_x[0] <= {3'b0, magnitude_value[0], 1'b0};
      unit_partial_y[0] <= {3'b0, magnitude_value[1], 1'b0};
      unit_quotient_x[0] <= 16'd0;
      unit_quotient_y[0] <= 16'd0;
      for (int u = 1; u < 3; u++) begin
        unit_negative[u] <= unit_negative[u-1];
        unit_divisor[u] <= unit_divisor[u-1];
        unit_triple[u] <= next_triple[u-1];
        unit_partial_x[u] <= next_partial_x[u-1];
        unit_partial_y[u] <= next_partial_y[u-1];
        unit_quotient_x[u] <= next_quotient_x[u-1];
        unit_quotient_y[u] <= next_quotient_y[u-1];
      end
    end else begin
      for (int u = 0; u < 3; u++) begin
        unit_triple[u] <= next_triple[u];
        unit_partial_x[u] <= next_partial_x[u];
        unit_partial_y[u] <= next_partial_y[u];
        unit_quotient_x[u] <= next_quotient_x[u];
        unit_quotient_y[u] <= next_quotient_y[u];
      end
    end
  end

  // Fold the lower hemisphere
  logic [15:0] folded_x;
  logic [15:0] folded_y;

  assign folded_x = unit_negative[2][2] ? (16'h8000 - unit_quotient_y[2]) : unit_quotient_x[2];
  assign folded_y = unit_negative[2][2] ? (16'h8000 - unit_quotient_x[2]) : unit_quotient_y[2];

  // Result queue
  wire  [DEPTH*34-1:0]    queue_entry;
  logic [2:0]             write_index;
  logic [2:0]             read_index;
  logic                   queue_write;

  assign queue_write = advance && (phase == 2'd2) && unit_valid[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
    end else begin
      if (queue_write) begin
        write_index <= write_index + 3'd1;
      end
      if (take) begin
        read_index <= read_index + 3'd1;
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic        entry_write;
    logic [33:0] entry_value;

    assign entry_write = queue_write && (write_index == k);

    pbc_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (entry_write),
      .scan_enable  (scan_en),
      .reset_active (reset_active),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {unit_negative[2][1], unit_negative[2][0], folded_y, folded_x};
    end

    assign queue_entry[34*k +: 34] = entry_value;
  end

  // Scale to the normal width
  logic [33:0] head;
  logic [3:0]  scale;
  logic [15:0] width_mask;

  assign head = queue_entry[34*read_index +: 34];
  assign scale = 4'd0 - normal_width[3:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      width_mask[i] = (i < normal_width);
    end
  end

  logic        width_negative_x;
  logic        width_negative_y;
  logic [14:0] width_magnitude_x;
  logic [14:0] width_magnitude_y;

  // Saturate 2^15 to the largest magnitude, then shift
  always_ff @(posedge width_clk) begin
    if (take) begin
      width_negative_x <= head[32];
      width_negative_y <= head[33];
      width_magnitude_x <= (head[14:0] | {15{head[15]}}) >> scale;
      width_magnitude_y <= (head[30:16] | {15{head[31]}}) >> scale;
    end
  end

  // Apply the sign
  always_ff @(posedge width_clk) begin
    if (width_valid) begin
      coord_x <= (width_negative_x ? (16'd0 - {1'b0, width_magnitude_x}) : {1'b0, width_magnitude_x}) & width_mask;
      coord_y <= (width_negative_y ? (16'd0 - {1'b0, width_magnitude_y}) : {1'b0, width_magnitude_y}) & width_mask;
    end
  end

endmodule
