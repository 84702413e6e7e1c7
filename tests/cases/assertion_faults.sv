// ============================================================================
// assertion_faults.sv    Forced faults that each bound check must catch
// ============================================================================

`timescale 1ns / 1ps

module assertion_faults;

  string fault;

  logic [31:0] shifted_x;
  logic [11:0] moved_select;
  logic [3:0][2:0] moved_previous;
  int          residual_carrier;

  // The same carrier's next entry, modulo 3
  function automatic logic [11:0] next_entry(input logic [11:0] select);
    logic [11:0] moved;
    moved = '0;
    for (int i = 0; i < 12; i++) begin
      if (select[i]) moved[3 * (i / 3) + (i % 3 + 1) % 3] = 1'b1;
    end
    return moved;
  endfunction

  // Waits for a condition at a falling edge, so that a force covers the
  // rising edge that follows
  task automatic hold_cycle();
    @(negedge rach_tb.clk_core);
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    case (fault)
      "queue_count": begin
        do hold_cycle(); while (!rach_tb.dut.msg3.combining.dr_valid);
        force rach_tb.dut.msg3.combining.queue_count = 5'd25;
        hold_cycle();
        release rach_tb.dut.msg3.combining.queue_count;
      end

      "space_count": begin
        do hold_cycle(); while (!rach_tb.dut.msg3.combining.dr_valid);
        force rach_tb.dut.msg3.combining.issued_count = 5'd25;
        hold_cycle();
        release rach_tb.dut.msg3.combining.issued_count;
      end

      // The update register holds its address, so a strobe held one cycle
      // longer repeats the entry, and one raised again three cycles on
      // comes too early for the schedule
      "repeat_update": begin
        do hold_cycle(); while (!rach_tb.dut.detect.lane[0].correlator.update_valid);
        force rach_tb.dut.detect.lane[0].correlator.update_valid = 1'b1;
        repeat (2) hold_cycle();
        release rach_tb.dut.detect.lane[0].correlator.update_valid;
      end

      "early_update": begin
        do hold_cycle(); while (!rach_tb.dut.detect.lane[0].correlator.update_valid);
        repeat (3) hold_cycle();
        force rach_tb.dut.detect.lane[0].correlator.update_valid = 1'b1;
        hold_cycle();
        release rach_tb.dut.detect.lane[0].correlator.update_valid;
      end

      // Held low over the strobe's own cycle and raised over the next
      "late_strobe": begin
        do hold_cycle(); while (!rach_tb.dut.msg3.channel_estimate.operand_residual);
        force rach_tb.dut.msg3.res_valid = 1'b0;
        @(posedge rach_tb.clk_core);
        @(posedge rach_tb.clk_core);
        #(rach_tb.core_period / 4.0);
        force rach_tb.dut.msg3.res_valid = 1'b1;
        @(posedge rach_tb.clk_core);
        #(rach_tb.core_period / 4.0);
        release rach_tb.dut.msg3.res_valid;
      end

      "residual_change": begin
        do hold_cycle(); while (!rach_tb.dut.msg3.res_valid);
        shifted_x = rach_tb.dut.msg3.res_x ^ 32'h1;
        #(rach_tb.core_period / 4.0);
        force rach_tb.dut.msg3.res_x = shifted_x;
        hold_cycle();
        release rach_tb.dut.msg3.res_x;
      end

      "estimate_read": begin
        do hold_cycle(); while (rach_tb.dut.msg3.channel_estimate.estimate_copy == '0);
        force rach_tb.dut.msg3.combining.start = 1'b1;
        force rach_tb.dut.msg3.combining.head_slot_select = rach_tb.dut.msg3.channel_estimate.estimate_copy;
        hold_cycle();
        release rach_tb.dut.msg3.combining.start;
        release rach_tb.dut.msg3.combining.head_slot_select;
      end

      // A combiner read of another entry of the same carrier, once all three
      // hold a slot, with no write of either entry near it
      "estimate_owner": begin
        do hold_cycle(); while (!(rach_tb.dut.msg3.combining.start &&
                                  rach_tb.dut.msg3.residual_check.combined[rach_tb.dut.msg3.combining.head_carrier] >= 216 &&
                                  rach_tb.dut.msg3.channel_estimate.estimate_copy == '0 &&
                                  rach_tb.dut.msg3.channel_estimate.estimate_write == '0));
        moved_select = next_entry(rach_tb.dut.msg3.combining.head_slot_select);
        force rach_tb.dut.msg3.combining.head_slot_select = moved_select;
        hold_cycle();
        release rach_tb.dut.msg3.combining.head_slot_select;
      end

      "residual_owner": begin
        do begin
          hold_cycle();
          residual_carrier = -1;
          for (int c = 0; c < 4; c++) begin
            if (rach_tb.dut.msg3.channel_estimate.previous_select[c] != '0) residual_carrier = c;
          end
        end while (!(rach_tb.dut.msg3.channel_estimate.residual_slot && residual_carrier >= 0 &&
                     rach_tb.dut.msg3.residual_check.written[residual_carrier] > 1));
        // Two entries on is the slot before the previous, which nothing writes now
        moved_previous = next_entry(next_entry(rach_tb.dut.msg3.channel_estimate.previous_select));
        force rach_tb.dut.msg3.channel_estimate.previous_select = moved_previous;
        hold_cycle();
        release rach_tb.dut.msg3.channel_estimate.previous_select;
      end

      "residual_read": begin
        do hold_cycle(); while (rach_tb.dut.msg3.channel_estimate.estimate_copy == '0);
        force rach_tb.dut.msg3.channel_estimate.residual_slot = 1'b1;
        force rach_tb.dut.msg3.channel_estimate.previous_select = rach_tb.dut.msg3.channel_estimate.estimate_copy;
        hold_cycle();
        release rach_tb.dut.msg3.channel_estimate.residual_slot;
        release rach_tb.dut.msg3.channel_estimate.previous_select;
      end

      // A pilot setup two cycles after the arm, before the first slot's index
      "early_setup": begin
        do hold_cycle(); while (!rach_tb.dut.msg3.ctx_arm_valid);
        hold_cycle();
        force rach_tb.dut.msg3.pilot_setup = 4'b1111;
        hold_cycle();
        release rach_tb.dut.msg3.pilot_setup;
      end

      // A run that skips a symbol at the sequencer's issue
      "tone_order": begin
        do hold_cycle(); while (!(rach_tb.dut.msg3.tone_valid && !rach_tb.dut.msg3.tone_fast &&
                                  rach_tb.dut.msg3.tone_index == 4'd0));
        force rach_tb.dut.msg3.tone_symbol = rach_tb.dut.msg3.tone_symbol ^ 3'd1;
        hold_cycle();
        release rach_tb.dut.msg3.tone_symbol;
      end

      "complete_wait": begin
        do hold_cycle(); while (!rach_tb.dut.msg3.decoding.v_valid);
        force rach_tb.dut.msg3.decoding.complete = 1'b1;
        force rach_tb.dut.msg3.decoding.move = 1'b0;
        hold_cycle();
        release rach_tb.dut.msg3.decoding.complete;
        release rach_tb.dut.msg3.decoding.move;
      end

      // A run of another carrier open when a tone arrives
      "run_carrier": begin
        do hold_cycle(); while (!rach_tb.dut.msg3.decoding.v_valid);
        force rach_tb.dut.msg3.decoding.position = 4'd5;
        force rach_tb.dut.msg3.decoding.run_carrier = ~rach_tb.dut.msg3.decoding.v_carrier;
        hold_cycle();
        release rach_tb.dut.msg3.decoding.position;
        release rach_tb.dut.msg3.decoding.run_carrier;
      end

      "pack_credits": begin
        do hold_cycle(); while (!rach_tb.dut.msg3.decoding.v_valid);
        force rach_tb.dut.msg3.decoding.credit_count = 4'd9;
        hold_cycle();
        release rach_tb.dut.msg3.decoding.credit_count;
      end

      // A value for lane 0 while the assembly and the beat on offer are full
      "pack_overflow": begin
        do hold_cycle(); while (!rach_tb.dut.msg3.decoding.v_valid);
        force rach_tb.dut.msg3.packing.soft_valid = 1'b1;
        force rach_tb.dut.msg3.packing.lane = 2'd0;
        force rach_tb.dut.msg3.packing.assembly_full = 1'b1;
        force rach_tb.dut.msg3.packing.move = 1'b0;
        hold_cycle();
        release rach_tb.dut.msg3.packing.soft_valid;
        release rach_tb.dut.msg3.packing.lane;
        release rach_tb.dut.msg3.packing.assembly_full;
        release rach_tb.dut.msg3.packing.move;
      end

      // A tone of another carrier in the middle of a run
      "run_switch": begin
        do hold_cycle(); while (!(rach_tb.dut.msg3.sequencer.tone_valid && rach_tb.dut.msg3.sequencer.tone_index == 4'd5));
        force rach_tb.dut.msg3.sequencer.tone_carrier = rach_tb.dut.msg3.sequencer.request_carrier + 2'd1;
        hold_cycle();
        release rach_tb.dut.msg3.sequencer.tone_carrier;
      end

      "rejoin_collision": begin
        do hold_cycle(); while (!(rach_tb.dut.msg3.first_hold.dr_valid && !rach_tb.dut.msg3.first_hold.dr_first));
        force rach_tb.dut.msg3.first_hold.rejoin_pipe[4] = 1'b1;
        hold_cycle();
        release rach_tb.dut.msg3.first_hold.rejoin_pipe[4];
      end

      // A Msg3 beat of ingest that differs from the port beat behind it
      "ingest_beat": begin
        do hold_cycle(); while (!(rach_tb.dut.m3_valid && rach_tb.dut.m3_symbol == 3'd1 && rach_tb.dut.m3_tone == 4'd5));
        force rach_tb.dut.m3_tone = 4'd6;
        hold_cycle();
        release rach_tb.dut.m3_tone;
      end

      "read_refused": begin
        do hold_cycle(); while (!rach_tb.dut.msg3.payload_port.rd_valid);
        force rach_tb.dut.msg3.payload_port.rd_grant = 1'b0;
        hold_cycle();
        release rach_tb.dut.msg3.payload_port.rd_grant;
      end

      "hold_count": begin
        do hold_cycle(); while (!rach_tb.dut.msg3.payload_port.rd_valid);
        force rach_tb.dut.msg3.payload_port.hold_count = 6'd49;
        hold_cycle();
        release rach_tb.dut.msg3.payload_port.hold_count;
      end

      // The register held above every loop once a slot has been measured
      "loop_max": begin
        do hold_cycle(); while (rach_tb.dut.loop_max == 16'd0);
        force rach_tb.dut.loop_max = 16'hffff;
        repeat (8) hold_cycle();
        release rach_tb.dut.loop_max;
      end

      default: begin
      end
    endcase
  end

endmodule

bind rach_top assertion_faults faults ();
