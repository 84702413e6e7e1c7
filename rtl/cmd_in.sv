// ============================================================================
// cmd_in.sv    Scheduler command port with one held command
// ============================================================================

module cmd_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_open,
  input  logic        report_space,

  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  output logic        cmd_pending,
  output logic [31:0] cmd_word,
  input  logic        cmd_taken
);

  logic accept;
  logic pending_next;

  assign accept       = cmd_valid && cmd_ready;
  assign pending_next = accept || (cmd_pending && !cmd_taken);

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_pending <= 1'b0;
      cmd_ready   <= 1'b0;
    end else begin
      cmd_pending <= pending_next;
      cmd_ready   <= core_open && report_space && !pending_next;
    end
  end

  // Held command
  always_ff @(posedge clk) begin
    if (accept) begin
      cmd_word <= cmd_data;
    end
  end

endmodule
