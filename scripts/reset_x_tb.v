// ============================================================================
// reset_x_tb.v    Control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real RING_PERIOD = 40.0;

  // Both resets low for the specification's minimum of 160 ns with both
  // clocks running, then ten ring cycles for the synchronizers and the reload
  localparam real RESET_LENGTH = 160.0;
  localparam real SETTLE       = 10 * RING_PERIOD;
  localparam int  CHECKED      = 200;

  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ring_n = 1'b0;

  wire        tone_tready;
  wire        llr_tlast;
  wire        llr_tvalid;
  wire        rpt_valid;
  wire        cmd_ready;
  wire        ring_out_valid;
  wire        ring_out_sof;
  wire [7:0]  scan_out;

  rach_top dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .tone_tdata     (64'd0),
    .tone_tuser     (16'd0),
    .tone_tvalid    (1'b0),
    .tone_tready    (tone_tready),
    .llr_tdata      (),
    .llr_tuser      (),
    .llr_tlast      (llr_tlast),
    .llr_tvalid     (llr_tvalid),
    .llr_tready     (1'b1),
    .rpt_data       (),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (1'b1),
    .cmd_data       (32'd0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_out_data  (),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  wire [6:0] control = {tone_tready, llr_tlast, llr_tvalid, rpt_valid, cmd_ready, ring_out_valid, ring_out_sof};

  integer cycle;
  integer unknown;

  initial begin
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #(SETTLE);

    unknown = 0;
    for (cycle = 0; cycle < CHECKED; cycle = cycle + 1) begin
      @(negedge clk_core);
      if (^control === 1'bx) begin
        if (unknown < 10) begin
          $display("cycle %0d: tone_tready %b llr_tlast %b llr_tvalid %b rpt_valid %b cmd_ready %b ring_out_valid %b ring_out_sof %b",
                   cycle, tone_tready, llr_tlast, llr_tvalid, rpt_valid, cmd_ready, ring_out_valid, ring_out_sof);
        end
        unknown = unknown + 1;
      end
    end

    if (unknown == 0) begin
      $display("PASS control outputs known in %0d core cycles after reset", CHECKED);
    end else begin
      $display("FAIL control outputs unknown in %0d of %0d core cycles", unknown, CHECKED);
    end
    $finish;
  end

endmodule
