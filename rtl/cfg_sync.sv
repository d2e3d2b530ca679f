// Configuration and status crossing
module cfg_sync
  import pbc_pkg::*;
(
  // Ring side
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic [CONFIG_RESTART-1:0]  committed_config,
  input  logic [7:0]                 commit_sequence,
  input  logic                       commit,
  input  logic                       commit_restart,
  output logic [31:0]                ring_status,

  // Core side
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [15:0]                status_descriptors,
  input  logic                       status_held,
  input  logic                       status_error,
  input  logic                       status_idle,
  output logic                       config_valid,
  output logic                       config_arrived,
  output logic                       config_restart,
  output logic [34:0]                config_base,
  output logic [34:0]                config_limit,
  output logic [7:0]                 config_vertex_limit,
  output logic [8:0]                 config_triangle_limit,
  output logic [COMPONENTS*5-1:0]    config_widths,
  output logic [4:0]                 config_normal_width
);

  localparam int STATUS_HOLDS_COPY = 18;
  localparam int STATUS_SEQUENCE = 20;

  // Ring-side configuration sender
  logic                   config_request;
  logic                   config_loaded;
  logic                   config_acknowledge_ring;
  logic                   send_pending;
  logic                   restart_mark;
  logic [CONFIG_BITS-1:0] config_word;
  logic                   config_load;

  // Ring-side status receiver
  logic                   status_request_ring;
  logic                   status_acknowledge;
  logic                   status_capture;
  logic                   status_fresh;
  logic [STATUS_BITS-1:0] status_q;
  logic [1:0]             status_age;
  logic                   status_current;

  // Core-side configuration receiver
  logic                   config_request_core;
  logic                   config_acknowledge;
  logic                   config_capture;
  logic                   copy_restart;
  logic [7:0]             config_sequence;

  // Core-side status sender
  logic                   status_request;
  logic                   status_loaded;
  logic                   status_acknowledge_core;
  logic [STATUS_BITS-1:0] status_word;
  logic                   status_load;

  // Synchronize the four handshake lines. An acknowledge synchronizer resets
  // high, so a sender that leaves reset waits for the acknowledge of a transfer
  // still in flight to fall before it loads its word.
  pbc_sync_bit #(.RESET_VALUE(1'b1)) u_config_acknowledge_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .data_in (config_acknowledge),
    .data_out(config_acknowledge_ring)
  );

  pbc_sync_bit #(.RESET_VALUE(1'b0)) u_config_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (config_request),
    .data_out(config_request_core)
  );

  pbc_sync_bit #(.RESET_VALUE(1'b1)) u_status_acknowledge_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (status_acknowledge),
    .data_out(status_acknowledge_core)
  );

  pbc_sync_bit #(.RESET_VALUE(1'b0)) u_status_request_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .data_in (status_request),
    .data_out(status_request_ring)
  );

  // Send the committed copy after a commit or when the core has none
  assign status_capture = status_request_ring && !status_acknowledge;
  assign config_load = send_pending && !config_request && !config_loaded && !config_acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      send_pending <= 1'b0;
    end else if (commit || (status_fresh && !status_q[STATUS_HOLDS_COPY])) begin
      send_pending <= 1'b1;
    end else if (config_load) begin
      send_pending <= 1'b0;
    end
  end

  // Hand the restart mark to the next word. A loaded word always reaches the
  // core, so clearing the mark at the load equals clearing it on arrival, and
  // a restart commit made during the transfer marks the next word.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      restart_mark <= 1'b0;
    end else if (commit && commit_restart) begin
      restart_mark <= 1'b1;
    end else if (config_load) begin
      restart_mark <= 1'b0;
    end
  end

  // Load the word while request and acknowledge are both low, then raise the
  // request a cycle later
  always_ff @(posedge ring_clk) begin
    if (config_load) begin
      config_word <= {commit_sequence, restart_mark, committed_config};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_loaded <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_loaded <= config_load;
      if (config_loaded) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_ring) begin
        config_request <= 1'b0;
      end
    end
  end

  // Capture the status word and acknowledge it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      status_fresh <= 1'b0;
      status_q <= '0;
    end else begin
      status_fresh <= status_capture;
      if (status_capture) begin
        status_q <= status_word;
      end
      if (status_capture) begin
        status_acknowledge <= 1'b1;
      end else if (!status_request_ring) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

  // A ring reset returns the commit sequence to 0 while the core keeps its
  // copy, so the sequence in the status word may belong to a copy sent before
  // the reset. STATUS shows sequence 0 until the word was loaded after a copy
  // sent since the reset arrived. status_age reaches 1 once the core's
  // acknowledge of such a copy is seen. The first word captured after that may
  // have been loaded before the copy arrived; the second was loaded only once
  // the first's handshake had ended, so after the acknowledge.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_age <= 2'd0;
    end else if (status_age == 2'd0) begin
      if (config_request && config_acknowledge_ring) begin
        status_age <= 2'd1;
      end
    end else if (status_capture && status_age != 2'd3) begin
      status_age <= status_age + 2'd1;
    end
  end

  assign status_current = status_age == 2'd3;

  always_comb begin
    ring_status = {{(32-STATUS_BITS){1'b0}}, status_q};
    if (!status_current) begin
      ring_status[STATUS_SEQUENCE +: 8] = 8'd0;
    end
  end

  // Capture the configuration word and acknowledge it
  assign config_capture = config_request_core && !config_acknowledge;
  assign copy_restart = config_word[CONFIG_RESTART] || !config_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      config_valid <= 1'b0;
      config_arrived <= 1'b0;
      config_restart <= 1'b0;
    end else begin
      if (config_capture) begin
        config_acknowledge <= 1'b1;
      end else if (!config_request_core) begin
        config_acknowledge <= 1'b0;
      end
      if (config_capture) begin
        config_valid <= 1'b1;
      end
      config_arrived <= config_capture;
      config_restart <= config_capture && copy_restart;
    end
  end

  // Keep the newest copy, and the base of the newest copy that restarts
  always_ff @(posedge clk) begin
    if (config_capture) begin
      config_limit <= config_word[CONFIG_LIMIT +: 35];
      config_vertex_limit <= config_word[CONFIG_VERTEX_LIMIT +: 8];
      config_triangle_limit <= config_word[CONFIG_TRIANGLE_LIMIT +: 9];
      config_normal_width <= config_word[CONFIG_NORMAL_WIDTH +: 5];
      config_widths <= config_word[CONFIG_WIDTHS +: COMPONENTS*5];
      config_sequence <= config_word[CONFIG_SEQUENCE +: 8];
    end
    if (config_capture && copy_restart) begin
      config_base <= config_word[CONFIG_BASE +: 35];
    end
  end

  // Send the core status continuously, each word loaded while request and
  // acknowledge are both low
  assign status_load = !status_request && !status_loaded && !status_acknowledge_core;

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_word <= {config_valid ? config_sequence : 8'd0, status_idle, config_valid, status_error, status_held, status_descriptors};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_loaded <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_loaded <= status_load;
      if (status_loaded) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_core) begin
        status_request <= 1'b0;
      end
    end
  end

endmodule
