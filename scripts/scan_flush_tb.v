// ============================================================================
// scan_flush_tb.v    Scan shift flush of every chain on a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CHAINS       = 8;
  localparam int  LONGEST      = 8192;

  reg        clk = 1'b0;
  reg        scan_en = 1'b1;
  reg        test_mode = 1'b1;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  rach_top dut (
    .clk_core       (clk),
    .clk_ring       (clk),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .tone_tdata     (64'd0),
    .tone_tuser     (16'd0),
    .tone_tvalid    (1'b0),
    .tone_tready    (),
    .llr_tdata      (),
    .llr_tuser      (),
    .llr_tlast      (),
    .llr_tvalid     (),
    .llr_tready     (1'b0),
    .rpt_data       (),
    .rpt_valid      (),
    .rpt_ready      (1'b0),
    .cmd_data       (32'd0),
    .cmd_valid      (1'b0),
    .cmd_ready      (),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_out_sof   (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Chain lengths from the flow's stitching report
  integer length [CHAINS];
  integer longest;
  integer cycles;
  integer cycle;
  integer chain;
  integer errors;
  integer value;
  reg [31:0] lfsr [CHAINS];
  reg        sent [0:CHAINS-1][0:LONGEST+127];

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $display("FAIL chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      lfsr[chain] = 32'h1 + chain * 32'h9e37;
    end

    // The longest chain fills, then 128 bits are compared at every output
    cycles = longest + 128;

    errors = 0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
      end

      // Each chain's output now holds the bit sent length cycles before
      #(SHIFT_PERIOD / 2 - 1.0);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
          if (errors < 10) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     sent[chain][cycle - length[chain]]);
          end
          errors = errors + 1;
        end
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops flushed", chain, length[chain]);
    end
    if (errors == 0) begin
      $display("PASS scan flush of %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("FAIL scan flush: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
