// ============================================================================
// first_tone_hold.sv    First data tone of each slot held for its run
// ============================================================================

module first_tone_hold #(
  parameter int REJOIN_DELAY = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clock_enable,

  input  logic               tone_rejoin,
  input  logic [1:0]         tone_carrier,

  input  logic               dr_valid,
  input  logic [1:0]         dr_carrier,
  input  logic [1:0]         dr_slot,
  input  logic               dr_first,
  input  logic               dr_last,
  input  logic signed [15:0] dr_y0_i,
  input  logic signed [15:0] dr_y0_q,
  input  logic signed [15:0] dr_y1_i,
  input  logic signed [15:0] dr_y1_q,

  output logic               join_valid,
  output logic [1:0]         join_carrier,
  output logic [1:0]         join_slot,
  output logic               join_last,
  output logic signed [15:0] join_y0_i,
  output logic signed [15:0] join_y0_q,
  output logic signed [15:0] join_y1_i,
  output logic signed [15:0] join_y1_q
);

  logic clk_gated;

  clock_gate gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // ---------------------------------------------------------------------------
  // Rejoin strobe, one cycle ahead of tone 1 at the derotator output
  // ---------------------------------------------------------------------------

  // The sequencer issues tone 1 of a slot only after a cycle that carried no
  // tone or a first tone, so the strobe meets a cycle in which this unit
  // sends nothing else. The phase generator and derotator hold every tone for
  // a fixed six cycles.
  logic [REJOIN_DELAY-1:0]      rejoin_pipe;
  logic [REJOIN_DELAY-1:0][1:0] rejoin_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejoin_pipe <= '0;
    end else begin
      rejoin_pipe <= {rejoin_pipe[REJOIN_DELAY-2:0], tone_rejoin};
    end
  end

  always_ff @(posedge clk_gated) begin
    rejoin_carrier <= {rejoin_carrier[REJOIN_DELAY-2:0], tone_carrier};
  end

  // ---------------------------------------------------------------------------
  // Held first tones
  // ---------------------------------------------------------------------------

  logic [65:0] held [4];
  logic [65:0] incoming;
  logic [1:0]  rejoin_here;
  logic [65:0] rejoined;

  assign incoming    = {dr_slot, dr_y1_q, dr_y1_i, dr_y0_q, dr_y0_i};
  assign rejoin_here = rejoin_carrier[REJOIN_DELAY-1];

  always_ff @(posedge clk_gated) begin
    if (dr_valid && dr_first) begin
      held[dr_carrier] <= incoming;
    end
  end

  // A first tone issued right before its tone 1 passes straight through
  assign rejoined = (dr_valid && dr_first && (dr_carrier == rejoin_here)) ? incoming : held[rejoin_here];

  // ---------------------------------------------------------------------------
  // Output to the combiner
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= (dr_valid && !dr_first) || rejoin_pipe[REJOIN_DELAY-1];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rejoin_pipe[REJOIN_DELAY-1]) begin
      join_carrier <= rejoin_here;
      join_last    <= 1'b0;
      {join_slot, join_y1_q, join_y1_i, join_y0_q, join_y0_i} <= rejoined;
    end else begin
      join_carrier <= dr_carrier;
      join_last    <= dr_last;
      {join_slot, join_y1_q, join_y1_i, join_y0_q, join_y0_i} <= incoming;
    end
  end

endmodule
