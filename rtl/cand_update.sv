// ============================================================================
// cand_update.sv    Bank port and single-cycle candidate entry update
// ============================================================================

module cand_update #(
  parameter logic BANK = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] threshold,

  input  logic        lane_req_valid,
  input  logic        lane_req_bank,
  input  logic        lane_req_we,
  input  logic [8:0]  lane_req_addr,
  input  logic [63:0] lane_req_wdata,

  input  logic        update_valid,
  input  logic        update_bank,
  input  logic [8:0]  update_addr,
  input  logic [31:0] update_increment,
  input  logic        update_first,
  input  logic        update_last,

  input  logic        est_rd_valid,
  input  logic [8:0]  est_rd_addr,

  output logic        bank_en,
  output logic        bank_we,
  output logic [8:0]  bank_addr,
  output logic [63:0] bank_wdata,
  input  logic [63:0] bank_rdata,

  output logic [63:0] bank_data,
  output logic        hit
);

  // ==========================================================================
  // Parallel-prefix adder
  // ==========================================================================

  localparam int WIDTH = 34;

  typedef logic [WIDTH-1:0] vector_t;

  function automatic logic [WIDTH:0] prefix_add(input vector_t x, input vector_t y,
                                                 input logic carry_in);
    vector_t generate_bits;
    vector_t propagate_bits;
    vector_t group_generate;
    vector_t group_propagate;
    vector_t next_generate;
    vector_t next_propagate;
    generate_bits   = x & y;
    propagate_bits  = x ^ y;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; (1 << level) < WIDTH; level++) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int i = (1 << level); i < WIDTH; i++) begin
        next_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
        next_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
    return {group_generate[WIDTH-1], propagate_bits ^ {group_generate[WIDTH-2:0], carry_in}};
  endfunction

  // ==========================================================================
  // Read capture
  // ==========================================================================

  always_ff @(posedge clk) begin
    bank_data <= bank_rdata;
  end

  // An entry read returns to bank_data five cycles after its request. The
  // update command follows the request by five cycles and its increment by six.
  logic [31:0] old_score;

  always_ff @(posedge clk) begin
    old_score <= bank_data[31:0];
  end

  // ==========================================================================
  // Recent updates
  // ==========================================================================

  // An update sees the entry as it was when its read left the port. The six
  // updates made since then are kept for forwarding.
  localparam int DEPTH = 6;

  logic        recent_valid [DEPTH];
  logic [8:0]  recent_addr  [DEPTH];
  logic [31:0] recent_score [DEPTH];

  // ==========================================================================
  // Command and address match
  // ==========================================================================

  logic             command_valid;
  logic [8:0]       command_addr;
  logic             command_first;
  logic             command_last;
  logic [DEPTH-1:0] command_match;
  logic             command_stale;

  logic             prepared_valid;
  logic [8:0]       prepared_addr;
  logic             prepared_first;
  logic             prepared_last;

  // Bit k is set when the update made k + 1 cycles before this one wrote the
  // same entry. The two newest are still in the command and prepare stages.
  logic [DEPTH-1:0] next_match;
  logic [DEPTH-1:0] newest_match;

  always_comb begin
    next_match[0] = command_valid && command_addr == update_addr;
    next_match[1] = prepared_valid && prepared_addr == update_addr;
    for (int k = 2; k < DEPTH; k++) begin
      next_match[k] = recent_valid[k-2] && recent_addr[k-2] == update_addr;
    end
    newest_match = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (next_match[k]) newest_match = DEPTH'(1) << k;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= update_valid && update_bank == BANK;
    end
  end

  always_ff @(posedge clk) begin
    command_addr  <= update_addr;
    command_first <= update_first;
    command_last  <= update_last;
    command_match <= newest_match;
    command_stale <= next_match[DEPTH-1:1] == '0;
  end

  // ==========================================================================
  // Prepare
  // ==========================================================================

  // Everything but a back-to-back update of one entry is settled here: the
  // threshold less the increment, and the sum with the forwarded or read score.
  logic [WIDTH:0] headroom;
  logic [31:0]    source_score;
  logic [WIDTH:0] source_total;

  always_comb begin
    headroom = prefix_add(vector_t'(threshold), ~vector_t'(update_increment), 1'b1);
    source_score = command_stale ? old_score : '0;
    for (int k = 1; k < DEPTH; k++) begin
      source_score = source_score | (command_match[k] ? recent_score[k-1] : '0);
    end
    source_total = prefix_add(vector_t'(source_score), vector_t'(update_increment), 1'b0);
  end

  logic        prepared_chain;
  logic [28:0] prepared_increment;
  logic [31:0] prepared_limit;
  logic        prepared_reaches;
  logic [31:0] prepared_source;
  logic [31:0] prepared_score;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared_valid <= 1'b0;
    end else begin
      prepared_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    prepared_addr      <= command_addr;
    prepared_first     <= command_first;
    prepared_last      <= command_last;
    prepared_chain     <= command_match[0] && !command_first;
    prepared_increment <= update_increment[28:0];
    prepared_limit     <= headroom[31:0];
    prepared_reaches   <= headroom[WIDTH-1] || headroom[31:0] == '0;
    prepared_source    <= source_score;
    if (command_first) begin
      prepared_score <= 32'(update_increment[28:0]);
    end else begin
      prepared_score <= source_total[31:0] | {32{source_total[32]}};
    end
  end

  // ==========================================================================
  // Score add, threshold compare and entry update
  // ==========================================================================

  logic [WIDTH:0] chain_total;
  logic [31:0]    base_score;
  logic [WIDTH:0] margin;
  logic [31:0]    new_score;
  logic           detected;

  // Only a back-to-back update of one entry adds here, the rest was prepared
  always_comb begin
    chain_total = prefix_add(vector_t'(recent_score[0]), vector_t'(prepared_increment), 1'b0);
    base_score  = prepared_chain ? recent_score[0] : prepared_source;
    margin      = prefix_add(vector_t'(base_score), ~vector_t'(prepared_limit), 1'b1);
    detected    = prepared_last && (prepared_reaches || (!prepared_first && !margin[WIDTH-1]));
    if (prepared_chain) begin
      new_score = chain_total[31:0] | {32{chain_total[32]}};
    end else begin
      new_score = prepared_score;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        recent_valid[k] <= 1'b0;
      end
      hit <= 1'b0;
    end else begin
      recent_valid[0] <= prepared_valid;
      for (int k = 1; k < DEPTH; k++) begin
        recent_valid[k] <= recent_valid[k-1];
      end
      hit <= prepared_valid && detected;
    end
  end

  always_ff @(posedge clk) begin
    recent_addr[0]  <= prepared_addr;
    recent_score[0] <= new_score;
    for (int k = 1; k < DEPTH; k++) begin
      recent_addr[k]  <= recent_addr[k-1];
      recent_score[k] <= recent_score[k-1];
    end
  end

  // ==========================================================================
  // Bank port
  // ==========================================================================

  // The schedule never puts two requests in one cycle, the estimator reads
  // only between passes
  logic lane_here;

  assign lane_here = lane_req_valid && lane_req_bank == BANK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_en <= lane_here || prepared_valid || est_rd_valid;
      bank_we <= lane_here ? lane_req_we : prepared_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_here) begin
      bank_addr <= lane_req_addr;
    end else if (prepared_valid) begin
      bank_addr <= prepared_addr;
    end else begin
      bank_addr <= est_rd_addr;
    end
    if (prepared_valid) begin
      bank_wdata <= {31'b0, detected, new_score};
    end else begin
      bank_wdata <= lane_req_wdata;
    end
  end

endmodule
