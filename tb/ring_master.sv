// ============================================================================
// ring_master.sv    Register ring master sending seven-byte frames
// ============================================================================

`timescale 1ns / 1ps

module ring_master (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  output logic       ring_in_sof,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid,
  input  logic       ring_out_sof
);

  localparam int ANSWER_CYCLES = 60;

  int     gap_percent = 0;
  bit     locked = 0;
  longint ring_cycle = 0;
  logic [7:0] received [$];
  longint     received_cycle [$];
  longint     sent_cycle [$];

  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
  end

  // Every byte in both directions is collected, a start of frame restarts the collection
  always @(posedge clk) begin
    ring_cycle++;
    if (ring_in_valid) begin
      if (ring_in_sof) sent_cycle.delete();
      sent_cycle.push_back(ring_cycle);
    end
    if (rst_n && ring_out_valid) begin
      if (ring_out_sof) begin
        received.delete();
        received_cycle.delete();
      end
      received.push_back(ring_out_data);
      received_cycle.push_back(ring_cycle);
    end
  end

  // Frames are driven a little after the edge, because code that resumes at
  // the edge can run after the design's flops have already taken it
  localparam realtime DRIVE_DELAY = 0.1;

  // The first bytes of a frame, left for the next start of frame to cut
  task automatic send_partial(input logic [7:0] frame [7], input int count);
    while (locked) @(posedge clk);
    locked = 1;
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      ring_in_valid = 1'b1;
      ring_in_sof = (i == 0);
      ring_in_data = frame[i];
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    locked = 0;
  endtask

  // One frame out and its copy back, ok low when a ring reset or a timeout cut it
  task automatic transfer(input logic [7:0] frame [7], output logic [7:0] reply [7], output bit ok,
                          output longint latency);
    int waited;
    while (locked) @(posedge clk);
    locked = 1;
    ok = 1;
    latency = 0;
    received.delete();
    received_cycle.delete();
    for (int i = 0; i < 7; i++) begin
      @(posedge clk);
      if (!rst_n) begin
        ok = 0;
        break;
      end
      #(DRIVE_DELAY);
      while (i != 0 && gap_percent != 0 && $urandom_range(99) < gap_percent) begin
        ring_in_valid = 1'b0;
        ring_in_sof = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY);
      end
      ring_in_valid = 1'b1;
      ring_in_sof = (i == 0);
      ring_in_data = frame[i];
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    waited = 0;
    while (ok && received.size() < 7 && waited < ANSWER_CYCLES) begin
      if (!rst_n) ok = 0;
      @(posedge clk);
      waited++;
    end
    if (received.size() < 7 || sent_cycle.size() < 7) ok = 0;
    if (!rst_n) ok = 0;
    if (ok) begin
      for (int i = 0; i < 7; i++) begin
        reply[i] = received[i];
        if (received_cycle[i] - sent_cycle[i] > latency) latency = received_cycle[i] - sent_cycle[i];
      end
    end
    locked = 0;
  endtask

endmodule
