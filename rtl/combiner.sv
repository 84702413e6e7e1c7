// ============================================================================
// combiner.sv    Two-antenna maximum-ratio combining on one product
// ============================================================================

module combiner (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               issue_valid,

  input  logic               dr_valid,
  input  logic [1:0]         dr_carrier,
  input  logic [1:0]         dr_slot,
  input  logic               dr_last,
  input  logic signed [15:0] dr_y0_i,
  input  logic signed [15:0] dr_y0_q,
  input  logic signed [15:0] dr_y1_i,
  input  logic signed [15:0] dr_y1_q,
  output logic               dr_space,

  input  logic [575:0]       slot_h,
  input  logic [23:0]        ctx_tag,

  input  logic               credit_return,

  output logic               z_valid,
  output logic [1:0]         z_carrier,
  output logic [5:0]         z_tag,
  output logic [4:0]         z_exponent,
  output logic               z_last,
  output logic signed [29:0] z_i,
  output logic signed [29:0] z_q
);

  localparam int W = 30;

  // ---------------------------------------------------------------------------
  // Tone queue
  // ---------------------------------------------------------------------------

  // Space is counted from the sequencer's issue, four tones at the tone that
  // opens each group, so tones on their way are never missed. Every group
  // waits for the flag, which lags the issue by two cycles, and at least two
  // tones go between group openings, so the count stays within SPACE + 4.
  // The flag leaves out a tone that starts now, because its second read
  // follows in the next cycle, before the group that the flag opens is
  // counted. The group then reaches the queue as the last counted tone
  // leaves, which keeps the rate at one tone per two cycles.
  localparam int SPACE       = 4;
  localparam int DEPTH       = SPACE + 4;
  localparam int POINTER     = $clog2(DEPTH);
  localparam int ENTRY_WIDTH = 65;

  // Tones that deprecode and llr_pack can hold without a loss: a complete
  // symbol waiting to move, the rest of the symbol being read out and two
  // beats in the packer
  localparam int CREDITS = 24;

  logic [ENTRY_WIDTH-1:0] queue [DEPTH];
  logic [3:0]             queue_slot [DEPTH];
  logic [POINTER-1:0]     write_pointer;
  logic [POINTER-1:0]     read_pointer;
  logic [DEPTH-1:0]       read_select;
  logic [4:0]             queue_count;
  logic [4:0]             queue_count_next;
  logic                   group_issued;
  logic [4:0]             issued_count;
  logic [4:0]             issued_count_next;
  logic [4:0]             credit_count;
  logic [4:0]             credit_count_next;
  logic                   queue_filled;
  logic                   credit_open;
  logic                   start;
  logic                   second;

  always_ff @(posedge clk) begin
    if (dr_valid) begin
      queue[write_pointer]      <= {dr_last, dr_y1_q, dr_y1_i, dr_y0_q, dr_y0_i};
      queue_slot[write_pointer] <= {dr_carrier, dr_slot};
    end
  end

  // The head tone is read twice, once per antenna, and leaves the queue with
  // the second read. Storage behind the combiner is reserved with the first
  // read, since nothing behind the queue can stall.
  assign start = queue_filled && credit_open && !second;

  function automatic logic [POINTER-1:0] following(input logic [POINTER-1:0] pointer);
    return (pointer == POINTER'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign queue_count_next  = queue_count + {4'd0, dr_valid} - {4'd0, second};
  assign issued_count_next = issued_count + (group_issued ? 5'd4 : 5'd0) - {4'd0, second};
  assign credit_count_next = credit_count - {4'd0, start} + (credit_return ? 5'd4 : 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_select   <= DEPTH'(1);
      queue_count   <= '0;
      group_issued  <= 1'b0;
      issued_count  <= '0;
      credit_count  <= 5'(CREDITS);
      queue_filled  <= 1'b0;
      credit_open   <= 1'b1;
      second        <= 1'b0;
      dr_space      <= 1'b1;
    end else begin
      if (dr_valid) begin
        write_pointer <= following(write_pointer);
      end
      if (second) begin
        read_pointer <= following(read_pointer);
        read_select  <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      queue_count  <= queue_count_next;
      group_issued <= issue_valid;
      issued_count <= issued_count_next;
      credit_count <= credit_count_next;
      queue_filled <= (queue_count_next != 5'd0);
      credit_open  <= (credit_count_next != 5'd0);
      second       <= start;
      dr_space     <= (issued_count_next - {4'd0, start} <= 5'(SPACE));
    end
  end

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------

  logic [1:0]         head_carrier;
  logic               head_last;
  logic signed [15:0] head_y1_q;
  logic signed [15:0] head_y1_i;
  logic signed [15:0] head_y0_q;
  logic signed [15:0] head_y0_i;
  logic [3:0]         head_slot;

  // The head entry is selected by a one-hot copy of the read pointer, so the
  // wide read needs no decoder behind the pointer register.
  logic [ENTRY_WIDTH-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (queue[i] & {ENTRY_WIDTH{read_select[i]}});
    end
  end

  assign {head_last, head_y1_q, head_y1_i, head_y0_q, head_y0_i} = head_entry;
  assign head_carrier = head_slot[3:2];

  // The carrier and slot index of the head tone are looked up one cycle
  // ahead, and kept one-hot as well, so that the channel estimate select
  // waits neither for the queue read nor for a decoder. A tone written into
  // an empty queue is taken from the input.
  logic [POINTER-1:0] next_read_pointer;

  assign next_read_pointer = second ? following(read_pointer) : read_pointer;

  logic [3:0]  next_head_slot;
  logic [11:0] head_slot_select;

  assign next_head_slot = (dr_valid && (write_pointer == next_read_pointer)) ? {dr_carrier, dr_slot}
                                                                             : queue_slot[next_read_pointer];

  // Carrier c and slot index k select estimate 3 c + k
  always_ff @(posedge clk) begin
    head_slot <= next_head_slot;
    for (int k = 0; k < 12; k++) begin
      head_slot_select[k] <= next_head_slot == {2'(k / 3), 2'(k % 3)};
    end
  end

  logic               operand_valid;
  logic               operand_antenna;
  logic [1:0]         operand_carrier;
  logic [5:0]         operand_tag;
  logic               operand_last;
  logic signed [11:0] operand_h_i;
  logic signed [11:0] operand_h_q;
  logic signed [15:0] operand_y_i;
  logic signed [15:0] operand_y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= start || second;
    end
  end

  // The channel estimate and tag are read at the chan_est and context
  // registers, which hold a slot's estimate until the pilot three slots later
  // and the tag until the Msg3 end report, long after its last tone leaves.
  logic [47:0] head_estimate;

  always_comb begin
    head_estimate = '0;
    for (int i = 0; i < 12; i++) begin
      head_estimate = head_estimate | (slot_h[48*i +: 48] & {48{head_slot_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    operand_antenna <= second;
    operand_carrier <= head_carrier;
    operand_tag     <= ctx_tag[head_carrier * 6 +: 6];
    operand_last    <= head_last;
    operand_h_i     <= second ? head_estimate[35:24] : head_estimate[11:0];
    operand_h_q     <= second ? head_estimate[47:36] : head_estimate[23:12];
    operand_y_i     <= second ? head_y1_i : head_y0_i;
    operand_y_q     <= second ? head_y1_q : head_y0_q;
  end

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
  // Carry-save multiplier functions
  // ---------------------------------------------------------------------------

  // Radix-4 Booth digit as {negative, one, two}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: return 3'b010;
      3'b011:         return 3'b001;
      3'b100:         return 3'b101;
      3'b101, 3'b110: return 3'b110;
      default:        return 3'b000;
    endcase
  endfunction

  // Rows of multiplicand * factor for a signed multiplicand of `width` bits
  // (sign-extended to 18) and a signed factor of 2 * `digits` bits (sign-
  // extended to 14). Every row has its sign bit inverted, so nothing is sign
  // extended. The negation carry of digit k sits at bit 2k of row k + 1,
  // below that row's first bit, and the last one and the offset of the
  // inverted sign bits make up row `digits`.
  function automatic logic [7:0][W-1:0] booth_rows(input logic [17:0] multiplicand, input int width,
                                                   input logic [13:0] factor, input int digits);
    logic [7:0][W-1:0] rows;
    logic [W-1:0]      constant;
    logic [18:0]       part;
    logic [2:0]        digit;
    rows     = '0;
    constant = '0;
    for (int k = 0; k < digits; k++) begin
      digit = booth_digit({factor[2*k+1], factor[2*k], (k == 0) ? 1'b0 : factor[2*k-1]});
      part  = digit[1] ? {multiplicand[17], multiplicand} : digit[0] ? {multiplicand, 1'b0} : 19'd0;
      if (digit[2]) begin
        part = ~part;
      end
      part[width] = ~part[width];
      rows[k]  = rows[k] | ((W'(part) & ((W'(1) << (width + 1)) - W'(1))) << (2 * k));
      constant = constant - (W'(1) << (width + 2 * k));
      if (k + 1 < digits) begin
        rows[k+1] = W'(digit[2]) << (2 * k);
      end else begin
        constant = constant + (W'(digit[2]) << (2 * k));
      end
    end
    rows[digits] = constant;
    return rows;
  endfunction

  // Rows are taken three at a time from a queue and their two results are
  // appended, so rows placed late in the list enter the tree late.
  function automatic logic [1:0][W-1:0] reduce(input logic [15:0][W-1:0] rows, input int count);
    logic [43:0][W-1:0] pending;
    logic [W-1:0]       x;
    logic [W-1:0]       y;
    logic [W-1:0]       z;
    pending        = '0;
    pending[15:0]  = rows;
    for (int i = 0; i < count - 2; i++) begin
      x = pending[3 * i];
      y = pending[3 * i + 1];
      z = pending[3 * i + 2];
      pending[count + 2 * i]     = x ^ y ^ z;
      pending[count + 2 * i + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    return {pending[3 * count - 5], pending[3 * count - 6]};
  endfunction

  // ---------------------------------------------------------------------------
  // Products and antenna sum
  // ---------------------------------------------------------------------------

  // The first antenna's sum is held in carry-save form and enters the tree of
  // the second antenna, so the whole combined value is ready one cycle later.
  logic [7:0][W-1:0] rows_k1;
  logic [7:0][W-1:0] rows_k2;
  logic [7:0][W-1:0] rows_k3;
  logic [1:0][W-1:0] k1;
  logic [1:0][W-1:0] held_i;
  logic [1:0][W-1:0] held_q;
  logic [1:0][W-1:0] total_i;
  logic [1:0][W-1:0] total_q;
  logic [15:0][W-1:0] tree_k1;
  logic [15:0][W-1:0] tree_i;
  logic [15:0][W-1:0] tree_q;

  assign rows_k1 = booth_rows(18'(sum_y_i), 16, 14'(sum_h_difference), 7);
  assign rows_k2 = booth_rows(18'(sum_y_difference), 17, 14'(sum_h_i), 6);
  assign rows_k3 = booth_rows(18'(sum_y_total), 17, 14'(sum_h_q), 6);
  assign tree_k1 = (16 * W)'(rows_k1);
  assign k1      = reduce(tree_k1, 8);

  always_comb begin
    tree_i = '0;
    tree_q = '0;
    for (int r = 0; r < 7; r++) begin
      tree_i[r] = rows_k3[r];
      tree_q[r] = rows_k2[r];
    end
    tree_i[7] = sum_antenna ? held_i[0] : '0;
    tree_i[8] = sum_antenna ? held_i[1] : '0;
    tree_q[7] = sum_antenna ? held_q[0] : '0;
    tree_q[8] = sum_antenna ? held_q[1] : '0;
    tree_i[9]  = k1[0];
    tree_i[10] = k1[1];
    tree_q[9]  = k1[0];
    tree_q[10] = k1[1];
  end

  assign total_i = reduce(tree_i, 11);
  assign total_q = reduce(tree_q, 11);

  logic        held_complete;
  logic [1:0]  held_carrier;
  logic [5:0]  held_tag;
  logic        held_last;
  logic [10:0] held_span;

  // Estimate components with the sign folded in, so that the bit length of
  // their OR is the L of the slot exponent
  function automatic logic [10:0] folded(input logic signed [11:0] value);
    return value[10:0] ^ {11{value[11]}};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_complete <= 1'b0;
    end else begin
      held_complete <= sum_valid && sum_antenna;
    end
  end

  // The second antenna always follows the first in the next cycle, so the
  // held sum needs no enable.
  always_ff @(posedge clk) begin
    held_i       <= total_i;
    held_q       <= total_q;
    held_carrier <= sum_carrier;
    held_tag     <= sum_tag;
    held_last    <= sum_last;
    held_span    <= (sum_antenna ? held_span : 11'd0) | folded(sum_h_i) | folded(sum_h_q);
  end

  // Slot exponent e = 2 L - 1, or 0 for L = 0
  function automatic logic [4:0] exponent_of(input logic [10:0] span);
    logic [4:0] exponent;
    exponent = '0;
    for (int b = 0; b < 11; b++) begin
      if (span[b]) begin
        exponent = 5'(2 * b + 1);
      end
    end
    return exponent;
  endfunction

  // ---------------------------------------------------------------------------
  // Carry propagation
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= held_complete;
    end
  end

  always_ff @(posedge clk) begin
    z_carrier  <= held_carrier;
    z_tag      <= held_tag;
    z_exponent <= exponent_of(held_span);
    z_last     <= held_last;
    z_i        <= held_i[0] + held_i[1];
    z_q        <= held_q[0] + held_q[1];
  end

endmodule
