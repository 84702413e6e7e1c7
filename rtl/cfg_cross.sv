// ============================================================================
// cfg_cross.sv    Configuration and status handshakes between clocks
// ============================================================================

module cfg_cross (
  input  logic clk_ring,
  input  logic ring_rst_n,
  input  logic clk_core,
  input  logic core_rst_n,

  // Ring side
  input  logic commit_request,
  input  logic snapshot_loaded,
  output logic committed_write,
  output logic reload_write,
  output logic refresh_active,
  output logic refresh_defaults,
  output logic mirror_write,
  output logic ring_ready,
  output logic core_ready,
  output logic config_busy,

  // Core side
  output logic active_load,
  output logic snapshot_take,
  output logic core_open
);

  // --------------------------------------------------------------------------
  // Ring half
  // --------------------------------------------------------------------------

  logic core_alive;
  logic config_ack_seen;
  logic status_req_seen;

  logic config_req;
  logic config_ack;
  logic status_req;
  logic status_ack;

  logic ring_running;
  logic core_running;

  // Reset level seen by the core, from a plain flop
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_running <= 1'b0;
    end else begin
      ring_running <= 1'b1;
    end
  end

  // Reads as alive while the ring itself is in reset, so that the first two
  // cycles after the ring's release do not pass for a core reset.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) core_alive_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (core_running),
    .q     (core_alive)
  );

  sync_2ff config_ack_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (config_ack),
    .q     (config_ack_seen)
  );

  sync_2ff status_req_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (status_req),
    .q     (status_req_seen)
  );

  // Status capture
  logic status_armed;
  logic mirror_loaded;

  assign mirror_write = core_alive & status_armed & status_req_seen & ~status_ack;

  // A request already high when the ring leaves reset is never taken
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_armed <= 1'b0;
    end else if (!status_req_seen) begin
      status_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack    <= 1'b0;
      mirror_loaded <= 1'b0;
    end else if (!core_alive) begin
      status_ack    <= 1'b0;
      mirror_loaded <= 1'b0;
    end else begin
      if (mirror_write) begin
        status_ack    <= 1'b1;
        mirror_loaded <= snapshot_loaded;
      end else if (!status_req_seen) begin
        status_ack <= 1'b0;
      end
    end
  end

  assign core_ready = core_alive & mirror_loaded;

  // Recovery after a ring reset
  assign refresh_active   = ~ring_ready & core_alive & mirror_write & snapshot_loaded;
  assign refresh_defaults = ~ring_ready & (~core_alive | (mirror_write & ~snapshot_loaded));

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_ready <= 1'b0;
    end else if (refresh_active || refresh_defaults) begin
      ring_ready <= 1'b1;
    end
  end

  // Configuration transfer
  logic commit_pending;
  logic reload_pending;
  logic send_pending;
  logic reload_needed;
  logic send_start;

  assign committed_write = ring_ready & commit_pending & ~config_req;
  assign reload_write    = ring_ready & ~commit_pending & reload_pending & ~config_req & ~send_pending;

  assign reload_needed = mirror_write & ~snapshot_loaded & ~commit_pending & ~send_pending
                       & ~config_req & ~config_ack_seen;

  assign send_start = send_pending & ~config_req & ~config_ack_seen & core_alive;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_request) begin
      commit_pending <= 1'b1;
    end else if (committed_write) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reload_pending <= 1'b0;
      send_pending   <= 1'b0;
      config_req     <= 1'b0;
    end else if (!core_alive) begin
      reload_pending <= 1'b0;
      send_pending   <= 1'b0;
      config_req     <= 1'b0;
    end else begin
      if (reload_needed) begin
        reload_pending <= 1'b1;
      end else if (committed_write || reload_write) begin
        reload_pending <= 1'b0;
      end

      if (committed_write || reload_write) begin
        send_pending <= 1'b1;
      end else if (send_start) begin
        send_pending <= 1'b0;
      end

      if (send_start) begin
        config_req <= 1'b1;
      end else if (config_ack_seen) begin
        config_req <= 1'b0;
      end
    end
  end

  assign config_busy = commit_pending | reload_pending | send_pending | config_req | config_ack_seen;

  // --------------------------------------------------------------------------
  // Core half
  // --------------------------------------------------------------------------

  logic ring_alive;
  logic config_req_seen;
  logic status_ack_seen;

  // Reset level seen by the ring, from a plain flop
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  sync_2ff ring_alive_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (ring_running),
    .q     (ring_alive)
  );

  sync_2ff config_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (config_req),
    .q     (config_req_seen)
  );

  sync_2ff status_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  // Configuration load
  logic config_armed;

  assign active_load = ring_alive & config_armed & config_req_seen & ~config_ack;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_armed <= 1'b0;
    end else if (!config_req_seen) begin
      config_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
    end else if (!ring_alive) begin
      config_ack <= 1'b0;
    end else begin
      if (active_load) begin
        config_ack <= 1'b1;
      end else if (!config_req_seen) begin
        config_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_open <= 1'b0;
    end else if (active_load) begin
      core_open <= 1'b1;
    end
  end

  // Status snapshot
  logic status_pending;

  assign snapshot_take = ring_alive & ~status_pending & ~status_req & ~status_ack_seen;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_pending <= 1'b0;
      status_req     <= 1'b0;
    end else if (!ring_alive) begin
      status_pending <= 1'b0;
      status_req     <= 1'b0;
    end else begin
      status_pending <= snapshot_take;

      if (status_pending) begin
        status_req <= 1'b1;
      end else if (status_ack_seen) begin
        status_req <= 1'b0;
      end
    end
  end

endmodule
