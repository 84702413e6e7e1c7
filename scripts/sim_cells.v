// ============================================================================
// sim_cells.v    Simulation model of the kit's scan clock gate
// ============================================================================

`timescale 1ns/1ps

// The enable latch is open while CLK is low
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);

  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;

  reg enable;

  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
