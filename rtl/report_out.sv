// ============================================================================
// report_out.sv    Eight-entry report queue to the scheduler port
// ============================================================================

module report_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rq_valid,
  output logic        rq_ready,
  input  logic [63:0] rq_data,
  output logic        rq_room,

  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready
);

  // The port register is the queue's head, and seven more entries wait in a
  // ring behind it. rpt_ready arrives late, so it steers only the port
  // register and the counters, never the stored entries.
  localparam int DEPTH  = 8;
  localparam int STORED = DEPTH - 1;

  logic [63:0] entry [STORED];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  stored;
  logic        push;
  logic        pop;
  logic        advance;
  logic        bypass;
  logic        from_store;
  logic [3:0]  total_next;
  logic [2:0]  stored_next;

  function automatic logic [2:0] following(input logic [2:0] index);
    return index == 3'(STORED - 1) ? 3'd0 : index + 3'd1;
  endfunction

  assign push       = rq_valid && rq_ready;
  assign pop        = rpt_valid && rpt_ready;
  assign advance    = !rpt_valid || rpt_ready;
  assign from_store = advance && stored != 0;
  assign bypass     = advance && stored == 0 && push;
  assign total_next = 4'(stored) + 4'(rpt_valid) + 4'(push) - 4'(pop);

  always_comb begin
    stored_next = stored;
    if (push && !bypass) stored_next = stored_next + 3'd1;
    if (from_store)      stored_next = stored_next - 3'd1;
  end

  // ==========================================================================
  // Counters and flags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      stored    <= '0;
      rpt_valid <= 1'b0;
      rq_ready  <= 1'b0;
      rq_room   <= 1'b0;
    end else begin
      if (push && !bypass) tail <= following(tail);
      if (from_store)      head <= following(head);
      stored    <= stored_next;
      rpt_valid <= from_store || bypass || (rpt_valid && !rpt_ready);
      rq_ready  <= total_next < 4'(DEPTH);
      rq_room   <= total_next < 4'(DEPTH - 1);
    end
  end

  // ==========================================================================
  // Entries and port register
  // ==========================================================================

  // A pushed word is written at the tail even when it bypasses to the port,
  // because the tail then stays put and the copy is never read
  always_ff @(posedge clk) begin
    for (int k = 0; k < STORED; k++) begin
      if (push && tail == 3'(k)) begin
        entry[k] <= rq_data;
      end
    end
  end

  // rpt_ready is the last select in front of the port register
  logic [63:0] next_word;
  logic [63:0] held_word;

  assign next_word = stored != 0 ? entry[head] : rq_data;
  assign held_word = rpt_valid ? rpt_data : next_word;

  always_ff @(posedge clk) begin
    rpt_data <= rpt_ready ? next_word : held_word;
  end

endmodule
