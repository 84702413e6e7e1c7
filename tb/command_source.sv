// ============================================================================
// command_source.sv    Command port master
// ============================================================================

`timescale 1ns / 1ps

module command_source (
  input  logic        clk,
  output logic [31:0] cmd_data,
  output logic        cmd_valid,
  input  logic        cmd_ready
);

  logic [31:0] pending [$];
  int     issued = 0;
  int     accepted = 0;

  function automatic int enqueue(input logic [31:0] data);
    pending.push_back(data);
    issued++;
    return issued;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !cmd_valid;
  endfunction

  function automatic void flush();
    pending.delete();
    accepted = issued;
  endfunction

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
  end

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      accepted++;
      void'(pending.pop_front());
    end
    if (pending.size() != 0) begin
      cmd_valid <= 1'b1;
      cmd_data <= pending[0];
    end else begin
      cmd_valid <= 1'b0;
    end
  end

endmodule
