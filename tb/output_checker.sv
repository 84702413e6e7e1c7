// ============================================================================
// output_checker.sv    Report and LLR scoreboard with port rules
// ============================================================================

`timescale 1ns / 1ps

module output_checker #(
  parameter int OUTPUT_LATENCY = 8
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic [63:0] cycle,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic [15:0] tone_tuser,
  input  logic        tone_tvalid,
  input  logic        tone_tready,
  input  logic        cmd_ready,

  input  logic [63:0] rpt_data,
  input  logic        rpt_valid,
  output logic        rpt_ready,

  input  logic [63:0] llr_tdata,
  input  logic [7:0]  llr_tuser,
  input  logic        llr_tlast,
  input  logic        llr_tvalid,
  output logic        llr_tready,

  input  logic        ring_out_valid
);

  localparam int MAX_DETECTIONS = 256;
  localparam int MAX_MSG3       = 64;
  localparam int MAX_BEATS      = 4096;
  localparam int BEATS_PER_SLOT = 18;
  localparam int LOOP_BOUND     = 24;
  localparam int TA_TOLERANCE   = 8;
  localparam int FREQ_TOLERANCE = 64;
  localparam int FW_TOLERANCE   = 16;
  localparam int TICK_CYCLES    = 65536;

  localparam int FREE  = 0;
  localparam int USED  = 1;
  localparam int MAYBE = 2;

  int errors = 0;

  longint pilot_cycles [4][$];
  bit     slot_started [4];
  longint llr_valid_since = 0;
  bit     llr_presented = 0;
  int     llr_beats_total = 0;

  bit          armed = 0;
  bit          core_low_before = 0;
  bit          ring_low_before = 0;
  int          since_release = 0;
  logic        llr_valid_before = '0;
  logic        llr_ready_before = '0;
  logic [63:0] llr_data_before = '0;
  logic [7:0]  llr_user_before = '0;
  logic        llr_last_before = '0;
  logic        rpt_valid_before = '0;
  logic        rpt_ready_before = '0;
  logic [63:0] rpt_data_before = '0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL checker: %s (cycle %0d, %0t)", text, cycle, $realtime);
    end
  endfunction

  function automatic int distance16(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    return d[15] ? 65536 - int'(d) : int'(d);
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [95:0]  detection_line [MAX_DETECTIONS + 1];
  logic [127:0] msg3_line      [MAX_MSG3 + 1];
  logic [31:0]  mask_line      [MAX_BEATS + 1];
  int detection_count = 0;
  int msg3_count = 0;

  task automatic load(input string name);
    $readmemh({"tests/cases/", name, "_detections.hex"}, detection_line);
    $readmemh({"tests/cases/", name, "_msg3.hex"}, msg3_line);
    $readmemh({"tests/cases/", name, "_bits.hex"}, mask_line);
    detection_count = int'(detection_line[0][31:0]);
    msg3_count = int'(msg3_line[0][31:0]);
    if (detection_count > MAX_DETECTIONS || msg3_count > MAX_MSG3 || mask_line[0] > MAX_BEATS) begin
      fail($sformatf("case %s exceeds the checker's tables", name));
    end
  endtask

  function automatic int det_segment(input int i);
    return int'(detection_line[i + 1][95:88]);
  endfunction

  function automatic bit det_empty_class(input int i);
    return detection_line[i + 1][73];
  endfunction

  function automatic int det_carrier(input int i);
    return int'(detection_line[i + 1][71:64]);
  endfunction

  function automatic int det_candidate(input int i);
    return int'(detection_line[i + 1][63:56]);
  endfunction

  function automatic int msg3_reference(input int m);
    return int'(msg3_line[m + 1][127:112]);
  endfunction

  function automatic int msg3_slots(input int m);
    return int'(msg3_line[m + 1][111:104]);
  endfunction

  function automatic int msg3_code(input int m);
    return int'(msg3_line[m + 1][103:96]);
  endfunction

  // ==========================================================================
  // Expectations
  // ==========================================================================

  bit          det_active  [MAX_DETECTIONS];
  bit          det_matched [MAX_DETECTIONS];
  logic [5:0]  det_tag     [MAX_DETECTIONS];
  logic [15:0] det_ta      [MAX_DETECTIONS];
  logic [15:0] det_score   [MAX_DETECTIONS];

  typedef struct {
    int          carrier;
    logic [5:0]  tag;
    int          reason;
    logic [31:0] data;
  } refusal_t;

  refusal_t refusals [$];

  typedef struct {
    int         index;
    int         detection;
    logic [5:0] tag;
    int         beats;
    bit         beats_done;
  } msg3_t;

  msg3_t beat_queue [4][$];
  msg3_t end_queue  [4][$];
  bit    msg3_done  [MAX_MSG3];

  int detection_reports = 0;
  longint last_activity = 0;
  bit loop_check = 0;
  int port_loop_max [4];
  int expiry_ticks = 8;

  // tag table as seen from the ports
  int     table_state      [16];
  bit     table_gen_known  [16];
  logic [1:0] table_gen    [16];
  bit     table_placed     [16];
  longint table_allocated  [16];

  initial begin
    for (int i = 0; i < MAX_DETECTIONS; i++) begin
      det_active[i] = 0;
      det_matched[i] = 0;
      det_tag[i] = '0;
      det_ta[i] = '0;
      det_score[i] = '0;
    end
    for (int m = 0; m < MAX_MSG3; m++) msg3_done[m] = 0;
    for (int c = 0; c < 4; c++) begin
      port_loop_max[c] = 0;
      slot_started[c] = 0;
    end
    for (int t = 0; t < 16; t++) begin
      table_state[t] = FREE;
      table_gen_known[t] = 0;
      table_gen[t] = '0;
      table_placed[t] = 0;
      table_allocated[t] = 0;
    end
  end

  function automatic void expect_segment(input int segment);
    for (int i = 0; i < detection_count; i++) begin
      if (det_segment(i) == segment) begin
        det_active[i] = 1;
        det_matched[i] = 0;
      end
    end
  endfunction

  function automatic int pending_detections();
    int count = 0;
    for (int i = 0; i < detection_count; i++) begin
      if (det_active[i] && !det_matched[i]) count++;
    end
    return count;
  endfunction

  function automatic void list_pending();
    for (int i = 0; i < detection_count; i++) begin
      if (det_active[i] && !det_matched[i]) begin
        $display("  still expected: carrier %0d candidate %0d (detection %0d)", det_carrier(i), det_candidate(i), i);
      end
    end
  endfunction

  function automatic void expect_refusal(input int carrier, input logic [5:0] tag, input int reason,
                                         input logic [31:0] data);
    refusal_t r;
    r.carrier = carrier;
    r.tag = tag;
    r.reason = reason;
    r.data = data;
    refusals.push_back(r);
  endfunction

  function automatic void expect_msg3(input int index, input int detection, input logic [5:0] tag);
    msg3_t m;
    int carrier;
    carrier = det_carrier(detection);
    m.index = index;
    m.detection = detection;
    m.tag = tag;
    m.beats = 0;
    m.beats_done = (msg3_code(index) != 0);
    if (msg3_code(index) == 0) beat_queue[carrier].push_back(m);
    end_queue[carrier].push_back(m);
    msg3_done[index] = 0;
    pilot_cycles[carrier].delete();
    slot_started[carrier] = 0;
    table_placed[tag[3:0]] = 1;
    if (msg3_code(index) != 0) table_state[tag[3:0]] = MAYBE;
  endfunction

  // Everything in flight is lost with a core reset
  function automatic void core_reset();
    for (int i = 0; i < detection_count; i++) det_active[i] = 0;
    refusals.delete();
    for (int c = 0; c < 4; c++) begin
      beat_queue[c].delete();
      end_queue[c].delete();
      pilot_cycles[c].delete();
    end
    for (int t = 0; t < 16; t++) begin
      table_state[t] = FREE;
      table_gen_known[t] = 1;
      table_gen[t] = 2'd0;
      table_placed[t] = 0;
    end
    detection_reports = 0;
  endfunction

  // ==========================================================================
  // Ready drive
  // ==========================================================================

  int llr_mode = 0;
  int rpt_mode = 0;
  int llr_hold = 0;
  int rpt_hold = 0;

  initial begin
    llr_tready = 1'b0;
    rpt_ready = 1'b0;
  end

  function automatic logic random_ready(inout int hold);
    if (hold > 0) begin
      hold--;
      return 1'b0;
    end
    if ($urandom_range(999) < 4) hold = $urandom_range(300, 40);
    return $urandom_range(99) < 75;
  endfunction

  always @(posedge clk_core) begin
    case (llr_mode)
      0: llr_tready <= 1'b1;
      1: llr_tready <= random_ready(llr_hold);
      default: llr_tready <= 1'b0;
    endcase
    case (rpt_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= random_ready(rpt_hold);
      default: rpt_ready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Tag table rules
  // ==========================================================================

  always @(posedge clk_core) begin
    if (expiry_ticks != 0) begin
      for (int t = 0; t < 16; t++) begin
        if (table_state[t] != FREE && !table_placed[t]) begin
          if (longint'(cycle) > table_allocated[t] + longint'(expiry_ticks) * TICK_CYCLES + 64) begin
            table_state[t] = FREE;
          end else if (longint'(cycle) > table_allocated[t] + longint'(expiry_ticks - 1) * TICK_CYCLES - 4096) begin
            table_state[t] = MAYBE;
          end
        end
      end
    end
  end

  function automatic void allocate_tag(input logic [5:0] tag);
    int index;
    index = int'(tag[3:0]);
    if (table_state[index] == USED) begin
      fail($sformatf("detection tag %02h names an entry still in use", tag));
    end
    for (int t = 0; t < index; t++) begin
      if (table_state[t] == FREE) begin
        fail($sformatf("detection tag %02h while entry %0d is free (lowest free index expected)", tag, t));
        break;
      end
    end
    if (table_gen_known[index] && tag[5:4] != table_gen[index] + 2'd1) begin
      fail($sformatf("detection tag %02h, generation %0d expected", tag, table_gen[index] + 2'd1));
    end
    table_state[index] = USED;
    table_gen_known[index] = 1;
    table_gen[index] = tag[5:4];
    table_placed[index] = 0;
    table_allocated[index] = cycle;
  endfunction

  // ==========================================================================
  // Reports
  // ==========================================================================

  task automatic detection_report(input logic [63:0] word);
    int carrier;
    int candidate;
    int chosen;
    logic [5:0] tag;
    logic [95:0] line;
    carrier = int'(word[61:60]);
    tag = word[59:54];
    candidate = int'(word[53:48]);
    // Reports come in pass order and, within a pass, in candidate order
    chosen = -1;
    for (int i = 0; i < detection_count; i++) begin
      if (det_active[i] && !det_matched[i]) begin
        chosen = i;
        break;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("unexpected detection carrier %0d candidate %0d tag %02h ta %04h freq %04h score16 %04h",
                     carrier, candidate, tag, word[47:32], word[31:16], word[15:0]));
      return;
    end
    if (det_carrier(chosen) != carrier || det_candidate(chosen) != candidate) begin
      fail($sformatf("detection carrier %0d candidate %0d (score16 %04h), expected carrier %0d candidate %0d next",
                     carrier, candidate, word[15:0], det_carrier(chosen), det_candidate(chosen)));
      for (int i = chosen + 1; i < detection_count; i++) begin
        if (det_active[i] && !det_matched[i] && det_carrier(i) == carrier && det_candidate(i) == candidate) begin
          chosen = i;
          break;
        end
      end
      if (det_carrier(chosen) != carrier || det_candidate(chosen) != candidate) return;
    end
    line = detection_line[chosen + 1];
    det_matched[chosen] = 1;
    det_tag[chosen] = tag;
    det_ta[chosen] = word[47:32];
    det_score[chosen] = word[15:0];
    detection_reports++;
    allocate_tag(tag);
    if (word[15:0] != line[15:0]) begin
      fail($sformatf("carrier %0d candidate %0d score16 %04h, expected %04h", carrier, candidate, word[15:0],
                     line[15:0]));
    end
    if (distance16(word[47:32], line[47:32]) > TA_TOLERANCE) begin
      fail($sformatf("carrier %0d candidate %0d ta %04h, expected %04h within %0d%s", carrier, candidate,
                     word[47:32], line[47:32], TA_TOLERANCE,
                     det_empty_class(chosen) ? string'(" with an empty hop class") : string'("")));
    end
    if (distance16(word[31:16], line[31:16]) > FREQ_TOLERANCE) begin
      fail($sformatf("carrier %0d candidate %0d freq %04h, expected %04h within %0d", carrier, candidate,
                     word[31:16], line[31:16], FREQ_TOLERANCE));
    end
  endtask

  task automatic refusal_report(input logic [63:0] word);
    refusal_t r;
    if (refusals.size() == 0) begin
      fail($sformatf("unexpected command refusal %016h", word));
      return;
    end
    r = refusals.pop_front();
    if (int'(word[61:60]) != r.carrier || word[59:54] != r.tag || int'(word[53:48]) != r.reason ||
        word[47:32] != 16'h0 || word[31:0] != r.data) begin
      fail($sformatf("command refusal %016h, expected carrier %0d tag %02h reason %0d data %08h", word, r.carrier,
                     r.tag, r.reason, r.data));
    end
  endtask

  task automatic end_report(input logic [63:0] word);
    int carrier;
    int code;
    msg3_t m;
    logic [15:0] rescore;
    logic [15:0] pilot;
    carrier = int'(word[61:60]);
    code = int'(word[53:48]);
    if (end_queue[carrier].size() == 0) begin
      fail($sformatf("unexpected Msg3 end report %016h", word));
      return;
    end
    m = end_queue[carrier].pop_front();
    if (!m.beats_done) begin
      for (int k = 0; k < beat_queue[carrier].size(); k++) begin
        if (beat_queue[carrier][k].index == m.index) m = beat_queue[carrier][k];
      end
    end
    if (!m.beats_done) begin
      fail($sformatf("Msg3 end report of carrier %0d tag %02h before its last LLR beat (%0d of %0d beats)", carrier,
                     m.tag, m.beats, msg3_slots(m.index) * BEATS_PER_SLOT));
    end
    rescore = word[15:0];
    pilot = msg3_line[m.index + 1][79:64];
    if (word[59:54] != m.tag) begin
      fail($sformatf("Msg3 end report tag %02h, expected %02h", word[59:54], m.tag));
    end
    if (code != msg3_code(m.index)) begin
      fail($sformatf("Msg3 end report of tag %02h code %0d, expected %0d (re-score %04h)", m.tag, code,
                     msg3_code(m.index), rescore));
    end
    if (word[47:32] != det_ta[m.detection]) begin
      fail($sformatf("Msg3 end report of tag %02h ta %04h, detection reported %04h", m.tag, word[47:32],
                     det_ta[m.detection]));
    end
    if (code == 0 && distance16(word[31:16], msg3_line[m.index + 1][95:80]) > FW_TOLERANCE) begin
      fail($sformatf("Msg3 end report of tag %02h frequency word %04h, expected %04h within %0d", m.tag,
                     word[31:16], msg3_line[m.index + 1][95:80], FW_TOLERANCE));
    end
    if (distance16(rescore, msg3_line[m.index + 1][23:8]) > 4 + int'(msg3_line[m.index + 1][23:8]) / 128) begin
      fail($sformatf("Msg3 end report of tag %02h re-score %04h, expected %04h within %0d", m.tag, rescore,
                     msg3_line[m.index + 1][23:8], 4 + int'(msg3_line[m.index + 1][23:8]) / 128));
    end
    if (rescore < (det_score[m.detection] >> 1)) begin
      fail($sformatf("Msg3 re-score %04h below half the detection's score16 %04h", rescore, det_score[m.detection]));
    end
    if ((code == 1) != (rescore < pilot)) begin
      fail($sformatf("Msg3 code %0d does not follow re-score %04h against threshold %04h", code, rescore, pilot));
    end
    msg3_done[m.index] = 1;
    table_state[m.tag[3:0]] = FREE;
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n && rpt_valid && rpt_ready && armed) begin
      last_activity = cycle;
      case (rpt_data[63:62])
        2'd0: detection_report(rpt_data);
        2'd1: refusal_report(rpt_data);
        2'd2: end_report(rpt_data);
        default: fail($sformatf("report of unknown type %016h", rpt_data));
      endcase
    end
  end

  // ==========================================================================
  // LLR stream
  // ==========================================================================


  always @(posedge clk_core) begin
    if (rst_core_n && tone_tvalid && tone_tready && tone_tuser[13]) begin
      automatic int carrier = int'(tone_tuser[15:14]);
      if (tone_tuser[8:6] == 3'd0 && tone_tuser[3:0] == 4'd0) slot_started[carrier] = 1;
      if (tone_tuser[8:6] == 3'd3 && tone_tuser[3:0] == 4'd11 && slot_started[carrier]) begin
        pilot_cycles[carrier].push_back(cycle);
      end
    end
  end

  task automatic llr_beat(input longint presented);
    int carrier;
    int beat;
    int slot;
    int total;
    int loop;
    logic [31:0] mask;
    carrier = int'(llr_tuser[7:6]);
    llr_beats_total++;
    if (beat_queue[carrier].size() == 0) begin
      fail($sformatf("unexpected LLR beat on carrier %0d tag %02h", carrier, llr_tuser[5:0]));
      return;
    end
    beat = beat_queue[carrier][0].beats;
    total = msg3_slots(beat_queue[carrier][0].index) * BEATS_PER_SLOT;
    slot = beat / BEATS_PER_SLOT;
    if (llr_tuser[5:0] != beat_queue[carrier][0].tag) begin
      fail($sformatf("LLR beat on carrier %0d tag %02h, expected tag %02h", carrier, llr_tuser[5:0],
                     beat_queue[carrier][0].tag));
    end
    mask = mask_line[int'(msg3_line[beat_queue[carrier][0].index + 1][63:32]) + beat + 1];
    for (int k = 0; k < 8; k++) begin
      if (llr_tdata[8 * k + 7] != mask[k]) begin
        fail($sformatf("carrier %0d tag %02h slot %0d beat %0d LLR %0d = %0d, transmitted bit %0d", carrier,
                       llr_tuser[5:0], slot, beat % BEATS_PER_SLOT, k, $signed(llr_tdata[8 * k +: 8]), mask[k]));
      end
    end
    if (llr_tlast != (beat == total - 1)) begin
      fail($sformatf("llr_tlast %0d on beat %0d of %0d (carrier %0d)", llr_tlast, beat, total, carrier));
    end

    // pilot to first beat of each slot with a residual
    if (beat % BEATS_PER_SLOT == 0 && slot >= 1 && pilot_cycles[carrier].size() > slot) begin
      loop = int'(presented - pilot_cycles[carrier][slot]);
      if (loop > port_loop_max[carrier]) port_loop_max[carrier] = loop;
      if (loop_check && loop > LOOP_BOUND + OUTPUT_LATENCY) begin
        fail($sformatf("carrier %0d slot %0d first LLR beat %0d cycles after its last pilot tone (bound %0d)",
                       carrier, slot + 1, loop, LOOP_BOUND + OUTPUT_LATENCY));
      end
    end

    beat_queue[carrier][0].beats = beat + 1;
    if (beat + 1 == total) begin
      for (int k = 0; k < end_queue[carrier].size(); k++) begin
        if (end_queue[carrier][k].index == beat_queue[carrier][0].index) end_queue[carrier][k].beats_done = 1;
      end
      table_state[beat_queue[carrier][0].tag[3:0]] = MAYBE;
      void'(beat_queue[carrier].pop_front());
    end
  endtask

  always @(posedge clk_core) begin
    if (llr_tvalid && !llr_presented) llr_valid_since = cycle;
    if (rst_core_n && llr_tvalid && llr_tready && armed) begin
      last_activity = cycle;
      llr_beat(llr_valid_since);
    end
    llr_presented = llr_tvalid && !llr_tready;
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================


  always @(posedge clk_core) begin
    if (!rst_core_n) armed <= 1'b1;

    // closed while in reset and through the synchronizer
    if (!rst_core_n && core_low_before) begin
      if (tone_tready) fail("tone_tready high during core reset");
      if (cmd_ready) fail("cmd_ready high during core reset");
      if (llr_tvalid) fail("llr_tvalid high during core reset");
      if (rpt_valid) fail("rpt_valid high during core reset");
    end
    if (!rst_core_n) since_release = 0;
    else if (since_release < 1000) since_release++;
    if (armed && rst_core_n && since_release <= 2 && (tone_tready || cmd_ready)) begin
      fail("a port opened before the core reset synchronizer released");
    end

    // stream rules
    if (armed && rst_core_n && !core_low_before) begin
      if (llr_valid_before && !llr_ready_before) begin
        if (!llr_tvalid) fail("llr_tvalid dropped without a handshake");
        else if (llr_tdata != llr_data_before || llr_tuser != llr_user_before || llr_tlast != llr_last_before)
          fail("LLR beat changed while waiting for llr_tready");
      end
      if (rpt_valid_before && !rpt_ready_before) begin
        if (!rpt_valid) fail("rpt_valid dropped without a handshake");
        else if (rpt_data != rpt_data_before) fail("report changed while waiting for rpt_ready");
      end
      if ($isunknown({tone_tready, cmd_ready, llr_tvalid, rpt_valid})) fail("unknown handshake output");
      if (llr_tvalid && $isunknown({llr_tdata, llr_tuser, llr_tlast})) fail("unknown LLR beat");
      if (rpt_valid && $isunknown(rpt_data)) fail("unknown report word");
    end

    core_low_before <= !rst_core_n;
    llr_valid_before <= llr_tvalid;
    llr_ready_before <= llr_tready;
    llr_data_before <= llr_tdata;
    llr_user_before <= llr_tuser;
    llr_last_before <= llr_tlast;
    rpt_valid_before <= rpt_valid;
    rpt_ready_before <= rpt_ready;
    rpt_data_before <= rpt_data;
  end

  always @(posedge clk_ring) begin
    if (!rst_ring_n && ring_low_before && ring_out_valid) fail("ring_out_valid high during ring reset");
    if (rst_ring_n && armed && $isunknown(ring_out_valid)) fail("unknown ring_out_valid");
    ring_low_before <= !rst_ring_n;
  end

endmodule
