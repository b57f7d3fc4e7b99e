// Register ring segment
module acq_ring
  import acq_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  input  logic        ring_upd,
  output logic        ring_so,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_enable,
  output logic [7:0]  cfg_satellites,
  output logic [6:0]  cfg_hypotheses,
  input  logic [31:0] status
);

  localparam int HOLDOFF_WIDTH = $clog2(STATUS_HOLDOFF + 1);

  // Ring domain
  logic [63:0] segment;
  logic        update_write;
  logic        shadow_enable;
  logic [7:0]  shadow_satellites;
  logic [6:0]  shadow_hypotheses;
  logic        next_enable;
  logic [7:0]  next_satellites;
  logic [6:0]  next_hypotheses;
  logic [30:0] status_shadow;
  logic        config_request;
  logic        config_pending;
  logic        config_start;
  logic [15:0] config_hold;
  logic        config_acknowledge_ring;
  logic        config_want_ring;
  logic        status_request_ring;
  logic        status_seen;
  logic        status_arrival;
  logic        status_want;

  // Core domain
  logic        config_request_core;
  logic        config_seen;
  logic        config_take;
  logic        config_want;
  logic        status_request;
  logic        status_force;
  logic        status_send;
  logic [30:0] status_hold;
  logic        status_acknowledge_core;
  logic        status_want_core;
  logic [HOLDOFF_WIDTH-1:0] holdoff_count;
  logic        holdoff_done;

  // Decode the update
  assign update_write = ring_upd && segment[31];

  always_comb begin
    if (update_write) begin
      next_enable = segment[16];
      next_satellites = segment[15:8];
      next_hypotheses = segment[6:0];
    end else begin
      next_enable = shadow_enable;
      next_satellites = shadow_satellites;
      next_hypotheses = shadow_hypotheses;
    end
  end

  // Shift, or capture status and configuration
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      segment <= '0;
    end else if (ring_upd) begin
      segment <= {1'b0, status_shadow, 15'd0, next_enable, next_satellites, 1'b0, next_hypotheses};
    end else begin
      segment <= {segment[62:0], ring_si};
    end
  end

  assign ring_so = segment[63];

  // Configuration shadow
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadow_enable <= 1'b0;
      shadow_satellites <= 8'd1;
      shadow_hypotheses <= 7'(HYPOTHESES_MAX);
    end else if (update_write) begin
      shadow_enable <= next_enable;
      shadow_satellites <= next_satellites;
      shadow_hypotheses <= next_hypotheses;
    end
  end

  // Send the configuration to the core
  assign config_start = !config_request && !config_acknowledge_ring && (config_pending || config_want_ring);

  // Clear the request asynchronously, so that the core never takes one from a ring that has not been reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_ring) begin
      config_request <= 1'b0;
    end
  end

  // An update waits here while a transfer runs or a core reset holds one; a ring reset drops it, and the
  // core keeps the configuration that it last took
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_pending <= 1'b0;
    end else begin
      config_pending <= update_write || (config_pending && !config_start);
    end
  end

  // Hold the data without reset, so that a ring reset never changes what the core may still take
  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      config_hold <= {shadow_enable, shadow_satellites, shadow_hypotheses};
    end
  end

  acq_sync u_config_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_request_core),
    .q     (config_acknowledge_ring)
  );

  acq_sync u_config_want_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_want),
    .q     (config_want_ring)
  );

  // Receive status from the core
  acq_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  assign status_arrival = status_request_ring && !status_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_seen <= 1'b0;
      status_want <= 1'b1;
      status_shadow <= '0;
    end else begin
      status_seen <= status_request_ring;
      if (status_arrival) begin
        status_want <= 1'b0;
        status_shadow <= status_hold;
      end
    end
  end

  // Take the configuration on a rising request
  acq_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_core)
  );

  assign config_take = config_request_core && !config_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_seen <= 1'b0;
      config_want <= 1'b1;
      cfg_enable <= 1'b0;
      cfg_satellites <= 8'd1;
      cfg_hypotheses <= 7'(HYPOTHESES_MAX);
    end else begin
      config_seen <= config_request_core;
      if (config_take) begin
        config_want <= 1'b0;
        {cfg_enable, cfg_satellites, cfg_hypotheses} <= config_hold;
      end
    end
  end

  // Wait out an acknowledge from before a core reset
  assign holdoff_done = holdoff_count == HOLDOFF_WIDTH'(STATUS_HOLDOFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_count <= '0;
    end else if (!holdoff_done) begin
      holdoff_count <= holdoff_count + 1'b1;
    end
  end

  // Send the status to the ring
  acq_sync u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request_ring),
    .q     (status_acknowledge_core)
  );

  acq_sync u_status_want_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_want),
    .q     (status_want_core)
  );

  assign status_send = holdoff_done && !status_request && !status_acknowledge_core &&
                       (status_force || status_want_core || status[30:0] != status_hold);

  // Clear the request asynchronously, so that the ring never takes one from a core that has not been reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (status_send) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_core) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_force <= 1'b1;
    end else if (status_send) begin
      status_force <= 1'b0;
    end
  end

  // Keep the status data through a core reset, so that the ring never takes a torn word
  always_ff @(posedge clk) begin
    if (status_send) begin
      status_hold <= status[30:0];
    end
  end

endmodule
