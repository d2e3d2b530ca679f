// Compactor parameters
package pbc_pkg;

  // Sizing
  localparam int LANES = 8;
  localparam int COMPONENTS = 20;
  localparam int SLOTS = 128;
  localparam int TRIANGLES = 256;

  // Field widths
  localparam int SLOT_BITS = 7;
  localparam int WIDTH_BITS = 5;
  localparam int ADDR_BITS = 40;
  localparam int BEAT_ADDR_BITS = 35;
  localparam int FLIT_BITS = 48;

  // Internal read latencies in clk cycles
  localparam int STAGE_READ_LATENCY = 2;
  localparam int INDEX_READ_LATENCY = 1;

endpackage
