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

  // Shift queue, entry 0 drives the port
  localparam int DEPTH = 8;

  logic [63:0] entry [DEPTH];
  logic [3:0]  count;
  logic        push;
  logic        pop;
  logic [3:0]  count_next;

  assign push       = rq_valid && rq_ready;
  assign pop        = rpt_valid && rpt_ready;
  assign count_next = count + 4'(push) - 4'(pop);
  assign rpt_data   = entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      rpt_valid <= 1'b0;
      rq_ready  <= 1'b0;
      rq_room   <= 1'b0;
    end else begin
      count     <= count_next;
      rpt_valid <= count_next != 0;
      rq_ready  <= count_next < 4'(DEPTH);
      rq_room   <= count_next < 4'(DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop) begin
        if (push && 4'(k) == count - 4'd1) begin
          entry[k] <= rq_data;
        end else if (k < DEPTH - 1) begin
          entry[k] <= entry[k+1];
        end
      end else if (push && 4'(k) == count) begin
        entry[k] <= rq_data;
      end
    end
  end

endmodule
