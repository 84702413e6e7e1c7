// ============================================================================
// corr_ctrl.sv    Pass queue, candidate frames and preamble reads
// ============================================================================

module corr_ctrl #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req_valid,
  input  logic [1:0]       req_carrier,
  input  logic [3:0]       req_offset,
  input  logic             req_first,
  input  logic             req_last,

  output logic             pre_rd0_en,
  output logic [8:0]       pre_rd0_addr,
  output logic             pre_rd1_en,
  output logic [8:0]       pre_rd1_addr,
  output logic             pre_phase,
  output logic             pre_quiet,

  output logic [LANES-1:0] frame_valid,
  output logic             frame_bank,
  output logic [1:0]       frame_carrier,
  output logic [4:0]       frame_half,
  output logic             frame_odd,
  output logic             frame_upper,
  output logic             frame_first,
  output logic             frame_last,
  output logic             lane_enable,

  input  logic             hit0,
  input  logic             hit1,

  output logic             pass_done,
  output logic             pass_busy,
  output logic             bank_idle,
  output logic [3:0]       release_carrier,
  output logic             est_push,
  output logic [1:0]       est_carrier,
  input  logic [3:0]       est_release
);

  // Cycles between candidate frames
  localparam int FRAME_CYCLES = (LANES == 2) ? 4 : 8;

  // The last entry write of a frame leaves for its bank 22 cycles after the token
  localparam int DONE_DELAY = 22;

  // Ingest may use a correlator read slot while quiet is high. A pass therefore
  // starts no earlier than this many cycles after quiet drops.
  localparam int HUSH_CYCLES = 6;

  // ==========================================================================
  // Pass queue
  // ==========================================================================

  logic [1:0] queue_carrier [4];
  logic [3:0] queue_offset  [4];
  logic       queue_first   [4];
  logic       queue_last    [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_pop;

  always_ff @(posedge clk) begin
    if (req_valid) begin
      queue_carrier[queue_tail] <= req_carrier;
      queue_offset[queue_tail]  <= req_offset;
      queue_first[queue_tail]   <= req_first;
      queue_last[queue_tail]    <= req_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (req_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(req_valid) - 3'(queue_pop);
    end
  end

  // The first pass of an occasion overwrites the class words and entries of
  // its carrier, so it is not ready while the estimator holds that carrier's
  // hits. The passes behind it wait too, and the banks count as idle.
  logic [3:0] estimator_held;
  logic       head_waits;

  assign head_waits = queue_first[queue_head] && estimator_held[queue_carrier[queue_head]];

  // ==========================================================================
  // Phase and quiet
  // ==========================================================================

  // pre_buf0 is read on even-phase cycles and pre_buf1 on odd ones
  logic       run;
  logic [4:0] done_count;
  logic [2:0] hush;
  logic       quiet_next;

  assign quiet_next = !((queue_count != 0 && !head_waits) || req_valid || run || done_count != 0);

  assign bank_idle = pre_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_phase <= 1'b0;
      pre_quiet <= 1'b1;
      hush      <= '0;
    end else begin
      pre_phase <= !pre_phase;
      pre_quiet <= quiet_next;
      if (pre_quiet) begin
        hush <= '0;
      end else if (hush != 3'(HUSH_CYCLES)) begin
        hush <= hush + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Frame sequencer
  // ==========================================================================

  logic [1:0] pass_carrier;
  logic [3:0] pass_offset;
  logic       pass_first;
  logic       pass_last;
  logic [5:0] frame;
  logic [3:0] frame_hop;
  logic [1:0] band;
  logic [2:0] slot;
  logic       frame_end;
  logic       pass_end;
  logic       start;

  assign frame_end = slot == 3'(FRAME_CYCLES - 1);
  assign pass_end  = frame_end && frame == 6'd47;

  // A pass started from idle is decided on an odd-phase cycle, which puts its
  // first pre_buf0 read on an even one. A queued pass follows without a gap.
  assign start     = !run && queue_count != 0 && !head_waits && hush == 3'(HUSH_CYCLES) && !pre_phase;
  assign queue_pop = start || (run && pass_end && queue_count != 0 && !head_waits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run       <= 1'b0;
      slot      <= '0;
      frame     <= '0;
      frame_hop <= '0;
      band      <= '0;
    end else begin
      if (queue_pop) begin
        run <= 1'b1;
      end else if (run && pass_end) begin
        run <= 1'b0;
      end

      if (!run || frame_end) begin
        slot <= '0;
      end else begin
        slot <= slot + 3'd1;
      end

      if (!run || pass_end) begin
        frame     <= '0;
        frame_hop <= '0;
        band      <= '0;
      end else if (frame_end) begin
        frame <= frame + 6'd1;
        if (frame_hop == 4'd11) begin
          frame_hop <= '0;
          band      <= band + 2'd1;
        end else begin
          frame_hop <= frame_hop + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      pass_carrier <= queue_carrier[queue_head];
      pass_offset  <= queue_offset[queue_head];
      pass_first   <= queue_first[queue_head];
      pass_last    <= queue_last[queue_head];
    end
  end

  // ==========================================================================
  // Hop pattern
  // ==========================================================================

  // n0 = (u + f(r)) mod 12, n1 = n0 xor 1, n2 = n1 +/- 6, n3 = n2 xor 1
  logic [4:0] hop_sum;
  logic [3:0] hop0;
  logic [3:0] hop1;
  logic [3:0] hop2;
  logic [3:0] hop3;
  logic [5:0] band_base;

  always_comb begin
    hop_sum   = 5'(frame_hop) + 5'(pass_offset);
    hop0      = hop_sum >= 5'd12 ? 4'(hop_sum - 5'd12) : hop_sum[3:0];
    hop1      = hop0 ^ 4'd1;
    hop2      = hop1 < 4'd6 ? hop1 + 4'd6 : hop1 - 4'd6;
    hop3      = hop2 ^ 4'd1;
    band_base = {band, 3'b000} + {1'b0, band, 2'b00};
  end

  // ==========================================================================
  // Preamble reads and frame tokens
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_rd0_en  <= 1'b0;
      pre_rd1_en  <= 1'b0;
      frame_valid <= '0;
    end else begin
      pre_rd0_en  <= run && (slot == 3'd0 || slot == 3'd2);
      pre_rd1_en  <= run && (slot == 3'd1 || slot == 3'd3);
      frame_valid <= '0;
      if (run && slot == 3'd0) begin
        if (LANES == 2) begin
          frame_valid <= LANES'(1) << frame[0];
        end else begin
          frame_valid <= '1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pre_rd0_addr <= {pass_carrier, slot[1], band_base + 6'(slot[1] ? hop2 : hop0)};
    pre_rd1_addr <= {pass_carrier, slot[1], band_base + 6'(slot[1] ? hop3 : hop1)};
    if (slot == 3'd0) begin
      frame_bank    <= frame[0];
      frame_carrier <= pass_carrier;
      frame_half    <= frame[5:1];
      frame_odd     <= hop0[0];
      frame_upper   <= hop1 >= 4'd6;
      frame_first   <= pass_first;
      frame_last    <= pass_last;
    end
  end

  // ==========================================================================
  // Pass completion
  // ==========================================================================

  logic [1:0] done_carrier;
  logic       done_last;
  logic       any_hit;
  logic       pass_hit;
  logic       done_next;

  assign done_next = done_count == 5'd1;
  assign pass_hit  = any_hit || hit0 || hit1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count      <= '0;
      pass_done       <= 1'b0;
      any_hit         <= 1'b0;
      pass_busy       <= 1'b0;
      release_carrier <= '0;
      est_push        <= 1'b0;
      estimator_held  <= '0;
      lane_enable     <= 1'b1;
    end else begin
      // The token of the last frame goes out in the cycle after this one
      if (run && slot == 3'd0 && frame == 6'd47) begin
        done_count <= 5'(DONE_DELAY);
      end else if (done_count != 0) begin
        done_count <= done_count - 5'd1;
      end
      pass_done <= done_next;

      if (pass_done) begin
        any_hit <= 1'b0;
      end else if (hit0 || hit1) begin
        any_hit <= 1'b1;
      end

      // A pass waiting for the estimator is neither busy nor counted
      pass_busy <= !quiet_next;

      // Every pass releases its carrier at the port. A last pass with
      // detections hands them to the estimator, which holds the carrier's
      // next first pass until it has read them.
      release_carrier <= '0;
      est_push        <= 1'b0;
      estimator_held  <= estimator_held & ~est_release;
      if (pass_done) begin
        release_carrier <= 4'(1) << done_carrier;
        if (done_last && pass_hit) begin
          est_push <= 1'b1;
          estimator_held[done_carrier] <= 1'b1;
        end
      end

      lane_enable <= !quiet_next;
    end
  end

  always_ff @(posedge clk) begin
    if (run && slot == 3'd0 && frame == 6'd47) begin
      done_carrier <= pass_carrier;
      done_last    <= pass_last;
    end
    if (pass_done) begin
      est_carrier <= done_carrier;
    end
  end

endmodule
