// ============================================================================
// tone_source.sv    Tone port master playing the case segments
// ============================================================================

`timescale 1ns / 1ps

module tone_source (
  input  logic        clk,
  output logic [63:0] tone_tdata,
  output logic [15:0] tone_tuser,
  output logic        tone_tvalid,
  input  logic        tone_tready
);

  localparam int MAX_BEATS    = 65536;
  localparam int MAX_SEGMENTS = 512;
  localparam int PACE_BURST   = 0;

  logic [79:0] beats    [MAX_BEATS + 1];
  logic [95:0] segments [MAX_SEGMENTS + 1];
  int beat_count = 0;
  int segment_count = 0;
  int errors = 0;

  typedef struct {
    int segment;
    int pacing;
  } play_t;

  play_t  pending [$];
  bit     playing = 0;
  int     flushes = 0;
  int     accepted = 0;
  int     gap_percent = 35;
  logic   ready_before_edge = 1'b0;

  // Beats are driven a little after the edge, and tready is taken at the
  // falling edge, because code that resumes at the rising edge can run after
  // the design's flops have already taken it
  localparam realtime DRIVE_DELAY = 0.1;

  always @(negedge clk) ready_before_edge = tone_tready;

  task automatic load(input string name);
    $readmemh({"tests/cases/", name, "_tones.hex"}, beats);
    $readmemh({"tests/cases/", name, "_segments.hex"}, segments);
    beat_count = int'(beats[0][31:0]);
    segment_count = int'(segments[0][31:0]);
    if (beat_count > MAX_BEATS || segment_count > MAX_SEGMENTS) begin
      errors++;
      $display("BENCH FAIL tone source: case %s exceeds %0d beats or %0d segments", name, MAX_BEATS, MAX_SEGMENTS);
    end
  endtask

  function automatic void enqueue(input int segment, input int pacing);
    play_t item;
    item.segment = segment;
    item.pacing = pacing;
    pending.push_back(item);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !playing;
  endfunction

  // Drop everything queued, as the front end would at a core reset
  function automatic void flush();
    pending.delete();
    flushes++;
  endfunction

  task automatic play(input play_t item);
    int start;
    int count;
    int repeats;
    int flags;
    int epoch;
    logic [15:0] user;
    bit taken;
    start = int'(segments[item.segment + 1][95:64]);
    count = int'(segments[item.segment + 1][63:32]);
    repeats = int'(segments[item.segment + 1][31:16]);
    flags = int'(segments[item.segment + 1][15:0]);
    epoch = flushes;
    playing = 1;
    for (int k = 0; k < repeats && epoch == flushes; k++) begin
      for (int i = 0; i < count && epoch == flushes; i++) begin
        user = beats[start + i + 1][79:64];

        // repeated repetitions are not first repetitions
        if ((k > 0 || flags[0]) && !user[13]) user[12] = 1'b0;

        if (item.pacing != PACE_BURST) begin
          while ($urandom_range(99) < gap_percent && epoch == flushes) begin
            tone_tvalid = 1'b0;
            @(posedge clk);
            #(DRIVE_DELAY);
          end
        end
        tone_tvalid = 1'b1;
        tone_tuser = user;
        tone_tdata = beats[start + i + 1][63:0];
        do begin
          @(posedge clk);
          taken = ready_before_edge;
          #(DRIVE_DELAY);
        end while (!taken && epoch == flushes);
        if (epoch == flushes) accepted++;
      end
    end
    tone_tvalid = 1'b0;
    playing = 0;
  endtask

  initial begin
    tone_tvalid = 1'b0;
    tone_tuser = '0;
    tone_tdata = '0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (pending.size() != 0) play(pending.pop_front());
    end
  end

endmodule
