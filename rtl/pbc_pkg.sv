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

  // Dedupe table
  localparam int WAYS = 4;
  localparam int SETS = 32;
  localparam int SET_BITS = 5;
  localparam int TAG_BITS = 27;
  localparam int TAG_ENTRY_BITS = 46;

  // Block and descriptor queues
  localparam int BLOCK_QUEUE_DEPTH = 2;
  localparam int DESCRIPTOR_QUEUE_DEPTH = 4;

  // Configuration word fields, as raw register values
  localparam int CONFIG_BASE = 0;
  localparam int CONFIG_LIMIT = 35;
  localparam int CONFIG_VERTEX_LIMIT = 70;
  localparam int CONFIG_TRIANGLE_LIMIT = 78;
  localparam int CONFIG_NORMAL_WIDTH = 87;
  localparam int CONFIG_WIDTHS = 92;
  localparam int CONFIG_RESTART = 192;
  localparam int CONFIG_SEQUENCE = 193;
  localparam int CONFIG_BITS = 201;

  // Status word and identifier
  localparam int STATUS_BITS = 28;
  localparam logic [31:0] BLOCK_ID = 32'h5042_4301;

endpackage
