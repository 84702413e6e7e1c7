// ============================================================================
// combiner.sv    Two-antenna maximum-ratio combining on one product
// ============================================================================

module combiner (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               dr_valid,
  input  logic [1:0]         dr_carrier,
  input  logic [5:0]         dr_tag,
  input  logic               dr_first,
  input  logic               dr_last,
  input  logic signed [15:0] dr_y0_i,
  input  logic signed [15:0] dr_y0_q,
  input  logic signed [15:0] dr_y1_i,
  input  logic signed [15:0] dr_y1_q,
  input  logic signed [11:0] dr_h0_i,
  input  logic signed [11:0] dr_h0_q,
  input  logic signed [11:0] dr_h1_i,
  input  logic signed [11:0] dr_h1_q,
  output logic               dr_space,

  input  logic               credit_return,

  output logic               z_valid,
  output logic [1:0]         z_carrier,
  output logic [5:0]         z_tag,
  output logic               z_last,
  output logic signed [29:0] z_i,
  output logic signed [29:0] z_q
);

  // ---------------------------------------------------------------------------
  // Channel estimate banks
  // ---------------------------------------------------------------------------

  // Channel estimates and tags are stored per carrier and slot, not per queued
  // tone. Two banks per carrier suffice because a slot has 72 data tones and
  // the queue holds 32.
  logic [3:0]  write_bank;
  logic [11:0] bank_h0_i [8];
  logic [11:0] bank_h0_q [8];
  logic [11:0] bank_h1_i [8];
  logic [11:0] bank_h1_q [8];
  logic [5:0]  bank_tag  [8];

  logic entry_bank;

  assign entry_bank = dr_first ? !write_bank[dr_carrier] : write_bank[dr_carrier];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
    end else if (dr_valid && dr_first) begin
      write_bank[dr_carrier] <= !write_bank[dr_carrier];
    end
  end

  always_ff @(posedge clk) begin
    if (dr_valid && dr_first) begin
      bank_h0_i[{dr_carrier, entry_bank}] <= dr_h0_i;
      bank_h0_q[{dr_carrier, entry_bank}] <= dr_h0_q;
      bank_h1_i[{dr_carrier, entry_bank}] <= dr_h1_i;
      bank_h1_q[{dr_carrier, entry_bank}] <= dr_h1_q;
      bank_tag[{dr_carrier, entry_bank}]  <= dr_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Tone queue
  // ---------------------------------------------------------------------------

  localparam int ENTRY_WIDTH = 68;

  // Tones that llr_pack can hold (one beat being assembled, two waiting)
  localparam int CREDITS = 12;

  logic [ENTRY_WIDTH-1:0] queue [32];
  logic [4:0]             write_pointer;
  logic [4:0]             read_pointer;
  logic [5:0]             queue_count;
  logic [5:0]             queue_count_next;
  logic [3:0]             credit_count;
  logic [3:0]             credit_count_next;
  logic                   pop;
  logic                   queue_filled;
  logic                   credit_open;
  logic                   head_open;

  always_ff @(posedge clk) begin
    if (dr_valid) begin
      queue[write_pointer] <= {dr_carrier, entry_bank, dr_last,
                               dr_y1_q, dr_y1_i, dr_y0_q, dr_y0_i};
    end
  end

  assign queue_count_next  = queue_count + {5'd0, dr_valid} - {5'd0, pop};
  assign credit_count_next = credit_count - {3'd0, pop} + (credit_return ? 4'd4 : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      credit_count  <= 4'(CREDITS);
      queue_filled  <= 1'b0;
      credit_open   <= 1'b1;
      head_open     <= 1'b1;
      dr_space      <= 1'b1;
    end else begin
      if (dr_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      queue_count  <= queue_count_next;
      credit_count <= credit_count_next;

      // Pop conditions are registered to keep the pop fanout off the counters
      queue_filled <= (queue_count_next != 6'd0);
      credit_open  <= (credit_count_next != 4'd0);
      head_open    <= !pop;

      // Space is granted at 15 queued tones, not 16, so that a tone presented
      // in the same cycle as a new read is covered as well.
      dr_space <= (queue_count_next <= 6'd15);
    end
  end

  // ---------------------------------------------------------------------------
  // Head tone, two cycles each
  // ---------------------------------------------------------------------------

  logic               head_valid;
  logic               head_antenna;
  logic [1:0]         head_carrier;
  logic               head_bank;
  logic               head_last;
  logic signed [15:0] head_y1_q;
  logic signed [15:0] head_y1_i;
  logic signed [15:0] head_y0_q;
  logic signed [15:0] head_y0_i;

  // LLR storage is reserved when a tone is popped, since nothing behind the
  // queue can stall.
  assign pop = queue_filled && credit_open && head_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      head_antenna <= 1'b0;
    end else if (pop) begin
      head_valid   <= 1'b1;
      head_antenna <= 1'b0;
    end else if (head_valid) begin
      head_valid   <= !head_antenna;
      head_antenna <= !head_antenna;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {head_carrier, head_bank, head_last,
       head_y1_q, head_y1_i, head_y0_q, head_y0_i} <= queue[read_pointer];
    end
  end

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------

  logic               operand_valid;
  logic               operand_antenna;
  logic [1:0]         operand_carrier;
  logic [5:0]         operand_tag;
  logic               operand_last;
  logic signed [11:0] operand_h_i;
  logic signed [11:0] operand_h_q;
  logic signed [15:0] operand_y_i;
  logic signed [15:0] operand_y_q;

  logic [2:0] head_slot;

  assign head_slot = {head_carrier, head_bank};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_antenna <= head_antenna;
    operand_carrier <= head_carrier;
    operand_tag     <= bank_tag[head_slot];
    operand_last    <= head_last;
    operand_h_i     <= head_antenna ? bank_h1_i[head_slot] : bank_h0_i[head_slot];
    operand_h_q     <= head_antenna ? bank_h1_q[head_slot] : bank_h0_q[head_slot];
    operand_y_i     <= head_antenna ? head_y1_i : head_y0_i;
    operand_y_q     <= head_antenna ? head_y1_q : head_y0_q;
  end

  // ---------------------------------------------------------------------------
  // Carry-save arithmetic
  // ---------------------------------------------------------------------------

  // Products and sums are kept as two carry-save rows until the last two
  // stages, because the kit has no full adder and a carry chain of 30 bits
  // does not fit in one cycle behind a multiplier. Every partial-product row
  // has its sign bit inverted so that no row is sign extended, and a constant
  // row restores the value modulo 2^30.
  localparam logic [29:0] CORRECTION_16X13 = 30'h2800_9000;
  localparam logic [29:0] CORRECTION_17X12 = 30'h2801_0800;

  function automatic logic [1:0][29:0] compress(input logic [29:0] x,
                                                input logic [29:0] y,
                                                input logic [29:0] z);
    logic [1:0][29:0] result;
    result[0] = x ^ y ^ z;
    result[1] = ((x & y) | (x & z) | (y & z)) << 1;
    return result;
  endfunction

  function automatic logic [13:0][29:0] rows_16x13(input logic [15:0] a,
                                                   input logic [12:0] b);
    logic [13:0][29:0] rows;
    logic [15:0]       part;
    logic [16:0]       negated;
    rows = '0;
    for (int j = 0; j < 12; j++) begin
      part     = b[j] ? a : 16'd0;
      part[15] = !part[15];
      rows[j]  = 30'(part) << j;
    end
    negated     = ~(b[12] ? {a[15], a} : 17'd0);
    negated[16] = !negated[16];
    rows[12]    = 30'(negated) << 12;
    rows[13]    = CORRECTION_16X13;
    return rows;
  endfunction

  function automatic logic [13:0][29:0] rows_17x12(input logic [16:0] a,
                                                   input logic [11:0] b);
    logic [13:0][29:0] rows;
    logic [16:0]       part;
    logic [17:0]       negated;
    rows = '0;
    for (int j = 0; j < 11; j++) begin
      part     = b[j] ? a : 17'd0;
      part[16] = !part[16];
      rows[j]  = 30'(part) << j;
    end
    negated     = ~(b[11] ? {a[16], a} : 18'd0);
    negated[17] = !negated[17];
    rows[11]    = 30'(negated) << 11;
    rows[12]    = CORRECTION_17X12;
    return rows;
  endfunction

  // Rows are taken three at a time from a queue and their two results are
  // appended, which gives a six-level tree for fourteen rows.
  function automatic logic [1:0][29:0] reduce_rows(input logic [13:0][29:0] rows);
    logic [37:0][29:0] pending;
    pending       = '0;
    pending[13:0] = rows;
    for (int i = 0; i < 12; i++) begin
      {pending[15 + 2 * i], pending[14 + 2 * i]} = compress(pending[3 * i], pending[3 * i + 1], pending[3 * i + 2]);
    end
    return pending[37:36];
  endfunction

  function automatic logic [1:0][29:0] reduce_four(input logic [1:0][29:0] first,
                                                   input logic [1:0][29:0] second);
    logic [1:0][29:0] partial;
    partial = compress(first[0], first[1], second[0]);
    return compress(partial[0], partial[1], second[1]);
  endfunction

  // ---------------------------------------------------------------------------
  // Pre-adders
  // ---------------------------------------------------------------------------

  // conj(h) * y with three multipliers:
  //   k1 = y_i (h_i - h_q), k2 = h_i (y_q - y_i), k3 = h_q (y_i + y_q)
  //   real = k1 + k3, imaginary = k1 + k2
  logic               sum_valid;
  logic               sum_antenna;
  logic [1:0]         sum_carrier;
  logic [5:0]         sum_tag;
  logic               sum_last;
  logic signed [15:0] sum_y_i;
  logic signed [11:0] sum_h_i;
  logic signed [11:0] sum_h_q;
  logic signed [12:0] sum_h_difference;
  logic signed [16:0] sum_y_difference;
  logic signed [16:0] sum_y_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_antenna      <= operand_antenna;
    sum_carrier      <= operand_carrier;
    sum_tag          <= operand_tag;
    sum_last         <= operand_last;
    sum_y_i          <= operand_y_i;
    sum_h_i          <= operand_h_i;
    sum_h_q          <= operand_h_q;
    sum_h_difference <= 13'(operand_h_i) - 13'(operand_h_q);
    sum_y_difference <= 17'(operand_y_q) - 17'(operand_y_i);
    sum_y_total      <= 17'(operand_y_i) + 17'(operand_y_q);
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  logic             product_valid;
  logic             product_antenna;
  logic [1:0]       product_carrier;
  logic [5:0]       product_tag;
  logic             product_last;
  logic [1:0][29:0] product_k1;
  logic [1:0][29:0] product_k2;
  logic [1:0][29:0] product_k3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_antenna <= sum_antenna;
    product_carrier <= sum_carrier;
    product_tag     <= sum_tag;
    product_last    <= sum_last;
    product_k1      <= reduce_rows(rows_16x13(sum_y_i, sum_h_difference));
    product_k2      <= reduce_rows(rows_17x12(sum_y_difference, sum_h_i));
    product_k3      <= reduce_rows(rows_17x12(sum_y_total, sum_h_q));
  end

  // ---------------------------------------------------------------------------
  // Antenna sum
  // ---------------------------------------------------------------------------

  logic [1:0][29:0] antenna_i;
  logic [1:0][29:0] antenna_q;
  logic [1:0][29:0] first_i;
  logic [1:0][29:0] first_q;

  assign antenna_i = reduce_four(product_k1, product_k3);
  assign antenna_q = reduce_four(product_k1, product_k2);

  always_ff @(posedge clk) begin
    if (product_valid && !product_antenna) begin
      first_i <= antenna_i;
      first_q <= antenna_q;
    end
  end

  logic             term_valid;
  logic [1:0]       term_carrier;
  logic [5:0]       term_tag;
  logic             term_last;
  logic [1:0][29:0] term_i;
  logic [1:0][29:0] term_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid && product_antenna;
    end
  end

  always_ff @(posedge clk) begin
    term_carrier <= product_carrier;
    term_tag     <= product_tag;
    term_last    <= product_last;
    term_i       <= reduce_four(antenna_i, first_i);
    term_q       <= reduce_four(antenna_q, first_q);
  end

  // ---------------------------------------------------------------------------
  // Carry propagation, low half then high half
  // ---------------------------------------------------------------------------

  logic        low_valid;
  logic [1:0]  low_carrier;
  logic [5:0]  low_tag;
  logic        low_last;
  logic [15:0] low_i;
  logic [15:0] low_q;
  logic [14:0] high_i_sum;
  logic [14:0] high_i_carry;
  logic [14:0] high_q_sum;
  logic [14:0] high_q_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_carrier  <= term_carrier;
    low_tag      <= term_tag;
    low_last     <= term_last;
    low_i        <= {1'b0, term_i[0][14:0]} + {1'b0, term_i[1][14:0]};
    low_q        <= {1'b0, term_q[0][14:0]} + {1'b0, term_q[1][14:0]};
    high_i_sum   <= term_i[0][29:15];
    high_i_carry <= term_i[1][29:15];
    high_q_sum   <= term_q[0][29:15];
    high_q_carry <= term_q[1][29:15];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    z_carrier <= low_carrier;
    z_tag     <= low_tag;
    z_last    <= low_last;
    z_i       <= {high_i_sum + high_i_carry + 15'(low_i[15]), low_i[14:0]};
    z_q       <= {high_q_sum + high_q_carry + 15'(low_q[15]), low_q[14:0]};
  end

endmodule
