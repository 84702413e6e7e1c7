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
  // Command
  // ==========================================================================

  // Updates of one bank are at least eight cycles apart, so an entry's write
  // always reaches the bank before its next read and no update is forwarded
  logic        command_valid;
  logic [8:0]  command_addr;
  logic        command_first;
  logic        command_last;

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
  end

  // ==========================================================================
  // Prepare
  // ==========================================================================

  // The threshold less the increment, and the sum with the read score
  logic [WIDTH:0] headroom;
  logic [WIDTH:0] source_total;

  always_comb begin
    headroom     = prefix_add(vector_t'(threshold), ~vector_t'(update_increment), 1'b1);
    source_total = prefix_add(vector_t'(old_score), vector_t'(update_increment), 1'b0);
  end

  logic        prepared_valid;
  logic [8:0]  prepared_addr;
  logic        prepared_first;
  logic        prepared_last;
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
    prepared_addr    <= command_addr;
    prepared_first   <= command_first;
    prepared_last    <= command_last;
    prepared_limit   <= headroom[31:0];
    prepared_reaches <= headroom[WIDTH-1] || headroom[31:0] == '0;
    prepared_source  <= old_score;
    if (command_first) begin
      prepared_score <= 32'(update_increment[28:0]);
    end else begin
      prepared_score <= source_total[31:0] | {32{source_total[32]}};
    end
  end

  // ==========================================================================
  // Threshold compare and entry update
  // ==========================================================================

  logic [WIDTH:0] margin;
  logic           detected;

  always_comb begin
    margin   = prefix_add(vector_t'(prepared_source), ~vector_t'(prepared_limit), 1'b1);
    detected = prepared_last && (prepared_reaches || (!prepared_first && !margin[WIDTH-1]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= prepared_valid && detected;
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
      bank_wdata <= {31'b0, detected, prepared_score};
    end else begin
      bank_wdata <= lane_req_wdata;
    end
  end

endmodule
