// ============================================================================
// phase_gen.sv    Phase, sine and cosine of each data tone
// ============================================================================

module phase_gen (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clock_enable,

  input  logic               tone_valid,
  input  logic [1:0]         tone_carrier,
  input  logic [2:0]         tone_symbol,
  input  logic [3:0]         tone_index,
  input  logic [1:0]         tone_slot,
  input  logic [11:0]        tone_select,
  input  logic               tone_fast,
  input  logic               tone_first,
  input  logic               tone_last,

  input  logic [15:0]        loop_delta,
  input  logic [15:0]        loop_base,
  input  logic [191:0]       slot_theta,
  input  logic [191:0]       slot_fw,
  input  logic [63:0]        ctx_tw,

  output logic               rot_valid,
  output logic [1:0]         rot_carrier,
  output logic [1:0]         rot_slot,
  output logic               rot_first,
  output logic               rot_last,
  output logic signed [11:0] rot_cos,
  output logic signed [11:0] rot_sin
);

  localparam int ROWS = 8;

  logic clk_gated;

  clock_gate gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: phase terms in carry-save form
  // ---------------------------------------------------------------------------

  // A first tone taken in the cycle of its loop result uses the fresh
  // correction directly: base - delta - 2 delta, where the base already
  // holds the two carries of the inverted terms.
  function automatic logic [1:0][15:0] compress(input logic [ROWS-1:0][15:0] rows_in);
    logic [ROWS-1:0][15:0] rows;
    int count;
    int next;
    rows = rows_in;
    count = ROWS;
    for (int level = 0; level < 4; level++) begin
      if (count > 2) begin
        next = 0;
        for (int i = 0; i < ROWS; i += 3) begin
          if (i + 2 < count) begin
            logic [15:0] a;
            logic [15:0] b;
            logic [15:0] c;
            a = rows[i];
            b = rows[i+1];
            c = rows[i+2];
            rows[next]   = a ^ b ^ c;
            rows[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
            next += 2;
          end else if (i < count) begin
            rows[next] = rows[i];
            next += 1;
            if (i + 1 < count) begin
              rows[next] = rows[i+1];
              next += 1;
            end
          end
        end
        count = next;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  // Bits 1:0 of the carry row are always zero, so the sum row's bits 1:0
  // reach no bit of the phase and neither row keeps them
  logic [1:0][15:2] phase_terms;

  always_ff @(posedge clk_gated) begin
    logic [ROWS-1:0][15:0] rows;
    logic [1:0][15:0]      terms;
    logic [15:0]           theta;
    logic [15:0]           frequency;
    logic [15:0]           ramp;
    logic signed [3:0]     distance;
    logic                  behind;
    logic                  single;
    logic                  double;

    // One-hot selects from their own flops, by carrier and slot index
    theta     = '0;
    frequency = '0;
    ramp      = '0;
    for (int k = 0; k < 12; k++) begin
      theta     = theta | (slot_theta[16*k +: 16] & {16{tone_select[k]}});
      frequency = frequency | (slot_fw[16*k +: 16] & {16{tone_select[k]}});
      ramp      = ramp | (ctx_tw[16*(k / 3) +: 16] & {16{tone_select[k]}});
    end

    // Symbol distance to the pilot, -3 to 3
    distance = signed'({1'b0, tone_symbol}) - 4'sd3;
    behind   = distance[3];
    single   = distance[0];
    double   = (distance == 4'sd2) || (distance == -4'sd2) || (distance == 4'sd3) || (distance == -4'sd3);

    rows[0] = theta;
    rows[1] = single ? (behind ? ~frequency : frequency) : 16'd0;
    rows[2] = double ? (behind ? ~(frequency << 1) : (frequency << 1)) : 16'd0;
    rows[3] = tone_index[0] ? ramp : 16'd0;
    rows[4] = tone_index[1] ? ramp << 1 : 16'd0;
    rows[5] = tone_index[2] ? ramp << 2 : 16'd0;
    rows[6] = tone_index[3] ? ramp << 3 : 16'd0;
    rows[7] = behind ? 16'(single) + 16'(double) : 16'd0;

    if (tone_fast) begin
      rows    = '0;
      rows[0] = loop_base;
      rows[1] = ~loop_delta;
      rows[2] = ~(loop_delta << 1);
    end
    terms = compress(rows);
    phase_terms[0] <= terms[0][15:2];
    phase_terms[1] <= terms[1][15:2];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: phase
  // ---------------------------------------------------------------------------

  // Sklansky adder, written out so that each carry takes log2 levels
  localparam int LEVELS = 4;
  logic [LEVELS:0][15:0] carry_generate;
  logic [LEVELS-1:0][15:0] carry_propagate;
  logic [15:0] half_sum;
  logic [15:0] phase_sum;

  assign half_sum           = {phase_terms[0] ^ phase_terms[1], 2'b00};
  assign carry_generate[0]  = {phase_terms[0] & phase_terms[1], 2'b00};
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

  assign phase_sum = half_sum ^ {carry_generate[LEVELS][14:0], 1'b0};

  logic [15:6] phase;

  always_ff @(posedge clk_gated) begin
    phase <= phase_sum[15:6];
  end

  // ---------------------------------------------------------------------------
  // Stages 3 and 4: sine and cosine
  // ---------------------------------------------------------------------------

  sincos_table table_data (
    .clk    (clk_gated),
    .phase  (phase),
    .cosine (rot_cos),
    .sine   (rot_sin)
  );

  // ---------------------------------------------------------------------------
  // Tone information alongside
  // ---------------------------------------------------------------------------

  logic [3:0]      stage_valid;
  logic [3:0][1:0] stage_carrier;
  logic [3:0][1:0] stage_slot;
  logic [3:0]      stage_first;
  logic [3:0]      stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], tone_valid};
    end
  end

  always_ff @(posedge clk_gated) begin
    stage_carrier <= {stage_carrier[2:0], tone_carrier};
    stage_slot    <= {stage_slot[2:0], tone_slot};
    stage_first   <= {stage_first[2:0], tone_first};
    stage_last    <= {stage_last[2:0], tone_last};
  end

  assign rot_valid   = stage_valid[3];
  assign rot_carrier = stage_carrier[3];
  assign rot_slot    = stage_slot[3];
  assign rot_first   = stage_first[3];
  assign rot_last    = stage_last[3];

endmodule
