// ============================================================================
// rach_tb.sv    Self-checking testbench of rach_top
// ============================================================================

`timescale 1ns / 1ps

module rach_tb;

  // Allowance from the derotator output of a slot's first data tone to its
  // first LLR beat, which waits for the whole symbol to be decoded
  localparam int OUTPUT_LATENCY = 40;

  localparam logic [7:0] NODE_ADDRESS  = 8'h52;
  localparam logic [7:0] OTHER_ADDRESS = 8'h17;
  localparam real        RING_PERIOD   = 40.0;
  localparam real        RESET_MINIMUM = 4 * RING_PERIOD;
  localparam int         OPEN_FIRST    = 29;
  localparam int         OPEN_LAST     = 34;
  localparam int         MAX_OPS       = 4096;

  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_CTRL     = 8'h01;
  localparam logic [7:0] REG_THRESH   = 8'h02;
  localparam logic [7:0] REG_COMMIT   = 8'h08;
  localparam logic [7:0] REG_STATUS   = 8'h09;
  localparam logic [7:0] REG_PASS_MAX = 8'h0A;
  localparam logic [7:0] REG_LOOP_MAX = 8'h0B;
  localparam logic [7:0] REG_PASSES   = 8'h0C;
  localparam logic [7:0] REG_CAPS     = 8'h0D;

  localparam logic [31:0] ID_VALUE = 32'h5241_4348;

  localparam int STATUS_OK    = 0;
  localparam int STATUS_CORE  = 1;
  localparam int STATUS_BUSY  = 3;

  localparam int OP_END              = 'h00;
  localparam int OP_RING_WRITE       = 'h01;
  localparam int OP_RING_READ        = 'h02;
  localparam int OP_COMMIT           = 'h03;
  localparam int OP_TONES            = 'h04;
  localparam int OP_WAIT_TONES       = 'h05;
  localparam int OP_WAIT_DETECTIONS  = 'h06;
  localparam int OP_PLACE            = 'h07;
  localparam int OP_COMMAND          = 'h08;
  localparam int OP_WAIT_MSG3        = 'h09;
  localparam int OP_WAIT_CYCLES      = 'h0A;
  localparam int OP_LLR_READY        = 'h0B;
  localparam int OP_RPT_READY        = 'h0C;
  localparam int OP_EXPECT_STATUS    = 'h0D;
  localparam int OP_FIGURES          = 'h0E;
  localparam int OP_LOOP_CHECK       = 'h0F;
  localparam int OP_EXPECT_REPORTS   = 'h10;
  localparam int OP_EXPECT_PASSES    = 'h11;
  localparam int OP_COMMAND_BLOCKED  = 'h12;
  localparam int OP_WAIT_COMMANDS    = 'h13;
  localparam int OP_EXPIRY           = 'h14;
  localparam int OP_WAIT_QUIET       = 'h15;
  localparam int OP_RING_FOREIGN     = 'h17;
  localparam int OP_RING_STATUS      = 'h18;
  localparam int OP_RING_CUT         = 'h19;
  localparam int OP_LOOP_BOUND       = 'h1A;
  localparam int OP_WAIT_DROPS       = 'h1B;
  localparam int OP_TONE_WAIT        = 'h1C;
  localparam int OP_LLR_UNDEFINED    = 'h1D;
  localparam int OP_STOP             = 'hFF;

  localparam int RAW_COMMAND = 32'h00FF_FFFF;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [63:0] cycle = '0;

  real core_period;
  real ring_phase;
  int  seed = 0;
  string test;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.474;
    void'($urandom(seed));
    ring_phase = 3.137 + 1.91 * (seed % 7);
  end

  initial begin
    #0.5;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // ==========================================================================
  // Design and port agents
  // ==========================================================================

  logic [63:0] tone_tdata = '0;
  logic [15:0] tone_tuser = '0;
  logic        tone_tvalid = '0;
  logic        tone_tready = '0;
  logic [63:0] llr_tdata = '0;
  logic [7:0]  llr_tuser = '0;
  logic        llr_tlast = '0;
  logic        llr_tvalid = '0;
  logic        llr_tready = '0;
  logic [63:0] rpt_data = '0;
  logic        rpt_valid = '0;
  logic        rpt_ready = '0;
  logic [31:0] cmd_data = '0;
  logic        cmd_valid = '0;
  logic        cmd_ready = '0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = '0;
  logic        ring_in_sof = '0;
  logic [7:0]  ring_out_data = '0;
  logic        ring_out_valid = '0;
  logic        ring_out_sof = '0;
  logic [7:0]  scan_out = '0;

  rach_top dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .tone_tdata     (tone_tdata),
    .tone_tuser     (tone_tuser),
    .tone_tvalid    (tone_tvalid),
    .tone_tready    (tone_tready),
    .llr_tdata      (llr_tdata),
    .llr_tuser      (llr_tuser),
    .llr_tlast      (llr_tlast),
    .llr_tvalid     (llr_tvalid),
    .llr_tready     (llr_tready),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  tone_source tones (
    .clk         (clk_core),
    .tone_tdata  (tone_tdata),
    .tone_tuser  (tone_tuser),
    .tone_tvalid (tone_tvalid),
    .tone_tready (tone_tready)
  );

  command_source commands (
    .clk       (clk_core),
    .cmd_data  (cmd_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready)
  );

  ring_master ring (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof)
  );

  output_checker #(
    .OUTPUT_LATENCY (OUTPUT_LATENCY)
  ) scoreboard (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .cycle          (cycle),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .tone_tdata     (tone_tdata),
    .tone_tuser     (tone_tuser),
    .tone_tvalid    (tone_tvalid),
    .tone_tready    (tone_tready),
    .cmd_ready      (cmd_ready),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .llr_tdata      (llr_tdata),
    .llr_tuser      (llr_tuser),
    .llr_tlast      (llr_tlast),
    .llr_tvalid     (llr_tvalid),
    .llr_tready     (llr_tready),
    .ring_out_valid (ring_out_valid)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int errors = 0;
  int last_phase = -1;
  int last_op_index = -1;

  function automatic int total_errors();
    return errors + scoreboard.errors + tones.errors;
  endfunction

  function automatic string access_name(input bit read);
    return read ? string'("read") : string'("write");
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test, text, cycle, $realtime);
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("run %s seed %0d: %0d core cycles, %0d tone beats, %0d LLR beats, %0d detections", test, seed,
               cycle, tones.accepted, scoreboard.llr_beats_total, scoreboard.detection_reports);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, total_errors());
    end
    $finish;
  endtask

  // Stop early once a run has clearly failed
  always @(posedge clk_core) begin
    if (total_errors() >= 50) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test, total_errors());
      $finish;
    end
  end

  initial begin
    real limit;
    if (!$value$plusargs("watchdog_ms=%f", limit)) begin
      case (test)
        "hops":          limit = 6.0;
        "reset_traffic": limit = 4.0;
        "pilots":        limit = 2.0;
        default:         limit = 3.0;
      endcase
    end
    #(limit * 1.0e6);
    fail($sformatf("watchdog expired after %0.1f ms, in phase %0d at script line %0d", limit, last_phase,
                   last_op_index));
    finish_run();
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  task automatic ring_access(input bit read, input logic [7:0] register, input logic [31:0] data,
                             output int status, output logic [31:0] value, output bit ok);
    logic [7:0] frame [7];
    logic [7:0] reply [7];
    longint latency;
    frame[0] = NODE_ADDRESS;
    frame[1] = register;
    frame[2] = read ? 8'h80 : 8'h00;
    frame[3] = data[31:24];
    frame[4] = data[23:16];
    frame[5] = data[15:8];
    frame[6] = data[7:0];
    status = -1;
    value = '0;
    ring.transfer(frame, reply, ok, latency);
    if (!ok) return;
    if (reply[0] != NODE_ADDRESS || reply[1] != register || reply[2][7] != read || reply[2][4:0] != 5'd0) begin
      fail($sformatf("ring answer %02h %02h %02h to a frame %02h %02h %02h", reply[0], reply[1], reply[2],
                     frame[0], frame[1], frame[2]));
    end
    status = int'(reply[2][6:5]);
    value = {reply[3], reply[4], reply[5], reply[6]};
  endtask

  // Retried while the node refreshes or a ring reset cuts the frame
  task automatic ring_checked(input bit read, input logic [7:0] register, input logic [31:0] data,
                              output logic [31:0] value);
    int status;
    bit ok;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_access(read, register, data, status, value, ok);
      if (ok && status != STATUS_BUSY) break;
      repeat (8) @(posedge clk_ring);
    end
    if (!ok || status != STATUS_OK) begin
      fail($sformatf("ring %s of register %02h ended with status %0d (answered %0d)", access_name(read),
                     register, status, ok));
    end
  endtask

  task automatic ring_read(input logic [7:0] register, output logic [31:0] value);
    ring_checked(1'b1, register, 32'h0, value);
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [31:0] data);
    logic [31:0] value;
    ring_checked(1'b0, register, data, value);
  endtask

  task automatic wait_core_ready();
    int status;
    bit ok;
    logic [31:0] value;
    for (int attempt = 0; attempt < 600; attempt++) begin
      ring_access(1'b1, REG_STATUS, 32'h0, status, value, ok);
      if (ok && status == STATUS_OK && value[0]) return;
      if (ok && status != STATUS_OK && status != STATUS_CORE && status != STATUS_BUSY) begin
        fail($sformatf("STATUS read with status %0d while waiting for the core", status));
      end
      repeat (8) @(posedge clk_ring);
    end
    fail("core never reported ready after reset");
  endtask

  task automatic wait_refreshed();
    int status;
    bit ok;
    logic [31:0] value;
    for (int attempt = 0; attempt < 600; attempt++) begin
      ring_access(1'b1, REG_THRESH, 32'h0, status, value, ok);
      if (ok && status == STATUS_OK) return;
      repeat (4) @(posedge clk_ring);
    end
    fail("staging never became readable after a ring reset");
  endtask

  task automatic wait_commit_settled();
    logic [31:0] value;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_read(REG_STATUS, value);
      if (!value[1]) return;
      repeat (4) @(posedge clk_ring);
    end
    fail("commit still in flight");
  endtask

  task automatic ring_foreign();
    logic [7:0] frame [7];
    logic [7:0] reply [7];
    bit ok;
    longint latency;
    frame = '{OTHER_ADDRESS, 8'h80, 8'h02, 8'hDE, 8'hAD, 8'hBE, 8'hEF};
    ring.transfer(frame, reply, ok, latency);
    if (!ok) begin
      fail("frame for another node did not come back");
      return;
    end
    for (int i = 0; i < 7; i++) begin
      if (reply[i] != frame[i]) fail($sformatf("frame for another node changed in byte %0d", i));
    end
    if (latency != 1) fail($sformatf("frame for another node forwarded after %0d ring cycles", latency));
  endtask

  // A write cut short by the start of the next frame must not act
  task automatic ring_cut(input logic [7:0] register, input logic [31:0] data);
    logic [7:0] frame [7];
    logic [31:0] before_cut;
    logic [31:0] after_cut;
    ring_read(register, before_cut);
    frame = '{NODE_ADDRESS, 8'h00, register, data[31:24], data[23:16], data[15:8], data[7:0]};
    ring.send_partial(frame, 5);
    ring_read(register, after_cut);
    if (after_cut != before_cut) fail($sformatf("a cut write changed register %02h to %08h", register, after_cut));
  endtask

  // ==========================================================================
  // Case script
  // ==========================================================================

  logic [95:0] script [MAX_OPS];
  int phase_start [$];
  logic [31:0] staging_written [32];
  logic [31:0] config_snapshot [4][32];

  localparam int READBACK_REGISTERS = 9;
  localparam logic [7:0] READBACK_ADDRESS [READBACK_REGISTERS] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05,
                                                                  8'h10, 8'h11, 8'h12, 8'h13};
  localparam logic [31:0] READBACK_MASK [READBACK_REGISTERS] = '{32'h0000_000F, 32'hFFFF_FFFF, 32'h0000_0FFF,
                                                                32'hFFFF_0F0F, 32'h0000_000F, 32'h9F1F_01FF,
                                                                32'h9F1F_01FF, 32'h9F1F_01FF, 32'h9F1F_01FF};

  initial begin
    for (int r = 0; r < 32; r++) begin
      staging_written[r] = '0;
      for (int k = 0; k < 4; k++) config_snapshot[k][r] = '0;
    end
  end

  task automatic load_case(input string name);
    $readmemh({"tests/cases/", name, "_script.hex"}, script);
    tones.load(name);
    scoreboard.load(name);
    phase_start.push_back(0);
    for (int pc = 0; pc < MAX_OPS; pc++) begin
      if (script[pc][95:88] == OP_STOP) break;
      if (script[pc][95:88] == OP_END) phase_start.push_back(pc + 1);
    end
  endtask

  function automatic void snapshot_config(input int slot);
    for (int r = 0; r < 32; r++) config_snapshot[slot][r] = staging_written[r];
  endfunction

  // The staging registers must all equal one snapshot
  task automatic read_back(input int first, input int second, output int which);
    logic [31:0] value;
    logic [31:0] mask;
    bit same_first;
    bit same_second;
    int r;
    same_first = 1;
    same_second = 1;
    for (int i = 0; i < READBACK_REGISTERS; i++) begin
      r = int'(READBACK_ADDRESS[i]);
      mask = READBACK_MASK[i];
      ring_read(8'(r), value);
      if ((value & mask) != (config_snapshot[first][r] & mask)) same_first = 0;
      if ((value & mask) != (config_snapshot[second][r] & mask)) same_second = 0;
    end
    which = same_first ? first : same_second ? second : -1;
  endtask

  task automatic wait_until_accepted(input int id);
    int waited;
    waited = 0;
    while (commands.accepted < id) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("command %08h never accepted", cmd_data));
        return;
      end
    end
  endtask

  task automatic op_place(input int index, input bit exact);
    int detection;
    int slots;
    int id;
    logic [5:0] tag;
    logic [1:0] carrier;
    detection = int'(scoreboard.msg3_line[index + 1][127:112]);
    if (!scoreboard.det_matched[detection]) begin
      fail($sformatf("Msg3 %0d placed for a detection that was never reported", index));
      return;
    end
    slots = int'(scoreboard.msg3_line[index + 1][111:104]);
    tag = scoreboard.det_tag[detection];
    carrier = 2'(scoreboard.det_carrier(detection));
    id = commands.enqueue({2'd1, carrier, tag, 6'(slots - 1), 11'h0, 5'(scoreboard.msg3_first_slot(index))});

    // The polling loop sees the handshake a cycle late, which would miss a
    // slot start in the next cycle. An exact placement is expected from the
    // handshake's own edge.
    if (exact) wait (commands.accepted >= id);
    else wait_until_accepted(id);
    scoreboard.expect_msg3(index, detection, tag);
  endtask

  task automatic op_command(input int a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] data;
    logic [5:0] tag;
    logic [1:0] carrier;
    int detection;
    int id;
    if (a == RAW_COMMAND) begin
      data = b;
    end else begin
      detection = a;
      if (!scoreboard.det_matched[detection]) begin
        fail($sformatf("command names detection %0d, which was never reported", a));
        return;
      end
      tag = scoreboard.det_tag[detection];
      tag[5:4] = tag[5:4] + b[9:8];
      carrier = b[4] ? b[3:2] : 2'(scoreboard.det_carrier(detection));
      data = {b[1:0], carrier, tag, b[21:16], 16'h0};
    end
    if (c[7:0] != 0) scoreboard.expect_refusal(int'(data[29:28]), data[27:22], int'(c[7:0]), data);
    id = commands.enqueue(data);
    if (!c[8]) wait_until_accepted(id);
  endtask

  task automatic op_commit();
    wait_commit_settled();
    ring_write(REG_COMMIT, 32'h1);
    staging_written[REG_CTRL][8] = 1'b0;
    repeat (40) @(posedge clk_ring);
    wait_commit_settled();
  endtask

  task automatic op_figures(input bit print);
    logic [31:0] pass_max;
    logic [31:0] caps;
    logic [31:0] loop_max;
    int lanes;
    ring_read(REG_PASS_MAX, pass_max);
    ring_read(REG_CAPS, caps);
    ring_read(REG_LOOP_MAX, loop_max);
    lanes = int'(caps[3:0]);
    for (int c = 0; c < 4; c++) begin
      $display("loop from the ports, carrier %0d: %0d cycles to the first LLR beat", c, scoreboard.port_loop_max[c]);
    end
    if (print) begin
      $display("FIGURE rep_cycles %0d", pass_max);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE loop_cycles %0d", loop_max);
      $display("FIGURE cycles %0d", cycle);
    end else begin
      $display("PASS_MAX %0d, LOOP_MAX %0d, lanes %0d", pass_max, loop_max, lanes);
    end
    if (lanes < 1 || lanes > 2) fail($sformatf("CAPS reports %0d lanes", lanes));
    if (pass_max == 0) fail("PASS_MAX is 0 after back-to-back passes");
    if (loop_max == 0) fail("LOOP_MAX is 0 after slots with a residual");
    if (pass_max * lanes > 384 || loop_max > 24) begin
      $display("note: pass interval %0d at %0d lanes or loop %0d cycles misses its goal", pass_max, lanes, loop_max);
    end
  endtask

  task automatic run_phase(input int phase);
    int pc;
    int op;
    int a;
    logic [31:0] b;
    logic [31:0] c;
    int waited;
    logic [31:0] value;
    pc = phase_start[phase];
    forever begin
      op = int'(script[pc][95:88]);
      a = int'(script[pc][87:64]);
      b = script[pc][63:32];
      c = script[pc][31:0];
      last_phase = phase;
      last_op_index = pc;
      pc++;
      waited = 0;
      case (op)
        OP_END, OP_STOP: return;

        OP_RING_WRITE: begin
          ring_write(8'(a), b);
          staging_written[a[4:0]] = b;
        end

        OP_RING_READ: begin
          ring_read(8'(a), value);
          if ((value & c) != (b & c)) begin
            fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", a, value, b, c));
          end
        end

        OP_COMMIT: op_commit();

        OP_TONES: begin
          scoreboard.expect_segment(a);
          tones.enqueue(a, int'(b));
        end

        // A bound in a, else the watchdog's
        OP_WAIT_TONES: begin
          while (!tones.idle()) begin
            @(posedge clk_core);
            if (++waited > (a != 0 ? a : 400000)) begin
              fail(a != 0 ? $sformatf("tone segments not taken within %0d cycles", a) : "tone port stalled");
              break;
            end
          end
        end

        OP_WAIT_DETECTIONS: begin
          while (scoreboard.pending_detections() != 0 || !tones.idle()) begin
            @(posedge clk_core);
            if (++waited > int'(c) + 400000) begin
              fail($sformatf("%0d expected detections never reported", scoreboard.pending_detections()));
              scoreboard.list_pending();
              break;
            end
          end
          while (scoreboard.pending_detections() != 0) begin
            @(posedge clk_core);
            if (++waited > int'(c)) begin
              fail($sformatf("%0d expected detections never reported", scoreboard.pending_detections()));
              scoreboard.list_pending();
              break;
            end
          end
        end

        OP_PLACE: op_place(a, b[1]);

        OP_COMMAND: op_command(a, b, c);

        OP_WAIT_MSG3: begin
          while (!scoreboard.msg3_done[a]) begin
            @(posedge clk_core);
            if (++waited > int'(c)) begin
              fail($sformatf("Msg3 %0d never ended", a));
              break;
            end
          end
        end

        OP_WAIT_CYCLES: repeat (a) @(posedge clk_core);

        OP_LLR_READY: scoreboard.llr_mode = a;

        OP_RPT_READY: scoreboard.rpt_mode = a;

        OP_EXPECT_STATUS: begin
          ring_read(REG_STATUS, value);
          if (value[23:16] != 8'(a)) fail($sformatf("STATUS drops %0d, expected %0d", value[23:16], a));
          if (value[15:8] != 8'(scoreboard.detection_reports)) begin
            fail($sformatf("STATUS detections %0d, %0d reported", value[15:8], scoreboard.detection_reports));
          end
        end

        OP_FIGURES: op_figures(a != 0);

        OP_LOOP_CHECK: scoreboard.loop_check = (a != 0);

        OP_EXPECT_REPORTS: begin
          if (scoreboard.detection_reports != a) begin
            fail($sformatf("%0d detection reports, expected %0d", scoreboard.detection_reports, a));
          end
        end

        OP_EXPECT_PASSES: begin
          ring_read(REG_PASSES, value);
          if (value != a) fail($sformatf("PASSES %0d, expected %0d", value, a));
        end

        OP_COMMAND_BLOCKED: begin
          repeat (a) begin
            @(posedge clk_core);
            if (cmd_ready) begin
              fail("command accepted while the report queue was full");
              break;
            end
          end
        end

        OP_WAIT_COMMANDS: begin
          while (!commands.idle() || scoreboard.refusals.size() != 0) begin
            @(posedge clk_core);
            if (++waited > 400000) begin
              fail($sformatf("%0d commands pending, %0d refusals not reported", commands.pending.size(),
                             scoreboard.refusals.size()));
              break;
            end
          end
        end

        OP_EXPIRY: scoreboard.expiry_ticks = a;

        OP_WAIT_QUIET: begin
          while (cycle - scoreboard.last_activity < a) begin
            @(posedge clk_core);
            if (++waited > 400000) begin
              fail("outputs never went quiet");
              break;
            end
          end
        end

        OP_TONE_WAIT: begin
          if (a == 0) $display("longest wait of a tone beat %0d cycles", scoreboard.tone_wait_longest);
          scoreboard.tone_wait_bound = a;
          scoreboard.tone_wait_longest = 0;
        end

        OP_RING_FOREIGN: ring_foreign();

        OP_RING_STATUS: begin
          int status;
          bit ok;
          ring_access(b[0], 8'(a), 32'h0, status, value, ok);
          if (!ok || status != int'(c)) begin
            fail($sformatf("ring %s of register %02h answered status %0d, expected %0d", access_name(b[0]),
                           a, status, c));
          end
        end

        OP_RING_CUT: ring_cut(8'(a), b);

        OP_LOOP_BOUND: begin
          ring_read(REG_LOOP_MAX, value);
          $display("LOOP_MAX %0d cycles against a bound of %0d", value[15:0], a);
          if (int'(value[15:0]) > a) fail($sformatf("LOOP_MAX %0d above %0d", value[15:0], a));
        end

        // Dropped detections are seen only in the STATUS count
        OP_WAIT_DROPS: begin
          ring_read(REG_STATUS, value);
          while (value[23:16] != 8'(a)) begin
            if (++waited > 400) begin
              fail($sformatf("STATUS drops %0d, %0d expected", value[23:16], a));
              break;
            end
            repeat (16) @(posedge clk_ring);
            ring_read(REG_STATUS, value);
          end
        end

        // LLR values of a stalled Msg3 undefined from a slot on, its framing checked
        OP_LLR_UNDEFINED: scoreboard.undefined_from[a] = int'(b);

        default: begin
          fail($sformatf("unknown script operation %02h at %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Phase runner
  // ==========================================================================
  // Every phase of the script runs in a process of this loop, and a test only
  // starts, awaits or stops it. Verilator inlines a task at each of its calls,
  // and with run_phase called from 25 places the bench took 16 minutes to
  // compile.

  localparam int MAX_PHASE_RUNS = 64;

  int     phase_requests [$];
  int     phase_runs;
  bit     phase_done [MAX_PHASE_RUNS];
  process phase_process [MAX_PHASE_RUNS];

  initial forever begin
    int run;
    int phase;
    wait (phase_requests.size() != 0);
    run = phase_runs++;
    phase = phase_requests.pop_front();
    if (run >= MAX_PHASE_RUNS) $fatal(1, "more than %0d phase runs", MAX_PHASE_RUNS);
    fork
      automatic int this_run = run;
      automatic int this_phase = phase;
      begin
        phase_process[this_run] = process::self();
        run_phase(this_phase);
        phase_done[this_run] = 1'b1;
      end
    join_none
  end

  function automatic int start_phase(input int phase);
    phase_requests.push_back(phase);
    return phase_runs + phase_requests.size() - 1;
  endfunction

  task automatic wait_phase(input int run);
    wait (phase_done[run]);
  endtask

  task automatic stop_phase(input int run);
    wait (phase_process[run] != null);
    if (!phase_done[run]) phase_process[run].kill();
  endtask

  task automatic play_phase(input int phase);
    wait_phase(start_phase(phase));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    tones.flush();
    commands.flush();
    scoreboard.core_reset();
  endtask

  // The reset-value run holds both resets for 160 to 560 ns from its seed,
  // so that a random power-up state meets a reset of any length
  task automatic power_on();
    real hold;
    hold = (test == "reset_defaults") ? RESET_MINIMUM + $urandom_range(400) : 10 * RING_PERIOD + 7.3;
    core_reset_assert();
    rst_ring_n = 1'b0;
    #(hold);
    rst_ring_n = 1'b1;
    #(3.1);
    rst_core_n = 1'b1;
    wait_core_ready();
  endtask

  // Both reset lines at a random offset from both clocks
  task automatic random_offset();
    #($urandom_range(39999) / 1000.0);
  endtask

  // Called after the second ring edge past the release, so that the first byte arrives on the fourth,
  // the first that the node must not lose
  task automatic first_ring_access_after_reset(input string which);
    int status;
    bit ok;
    logic [31:0] value;
    ring_access(1'b1, REG_ID, 32'h0, status, value, ok);
    if (!ok) fail($sformatf("ring frame lost in the first cycle after the %s reset", which));
    else if (status != STATUS_OK || value != ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after the %s reset: status %0d value %08h", which, status, value));
    end
  endtask

  task automatic first_status_after_core_reset();
    int status;
    bit ok;
    logic [31:0] value;
    ring_access(1'b1, REG_STATUS, 32'h0, status, value, ok);
    if (!ok) fail("ring frame lost right after the core reset");
    else if (!(status == STATUS_CORE || (status == STATUS_OK && value[0]))) begin
      fail($sformatf("STATUS right after the core reset: status %0d value %08h", status, value));
    end
  endtask

  // A beat held at the closed tone port must pass within 1 us of the later release
  task automatic expect_port_opens(input int accepted_before, input string which);
    realtime released;
    released = $realtime;
    while (tones.accepted == accepted_before) begin
      @(posedge clk_core);
      if ($realtime - released > 1000.0) begin
        fail($sformatf("tone port still closed 1 us after the %s reset", which));
        return;
      end
    end
  endtask

  task automatic expect_core_status(input bit read, input logic [7:0] register);
    int status;
    bit ok;
    logic [31:0] value;
    ring_access(read, register, 32'h1, status, value, ok);
    if (!ok) fail($sformatf("ring access to register %02h stalled during a core reset", register));
    else if (status != STATUS_CORE) begin
      fail($sformatf("ring access to register %02h during a core reset: status %0d", register, status));
    end
  endtask

  // Time of the first clk_ring rising edge after a given time
  realtime ring_edge_time = 0.0;

  always @(posedge clk_ring) ring_edge_time = $realtime;

  function automatic realtime next_ring_edge(input realtime after);
    return ring_edge_time + RING_PERIOD * $ceil((after - ring_edge_time) / RING_PERIOD + 1.0e-9);
  endfunction

  // Core reset alone, released so that the first ring edge after core edge 4 of
  // the release falls a given time after that edge. Cycle 1 is the first core
  // edge that samples rst_core_n high, and the ports must first be open at an
  // edge from OPEN_FIRST to OPEN_LAST.
  task automatic core_reset_opening(input real ring_offset);
    realtime edge4;
    real offset;
    int opened;
    core_reset_assert();
    #(RESET_MINIMUM);
    for (int k = 0; k < 80; k++) begin
      @(posedge clk_core);
      edge4 = $realtime + 4 * core_period;
      offset = next_ring_edge(edge4) - edge4;
      if (offset >= ring_offset && offset < ring_offset + 2.0) break;
    end
    #(0.1);
    rst_core_n = 1'b1;
    opened = 0;
    for (int count = 1; count <= 200 && opened == 0; count++) begin
      @(negedge clk_core);
      if (tone_tready != cmd_ready) fail($sformatf("tone_tready %0d and cmd_ready %0d differ before edge %0d",
                                                   tone_tready, cmd_ready, count));
      if (tone_tready) opened = count;
      @(posedge clk_core);
    end
    $display("core reset with a ring edge %0.2f ns after core edge 4: ports open at core edge %0d", offset, opened);
    if (opened < OPEN_FIRST || opened > OPEN_LAST) begin
      fail($sformatf("ports open at core edge %0d after the core reset, specified %0d to %0d (ring edge %0.2f ns after edge 4)",
                     opened, OPEN_FIRST, OPEN_LAST, offset));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_script_only();
    play_phase(0);
  endtask

  task automatic test_reset_traffic();
    bit finished;
    int run;
    int beats_seen;
    int which;
    logic [31:0] value;

    play_phase(0);
    snapshot_config(0);

    // core reset alone in the middle of detections and a Msg3
    beats_seen = scoreboard.llr_beats_total;
    run = start_phase(1);
    fork
      wait_phase(run);
      begin
        while (scoreboard.llr_beats_total < beats_seen + 4) @(posedge clk_core);
        repeat ($urandom_range(300)) @(posedge clk_core);
      end
    join_any
    disable fork;
    finished = phase_done[run];
    stop_phase(run);
    if (finished) fail("traffic ended before the core reset");
    random_offset();
    core_reset_assert();
    repeat (3) @(posedge clk_core);

    // a tone and a command wait at the closed ports
    run = start_phase(2);
    #(10 * RING_PERIOD);
    beats_seen = tones.accepted;
    rst_core_n = 1'b1;
    fork
      expect_port_opens(beats_seen, "core");
      first_status_after_core_reset();
    join
    while (!phase_done[run]) @(posedge clk_core);

    // core reset in the middle of an occasion
    play_phase(3);
    random_offset();
    core_reset_assert();
    #(6 * RING_PERIOD);
    rst_core_n = 1'b1;
    wait_core_ready();
    play_phase(4);

    // ring reset alone under traffic
    finished = 0;
    beats_seen = scoreboard.llr_beats_total;
    fork
      begin
        play_phase(5);
        finished = 1;
      end
      begin
        while (scoreboard.llr_beats_total < beats_seen + 2) @(posedge clk_core);
        repeat ($urandom_range(200)) @(posedge clk_core);
        random_offset();
        rst_ring_n = 1'b0;
        #(10 * RING_PERIOD);
        @(posedge clk_ring);
        #(13.0);
        rst_ring_n = 1'b1;
        repeat (2) @(posedge clk_ring);
        first_ring_access_after_reset("ring");
        wait_refreshed();
        read_back(0, 0, which);
        if (which != 0) fail("configuration changed by a ring reset alone");
      end
    join
    if (!finished) fail("traffic under the ring reset did not finish");

    // ring accesses during a core reset, then the committed configuration
    random_offset();
    core_reset_assert();
    expect_core_status(1'b1, REG_STATUS);
    expect_core_status(1'b0, REG_COMMIT);
    expect_core_status(1'b1, REG_PASS_MAX);
    ring_read(REG_THRESH, value);
    if (value != config_snapshot[0][REG_THRESH]) fail("staging THRESH changed by a core reset");
    random_offset();
    rst_core_n = 1'b1;
    first_status_after_core_reset();
    wait_core_ready();
    play_phase(6);
  endtask

  task automatic test_reset_short();
    int order [$];
    bit cut;
    bit finished;
    int kind;
    int run;

    play_phase(0);
    snapshot_config(0);
    for (int k = 0; k < 10; k++) core_reset_opening(4.0 * k + 0.5 * seed);
    wait_core_ready();
    order = '{0, 1, 2};
    order.shuffle();
    foreach (order[k]) begin
      kind = order[k];
      $display("minimum-length reset of kind %0d (0 core, 1 ring, 2 both)", kind);
      play_phase(1);
      cut = 0;
      finished = 0;
      run = start_phase(2);
      fork
        begin
          fork
            wait_phase(run);
            wait (cut);
          join_any
          disable fork;
          finished = phase_done[run];
          stop_phase(run);
        end
        begin
          repeat ($urandom_range(12000)) @(posedge clk_core);
          random_offset();
          if (kind != 1) begin
            cut = 1;
            core_reset_assert();
          end
          if (kind != 0) rst_ring_n = 1'b0;
          #(RESET_MINIMUM);
          rst_core_n = 1'b1;
          rst_ring_n = 1'b1;
        end
      join
      if (kind == 1 && !finished) fail("traffic under the ring reset did not finish");
      wait_core_ready();
      play_phase(3 + kind);
    end
  endtask

  task automatic test_reset_commit();
    bit finished;
    int background;
    int active;
    int target;
    int which;
    int beats_seen;
    int status;
    bit ok;
    logic [31:0] value;

    play_phase(0);
    play_phase(2);
    snapshot_config(0);
    play_phase(3);
    snapshot_config(1);
    active = 0;

    // background traffic runs through every ring reset
    background = start_phase(1);

    // ring reset in each cycle of a commit transfer
    for (int k = -3; k <= 12; k++) begin
      target = 1 - active;
      play_phase(2 + target);
      fork
        begin
          ring_access(1'b0, REG_COMMIT, 32'h1, status, value, ok);
          if (ok && status != STATUS_OK) fail($sformatf("COMMIT answered status %0d", status));
        end
        begin
          while (!(ring.ring_in_valid && ring.ring_in_sof)) @(posedge clk_ring);
          @(posedge clk_ring);
          while (ring.sent_cycle.size() < 7 + (k < 0 ? k : 0)) @(posedge clk_ring);
          if (k > 0) repeat (k) @(posedge clk_ring);
          #(1.0);
          rst_ring_n = 1'b0;
          #(RESET_MINIMUM);
          rst_ring_n = 1'b1;
        end
      join
      wait_refreshed();
      read_back(0, 1, which);
      if (which < 0) fail($sformatf("ring reset in cycle %0d of a commit tore the configuration", k));
      else active = which;
      wait_commit_settled();
      $display("ring reset in commit cycle %0d: configuration %0d, target %0d", k, which, target);
    end
    while (!phase_done[background]) @(posedge clk_core);

    // ring reset, then core reset, then the configuration read back
    play_phase(4);
    random_offset();
    rst_ring_n = 1'b0;
    #(RESET_MINIMUM);
    rst_ring_n = 1'b1;
    wait_refreshed();
    random_offset();
    core_reset_assert();
    #(RESET_MINIMUM);
    rst_core_n = 1'b1;
    wait_core_ready();
    play_phase(5);
    random_offset();
    rst_ring_n = 1'b0;
    #(RESET_MINIMUM);
    rst_ring_n = 1'b1;
    wait_refreshed();
    play_phase(6);

    // both resets, the ring released a microsecond after the core
    random_offset();
    rst_ring_n = 1'b0;
    core_reset_assert();
    #(RESET_MINIMUM);
    rst_core_n = 1'b1;
    fork
      begin
        play_phase(7);
        finished = 1;
      end
      begin
        repeat (int'(1000.0 / core_period)) begin
          @(posedge clk_core);
          if (tone_tready || cmd_ready) fail("a core port opened while the ring was in reset");
        end
      end
      begin
        #(1000.0);
        beats_seen = tones.accepted;
        rst_ring_n = 1'b1;
        expect_port_opens(beats_seen, "ring");
      end
    join
  endtask

  task automatic test_reset_defaults();
    bit cut;
    int beats_seen;
    int run;

    // no output from the power-up state
    repeat (2000) begin
      @(posedge clk_core);
      if (rpt_valid || llr_tvalid) begin
        fail($sformatf("output after the power-up reset with no input: rpt_valid %0d %016h, llr_tvalid %0d",
                       rpt_valid, rpt_data, llr_tvalid));
        break;
      end
    end
    play_phase(0);

    // core reset alone at the minimum length
    random_offset();
    core_reset_assert();
    #(RESET_MINIMUM);
    rst_core_n = 1'b1;
    wait_core_ready();
    play_phase(1);

    // both resets together at the minimum length, in the middle of a Msg3
    cut = 0;
    beats_seen = scoreboard.llr_beats_total;
    run = start_phase(2);
    fork
      begin
        fork
          wait_phase(run);
          wait (cut);
        join_any
        disable fork;
        stop_phase(run);
      end
      begin
        while (scoreboard.llr_beats_total < beats_seen + 20) @(posedge clk_core);
        repeat ($urandom_range(300)) @(posedge clk_core);
        random_offset();
        cut = 1;
        core_reset_assert();
        rst_ring_n = 1'b0;
        #(RESET_MINIMUM);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
      end
    join
    wait_core_ready();
    play_phase(3);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    ring.gap_percent = (test == "workload") ? 20 : 0;
    load_case(test);
    power_on();
    case (test)
      "reset_traffic":  test_reset_traffic();
      "reset_short":    test_reset_short();
      "reset_commit":   test_reset_commit();
      "reset_defaults": test_reset_defaults();
      default:          test_script_only();
    endcase

    // nothing left in flight
    repeat (200) @(posedge clk_core);
    if (scoreboard.pending_detections() != 0) fail("detections still expected at the end");
    if (scoreboard.refusals.size() != 0) fail("refusals still expected at the end");
    for (int c = 0; c < 4; c++) begin
      if (scoreboard.end_queue[c].size() != 0) fail($sformatf("Msg3 of carrier %0d still open at the end", c));
    end
    if (!tones.idle() || !commands.idle()) fail("drivers still busy at the end");
    finish_run();
  end

endmodule
