// ============================================================================
// demod_seq.sv    Payload read sequencer of the Msg3 demodulator
// ============================================================================

module demod_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_enable,

  input  logic        m3_valid,
  input  logic [1:0]  m3_carrier,
  input  logic [2:0]  m3_symbol,
  input  logic [3:0]  m3_tone,
  input  logic [63:0] m3_data,
  input  logic [1:0]  m3_buf,

  input  logic [3:0]  ctx_armed,
  input  logic [3:0]  ctx_busy,
  input  logic        loop_early,
  input  logic [1:0]  loop_early_carrier,
  input  logic        loop_valid,
  input  logic [1:0]  loop_carrier,
  input  logic        loop_last,
  input  logic        dr_space,

  output logic        rd_valid,
  output logic [1:0]  rd_sel,
  output logic [8:0]  rd_addr,
  input  logic        rd_grant,
  input  logic [63:0] rd_data,

  output logic        tone_valid,
  output logic [1:0]  tone_carrier,
  output logic [2:0]  tone_symbol,
  output logic [3:0]  tone_index,
  output logic [1:0]  tone_slot,
  output logic [11:0] tone_select,
  output logic        tone_fast,
  output logic        tone_first,
  output logic        tone_last,
  output logic        tone_rejoin,
  output logic        tone_group,
  output logic [63:0] rot_data
);

  logic clk_gated;

  clock_gate gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // Symbol of a data symbol index 0 to 5 (the pilot is symbol 3)
  function automatic logic [2:0] symbol_of(input logic [2:0] data_symbol);
    return (data_symbol < 3'd3) ? data_symbol : data_symbol + 3'd1;
  endfunction

  // Position of a tone in its slot, symbol * 12 + tone
  function automatic logic [6:0] position_of(input logic [2:0] data_symbol, input logic [3:0] tone);
    logic [2:0] symbol;
    symbol = symbol_of(data_symbol);
    return {symbol, 4'd0} - {2'd0, symbol, 2'd0} + {3'd0, tone};
  endfunction

  // ---------------------------------------------------------------------------
  // Ingest events
  // ---------------------------------------------------------------------------

  // Payload tones are taken one cycle late, because ingest sits across the
  // band. Reads only follow writes, so the delay costs no more than a cycle
  // at a run start.
  logic        event_valid;
  logic [1:0]  event_carrier;
  logic [2:0]  event_symbol;
  logic [3:0]  event_tone;
  logic [1:0]  event_buf;
  logic [63:0] event_data;
  logic [3:0]  event_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= m3_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    event_carrier <= m3_carrier;
    event_symbol  <= m3_symbol;
    event_tone    <= m3_tone;
    event_buf     <= m3_buf;
    event_data    <= m3_data;
    event_armed   <= ctx_armed;
  end

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------

  // Slots are numbered from the first slot of the Msg3. A Msg3 has at most 64
  // slots, and the writer stops counting after the last one, so the numbers
  // never wrap and the reader follows every slot through a stall of any length.
  // Each count also runs modulo 3, which indexes the slot's estimate, phase
  // tables and buffer records.
  logic            running      [4];
  logic [6:0]      write_slot   [4];
  logic [1:0]      write_index  [4];
  logic [6:0]      write_count  [4];
  logic            write_done   [4];
  logic [2:0][1:0] slot_buffer  [4];
  logic [6:0]      read_slot    [4];
  logic [1:0]      read_index   [4];
  logic [2:0]      read_symbol  [4];
  logic [3:0]      read_tone    [4];
  logic [6:0]      loops        [4];
  logic [1:0]      loop_index   [4];
  logic            final_known  [4];
  logic            first_held   [4];
  logic [6:0]      first_slot   [4];
  logic [63:0]     first_tone   [4];
  logic            early_next   [4];

  // Tone of the slot being read available in its payload buffer. A slot that
  // the writer has left is whole, or already overwritten after a long stall.
  function automatic logic written(input logic [1:0] c, input logic [2:0] data_symbol, input logic [3:0] tone);
    return write_done[c] || (write_slot[c] != read_slot[c]) || (position_of(data_symbol, tone) < write_count[c]);
  endfunction

  // Slot being read is the last of the Msg3
  logic [3:0] reading_last;

  // Reader in the slot of the latest loop result
  logic [3:0] reader_level;

  // Reader with no loop result of a later slot waiting
  logic [3:0] caught_up;

  // Symbol to be read already overwritten by slot n + 3 of its carrier, up
  // to its tone 1 at least
  logic [3:0] overwritten;

  // First data tone gone ahead on its loop result, tone 1 not yet issued
  logic [3:0] first_waiting;

  for (genvar c = 0; c < 4; c++) begin : last_slot
    assign reading_last[c] = final_known[c] && (read_slot[c] + 7'd1 == loops[c]);
    assign reader_level[c] = loops[c] == read_slot[c] + 7'd1;
    assign caught_up[c] = !running[c] || reader_level[c] || (loops[c] == read_slot[c]);
    assign first_waiting[c] = running[c] && reader_level[c] && (read_symbol[c] == 3'd0) && (read_tone[c] == 4'd1);
    assign overwritten[c] = (write_slot[c] > read_slot[c] + 7'd3) ||
                            ((write_slot[c] == read_slot[c] + 7'd3) &&
                             (position_of(read_symbol[c], 4'd1) < write_count[c]));
  end

  function automatic logic [1:0] index_after(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // One-hot select of carrier c and slot index k at bit 3 c + k
  function automatic logic [11:0] slot_decode(input logic [1:0] carrier, input logic [1:0] index);
    logic [11:0] decode;
    for (int k = 0; k < 12; k++) begin
      decode[k] = (carrier == 2'(k / 3)) && (index == 2'(k % 3));
    end
    return decode;
  endfunction

  // First data tone of the slot held from the ingest events
  function automatic logic held_tone(input logic [1:0] c, input logic [2:0] data_symbol, input logic [3:0] tone);
    return (data_symbol == 3'd0) && (tone == 4'd0) && first_held[c] && (first_slot[c] == read_slot[c]);
  endfunction

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  // A tone is presented one cycle before it may go out. A payload read goes
  // out when the port grants it, a held first tone at once.
  logic        request_valid;
  logic [1:0]  request_carrier;
  logic [2:0]  request_symbol;
  logic [3:0]  request_tone;
  logic [1:0]  request_slot;
  logic [11:0] request_select;
  logic        request_held;
  logic        request_skip;
  logic        request_fast;
  logic        request_start;
  logic        request_overtake;
  logic        request_rejoin;
  logic        request_group;
  logic        request_last;
  logic [1:0]  request_sel;
  logic        previous_plain;
  logic        blocked;
  logic        issued;
  logic        held_issued;

  // Tone 1 of a slot follows its tone 0 into the combiner, which first_tone_hold
  // puts back in the cycle ahead of it. That cycle must carry no other tone.
  // A run that starts on an overwritten symbol carries undefined tones, so
  // they are issued without a payload read
  assign blocked  = request_rejoin && previous_plain;
  assign rd_valid = request_valid && !request_held && !request_skip && !blocked;
  assign rd_sel   = request_sel;
  assign rd_addr  = {request_carrier, symbol_of(request_symbol), request_tone};
  assign issued   = request_valid && !blocked && (request_held || request_skip || rd_grant);

  // A held tone goes without the port, so its issue is known without the grant
  assign held_issued = request_valid && !blocked && request_held;

  assign tone_valid   = issued;
  assign tone_carrier = request_carrier;
  assign tone_symbol  = symbol_of(request_symbol);
  assign tone_index   = request_tone;
  assign tone_slot    = request_slot;
  assign tone_select  = request_select;
  assign tone_fast    = request_fast;
  assign tone_first   = (request_symbol == 3'd0) && (request_tone == 4'd0);
  assign tone_last    = request_last;
  assign tone_rejoin  = issued && request_rejoin;
  assign tone_group   = issued && request_group;

  // ---------------------------------------------------------------------------
  // Stall of the LLR port
  // ---------------------------------------------------------------------------

  // With llr_tready high the space flag drops for at most about ten cycles
  // at a time. A drop of 31 cycles is taken as a stall, after which the
  // sequencer is catching up until no reader has a later loop result waiting.
  logic [4:0] space_wait;
  logic       catching_up;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      space_wait  <= '0;
      catching_up <= 1'b0;
    end else begin
      if (dr_space) begin
        space_wait <= '0;
      end else if (space_wait != 5'd31) begin
        space_wait <= space_wait + 5'd1;
      end
      if (space_wait == 5'd31) begin
        catching_up <= 1'b1;
      end else if (caught_up == 4'hf) begin
        catching_up <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next request
  // ---------------------------------------------------------------------------

  // The tones of one data symbol of a carrier go out as one run, and no other
  // carrier's run starts until its tone 11 is out. A run starts only when its
  // whole symbol is written, so it never waits for ingest. The combiner counts
  // space by groups of four (tones 0, 4 and 8), and each group waits for its
  // space flag. Only the first data tone of a slot, taken in the cycle after
  // its loop result, goes out at any point and without space. It waits in
  // first_tone_hold, outside the combiner's count, and its run starts at tone
  // 1, which then opens the group in its place.
  logic       run_active;
  logic [1:0] run_carrier;
  logic       run_skip;
  logic [1:0] round_robin;
  logic       next_valid;
  logic [1:0] next_carrier;
  logic [2:0] next_symbol;
  logic [3:0] next_tone;
  logic       next_held;
  logic       next_skip;
  logic       next_fast;
  logic       next_start;
  logic       next_overtake;
  logic [1:0] next_slot;
  logic [1:0] next_sel;

  always_comb begin
    logic            run_issued;
    logic            continuing;
    logic [1:0]      owner;
    logic [2:0]      after_symbol;
    logic [3:0]      after_tone;
    logic [3:0]      ready;
    logic [3:0][1:0] start_sel;
    logic [1:0]      fast_carrier;
    logic            fast_now;
    logic            fast_ahead;
    logic            fast_ready;
    logic [1:0]      in_turn;
    logic [1:0]      out_of_turn;
    logic [1:0]      candidate;
    logic [3:0]      urgent;
    logic            overtake;

    // Run tone after the one issued now, or the next one of the open run
    run_issued = issued && !request_fast;
    if (run_issued) begin
      continuing   = request_tone != 4'd11;
      owner        = request_carrier;
      after_symbol = request_symbol;
      after_tone   = request_tone + 4'd1;
    end else begin
      continuing   = run_active;
      owner        = run_carrier;
      after_symbol = read_symbol[run_carrier];
      after_tone   = read_tone[run_carrier];
    end

    // Contexts whose next run may start, once the whole symbol is written.
    // A word still held from ingest is read from the hold queue.
    for (int c = 0; c < 4; c++) begin
      start_sel[c] = slot_buffer[c][read_index[c]];
      ready[c] = running[c] && (loops[c] != read_slot[c]) && !(issued && (request_carrier == 2'(c))) &&
                 (overwritten[c] || written(2'(c), read_symbol[c], 4'd11));
    end

    // First data tone in the cycle after its loop result, with the reader
    // waiting at the start of its slot, or still in the previous slot after
    // that slot's tone 1, whose first tone has then left first_tone_hold
    fast_carrier = loop_early_carrier;
    fast_now     = (loops[fast_carrier] == read_slot[fast_carrier]) &&
                   (read_symbol[fast_carrier] == 3'd0) && (read_tone[fast_carrier] == 4'd0);
    fast_ahead   = (read_slot[fast_carrier] + 7'd1 == loops[fast_carrier]) &&
                   !((read_symbol[fast_carrier] == 3'd0) && (read_tone[fast_carrier] < 4'd2));
    fast_ready   = loop_early && running[fast_carrier] && (fast_now || fast_ahead) &&
                   first_held[fast_carrier] && (first_slot[fast_carrier] == loops[fast_carrier]);

    // A reader whose first data tone went ahead starts its symbol 0 run at
    // the next run boundary ahead of the carrier in turn, so that its tone 1
    // is out before the next loop result of its carrier. While catching up
    // after a stall, a carrier in turn that has the loop result of a later
    // slot waiting keeps its place.
    urgent = ready & first_waiting;

    in_turn = round_robin;
    for (int step = 3; step >= 0; step--) begin
      if (ready[round_robin + 2'(step)]) begin
        in_turn = round_robin + 2'(step);
      end
    end

    out_of_turn = round_robin;
    for (int step = 3; step >= 0; step--) begin
      if (urgent[round_robin + 2'(step)]) begin
        out_of_turn = round_robin + 2'(step);
      end
    end

    overtake  = (urgent != 4'd0) && !(catching_up && !reader_level[in_turn]);
    candidate = overtake ? out_of_turn : in_turn;

    next_valid   = 1'b0;
    next_carrier = owner;
    next_symbol  = after_symbol;
    next_tone    = after_tone;
    next_sel     = run_issued ? request_sel : start_sel[owner];
    next_held    = 1'b0;
    next_skip    = run_issued ? request_skip : run_skip;
    next_fast    = 1'b0;
    next_start   = 1'b0;
    next_overtake = 1'b0;
    next_slot    = read_index[owner];

    if (fast_ready) begin
      next_valid   = 1'b1;
      next_carrier = fast_carrier;
      next_symbol  = 3'd0;
      next_tone    = 4'd0;
      next_held    = 1'b1;
      next_skip    = 1'b0;
      next_fast    = 1'b1;
      next_slot    = loop_index[fast_carrier];
    end else if (continuing) begin
      next_valid = dr_space || (after_tone[1:0] != 2'd0);
    end else if (dr_space && (ready != 4'd0)) begin
      next_valid   = 1'b1;
      next_start   = 1'b1;
      next_overtake = overtake && (out_of_turn != in_turn);
      next_carrier = candidate;
      next_symbol  = read_symbol[candidate];
      next_tone    = read_tone[candidate];
      next_sel     = start_sel[candidate];
      next_held    = held_tone(candidate, read_symbol[candidate], read_tone[candidate]);
      next_skip    = overwritten[candidate];
      next_slot    = read_index[candidate];
    end
  end

  // The request is chosen afresh every cycle, so an open run takes up again
  // from its carrier's read position after a first tone has gone ahead of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      previous_plain <= 1'b0;
      run_active     <= 1'b0;
      run_carrier    <= 2'd0;
      run_skip       <= 1'b0;
      round_robin    <= 2'd0;
    end else begin
      request_valid  <= next_valid;
      previous_plain <= issued && !tone_first;
      if (issued && !request_fast) begin
        run_active  <= request_tone != 4'd11;
        run_carrier <= request_carrier;
        run_skip    <= request_skip;
      end
      // The turn passes on with every run. A symbol 0 run started out of
      // turn leaves it where it was.
      if (issued && request_start && !request_overtake) begin
        round_robin <= request_carrier + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    request_carrier <= next_carrier;
    request_symbol  <= next_symbol;
    request_tone    <= next_tone;
    request_held    <= next_held;
    request_skip    <= next_skip;
    request_fast    <= next_fast;
    request_start   <= next_start;
    request_overtake <= next_overtake;
    request_rejoin  <= !next_fast && (next_symbol == 3'd0) && (next_tone == 4'd1);
    request_group   <= !next_fast && ((next_tone[1:0] == 2'd0) || (next_start && (next_tone == 4'd1)));
    request_slot    <= next_slot;
    request_select  <= slot_decode(next_carrier, next_slot);
    request_last    <= reading_last[next_carrier] && (next_symbol == 3'd5) && (next_tone == 4'd11);
    request_sel     <= next_sel;
  end

  // ---------------------------------------------------------------------------
  // Context state
  // ---------------------------------------------------------------------------

  logic [2:0] first_use [4];

  for (genvar c = 0; c < 4; c++) begin : context_update
    logic event_here;
    logic slot_start;
    logic issue_here;
    logic held_here;
    logic ahead_here;
    logic slot_done;
    logic capture_start;
    logic recording;
    logic [1:0] event_index;

    assign event_here = event_valid && (event_carrier == 2'(c));
    assign slot_start = event_here && (event_symbol == 3'd0) && (event_tone == 4'd0);
    assign issue_here = issued && (request_carrier == 2'(c));
    assign held_here  = held_issued && (request_carrier == 2'(c));
    assign ahead_here = issue_here && request_fast && (read_slot[c] != loops[c]);
    assign slot_done  = issue_here && (request_symbol == 3'd5) && (request_tone == 4'd11);

    // The next slot's first tone is taken only once the last one is used, and
    // none after the last slot of the Msg3
    assign capture_start = slot_start &&
                           (event_armed[c] || (running[c] && !final_known[c] && !first_held[c] &&
                                             (first_use[c] == 3'd0) && !held_here));

    // Buffer of each slot, by slot index. Slots after the last one of the
    // Msg3 are not recorded, so they never hide the buffer of its last slot
    // from a reader that is behind.
    assign recording   = slot_start && !write_done[c] && !final_known[c];
    assign event_index = event_armed[c] ? 2'd0 : index_after(write_index[c]);

    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        running[c]     <= 1'b0;
        first_held[c]  <= 1'b0;
        first_use[c]   <= '0;
        write_slot[c]  <= '0;
        write_index[c] <= '0;
        write_count[c] <= '0;
        write_done[c]  <= 1'b0;
        read_slot[c]   <= '0;
        read_index[c]  <= '0;
        read_symbol[c] <= '0;
        read_tone[c]   <= '0;
        loops[c]       <= '0;
        loop_index[c]  <= '0;
        final_known[c] <= 1'b0;
        first_slot[c]  <= '0;
        early_next[c]  <= 1'b0;
      end else if (!ctx_busy[c]) begin
        running[c]     <= 1'b0;
        first_held[c]  <= 1'b0;
        first_use[c]   <= '0;
        write_done[c]  <= 1'b0;
        final_known[c] <= 1'b0;
        early_next[c]  <= 1'b0;
      end else begin
        first_use[c] <= {first_use[c][1:0], held_here};

        // Ingest side
        if (event_armed[c] && slot_start) begin
          running[c]     <= 1'b1;
          write_slot[c]  <= '0;
          write_index[c] <= '0;
          write_count[c] <= 7'd1;
          write_done[c]  <= 1'b0;
          read_slot[c]   <= '0;
          read_index[c]  <= '0;
          read_symbol[c] <= '0;
          read_tone[c]   <= '0;
          loops[c]       <= '0;
          loop_index[c]  <= '0;
          final_known[c] <= 1'b0;
          early_next[c]  <= 1'b0;
        end else if (running[c] && slot_start) begin
          if (final_known[c]) begin
            write_done[c] <= 1'b1;
          end else begin
            write_slot[c]  <= write_slot[c] + 7'd1;
            write_index[c] <= index_after(write_index[c]);
          end
          write_count[c] <= 7'd1;
        end else if (running[c] && event_here) begin
          write_count[c] <= {event_symbol, 4'd0} - {2'd0, event_symbol, 2'd0} + {3'd0, event_tone} + 7'd1;
        end

        if (capture_start) begin
          first_held[c] <= 1'b1;
          first_slot[c] <= event_armed[c] ? 7'd0 : write_slot[c] + 7'd1;
        end

        // Demodulator side
        if (held_here) begin
          first_held[c] <= 1'b0;
        end
        // A first tone that went ahead of its slot leaves the reader in the
        // previous slot, which then hands over at tone 1
        if (ahead_here) begin
          early_next[c] <= 1'b1;
        end else if (issue_here) begin
          if (slot_done) begin
            read_slot[c]   <= read_slot[c] + 7'd1;
            read_index[c]  <= index_after(read_index[c]);
            read_symbol[c] <= '0;
            read_tone[c]   <= {3'd0, early_next[c]};
            early_next[c]  <= 1'b0;
          end else if (request_tone == 4'd11) begin
            read_symbol[c] <= request_symbol + 3'd1;
            read_tone[c]   <= 4'd0;
          end else begin
            read_tone[c]   <= request_tone + 4'd1;
          end
        end

        // One loop result per slot, in slot order
        if (loop_valid && (loop_carrier == 2'(c))) begin
          loops[c]      <= loops[c] + 7'd1;
          loop_index[c] <= index_after(loop_index[c]);
          if (loop_last) begin
            final_known[c] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk_gated) begin
      if (capture_start) begin
        first_tone[c] <= event_data;
      end
      if (recording) begin
        slot_buffer[c][event_index] <= event_buf;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tone data to the derotator
  // ---------------------------------------------------------------------------

  logic [2:0]      data_held;
  logic [2:0][1:0] data_carrier;

  always_ff @(posedge clk_gated) begin
    data_held    <= {data_held[1:0], request_held};
    data_carrier <= {data_carrier[1:0], request_carrier};
    rot_data     <= data_held[2] ? first_tone[data_carrier[2]] : rd_data;
  end

endmodule
