// ============================================================================
// tone_ingest.sv    Tone port, carrier schedules and buffer writes
// ============================================================================

module tone_ingest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_open,
  input  logic [3:0]  cfg_enable,
  input  logic [11:0] cfg_reps,
  input  logic [3:0][8:0] cfg_cell_id,

  input  logic [63:0] tone_tdata,
  input  logic [15:0] tone_tuser,
  input  logic        tone_tvalid,
  output logic        tone_tready,

  output logic        pre_buf0_en,
  output logic        pre_buf0_we,
  output logic [8:0]  pre_buf0_addr,
  output logic [63:0] pre_buf0_wdata,
  input  logic [63:0] pre_buf0_rdata,
  output logic        pre_buf1_en,
  output logic        pre_buf1_we,
  output logic [8:0]  pre_buf1_addr,
  output logic [63:0] pre_buf1_wdata,
  input  logic [63:0] pre_buf1_rdata,

  input  logic        pre_rd0_en,
  input  logic [8:0]  pre_rd0_addr,
  input  logic        pre_rd1_en,
  input  logic [8:0]  pre_rd1_addr,
  input  logic        pre_phase,
  input  logic        pre_quiet,

  input  logic [3:0]  pass_release,

  output logic        req_valid,
  output logic [1:0]  req_carrier,
  output logic [3:0]  req_offset,
  output logic        req_first,
  output logic        req_last,

  output logic        m3_valid,
  output logic [1:0]  m3_carrier,
  output logic [2:0]  m3_symbol,
  output logic [3:0]  m3_tone,
  output logic [63:0] m3_data,
  output logic [1:0]  m3_buf,
  output logic [8:0]  m3_addr,

  output logic        pay_we,
  output logic [1:0]  pay_sel,
  output logic [8:0]  pay_addr,
  output logic [63:0] pay_wdata
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [15:0] beat_user;
  logic        beat_move;
  logic        beat_hold;
  logic        handshake;

  assign handshake = tone_tvalid && tone_tready;
  assign beat_hold = beat_valid && !beat_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (handshake) begin
      beat_valid <= 1'b1;
    end else if (beat_move) begin
      beat_valid <= 1'b0;
    end
  end

  // The register loads whenever its beat is not held. Ready is always low
  // while a beat is held, so every handshake finds it loading, and the late
  // tvalid reaches only the valid bit and ready.
  always_ff @(posedge clk) begin
    if (!beat_hold) begin
      beat_data <= tone_tdata;
      beat_user <= tone_tuser;
    end
  end

  // ==========================================================================
  // Classify
  // ==========================================================================

  // The TUSER fields are decoded at the port and held as flags beside the
  // beat, which keeps the carrier select off the stall and queue paths
  typedef struct packed {
    logic [3:0] carrier;
    logic       pusch;
    logic       prach_legal;
    logic       occasion_start;
    logic       repetition_end;
    logic       group_start;
    logic [1:0] group;
    logic       pusch_legal;
    logic       slot_start;
  } decode_t;

  function automatic decode_t decoded(input logic [15:0] user);
    decode_t    flags;
    logic [4:0] symbol;
    logic [5:0] tone;
    symbol = user[10:6];
    tone   = user[5:0];
    flags.carrier        = 4'(1) << user[15:14];
    flags.pusch          = user[13];
    flags.prach_legal    = symbol <= 5'd19 && tone <= 6'd47;
    flags.occasion_start = user[12] && symbol == 5'd0 && tone == 6'd0;
    flags.repetition_end = symbol == 5'd19 && tone == 6'd47;
    flags.group_start    = symbol == 5'd0 || symbol == 5'd5 || symbol == 5'd10 || symbol == 5'd15;
    flags.group          = 2'd3;
    if (symbol < 5'd15) flags.group = 2'd2;
    if (symbol < 5'd10) flags.group = 2'd1;
    if (symbol < 5'd5)  flags.group = 2'd0;
    flags.pusch_legal    = user[8:6] <= 3'd6 && user[3:0] <= 4'd11;
    flags.slot_start     = user[8:6] == 3'd0 && user[3:0] == 4'd0;
    return flags;
  endfunction

  decode_t beat;

  always_ff @(posedge clk) begin
    if (!beat_hold) begin
      beat <= decoded(tone_tuser);
    end
  end

  logic [1:0] carrier;
  logic [5:0] prach_tone;
  logic [2:0] pusch_symbol;
  logic [3:0] pusch_tone;
  logic       occasion_start;
  logic       repetition_end;
  logic       slot_start;

  assign carrier        = beat_user[15:14];
  assign prach_tone     = beat_user[5:0];
  assign pusch_symbol   = beat_user[8:6];
  assign pusch_tone     = beat_user[3:0];
  assign occasion_start = beat.occasion_start;
  assign repetition_end = beat.repetition_end;
  assign slot_start     = beat.slot_start;

  // ==========================================================================
  // Carrier schedules
  // ==========================================================================

  logic [3:0] prach_sync;
  logic [6:0] repetition [4];
  logic [3:0] hop_offset [4];
  logic [3:0][3:0] hop_next;
  logic [2:0] reps_code  [4];
  logic [3:0] pending;
  logic [3:0] pending_next;
  logic [3:0] pusch_sync;
  logic [1:0] slot_index [4];

  logic       request_first [4];
  logic       request_last  [4];
  logic [3:0] request_offset [4];

  logic [1:0] slot_next;
  logic       prach_takes;
  logic       pusch_takes;
  logic       queue_full;
  logic       stall;
  logic       final_repetition;

  assign final_repetition = repetition[carrier] == 7'((8'd1 << reps_code[carrier]) - 8'd1);

  always_comb begin
    prach_takes = beat_valid && !beat.pusch && beat.prach_legal
               && |(beat.carrier & cfg_enable & (prach_sync | {4{occasion_start}}));
    pusch_takes = beat_valid && beat.pusch && beat.pusch_legal
               && |(beat.carrier & cfg_enable & (pusch_sync | {4{slot_start}}));
    stall       = prach_takes && (|(beat.carrier & pending) || queue_full);
    beat_move   = beat_valid && !stall;
  end

  logic repetition_request;

  assign repetition_request = prach_takes && !stall && repetition_end;

  always_comb begin
    pending_next = pending & ~pass_release;
    if (repetition_request) pending_next[carrier] = 1'b1;
  end

  // A disabled carrier waits for a new occasion and a new slot
  logic [3:0] prach_sync_next;
  logic [3:0] pusch_sync_next;

  always_comb begin
    prach_sync_next = prach_sync & cfg_enable;
    pusch_sync_next = pusch_sync & cfg_enable;
    if (prach_takes && !stall && occasion_start) begin
      prach_sync_next[carrier] = 1'b1;
    end
    if (repetition_request && final_repetition) begin
      prach_sync_next[carrier] = 1'b0;
    end
    if (pusch_takes && slot_start) begin
      pusch_sync_next[carrier] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prach_sync <= '0;
      pusch_sync <= '0;
      pending    <= '0;
      for (int c = 0; c < 4; c++) begin
        repetition[c] <= '0;
        hop_offset[c] <= '0;
        reps_code[c]  <= '0;
        slot_index[c] <= '0;
      end
    end else begin
      prach_sync <= prach_sync_next;
      pusch_sync <= pusch_sync_next;
      pending    <= pending_next;

      if (prach_takes && !stall && occasion_start) begin
        repetition[carrier] <= '0;
        hop_offset[carrier] <= '0;
        reps_code[carrier]  <= cfg_reps[3*carrier +: 3];
      end

      if (repetition_request) begin
        repetition[carrier] <= repetition[carrier] + 7'd1;
        hop_offset[carrier] <= hop_next[carrier];
      end

      if (pusch_takes && slot_start) begin
        slot_index[carrier] <= slot_next;
      end
    end
  end

  // Offset f(t) of the next repetition, TS 36.211 section 10.1.6.1. The
  // strobes take the carrier registered for the same beat in m3_carrier.
  hop_sequence hops (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_cell_id   (cfg_cell_id),
    .start_valid   (prach_takes && !stall && occasion_start),
    .advance_valid (repetition_request),
    .carrier       (carrier),
    .start_carrier (m3_carrier),
    .hop_next      (hop_next)
  );

  always_ff @(posedge clk) begin
    if (repetition_request) begin
      request_first[carrier]  <= repetition[carrier] == '0;
      request_last[carrier]   <= final_repetition;
      request_offset[carrier] <= hop_offset[carrier];
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready comes from a flop and is lowered one cycle ahead for any NPRACH beat
  // that might have to wait. A beat that turns out to be dropped costs one bubble.
  // A held beat is taken into the port register and waits there with ready low.
  logic        arriving_may_stall;
  logic        held_may_stall;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;

  always_comb begin
    arriving_may_stall = !tone_tuser[13]
                      && (pending_next[tone_tuser[15:14]] || queue_count_next == 2'd2);
    held_may_stall     = !beat.pusch && (|(beat.carrier & pending_next) || queue_count_next == 2'd2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_tready <= 1'b0;
    end else begin
      tone_tready <= core_open && !(handshake ? arriving_may_stall : beat_hold && held_may_stall);
    end
  end

  // ==========================================================================
  // Msg3 tones
  // ==========================================================================

  // Slot n of a carrier goes whole to buffer n mod 3, so a word stays three
  // slots and the slot that ingest writes never shares a buffer with the
  // two before it
  logic [1:0] slot_now;

  always_comb begin
    slot_next = (!pusch_sync[carrier] || slot_index[carrier] == 2'd2) ? 2'd0 : slot_index[carrier] + 2'd1;
    slot_now  = slot_start ? slot_next : slot_index[carrier];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= pusch_takes;
    end
  end

  always_ff @(posedge clk) begin
    m3_carrier <= carrier;
    m3_symbol  <= pusch_symbol;
    m3_tone    <= pusch_tone;
    m3_data    <= beat_data;
    m3_buf     <= slot_now;
    m3_addr    <= {carrier, pusch_symbol, pusch_tone};
  end

  assign pay_we    = m3_valid;
  assign pay_sel   = m3_buf;
  assign pay_addr  = m3_addr;
  assign pay_wdata = m3_data;

  // ==========================================================================
  // Group-sum operations
  // ==========================================================================

  // Each tone component is scaled to 13 bits before the five-symbol sum
  typedef struct packed {
    logic        buffer;
    logic [8:0]  addr;
    logic        write_only;
    logic        request;
    logic [51:0] addend;
  } operation_t;

  // Two-entry ring. The free entry at the tail takes every arriving
  // operation, and a push only moves the tail, so the stall decision never
  // drives the entry enables.
  operation_t  queue [2];
  logic        queue_head;
  logic        queue_tail;
  logic        queue_push;
  logic        queue_pop;
  operation_t  arriving;
  operation_t  head;
  logic [51:0] scaled;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scaled[13*k +: 13] = beat_data[16*k+3 +: 13];
    end
    arriving.buffer     = beat.group[0];
    arriving.addr       = {carrier, beat.group[1], prach_tone};
    arriving.write_only = beat.group_start;
    arriving.request    = repetition_end;
    arriving.addend     = scaled;
    queue_push = prach_takes && !stall;
    head       = queue[queue_head];
  end

  assign queue_full       = queue_count == 2'd2;
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (!queue_full) begin
      queue[queue_tail] <= arriving;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (queue_pop)  queue_head <= !queue_head;
      if (queue_push) queue_tail <= !queue_tail;
    end
  end

  // ==========================================================================
  // Operations in flight
  // ==========================================================================

  // A read goes out in cycle t and its write-back exactly six cycles later, on
  // a slot of the same parity. Reads therefore use only slots the correlator
  // leaves free in that parity, or any slot while the correlator is quiet.
  localparam int FLIGHT = 6;

  logic       flight_valid   [FLIGHT];
  logic       flight_buffer  [FLIGHT];
  logic [8:0] flight_addr    [FLIGHT];
  logic       flight_request [FLIGHT];

  logic [51:0] addend_fifo [3];
  logic [1:0]  addend_head;
  logic [1:0]  addend_tail;
  logic [1:0]  addend_count;

  logic        writeback;
  logic        writeback_buffer;
  logic        correlator_busy;
  logic        slot_taken;
  logic        hazard;
  logic        read_safe;
  logic        issue;
  logic        issue_read;

  always_comb begin
    writeback        = flight_valid[FLIGHT-1];
    writeback_buffer = flight_buffer[FLIGHT-1];
    correlator_busy  = head.buffer ? pre_rd1_en : pre_rd0_en;
    slot_taken       = correlator_busy || (writeback && writeback_buffer == head.buffer);
    hazard = 1'b0;
    for (int k = 0; k < FLIGHT; k++) begin
      if (flight_valid[k] && flight_buffer[k] == head.buffer && flight_addr[k] == head.addr) begin
        hazard = 1'b1;
      end
    end
    read_safe  = (pre_phase != head.buffer || pre_quiet) && addend_count != 2'd3;
    issue      = queue_count != 0 && !slot_taken && !hazard && (head.write_only || read_safe);
    issue_read = issue && !head.write_only;
    queue_pop  = issue;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < FLIGHT; k++) begin
        flight_valid[k] <= 1'b0;
      end
      addend_head  <= '0;
      addend_tail  <= '0;
      addend_count <= '0;
    end else begin
      flight_valid[0] <= issue_read;
      for (int k = 1; k < FLIGHT; k++) begin
        flight_valid[k] <= flight_valid[k-1];
      end
      if (issue_read) begin
        addend_tail <= addend_tail == 2'd2 ? 2'd0 : addend_tail + 2'd1;
      end
      if (flight_valid[FLIGHT-2]) begin
        addend_head <= addend_head == 2'd2 ? 2'd0 : addend_head + 2'd1;
      end
      addend_count <= addend_count + 2'(issue_read) - 2'(flight_valid[FLIGHT-2]);
    end
  end

  always_ff @(posedge clk) begin
    flight_buffer[0]  <= head.buffer;
    flight_addr[0]    <= head.addr;
    flight_request[0] <= head.request;
    for (int k = 1; k < FLIGHT; k++) begin
      flight_buffer[k]  <= flight_buffer[k-1];
      flight_addr[k]    <= flight_addr[k-1];
      flight_request[k] <= flight_request[k-1];
    end
    if (addend_count != 2'd3) begin
      addend_fifo[addend_tail] <= head.addend;
    end
  end

  // ==========================================================================
  // Read data and sums
  // ==========================================================================

  // The returning read picks its buffer while it is captured
  logic [63:0] read_word;
  logic [63:0] group_sum;

  always_ff @(posedge clk) begin
    read_word <= flight_buffer[FLIGHT-3] ? pre_buf1_rdata : pre_buf0_rdata;
  end

  function automatic logic [15:0] saturated_sum(input logic [15:0] old, input logic [12:0] addend);
    logic signed [16:0] total;
    total = 17'($signed(old)) + 17'($signed(addend));
    if (total[16] != total[15]) begin
      return total[16] ? 16'h8000 : 16'h7FFF;
    end
    return total[15:0];
  endfunction

  function automatic logic [63:0] widened(input logic [51:0] addend);
    logic [63:0] word;
    for (int k = 0; k < 4; k++) begin
      word[16*k +: 16] = 16'($signed(addend[13*k +: 13]));
    end
    return word;
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      group_sum[16*k +: 16] <= saturated_sum(read_word[16*k +: 16], addend_fifo[addend_head][13*k +: 13]);
    end
  end

  // ==========================================================================
  // Buffer ports
  // ==========================================================================

  // Correlator reads first, then the due write-back, then the queue head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_buf0_en <= 1'b0;
      pre_buf0_we <= 1'b0;
      pre_buf1_en <= 1'b0;
      pre_buf1_we <= 1'b0;
    end else begin
      pre_buf0_en <= pre_rd0_en || (writeback && !writeback_buffer) || (issue && !head.buffer);
      pre_buf0_we <= !pre_rd0_en && ((writeback && !writeback_buffer)
                                     || (issue && !head.buffer && head.write_only));
      pre_buf1_en <= pre_rd1_en || (writeback && writeback_buffer) || (issue && head.buffer);
      pre_buf1_we <= !pre_rd1_en && ((writeback && writeback_buffer)
                                     || (issue && head.buffer && head.write_only));
    end
  end

  always_ff @(posedge clk) begin
    if (pre_rd0_en) begin
      pre_buf0_addr <= pre_rd0_addr;
    end else if (writeback && !writeback_buffer) begin
      pre_buf0_addr <= flight_addr[FLIGHT-1];
    end else begin
      pre_buf0_addr <= head.addr;
    end
    if (pre_rd1_en) begin
      pre_buf1_addr <= pre_rd1_addr;
    end else if (writeback && writeback_buffer) begin
      pre_buf1_addr <= flight_addr[FLIGHT-1];
    end else begin
      pre_buf1_addr <= head.addr;
    end
    pre_buf0_wdata <= (writeback && !writeback_buffer) ? group_sum : widened(head.addend);
    pre_buf1_wdata <= (writeback && writeback_buffer) ? group_sum : widened(head.addend);
  end

  // ==========================================================================
  // Pass requests
  // ==========================================================================

  // Request after the last group sum of the repetition has left for its buffer
  logic [1:0] done_carrier;

  assign done_carrier = flight_addr[FLIGHT-1][8:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= writeback && flight_request[FLIGHT-1];
    end
  end

  always_ff @(posedge clk) begin
    req_carrier <= done_carrier;
    req_first   <= request_first[done_carrier];
    req_last    <= request_last[done_carrier];
    req_offset  <= request_offset[done_carrier];
  end

endmodule
