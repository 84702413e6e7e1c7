// ============================================================================
// rach_assertions.sv    Internal checks bound into the RTL
// ============================================================================

`timescale 1ns / 1ps

// These checkers look inside the design, which the bench itself never does.
// Only make assertions compiles this file, so netlist runs never see it.

// ============================================================================
// Combiner tone queue
// ============================================================================

module combiner_queue_check #(
  parameter int DEPTH = 24,
  parameter int BOUND = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic       dr_valid,
  input logic       second,
  input logic [4:0] queue_count,
  input logic [4:0] issued_count
);

  int occupancy;
  bit armed = 1'b0;

  assign occupancy = int'(queue_count) + int'(dr_valid) - int'(second);

  // Nothing is judged before the reset has acted, because a random power-up
  // state may show the synchronized reset released at the first edge
  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed && rst_n) begin
      if (queue_count > 5'(DEPTH) || occupancy > DEPTH) begin
        $error("combiner queue over %0d entries: %0d held, %0d after this cycle", DEPTH, queue_count,
               occupancy);
      end
      if (issued_count > 5'(BOUND)) begin
        $error("combiner space count at %0d, above the bound of %0d tones", issued_count, BOUND);
      end
    end
  end

endmodule

// ============================================================================
// Payload reads
// ============================================================================

// A read is refused only while the hold queue is full and ingest writes its
// buffer in the same cycle
module payload_read_check #(
  parameter int HOLD  = 48,
  parameter int COUNT = 6
) (
  input logic       clk,
  input logic       rst_n,
  input logic       rd_valid,
  input logic       rd_grant,
  input logic [1:0] rd_sel,
  input logic       write_valid,
  input logic [1:0] write_sel,
  input logic [COUNT-1:0] hold_count
);

  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed && rst_n && rd_valid && !rd_grant &&
        !(int'(hold_count) == HOLD && write_valid && write_sel == rd_sel)) begin
      $error("payload read of buffer %0d refused with %0d writes held", rd_sel, hold_count);
    end
  end

endmodule

// Occupancy of the hold queue, counted from the writes that enter and leave it
module payload_hold_check #(
  parameter int HOLD  = 48,
  parameter int COUNT = 6
) (
  input logic       clk,
  input logic       rst_n,
  input logic       write_held,
  input logic       head_write,
  input logic [COUNT-1:0] hold_count
);

  int  held = 0;
  int  most = 0;
  bit  armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held = 0;
    end else if (armed) begin
      held = held + int'(write_held) - int'(head_write);
      if (held > most) begin
        most = held;
        $display("note: payload hold queue at %0d writes (%0t)", most, $time);
      end
      if (held > HOLD || int'(hold_count) > HOLD) begin
        $error("payload hold queue holds %0d writes (count %0d), above %0d", held, hold_count, HOLD);
      end
    end
  end

endmodule

// ============================================================================
// Candidate update inputs
// ============================================================================

module cand_update_check #(
  parameter logic BANK = 1'b0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       update_valid,
  input logic       update_bank,
  input logic [8:0] update_addr
);

  // Spacing of the bank schedule, which lets every write land before the
  // next read of its entry
  localparam int SPACING = 8;

  logic       here;
  logic       previous_here;
  logic [8:0] previous_addr;
  int         since;

  bit         armed = 1'b0;

  assign here = update_valid && update_bank == BANK;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_here <= 1'b0;
      previous_addr <= '0;
      since         <= SPACING;
      armed         <= 1'b1;
    end else begin
      if (armed && here && previous_here && update_addr == previous_addr) begin
        $error("bank %0d entry %0d updated in consecutive cycles", BANK, update_addr);
      end
      if (armed && here && since < SPACING) begin
        $error("bank %0d updates %0d cycles apart, fewer than %0d", BANK, since, SPACING);
      end
      previous_here <= here;
      previous_addr <= update_addr;
      since         <= here ? 1 : (since < SPACING ? since + 1 : since);
    end
  end

endmodule

// ============================================================================
// Residual and slot estimate timing
// ============================================================================

module residual_timing_check (
  input logic            clk,
  input logic            rst_n,

  input logic            residual_slot,
  input logic [3:0][2:0] estimate_write,
  input logic [3:0][2:0] estimate_copy,
  input logic [3:0][2:0] previous_select,

  input logic            res_valid,
  input logic [1:0]      res_carrier,
  input logic [31:0]     res_x,
  input logic [31:0]     res_y,
  input logic [13:0]     res_mag,

  input logic            combine_start,
  input logic            combine_second,
  input logic [11:0]     combine_select,

  input logic            llr_tready,
  input logic            m3_valid,
  input logic [1:0]      m3_carrier,
  input logic [2:0]      m3_symbol,
  input logic [3:0]      m3_tone,
  input logic [3:0]      ctx_busy,
  input logic            ctx_arm_valid,
  input logic [1:0]      ctx_arm_carrier
);

  logic [1:0] decided;
  logic       settled_valid;
  logic [1:0] settled_carrier;
  logic [31:0] settled_x;
  logic [31:0] settled_y;
  logic [13:0] settled_mag;
  bit          armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  // Strobe two cycles after the decision
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= '0;
    end else begin
      if (armed && res_valid != decided[1]) begin
        $error("residual strobe %0b, but residual decision %0b two cycles before", res_valid, decided[1]);
      end
      decided <= {decided[0], residual_slot};
    end
  end

  // Outputs held from mid-cycle to the edge that refinement samples them on
  always @(negedge clk) begin
    settled_valid   <= res_valid;
    settled_carrier <= res_carrier;
    settled_x       <= res_x;
    settled_y       <= res_y;
    settled_mag     <= res_mag;
  end

  always @(posedge clk) begin
    if (armed && rst_n && (res_valid || settled_valid)) begin
      if ({res_valid, res_carrier, res_x, res_y, res_mag} !=
          {settled_valid, settled_carrier, settled_x, settled_y, settled_mag}) begin
        $error("residual of carrier %0d changed within its strobe cycle (%0h %0h %0h, half a cycle before %0h %0h %0h)",
               res_carrier, res_x, res_y, res_mag, settled_x, settled_y, settled_mag);
      end
    end
  end

  // Stall limit of the LLR port. The estimate of a slot is kept for its
  // tones only while no stall of llr_tready has lasted a slot of the carrier
  // at the tone port (the interval between its last two slot starts). After
  // a longer stall the carrier's Msg3 is left out until it ends.
  longint now = 0;
  longint stall = 0;
  longint slot_began [4];
  longint slot_length [4];
  bit     beyond_limit [4];

  initial begin
    for (int c = 0; c < 4; c++) begin
      slot_began[c]   = -1;
      slot_length[c]  = 0;
      beyond_limit[c] = 1'b0;
    end
  end

  always @(posedge clk) begin
    now++;
    stall = llr_tready ? 0 : stall + 1;
    for (int c = 0; c < 4; c++) begin
      if (!rst_n || !ctx_busy[c]) begin
        beyond_limit[c] = 1'b0;
      end else if (slot_length[c] != 0 && stall >= slot_length[c]) begin
        beyond_limit[c] = 1'b1;
      end
      if (rst_n && m3_valid && m3_carrier == 2'(c) && m3_symbol == 3'd0 && m3_tone == 4'd0) begin
        if (slot_began[c] >= 0) slot_length[c] = now - slot_began[c];
        slot_began[c] = now;
      end
    end
  end

  // No read of an estimate from the decision to its write, which now comes
  // one cycle after the accumulator
  always @(posedge clk) begin
    if (armed && rst_n) begin
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 3; k++) begin
          if (estimate_write[c][k] || estimate_copy[c][k]) begin
            if ((combine_start || combine_second) && combine_select[3*c + k] && !beyond_limit[c]) begin
              $error("combiner reads the estimate of carrier %0d slot index %0d while it is written", c, k);
            end
            if (residual_slot && previous_select[c][k]) begin
              $error("residual reads the estimate of carrier %0d slot index %0d while it is written", c, k);
            end
          end
        end
      end
    end
  end

  // Every tone is combined with the estimate of its own slot, and every
  // residual takes the previous slot's. Each entry's owner is the slot of
  // the Msg3 whose pilot wrote it. Per carrier, the combiner takes the tones
  // in slot order, 72 per slot.
  int written  [4];
  int combined [4];
  int owner    [4][3];

  always @(posedge clk) begin
    if (armed && rst_n) begin
      for (int i = 0; i < 12; i++) begin
        if (combine_start && combine_select[i] && !beyond_limit[i / 3] && owner[i / 3][i % 3] != combined[i / 3] / 72) begin
          $error("combiner reads the estimate of carrier %0d slot %0d for a tone of slot %0d",
                 i / 3, owner[i / 3][i % 3], combined[i / 3] / 72);
        end
      end
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 3; k++) begin
          if (residual_slot && previous_select[c][k] && written[c] > 0 && owner[c][k] != written[c] - 1) begin
            $error("residual of carrier %0d slot %0d reads the estimate of slot %0d", c, written[c], owner[c][k]);
          end
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (!rst_n || (ctx_arm_valid && ctx_arm_carrier == 2'(c))) begin
        written[c]  = 0;
        combined[c] = 0;
        for (int k = 0; k < 3; k++) owner[c][k] = -1;
      end else begin
        for (int k = 0; k < 3; k++) begin
          if (estimate_copy[c][k]) begin
            owner[c][k] = written[c];
            written[c]++;
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (combine_start && combine_select[3*c + k]) combined[c]++;
        end
      end
    end
  end

endmodule

// ============================================================================
// Tone order at the sequencer
// ============================================================================

// Per carrier the sequencer issues the data tones of a slot in order. A
// slot's tone 0 on the first-tone path is left to run_order_check, and the
// run of its symbol then starts at tone 1.
module tone_order_check (
  input logic       clk,
  input logic       rst_n,
  input logic       tone_valid,
  input logic       tone_fast,
  input logic [1:0] tone_carrier,
  input logic [2:0] tone_symbol,
  input logic [3:0] tone_index
);

  // Nothing is judged before the reset has acted
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  bit         known [4];
  bit         early [4];
  logic [2:0] next_symbol [4];
  logic [3:0] next_tone [4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        known[c] <= 0;
        early[c] <= 0;
      end
    end else if (armed && tone_valid && tone_fast) begin
      early[tone_carrier] <= 1;
    end else if (armed && tone_valid) begin
      automatic int c = int'(tone_carrier);
      automatic bit skipped = early[c] && tone_symbol == 3'd0 && tone_index == 4'd1 && next_tone[c] == 4'd0;
      if (known[c] && !skipped && (tone_symbol != next_symbol[c] || tone_index != next_tone[c])) begin
        $error("carrier %0d issues symbol %0d tone %0d, expected symbol %0d tone %0d", c, tone_symbol,
               tone_index, next_symbol[c], next_tone[c]);
      end
      known[c] <= 1;
      if (tone_symbol == 3'd0 && tone_index == 4'd1) begin
        early[c] <= 0;
      end
      if (tone_index == 4'd11) begin
        next_symbol[c] <= (tone_symbol == 3'd6) ? 3'd0 : (tone_symbol == 3'd2) ? 3'd4 : tone_symbol + 3'd1;
        next_tone[c]   <= 4'd0;
      end else begin
        next_symbol[c] <= tone_symbol;
        next_tone[c]   <= tone_index + 4'd1;
      end
    end
  end

endmodule

// ============================================================================
// Sequencer runs
// ============================================================================

module run_order_check (
  input logic       clk,
  input logic       rst_n,
  input logic       tone_valid,
  input logic [1:0] tone_carrier,
  input logic [2:0] tone_symbol,
  input logic [3:0] tone_index,
  input logic       tone_fast
);

  // Nothing is judged before the reset has acted
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  // The 12 tones of a data symbol go out as one run of one carrier. Only a
  // slot's tone 0 on the first-tone path may come between, and its run then
  // starts at tone 1.
  bit         run_open;
  logic [1:0] run_carrier;
  logic [2:0] run_symbol;
  logic [3:0] run_next;
  bit         early [4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      for (int c = 0; c < 4; c++) early[c] <= 1'b0;
    end else if (armed && tone_valid) begin
      if (tone_fast) begin
        if (tone_symbol != 3'd0 || tone_index != 4'd0) begin
          $error("first-tone path issues symbol %0d tone %0d of carrier %0d", tone_symbol, tone_index, tone_carrier);
        end
        early[tone_carrier] <= 1'b1;
      end else if (run_open) begin
        if (tone_carrier != run_carrier) begin
          $error("carrier %0d switches inside a run of carrier %0d (symbol %0d, tone %0d due)", tone_carrier,
                 run_carrier, run_symbol, run_next);
        end else if (tone_symbol != run_symbol || tone_index != run_next) begin
          $error("carrier %0d issues symbol %0d tone %0d inside its run, symbol %0d tone %0d due", tone_carrier,
                 tone_symbol, tone_index, run_symbol, run_next);
        end
        run_open <= tone_index != 4'd11;
        run_next <= tone_index + 4'd1;
      end else begin
        if (!(tone_index == 4'd0 || (tone_index == 4'd1 && tone_symbol == 3'd0 && early[tone_carrier]))) begin
          $error("carrier %0d starts a run at symbol %0d tone %0d", tone_carrier, tone_symbol, tone_index);
        end
        if (tone_index == 4'd1) early[tone_carrier] <= 1'b0;
        run_open    <= tone_index != 4'd11;
        run_carrier <= tone_carrier;
        run_symbol  <= tone_symbol;
        run_next    <= tone_index + 4'd1;
      end
    end
  end

endmodule

// ============================================================================
// Held first tones
// ============================================================================

module first_hold_check (
  input logic clk,
  input logic rst_n,
  input logic rejoin,
  input logic dr_valid,
  input logic dr_first
);

  // Nothing is judged before the reset has acted
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  // The held tone goes to the combiner in a cycle that the derotator leaves free
  always @(posedge clk) begin
    if (armed && rst_n && rejoin && dr_valid && !dr_first) begin
      $error("held first tone meets a derotated tone at the combiner input");
    end
  end

endmodule

// ============================================================================
// Transform decoding and LLR packer storage
// ============================================================================

module deprecode_check (
  input logic       clk,
  input logic       rst_n,
  input logic       v_valid,
  input logic [1:0] v_carrier,
  input logic [3:0] position,
  input logic [1:0] run_carrier,
  input logic       complete,
  input logic       move,
  input logic [3:0] credit_count
);

  // Nothing is judged before the reset has acted
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed && rst_n && v_valid) begin
      if (complete && !move) begin
        $error("deprecode takes a tone of carrier %0d while a complete symbol waits", v_carrier);
      end
      if (position != 4'd0 && v_carrier != run_carrier) begin
        $error("deprecode takes a tone of carrier %0d inside a symbol of carrier %0d", v_carrier, run_carrier);
      end
    end
    if (armed && rst_n && credit_count > 4'd8) begin
      $error("deprecode holds %0d packer credits, above 8", credit_count);
    end
  end

endmodule

module llr_pack_check (
  input logic       clk,
  input logic       rst_n,
  input logic       soft_valid,
  input logic [1:0] lane,
  input logic       assembly_full,
  input logic       move
);

  // Nothing is judged before the reset has acted
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed && rst_n && soft_valid && lane == 2'd0 && assembly_full && !move) begin
      $error("LLR packer takes a value while its assembly and its beat on offer are full");
    end
  end

endmodule

// ============================================================================
// Pilot sequence index
// ============================================================================

module dmrs_index_check (
  input logic       clk,
  input logic       rst_n,
  input logic       ctx_arm_valid,
  input logic [1:0] ctx_arm_carrier,
  input logic [3:0] pilot_setup
);

  // Nothing is judged before the reset has acted
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  // The index of a placement's first slot leaves the stages four cycles after
  // the arm, and the context's first pilot setup takes it. Nothing in
  // dmrs_index holds the setup back, so this rests on the latency of msg3_ctx
  // and refine.
  localparam int LATENCY = 4;

  int since [4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        since[c] <= LATENCY;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (armed && pilot_setup[c] && since[c] < LATENCY) begin
          $error("pilot setup of carrier %0d %0d cycles after its arm, before its sequence index", c, since[c]);
        end
        if (ctx_arm_valid && ctx_arm_carrier == 2'(c)) begin
          since[c] <= 1;
        end else if (since[c] < LATENCY) begin
          since[c] <= since[c] + 1;
        end
      end
    end
  end

endmodule

// ============================================================================
// Refinement loop of every slot
// ============================================================================

module loop_measure_check #(
  parameter int LATENCY = 4,
  parameter int LIMIT   = 24
) (
  input logic        clk,
  input logic        rst_n,

  input logic        tone_tvalid,
  input logic        tone_tready,
  input logic [15:0] tone_tuser,

  input logic        cmd_valid,
  input logic        cmd_ready,
  input logic [1:0]  cmd_carrier,

  input logic        m3_valid,
  input logic [1:0]  m3_carrier,
  input logic [2:0]  m3_symbol,
  input logic [3:0]  m3_tone,

  input logic        ctx_arm_valid,
  input logic [1:0]  ctx_arm_carrier,
  input logic        ctx_start_valid,
  input logic [1:0]  ctx_start_carrier,
  input logic [6:0]  ctx_start_slots,
  input logic [3:0]  ctx_busy,
  input logic [3:0]  ctx_armed,

  input logic        dr_valid,
  input logic [1:0]  dr_carrier,
  input logic [1:0]  dr_slot,
  input logic        dr_first,

  input logic        stats_clear,
  input logic [15:0] loop_max
);

  longint cycle = 0;
  bit     armed = 1'b0;

  // Port beats of the Msg3 channel, judged two cycles late in the cycle in
  // which ingest takes or drops them, so that an arm in between still takes
  // the beat and a dropped beat counts for nothing
  logic [1:0]       beat_valid;
  logic [1:0][1:0]  beat_carrier;
  logic [1:0][2:0]  beat_symbol;
  logic [1:0][3:0]  beat_tone;
  longint           beat_cycle [2];
  bit               taken;

  // A slot start accepted in the cycle of its carrier's command may start
  // the Msg3 or not. The checker starts it and, a cycle later, follows the
  // context's choice.
  longint command_cycle [4];
  longint placed        [4];
  bit     either        [4];
  longint either_cycle  [4];

  bit     waiting     [4];
  bit     running     [4];
  int     slots       [4];
  int     pilots      [4];
  int     firsts      [4];
  longint pilot_cycle [4][$];
  bit     pilot_alone [4][$];

  // The longest loop of the slots measured alone, and of every slot. A slot
  // whose entry a later slot took before its first data tone, and that later
  // slot, may each read short or not at all.
  int     longest;
  int     longest_carrier;
  int     longest_slot;
  int     bound;
  int     recent;
  longint changed;
  longint sampled;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      beat_valid = '0;
      for (int c = 0; c < 4; c++) begin
        waiting[c] = 1'b0;
        running[c] = 1'b0;
        either[c]  = 1'b0;
        command_cycle[c] = 0;
        pilot_cycle[c].delete();
        pilot_alone[c].delete();
      end
      longest = 0;
      bound   = 0;
      changed = cycle;
      sampled = 0;
    end else begin

      // Arm, length and end of each carrier's Msg3
      if (ctx_arm_valid) begin
        waiting[ctx_arm_carrier] = 1'b1;
        running[ctx_arm_carrier] = 1'b0;
        either[ctx_arm_carrier]  = 1'b0;
        placed[ctx_arm_carrier]  = command_cycle[ctx_arm_carrier];
        pilot_cycle[ctx_arm_carrier].delete();
        pilot_alone[ctx_arm_carrier].delete();
      end
      if (cmd_valid && cmd_ready) command_cycle[cmd_carrier] = cycle;
      if (ctx_start_valid) slots[ctx_start_carrier] = int'(ctx_start_slots);
      for (int c = 0; c < 4; c++) begin
        if (!ctx_busy[c] && !(ctx_arm_valid && ctx_arm_carrier == 2'(c))) running[c] = 1'b0;
      end

      // Context's choice on a slot start that met its command
      for (int c = 0; c < 4; c++) begin
        if (either[c] && cycle > either_cycle[c]) begin
          either[c] = 1'b0;
          $display("note: carrier %0d command and slot start in cycle %0d, the Msg3 starts with %s", c,
                   placed[c], ctx_armed[c] ? "the next slot" : "that slot");
          if (ctx_armed[c]) begin
            waiting[c] = 1'b1;
            running[c] = 1'b0;
            pilot_cycle[c].delete();
            pilot_alone[c].delete();
          end
        end
      end

      // Ingest's take or drop of the judged beat
      taken = beat_valid[1] && m3_valid;
      if (armed && m3_valid && !(taken && beat_carrier[1] == m3_carrier && beat_symbol[1] == m3_symbol
                                 && beat_tone[1] == m3_tone)) begin
        $error("ingest takes carrier %0d symbol %0d tone %0d, which is not the port beat of two cycles before",
               m3_carrier, m3_symbol, m3_tone);
      end

      // Slot start and last pilot tone at the port, of the beats that ingest takes
      if (taken) begin
        automatic int c = int'(beat_carrier[1]);
        if (waiting[c] && beat_symbol[1] == 3'd0 && beat_tone[1] == 4'd0 && beat_cycle[1] >= placed[c]) begin
          waiting[c] = 1'b0;
          running[c] = 1'b1;
          pilots[c]  = 0;
          firsts[c]  = 0;
          if (beat_cycle[1] == placed[c]) begin
            either[c]       = 1'b1;
            either_cycle[c] = cycle;
          end
        end
        if (running[c] && beat_symbol[1] == 3'd3 && beat_tone[1] == 4'd11 && pilots[c] < slots[c]) begin
          automatic int size = pilot_cycle[c].size();
          pilot_cycle[c].push_back(beat_cycle[1]);
          pilot_alone[c].push_back(1'b1);
          if (size >= 3) begin
            $display("note: carrier %0d slot %0d takes the entry of slot %0d before its first data tone", c,
                     pilots[c], pilots[c] - 3);
            pilot_alone[c][size - 3] = 1'b0;
            pilot_alone[c][size]     = 1'b0;
          end
          pilots[c]++;
        end
      end

      // First data tone of a slot at the derotator output
      if (armed && dr_valid && dr_first) begin
        automatic int c = int'(dr_carrier);
        if (pilot_cycle[c].size() == 0) begin
          $error("first data tone of carrier %0d slot index %0d without a last pilot tone", c, dr_slot);
        end else begin
          automatic int loop  = int'(cycle - pilot_cycle[c].pop_front());
          automatic bit alone = pilot_alone[c].pop_front();
          if (int'(dr_slot) != firsts[c] % 3) begin
            $error("first data tone of carrier %0d slot %0d carries slot index %0d", c, firsts[c], dr_slot);
          end
          if (firsts[c] >= 1) begin
            recent  = (cycle - sampled > LATENCY || loop > recent) ? loop : recent;
            sampled = cycle;
            changed = cycle;
            if (loop > bound) bound = loop;
            if (alone && loop > longest) begin
              longest         = loop;
              longest_carrier = c;
              longest_slot    = firsts[c];
            end
            if (loop > LIMIT) begin
              $display("note: loop of carrier %0d slot %0d measured at %0d cycles (cycle %0d)", c, firsts[c], loop, cycle);
            end
          end
          firsts[c]++;
        end
      end

      // A sample that meets a clear may go either way
      if (stats_clear) begin
        longest = 0;
        bound   = (cycle - sampled <= LATENCY) ? recent : 0;
        changed = cycle;
      end

      if (armed && cycle - changed > LATENCY && (int'(loop_max) < longest || int'(loop_max) > bound)) begin
        $error("LOOP_MAX %0d, while the longest loop from the tone port to the derotator is %0d (carrier %0d slot %0d)%s",
               loop_max, longest, longest_carrier, longest_slot,
               (bound > longest) ? $sformatf(", or up to %0d with overlapping slots", bound) : "");
        changed = cycle;
      end

      beat_valid[1]   = beat_valid[0];
      beat_carrier[1] = beat_carrier[0];
      beat_symbol[1]  = beat_symbol[0];
      beat_tone[1]    = beat_tone[0];
      beat_cycle[1]   = beat_cycle[0];
      beat_valid[0]   = tone_tvalid && tone_tready && tone_tuser[13];
      beat_carrier[0] = tone_tuser[15:14];
      beat_symbol[0]  = tone_tuser[8:6];
      beat_tone[0]    = tone_tuser[3:0];
      beat_cycle[0]   = cycle;
    end
  end

endmodule

// ============================================================================
// Bindings
// ============================================================================

bind combiner combiner_queue_check #(
  .DEPTH (DEPTH),
  .BOUND (SPACE + 4)
) queue_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .dr_valid     (dr_valid),
  .second       (second),
  .queue_count  (queue_count),
  .issued_count (issued_count)
);

bind pay_port payload_read_check #(
  .HOLD  (HOLD),
  .COUNT (COUNT)
) read_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .rd_valid    (rd_valid),
  .rd_grant    (rd_grant),
  .rd_sel      (rd_sel),
  .write_valid (write_valid),
  .write_sel   (write_sel),
  .hold_count  (hold_count)
);

bind pay_port payload_hold_check #(
  .HOLD  (HOLD),
  .COUNT (COUNT)
) hold_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .write_held (write_held),
  .head_write (head_write),
  .hold_count (hold_count)
);

bind cand_update cand_update_check #(
  .BANK (BANK)
) update_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .update_valid (update_valid),
  .update_bank  (update_bank),
  .update_addr  (update_addr)
);

bind rach_msg3 residual_timing_check residual_check (
  .clk             (clk_core),
  .rst_n           (rst_n),
  .residual_slot   (channel_estimate.residual_slot),
  .estimate_write  (channel_estimate.estimate_write),
  .estimate_copy   (channel_estimate.estimate_copy),
  .previous_select (channel_estimate.previous_select),
  .res_valid       (res_valid),
  .res_carrier     (res_carrier),
  .res_x           (res_x),
  .res_y           (res_y),
  .res_mag         (res_mag),
  .combine_start   (combining.start),
  .combine_second  (combining.second),
  .combine_select  (combining.head_slot_select),
  .llr_tready      (llr_tready),
  .m3_valid        (m3_valid),
  .m3_carrier      (m3_carrier),
  .m3_symbol       (m3_symbol),
  .m3_tone         (m3_tone),
  .ctx_busy        (ctx_busy),
  .ctx_arm_valid   (ctx_arm_valid),
  .ctx_arm_carrier (ctx_arm_carrier)
);

bind dmrs_index dmrs_index_check sequence_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .ctx_arm_valid   (ctx_arm_valid),
  .ctx_arm_carrier (ctx_arm_carrier),
  .pilot_setup     (pilot_setup)
);

bind rach_msg3 tone_order_check order_check (
  .clk          (clk_core),
  .rst_n        (rst_n),
  .tone_valid   (tone_valid),
  .tone_fast    (tone_fast),
  .tone_carrier (tone_carrier),
  .tone_symbol  (tone_symbol),
  .tone_index   (tone_index)
);

bind deprecode deprecode_check storage_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .v_valid      (v_valid),
  .v_carrier    (v_carrier),
  .position     (position),
  .run_carrier  (run_carrier),
  .complete     (complete),
  .move         (move),
  .credit_count (credit_count)
);

bind llr_pack llr_pack_check pack_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .soft_valid    (soft_valid),
  .lane          (lane),
  .assembly_full (assembly_full),
  .move          (move)
);

bind demod_seq run_order_check run_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .tone_valid   (tone_valid),
  .tone_carrier (tone_carrier),
  .tone_symbol  (request_symbol),
  .tone_index   (tone_index),
  .tone_fast    (tone_fast)
);

bind first_tone_hold first_hold_check hold_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .rejoin   (rejoin_pipe[REJOIN_DELAY-1]),
  .dr_valid (dr_valid),
  .dr_first (dr_first)
);

bind rach_top loop_measure_check loop_check (
  .clk               (clk_core),
  .rst_n             (core_rst_n),
  .tone_tvalid       (tone_tvalid),
  .tone_tready       (tone_tready),
  .tone_tuser        (tone_tuser),
  .cmd_valid         (cmd_valid),
  .cmd_ready         (cmd_ready),
  .cmd_carrier       (cmd_data[29:28]),
  .m3_valid          (m3_valid),
  .m3_carrier        (m3_carrier),
  .m3_symbol         (m3_symbol),
  .m3_tone           (m3_tone),
  .ctx_arm_valid     (msg3.ctx_arm_valid),
  .ctx_arm_carrier   (msg3.ctx_arm_carrier),
  .ctx_start_valid   (msg3.ctx_start_valid),
  .ctx_start_carrier (msg3.ctx_start_carrier),
  .ctx_start_slots   (msg3.ctx_start_slots),
  .ctx_busy          (msg3.ctx_busy),
  .ctx_armed         (msg3.ctx_armed),
  .dr_valid          (msg3.dr_valid),
  .dr_carrier        (msg3.dr_carrier),
  .dr_slot           (msg3.dr_slot),
  .dr_first          (msg3.dr_first),
  .stats_clear       (stats_clear),
  .loop_max          (loop_max)
);
