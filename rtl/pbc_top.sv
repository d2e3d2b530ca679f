// Parameter-buffer vertex compactor
module pbc_top
  import pbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] vtx_data,
  input  logic         vtx_last,
  input  logic         vtx_valid,
  output logic         vtx_ready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [63:0]  desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_rst_n;
  logic ring_core_rst_n;

  pbc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_pin_n(rst_n),
    .reset_n    (core_rst_n)
  );

  pbc_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_pin_n(ring_rst_n),
    .reset_n    (ring_core_rst_n)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Configuration copy
  logic                      config_valid;
  logic                      config_arrived;
  logic                      config_restart;
  logic [34:0]               config_base;
  logic [34:0]               config_limit;
  logic [7:0]                config_vertex_limit;
  logic [8:0]                config_triangle_limit;
  logic [COMPONENTS*5-1:0]   config_widths;
  logic [4:0]                config_normal_width;

  // Beat stream
  logic                      beat_valid;
  logic [1:0]                beat;
  logic                      beat_half;
  logic [6:0]                beat_slot;
  logic                      beat_first_vertex;
  logic [255:0]              beat_data;

  // Dedupe
  logic                      lookup_valid;
  logic [31:0]               lookup_index;
  logic                      decision_valid;
  logic [6:0]                decision_slot;
  logic [7:0]                slot_count;
  logic [7:0]                next_slot_count;
  logic                      block_close;

  // Index store writes
  logic                      index_write_valid;
  logic                      index_write_half;
  logic [7:0]                index_write_triangle;
  logic [20:0]               index_write_vertices;

  // Close handoff
  logic                      close_valid;
  logic                      close_ready;
  logic                      close_half;
  logic [7:0]                close_vertex_count;
  logic [8:0]                close_triangle_count;
  logic                      close_end_of_draw;
  logic                      close_dropped;
  logic [COMPONENTS*5-1:0]   close_widths;
  logic [4:0]                close_normal_width;
  logic [COMPONENTS*32-1:0]  range_min;
  logic [COMPONENTS*32-1:0]  range_max;

  // Drain reads
  logic                      stage_read_en;
  logic                      stage_read_half;
  logic [6:0]                stage_read_slot;
  logic [767:0]              stage_read_data;
  logic                      normal_read_en;
  logic                      normal_read_half;
  logic [6:0]                normal_read_slot;
  logic [95:0]               normal_read_data;
  logic                      index_read_en;
  logic                      index_read_half;
  logic [6:0]                index_read_addr;
  logic [63:0]               index_read_data;
  logic                      half_release;
  logic                      half_release_id;

  // Block stream
  logic                      block_info_valid;
  logic                      block_info_ready;
  logic [7:0]                block_info_length;
  logic [7:0]                block_info_vertex_count;
  logic [8:0]                block_info_triangle_count;
  logic                      block_info_end_of_draw;
  logic                      block_info_dropped;
  logic                      block_beat_valid;
  logic                      block_beat_ready;
  logic [255:0]              block_beat_data;

  // Block records
  logic                      record_valid;
  logic                      record_ready;
  logic [63:0]               record_descriptor;
  logic [3:0]                record_bursts;

  // Ring side
  logic [CONFIG_RESTART-1:0] committed_config;
  logic [7:0]                commit_sequence;
  logic                      commit;
  logic                      commit_restart;
  logic [31:0]               ring_status;

  // Status
  logic                      ingest_idle;
  logic                      drain_idle;
  logic                      writer_held;
  logic                      writer_idle;
  logic                      responses_idle;
  logic [15:0]               descriptors_sent;
  logic                      write_error;

  vtx_ingest u_vtx_ingest (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .vtx_data             (vtx_data),
    .vtx_last             (vtx_last),
    .vtx_valid            (vtx_valid),
    .vtx_ready            (vtx_ready),
    .config_valid         (config_valid),
    .config_vertex_limit  (config_vertex_limit),
    .config_triangle_limit(config_triangle_limit),
    .config_widths        (config_widths),
    .config_normal_width  (config_normal_width),
    .beat_valid           (beat_valid),
    .beat                 (beat),
    .beat_half            (beat_half),
    .beat_slot            (beat_slot),
    .beat_first_vertex    (beat_first_vertex),
    .beat_data            (beat_data),
    .lookup_valid         (lookup_valid),
    .lookup_index         (lookup_index),
    .decision_valid       (decision_valid),
    .decision_slot        (decision_slot),
    .slot_count           (slot_count),
    .next_slot_count      (next_slot_count),
    .block_close          (block_close),
    .index_write_valid    (index_write_valid),
    .index_write_half     (index_write_half),
    .index_write_triangle (index_write_triangle),
    .index_write_vertices (index_write_vertices),
    .close_valid          (close_valid),
    .close_ready          (close_ready),
    .close_half           (close_half),
    .close_vertex_count   (close_vertex_count),
    .close_triangle_count (close_triangle_count),
    .close_end_of_draw    (close_end_of_draw),
    .close_dropped        (close_dropped),
    .close_widths         (close_widths),
    .close_normal_width   (close_normal_width),
    .half_release         (half_release),
    .half_release_id      (half_release_id),
    .ingest_idle          (ingest_idle)
  );

  dedupe u_dedupe (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_index   (lookup_index),
    .decision_valid (decision_valid),
    .decision_slot  (decision_slot),
    .slot_count     (slot_count),
    .next_slot_count(next_slot_count),
    .block_close    (block_close)
  );

  stage_buffer u_stage_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_valid     (beat_valid),
    .write_beat      (beat),
    .write_half      (beat_half),
    .write_slot      (beat_slot),
    .write_data      (beat_data),
    .stage_read_en   (stage_read_en),
    .stage_read_half (stage_read_half),
    .stage_read_slot (stage_read_slot),
    .stage_read_data (stage_read_data),
    .normal_read_en  (normal_read_en),
    .normal_read_half(normal_read_half),
    .normal_read_slot(normal_read_slot),
    .normal_read_data(normal_read_data)
  );

  range_tracker u_range_tracker (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat        (beat),
    .first_vertex(beat_first_vertex),
    .beat_data   (beat_data),
    .range_min   (range_min),
    .range_max   (range_max)
  );

  index_store u_index_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .write_valid    (index_write_valid),
    .write_half     (index_write_half),
    .write_triangle (index_write_triangle),
    .write_vertices (index_write_vertices),
    .index_read_en  (index_read_en),
    .index_read_half(index_read_half),
    .index_read_addr(index_read_addr),
    .index_read_data(index_read_data)
  );

  block_drain u_block_drain (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .close_valid              (close_valid),
    .close_ready              (close_ready),
    .close_half               (close_half),
    .close_vertex_count       (close_vertex_count),
    .close_triangle_count     (close_triangle_count),
    .close_end_of_draw        (close_end_of_draw),
    .close_dropped            (close_dropped),
    .close_widths             (close_widths),
    .close_normal_width       (close_normal_width),
    .range_min                (range_min),
    .range_max                (range_max),
    .stage_read_en            (stage_read_en),
    .stage_read_half          (stage_read_half),
    .stage_read_slot          (stage_read_slot),
    .stage_read_data          (stage_read_data),
    .normal_read_en           (normal_read_en),
    .normal_read_half         (normal_read_half),
    .normal_read_slot         (normal_read_slot),
    .normal_read_data         (normal_read_data),
    .index_read_en            (index_read_en),
    .index_read_half          (index_read_half),
    .index_read_addr          (index_read_addr),
    .index_read_data          (index_read_data),
    .half_release             (half_release),
    .half_release_id          (half_release_id),
    .block_info_valid         (block_info_valid),
    .block_info_ready         (block_info_ready),
    .block_info_length        (block_info_length),
    .block_info_vertex_count  (block_info_vertex_count),
    .block_info_triangle_count(block_info_triangle_count),
    .block_info_end_of_draw   (block_info_end_of_draw),
    .block_info_dropped       (block_info_dropped),
    .block_beat_valid         (block_beat_valid),
    .block_beat_ready         (block_beat_ready),
    .block_beat_data          (block_beat_data),
    .drain_idle               (drain_idle)
  );

  axi_writer u_axi_writer (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .block_info_valid         (block_info_valid),
    .block_info_ready         (block_info_ready),
    .block_info_length        (block_info_length),
    .block_info_vertex_count  (block_info_vertex_count),
    .block_info_triangle_count(block_info_triangle_count),
    .block_info_end_of_draw   (block_info_end_of_draw),
    .block_info_dropped       (block_info_dropped),
    .block_beat_valid         (block_beat_valid),
    .block_beat_ready         (block_beat_ready),
    .block_beat_data          (block_beat_data),
    .config_arrived           (config_arrived),
    .config_restart           (config_restart),
    .config_base              (config_base),
    .config_limit             (config_limit),
    .axi_awaddr               (axi_awaddr),
    .axi_awlen                (axi_awlen),
    .axi_awsize               (axi_awsize),
    .axi_awburst              (axi_awburst),
    .axi_awvalid              (axi_awvalid),
    .axi_awready              (axi_awready),
    .axi_wdata                (axi_wdata),
    .axi_wstrb                (axi_wstrb),
    .axi_wlast                (axi_wlast),
    .axi_wvalid               (axi_wvalid),
    .axi_wready               (axi_wready),
    .record_valid             (record_valid),
    .record_ready             (record_ready),
    .record_descriptor        (record_descriptor),
    .record_bursts            (record_bursts),
    .writer_held              (writer_held),
    .writer_idle              (writer_idle)
  );

  desc_out u_desc_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_descriptor(record_descriptor),
    .record_bursts    (record_bursts),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .desc_data        (desc_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .descriptors_sent (descriptors_sent),
    .write_error      (write_error),
    .responses_idle   (responses_idle)
  );

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_core_rst_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_status     (ring_status),
    .committed_config(committed_config),
    .commit_sequence (commit_sequence),
    .commit          (commit),
    .commit_restart  (commit_restart)
  );

  cfg_sync u_cfg_sync (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_core_rst_n),
    .committed_config     (committed_config),
    .commit_sequence      (commit_sequence),
    .commit               (commit),
    .commit_restart       (commit_restart),
    .ring_status          (ring_status),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .status_descriptors   (descriptors_sent),
    .status_held          (writer_held),
    .status_error         (write_error),
    .status_idle          (ingest_idle && drain_idle && writer_idle && responses_idle),
    .config_valid         (config_valid),
    .config_arrived       (config_arrived),
    .config_restart       (config_restart),
    .config_base          (config_base),
    .config_limit         (config_limit),
    .config_vertex_limit  (config_vertex_limit),
    .config_triangle_limit(config_triangle_limit),
    .config_widths        (config_widths),
    .config_normal_width  (config_normal_width)
  );

endmodule
