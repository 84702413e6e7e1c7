// ============================================================================
// llr_pack.sv    Four tones of LLRs per 64-bit stream beat
// ============================================================================

module llr_pack (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              soft_valid,
  input  logic [1:0]        soft_carrier,
  input  logic [5:0]        soft_tag,
  input  logic              soft_last,
  input  logic signed [7:0] soft_llr0,
  input  logic signed [7:0] soft_llr1,

  output logic [63:0]       llr_tdata,
  output logic [7:0]        llr_tuser,
  output logic              llr_tlast,
  output logic              llr_tvalid,
  input  logic              llr_tready,

  output logic              credit_return
);

  // ---------------------------------------------------------------------------
  // Assembly
  // ---------------------------------------------------------------------------

  logic [1:0]  lane;
  logic        assembly_full;
  logic [15:0] assembly_pair [4];
  logic [7:0]  assembly_user;
  logic        assembly_last;
  logic        move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane          <= '0;
      assembly_full <= 1'b0;
    end else begin
      if (soft_valid) begin
        lane <= lane + 2'd1;
      end
      if (soft_valid && lane == 2'd3) begin
        assembly_full <= 1'b1;
      end else if (move) begin
        assembly_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (soft_valid) begin
      assembly_pair[lane] <= {soft_llr1, soft_llr0};
    end
    if (soft_valid && lane == 2'd0) begin
      assembly_user <= {soft_carrier, soft_tag};
    end
    if (soft_valid && lane == 2'd3) begin
      assembly_last <= soft_last;
    end
  end

  logic [72:0] assembly_beat;

  assign assembly_beat = {assembly_last, assembly_user,
                          assembly_pair[3], assembly_pair[2],
                          assembly_pair[1], assembly_pair[0]};

  // ---------------------------------------------------------------------------
  // Two-beat output queue
  // ---------------------------------------------------------------------------

  logic        waiting_valid;
  logic [72:0] waiting_beat;
  logic        head_free;
  logic        head_load;
  logic        waiting_load;

  assign head_free    = !llr_tvalid || llr_tready;
  assign move         = assembly_full && (!waiting_valid || head_free);
  assign head_load    = head_free && (waiting_valid || assembly_full);
  assign waiting_load = assembly_full && (waiting_valid == head_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_tvalid    <= 1'b0;
      waiting_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= llr_tvalid && llr_tready;
      if (head_free) begin
        llr_tvalid    <= waiting_valid || assembly_full;
        waiting_valid <= waiting_valid && assembly_full;
      end else begin
        waiting_valid <= waiting_valid || assembly_full;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_tdata <= '0;
      llr_tuser <= '0;
      llr_tlast <= 1'b0;
    end else if (head_load) begin
      {llr_tlast, llr_tuser, llr_tdata} <= waiting_valid ? waiting_beat : assembly_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (waiting_load) begin
      waiting_beat <= assembly_beat;
    end
  end

endmodule
