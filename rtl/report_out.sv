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

  // Reports enter at the top entry and fall one entry per cycle into a free
  // entry below, where free is judged from the valid flags of the previous
  // cycle. Only entry 0, which drives the port, looks at rpt_ready, because
  // rpt_ready arrives late in the cycle. A drain after a stall therefore
  // runs at about one report every two cycles.
  localparam int DEPTH = 8;

  logic [63:0]      entry [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] move;
  logic [3:0]       count;
  logic             push;
  logic             pop;
  logic             fill;
  logic [3:0]       count_next;
  logic [DEPTH-1:0] valid_next;

  assign push       = rq_valid && rq_ready;
  assign pop        = valid[0] && rpt_ready;
  assign fill       = (!valid[0] || rpt_ready) && valid[1];
  assign count_next = count + 4'(push) - 4'(pop);

  assign rpt_valid = valid[0];
  assign rpt_data  = entry[0];

  always_comb begin
    move[0] = 1'b0;
    for (int k = 1; k < DEPTH; k++) begin
      move[k] = valid[k] && !valid[k-1];
    end
    move[1] = fill;

    valid_next[0] = fill || (valid[0] && !rpt_ready);
    for (int k = 1; k < DEPTH - 1; k++) begin
      valid_next[k] = move[k+1] || (valid[k] && !move[k]);
    end
    valid_next[DEPTH-1] = push || (valid[DEPTH-1] && !move[DEPTH-1]);
  end

  // ==========================================================================
  // Flags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid    <= '0;
      count    <= '0;
      rq_ready <= 1'b0;
      rq_room  <= 1'b0;
    end else begin
      valid    <= valid_next;
      count    <= count_next;
      rq_ready <= !valid_next[DEPTH-1];
      rq_room  <= count_next < 4'(DEPTH - 1);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Entry 0 copies entry 1 whenever its own word is taken or invalid, even
  // when entry 1 is empty, since the copy is then marked invalid. This keeps
  // the select to rpt_ready and one flag.
  always_ff @(posedge clk) begin
    if (rpt_ready || !valid[0]) begin
      entry[0] <= entry[1];
    end
    for (int k = 1; k < DEPTH - 1; k++) begin
      if (move[k+1]) begin
        entry[k] <= entry[k+1];
      end
    end
    if (push) begin
      entry[DEPTH-1] <= rq_data;
    end
  end

endmodule
