// ============================================================================
// refine.sv    Pilot residual loop, frequency update and re-score
// ============================================================================

module refine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ctx_arm_valid,
  input  logic [1:0]   ctx_arm_carrier,
  input  logic         ctx_start_valid,
  input  logic [1:0]   ctx_start_carrier,
  input  logic [5:0]   ctx_start_tag,
  input  logic [15:0]  ctx_start_fw,
  input  logic [15:0]  ctx_start_tw,
  input  logic [15:0]  ctx_start_score,
  input  logic [6:0]   ctx_start_slots,
  output logic [3:0]   ctx_busy,
  output logic         ctx_end_valid,
  output logic [1:0]   ctx_end_carrier,
  output logic         ctx_end_code,
  output logic [63:0]  ctx_score,
  output logic [63:0]  ctx_fw,

  input  logic [3:0]   cfg_loop_shift,
  input  logic [15:0]  cfg_pilot_thresh,
  input  logic         stats_clear,
  output logic [15:0]  loop_max,

  input  logic         m3_valid,
  input  logic [1:0]   m3_carrier,
  input  logic [2:0]   m3_symbol,
  input  logic [3:0]   m3_tone,

  input  logic         res_valid,
  input  logic [1:0]   res_carrier,
  input  logic [31:0]  res_x,
  input  logic [31:0]  res_y,
  input  logic [13:0]  res_mag,

  output logic         ref_atan_early,
  output logic         ref_atan_valid,
  output logic [31:0]  ref_atan_x,
  output logic [31:0]  ref_atan_y,
  output logic [3:0]   ref_atan_tag,
  input  logic         ref_atan_res_valid,
  input  logic [15:0]  ref_atan_res_angle,
  input  logic [3:0]   ref_atan_res_tag,

  output logic [3:0]   ctx_armed,
  output logic [3:0]   pilot_open,
  output logic [3:0]   pilot_setup,
  output logic [7:0]   pilot_slot,
  output logic [63:0]  pilot_theta,
  output logic [63:0]  ctx_tw,
  output logic [23:0]  ctx_tag,

  output logic         loop_early,
  output logic [1:0]   loop_early_carrier,
  output logic         loop_valid,
  output logic [1:0]   loop_carrier,
  output logic [1:0]   loop_slot,
  output logic         loop_last,
  output logic [15:0]  loop_delta,
  output logic [15:0]  loop_base,
  output logic [191:0] slot_theta,
  output logic [191:0] slot_fw,

  input  logic         dr_valid,
  input  logic [1:0]   dr_carrier,
  input  logic [1:0]   dr_slot,
  input  logic         dr_first,
  input  logic         dr_last,

  output logic         demod_active
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ARMED = 2'd1,
    RUN   = 2'd2
  } context_state_t;

  // ---------------------------------------------------------------------------
  // Prefix adders
  // ---------------------------------------------------------------------------

  // Sklansky adders, written out so that each carry takes log2 levels. They
  // serve the loop filter, the frequency word, the next pilot phase and the
  // next first-tone base.
  localparam int ADDERS = 4;
  logic [ADDERS-1:0][15:0] add_a;
  logic [ADDERS-1:0][15:0] add_b;
  logic [ADDERS-1:0][15:0] add_sum;

  for (genvar n = 0; n < ADDERS; n++) begin : adder
    localparam int LEVELS = 4;
    logic [LEVELS:0][15:0] carry_generate;
    logic [LEVELS-1:0][15:0] carry_propagate;
    logic [15:0] half_sum;

    assign half_sum           = add_a[n] ^ add_b[n];
    assign carry_generate[0]  = add_a[n] & add_b[n];
    assign carry_propagate[0] = half_sum;

    for (genvar level = 0; level < LEVELS; level++) begin : prefix_level
      for (genvar i = 0; i < 16; i++) begin : prefix_bit
        if (((i >> level) & 1) == 1) begin : merge
          localparam int J = ((i >> level) << level) - 1;
          assign carry_generate[level+1][i] = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][J]);
          if (level + 1 < LEVELS) begin : next_propagate
            assign carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][J];
          end
        end else begin : pass
          assign carry_generate[level+1][i] = carry_generate[level][i];
          if (level + 1 < LEVELS) begin : next_propagate
            assign carry_propagate[level+1][i] = carry_propagate[level][i];
          end
        end
      end
    end

    assign add_sum[n] = half_sum ^ {carry_generate[LEVELS][14:0], 1'b0};
  end

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------

  logic              ctx_end_valid_next;
  logic [1:0]        end_select;
  context_state_t    state        [4];
  logic [5:0]        tag          [4];
  logic [15:0]       score        [4];
  logic [6:0]        slots        [4];
  logic [6:0]        pilots_done  [4];
  logic [15:0]       frequency    [4];
  logic [15:0]       ramp         [4];
  logic [15:0]       theta        [4];
  logic [15:0]       base         [4];
  logic [1:0]        slot_index   [4];
  logic [2:0]        stamp_take   [4];
  logic [2:0][15:0]  stamp        [4];
  logic [2:0]        measure      [4];
  logic              end_pending  [4];
  logic              end_code     [4];
  logic [2:0][15:0]  table_theta  [4];
  logic [2:0][15:0]  table_fw     [4];

  for (genvar c = 0; c < 4; c++) begin : export_context
    assign ctx_busy[c]               = (state[c] != IDLE) || end_pending[c];
    assign ctx_armed[c]              = state[c] == ARMED;
    assign pilot_open[c]             = (state[c] == RUN) && (pilots_done[c] != slots[c]);
    assign pilot_slot[2*c +: 2]      = slot_index[c];
    assign pilot_theta[16*c +: 16]   = theta[c];
    assign ctx_tw[16*c +: 16]        = ramp[c];
    assign ctx_tag[6*c +: 6]         = tag[c];
    assign ctx_score[16*c +: 16]     = score[c];
    assign ctx_fw[16*c +: 16]        = frequency[c];
    assign slot_theta[48*c +: 48]    = table_theta[c];
    assign slot_fw[48*c +: 48]       = table_fw[c];
  end

  // ---------------------------------------------------------------------------
  // Cycle counter for the loop measurement
  // ---------------------------------------------------------------------------

  logic [15:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Arctangent request and re-score
  // ---------------------------------------------------------------------------

  logic        first_slot;
  logic        score_valid;
  logic [1:0]  score_carrier;
  logic [15:0] score_value;

  assign first_slot     = pilots_done[res_carrier] == 7'd1;
  assign ref_atan_early = res_valid && (state[res_carrier] == RUN);

  // The re-score takes its carrier from the tag's flops, since a copy of its
  // own would hold the same bits and synthesis merges the two
  assign score_carrier = ref_atan_tag[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_atan_valid <= 1'b0;
      score_valid    <= 1'b0;
    end else begin
      ref_atan_valid <= ref_atan_early;
      score_valid    <= ref_atan_early && first_slot;
    end
  end

  always_ff @(posedge clk) begin
    ref_atan_x    <= 32'(signed'(res_x[24:0]));
    ref_atan_y    <= 32'(signed'(res_y[24:0]));
    ref_atan_tag  <= {1'b0, first_slot, res_carrier};
    score_value   <= {1'b0, score[res_carrier][15:1]} + {3'd0, res_mag[13:1]};
  end

  // ---------------------------------------------------------------------------
  // Loop filter
  // ---------------------------------------------------------------------------

  logic [1:0]  result_carrier;
  logic [15:0] residual;
  logic [15:0] filtered;

  assign result_carrier     = ref_atan_res_tag[1:0];
  assign loop_early         = ref_atan_res_valid && (state[result_carrier] == RUN);
  assign loop_early_carrier = result_carrier;

  // The first slot has no previous estimate, so its residual is taken as zero
  assign residual = ref_atan_res_tag[2] ? 16'd0 : ref_atan_res_angle;

  // r / 7 as r/8 + r/64 + r/512
  always_comb begin
    logic [15:0] eighth;
    logic [15:0] sixty_fourth;
    logic [15:0] five_hundred_twelfth;

    eighth               = 16'(signed'(residual) >>> 3);
    sixty_fourth         = 16'(signed'(residual) >>> 6);
    five_hundred_twelfth = 16'(signed'(residual) >>> 9);
    add_a[0] = eighth ^ sixty_fourth ^ five_hundred_twelfth;
    add_b[0] = ((eighth & sixty_fourth) | (eighth & five_hundred_twelfth) | (sixty_fourth & five_hundred_twelfth)) << 1;
  end

  assign filtered = 16'(signed'(add_sum[0]) >>> cfg_loop_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= loop_early;
    end
  end

  always_ff @(posedge clk) begin
    loop_carrier <= result_carrier;
    loop_slot    <= slot_index[result_carrier];
    loop_last    <= pilots_done[result_carrier] == slots[result_carrier];
    loop_delta   <= filtered;
    loop_base    <= base[result_carrier];
  end

  // ---------------------------------------------------------------------------
  // Frequency word and next pilot phase
  // ---------------------------------------------------------------------------

  logic        update_valid;
  logic [1:0]  update_carrier;
  logic        update_last;
  logic [15:0] update_fw;
  logic [15:0] update_theta;

  always_comb begin
    add_a[1] = frequency[loop_carrier];
    add_b[1] = loop_delta;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= loop_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_carrier <= loop_carrier;
    update_last    <= loop_last;
    update_fw      <= add_sum[1];
    update_theta   <= theta[loop_carrier];
  end

  // theta + 7 fw' and theta + 4 fw' + 2, the first-tone base of the next slot
  always_comb begin
    logic [15:0] row_a;
    logic [15:0] row_b;
    logic [15:0] row_c;
    logic [15:0] sum_first;
    logic [15:0] carry_first;

    row_a = update_theta;
    row_b = update_fw << 3;
    row_c = ~update_fw;
    sum_first   = row_a ^ row_b ^ row_c;
    carry_first = ((row_a & row_b) | (row_a & row_c) | (row_b & row_c)) << 1;
    add_a[2] = sum_first;
    add_b[2] = carry_first | 16'd1;

    add_a[3] = update_theta;
    add_b[3] = (update_fw << 2) | 16'd2;
  end

  // ---------------------------------------------------------------------------
  // Context state
  // ---------------------------------------------------------------------------

  logic [15:0] init_theta;
  logic        init_valid;
  logic [1:0]  init_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_valid <= 1'b0;
    end else begin
      init_valid <= ctx_start_valid;
    end
  end

  always_ff @(posedge clk) begin
    init_carrier <= ctx_start_carrier;
    init_theta   <= ctx_start_fw + (ctx_start_fw << 1);
  end

  logic score_reject;

  assign score_reject = score_valid && (score_value < cfg_pilot_thresh);

  for (genvar c = 0; c < 4; c++) begin : context_update
    logic slot_start;
    logic last_pilot;
    logic first_data;
    logic last_data;

    assign slot_start = m3_valid && (m3_carrier == 2'(c)) && (m3_symbol == 3'd0) && (m3_tone == 4'd0);
    assign last_pilot = m3_valid && (m3_carrier == 2'(c)) && (m3_symbol == 3'd3) && (m3_tone == 4'd11);
    assign first_data = dr_valid && (dr_carrier == 2'(c)) && dr_first;
    assign last_data  = dr_valid && (dr_carrier == 2'(c)) && dr_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[c]       <= IDLE;
        pilots_done[c] <= '0;
        slot_index[c]  <= 2'd0;
        stamp_take[c]  <= '0;
        measure[c]     <= '0;
        end_pending[c] <= 1'b0;
        end_code[c]    <= 1'b0;
        pilot_setup[c] <= 1'b0;
      end else begin
        pilot_setup[c] <= 1'b0;
        stamp_take[c]  <= '0;

        if (ctx_arm_valid && (ctx_arm_carrier == 2'(c))) begin
          state[c]       <= ARMED;
          pilots_done[c] <= '0;
          slot_index[c]  <= 2'd0;
          measure[c]     <= '0;
        end

        if (init_valid && (init_carrier == 2'(c))) begin
          pilot_setup[c] <= 1'b1;
        end

        if ((state[c] == ARMED) && slot_start) begin
          state[c] <= RUN;
        end

        if (pilot_open[c] && last_pilot) begin
          pilots_done[c]               <= pilots_done[c] + 7'd1;
          stamp_take[c][slot_index[c]] <= pilots_done[c] != 7'd0;
        end

        // Slot count modulo 3, the index of the slot's estimate and tables
        if (loop_valid && (loop_carrier == 2'(c))) begin
          slot_index[c] <= (slot_index[c] == 2'd2) ? 2'd0 : slot_index[c] + 2'd1;
        end

        if (update_valid && (update_carrier == 2'(c)) && !update_last) begin
          pilot_setup[c] <= 1'b1;
        end

        // A slot's own first data tone ends its measurement. A new stamp on
        // the same entry wins, because the sample has already read the old one.
        if (first_data) begin
          measure[c][dr_slot] <= 1'b0;
        end

        for (int i = 0; i < 3; i++) begin
          if (stamp_take[c][i]) begin
            measure[c][i] <= 1'b1;
          end
        end

        // Re-score after the first pilot, then normal end after the last tone
        if (score_reject && (score_carrier == 2'(c)) && (state[c] == RUN)) begin
          state[c]       <= IDLE;
          end_pending[c] <= 1'b1;
          end_code[c]    <= 1'b1;
        end else if (last_data && (state[c] == RUN)) begin
          state[c]       <= IDLE;
          end_pending[c] <= 1'b1;
          end_code[c]    <= 1'b0;
        end else if (end_pending[c] && ctx_end_valid_next && (end_select == 2'(c))) begin
          end_pending[c] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ctx_start_valid && (ctx_start_carrier == 2'(c))) begin
        tag[c]       <= ctx_start_tag;
        score[c]     <= ctx_start_score;
        slots[c]     <= ctx_start_slots;
        frequency[c] <= ctx_start_fw;
        ramp[c]      <= ctx_start_tw;
      end

      if (init_valid && (init_carrier == 2'(c))) begin
        theta[c] <= init_theta;
        base[c]  <= 16'd2;
      end

      // The re-score replaces the detection score once it is formed
      if (score_valid && (score_carrier == 2'(c))) begin
        score[c] <= score_value;
      end

      for (int i = 0; i < 3; i++) begin
        if (stamp_take[c][i]) begin
          stamp[c][i] <= now;
        end
      end

      if (update_valid && (update_carrier == 2'(c))) begin
        theta[c] <= add_sum[2];
        base[c]  <= add_sum[3];
      end
    end

    // Frequency word and the slot tables that the data phase reads
    always_ff @(posedge clk) begin
      if (loop_valid && (loop_carrier == 2'(c))) begin
        frequency[c]                  <= add_sum[1];
        table_fw[c][loop_slot]        <= add_sum[1];
        table_theta[c][loop_slot]     <= theta[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // End of a context
  // ---------------------------------------------------------------------------

  always_comb begin
    ctx_end_valid_next = 1'b0;
    end_select         = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (end_pending[c]) begin
        ctx_end_valid_next = 1'b1;
        end_select         = 2'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_end_valid <= 1'b0;
    end else begin
      ctx_end_valid <= ctx_end_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    ctx_end_carrier <= end_select;
    ctx_end_code    <= end_code[end_select];
  end

  // ---------------------------------------------------------------------------
  // Loop measurement
  // ---------------------------------------------------------------------------

  // The stamp is taken three cycles after the port handshake of the slot's
  // last pilot tone, and the sample one cycle after its first data tone, so
  // the count adds 2.
  logic        stamp_valid;
  logic [15:0] stamp_read;
  logic        sample_valid;
  logic [15:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_valid  <= 1'b0;
      sample_valid <= 1'b0;
      loop_max     <= '0;
    end else begin
      stamp_valid  <= dr_valid && dr_first && measure[dr_carrier][dr_slot];
      sample_valid <= stamp_valid;
      if (stats_clear) begin
        loop_max <= '0;
      end else if (sample_valid && (sample > loop_max)) begin
        loop_max <= sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    stamp_read <= stamp[dr_carrier][dr_slot];
    sample     <= now - stamp_read + 16'd2;
  end

  // ---------------------------------------------------------------------------
  // Clock enable of the demodulator
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_active <= 1'b1;
    end else begin
      demod_active <= (|ctx_busy) || ctx_arm_valid;
    end
  end

endmodule
