// ============================================================================
// deprecode.sv    Transform decoding of NPUSCH data symbols
// ============================================================================

module deprecode (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         cfg_demap_shift,

  input  logic               z_valid,
  input  logic [1:0]         z_carrier,
  input  logic [5:0]         z_tag,
  input  logic [4:0]         z_exponent,
  input  logic               z_last,
  input  logic signed [29:0] z_i,
  input  logic signed [29:0] z_q,

  input  logic               credit_return,

  output logic               x_valid,
  output logic [1:0]         x_carrier,
  output logic [5:0]         x_tag,
  output logic               x_last,
  output logic [4:0]         x_shift,
  output logic signed [15:0] x_i,
  output logic signed [15:0] x_q
);

  localparam int CREDITS = 8;

  // ---------------------------------------------------------------------------
  // Tone scaling
  // ---------------------------------------------------------------------------

  // Bits at and above position e + 11 that differ from the sign mean the
  // shifted value does not fit in 12 bits.
  logic [28:11] high_mask;

  always_comb begin
    for (int i = 11; i <= 28; i++) begin
      high_mask[i] = (i >= 32'(z_exponent) + 11);
    end
  end

  function automatic logic signed [11:0] scaled(input logic signed [29:0] value,
                                                input logic [4:0]         shift,
                                                input logic [28:11]       mask);
    logic [28:11]       differs;
    logic signed [32:0] wide;
    logic [11:0]        field;
    logic               half;
    logic signed [12:0] rounded;
    differs = value[28:11] ^ {18{value[29]}};
    wide    = 33'(value);
    field   = wide[shift +: 12];
    half    = (shift != 5'd0) && value[(shift == 5'd0) ? 5'd0 : shift - 5'd1];
    rounded = {field[11], field} + 13'(half);
    if ((differs & mask) != '0) begin
      return value[29] ? -12'sd2047 : 12'sd2047;
    end else if (rounded > 13'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -13'sd2047) begin
      return -12'sd2047;
    end else begin
      return 12'(rounded);
    end
  endfunction

  logic               v_valid;
  logic [1:0]         v_carrier;
  logic [5:0]         v_tag;
  logic               v_last;
  logic [4:0]         v_exponent;
  logic signed [11:0] v_i;
  logic signed [11:0] v_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
    end else begin
      v_valid <= z_valid;
    end
  end

  // Tones come at most every other cycle, so a scaled tone stays for both
  // cycles of its accumulation.
  always_ff @(posedge clk) begin
    if (z_valid) begin
      v_carrier <= z_carrier;
      v_tag     <= z_tag;
      v_last     <= z_last;
      v_exponent <= z_exponent;
      v_i        <= scaled(z_i, z_exponent, high_mask);
      v_q        <= scaled(z_q, z_exponent, high_mask);
    end
  end

  // ---------------------------------------------------------------------------
  // Four-point stage
  // ---------------------------------------------------------------------------

  // Tone k goes into row k mod 3 as term n = (-k) mod 4, and column c takes
  // it times j^(c n). Columns 0 and 2 are added in the tone's first cycle and
  // columns 1 and 3 in its second. The first tone of a row loads its sums.
  function automatic logic [2:0] row_of(input logic [3:0] k);
    case (k)
      4'd0, 4'd3, 4'd6, 4'd9:  return 3'b001;
      4'd1, 4'd4, 4'd7, 4'd10: return 3'b010;
      default:                 return 3'b100;
    endcase
  endfunction

  logic signed [13:0] sum_i [3][4];
  logic signed [13:0] sum_q [3][4];

  logic [3:0]         position;
  logic [3:0]         position_next;
  logic               second;
  logic               tone_final;

  assign position_next = (position == 4'd11) ? 4'd0 : position + 4'd1;

  // Row, term and load of the next tone, kept ready from the position count
  logic [2:0]         coming_row;
  logic [1:0]         coming_term;
  logic               coming_term_high;
  logic               coming_load;

  // The term (-k) mod 4 has the position's low bit
  assign coming_term = {coming_term_high, position[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coming_row       <= 3'b001;
      coming_term_high <= 1'b0;
      coming_load      <= 1'b1;
    end else if (v_valid) begin
      coming_row       <= row_of(position_next);
      coming_term_high <= position_next[1] ^ position_next[0];
      coming_load      <= position_next < 4'd3;
    end
  end

  // Every select of an accumulation cycle, row and column one-hot, is a
  // register loaded the cycle before, since the tone's valid comes a cycle
  // ahead of its value. Columns c and c + 2 share one select, and the reads
  // have selects of their own, which are zero for the first tone of a row.
  // A quarter q turns the tone by j^q, which swaps I and Q for odd q and
  // negates I for q = 1 or 2 and Q for q = 2 or 3. Both halves swap alike.
  logic [2:0]         active_row;
  logic [1:0]         active_term;
  logic               active_load;
  logic [2:0][1:0]    sum_select;
  logic [2:0][1:0]    sum_read;
  logic               low_negate_i;
  logic               low_negate_q;
  logic               swap;
  logic               high_negate_i;
  logic               high_negate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_select <= '0;
      sum_read   <= '0;
    end else if (z_valid) begin
      for (int r = 0; r < 3; r++) begin
        sum_select[r] <= {1'b0, coming_row[r]};
        sum_read[r]   <= {1'b0, coming_row[r] && !coming_load};
      end
    end else if (v_valid) begin
      for (int r = 0; r < 3; r++) begin
        sum_select[r] <= {active_row[r], 1'b0};
        sum_read[r]   <= {active_row[r] && !active_load, 1'b0};
      end
    end else begin
      sum_select <= '0;
      sum_read   <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (z_valid) begin
      active_row    <= coming_row;
      active_term   <= coming_term;
      active_load   <= coming_load;
      low_negate_i  <= 1'b0;
      low_negate_q  <= 1'b0;
      swap          <= 1'b0;
      high_negate_i <= coming_term[0];
      high_negate_q <= coming_term[0];
    end else if (v_valid) begin
      low_negate_i  <= active_term[0] ^ active_term[1];
      low_negate_q  <= active_term[1];
      swap          <= active_term[0];
      high_negate_i <= active_term[1];
      high_negate_q <= active_term[1] ^ active_term[0];
    end
  end

  // Turned tone components, negated by inversion and a carry into the sum
  logic signed [13:0] low_operand_i;
  logic signed [13:0] low_operand_q;
  logic signed [13:0] high_operand_i;
  logic signed [13:0] high_operand_q;

  assign low_operand_i  = 14'(swap ? v_q : v_i) ^ {14{low_negate_i}};
  assign low_operand_q  = 14'(swap ? v_i : v_q) ^ {14{low_negate_q}};
  assign high_operand_i = 14'(swap ? v_q : v_i) ^ {14{high_negate_i}};
  assign high_operand_q = 14'(swap ? v_i : v_q) ^ {14{high_negate_q}};

  // Sums of the selected row, or zero for the row's first tone
  logic signed [13:0] low_base_i;
  logic signed [13:0] low_base_q;
  logic signed [13:0] high_base_i;
  logic signed [13:0] high_base_q;

  always_comb begin
    low_base_i  = '0;
    low_base_q  = '0;
    high_base_i = '0;
    high_base_q = '0;
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 2; c++) begin
        if (sum_read[r][c]) begin
          low_base_i = low_base_i | sum_i[r][c];
          low_base_q = low_base_q | sum_q[r][c];
        end
        if (sum_read[r][c]) begin
          high_base_i = high_base_i | sum_i[r][c + 2];
          high_base_q = high_base_q | sum_q[r][c + 2];
        end
      end
    end
  end

  logic signed [13:0] low_i;
  logic signed [13:0] low_q;
  logic signed [13:0] high_i;
  logic signed [13:0] high_q;

  assign low_i  = low_base_i + low_operand_i + 14'(low_negate_i);
  assign low_q  = low_base_q + low_operand_q + 14'(low_negate_q);
  assign high_i = high_base_i + high_operand_i + 14'(high_negate_i);
  assign high_q = high_base_q + high_operand_q + 14'(high_negate_q);

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 2; c++) begin
        if (sum_select[r][c]) begin
          sum_i[r][c] <= low_i;
          sum_q[r][c] <= low_q;
        end
        if (sum_select[r][c]) begin
          sum_i[r][c + 2] <= high_i;
          sum_q[r][c + 2] <= high_q;
        end
      end
    end
    if (v_valid) begin
      tone_final <= position == 4'd11;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol hand-over
  // ---------------------------------------------------------------------------

  logic       complete;
  logic       move;
  logic [1:0] run_carrier;
  logic [5:0] run_tag;
  logic       run_last;
  logic [4:0] run_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second   <= 1'b0;
      position <= '0;
      complete <= 1'b0;
    end else begin
      second <= v_valid;
      if (v_valid) begin
        position <= (position == 4'd11) ? 4'd0 : position + 4'd1;
      end
      if (second && tone_final) begin
        complete <= 1'b1;
      end else if (move) begin
        complete <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v_valid) begin
      run_carrier <= v_carrier;
      run_tag     <= v_tag;
      run_last     <= v_last;
      run_exponent <= v_exponent;
    end
  end

  // ---------------------------------------------------------------------------
  // Read-out set
  // ---------------------------------------------------------------------------

  logic signed [13:0] held_i [3][4];
  logic signed [13:0] held_q [3][4];
  logic [1:0]         held_carrier;
  logic [5:0]         held_tag;
  logic               held_last;
  logic [4:0]         held_shift;
  logic signed [5:0]  final_shift;
  logic [3:0]         remaining;
  logic [1:0]         branch;
  logic [3:0]         column;
  logic [3:0]         credit_count;
  logic [3:0]         credit_count_next;
  logic               credit_open;
  logic               issue;

  // The set is free for the next symbol in the cycle that issues its last
  // value, since the read stage takes that value at the same edge.
  assign issue = (remaining != 4'd0) && credit_open;
  assign move  = complete && ((remaining == 4'd0) || ((remaining == 4'd1) && issue));

  assign credit_count_next = credit_count - {3'd0, issue} + (credit_return ? 4'd4 : 4'd0);

  // The demapper shifts the decoded value right by DEMAP.shift + 2 - e, or
  // left where that is negative, as a right shift of the value times 2^8 by
  // DEMAP.shift + 10 - e. Below 0 every value but 0 saturates anyway.
  assign final_shift = 6'(cfg_demap_shift) + 6'sd10 - 6'(run_exponent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining    <= '0;
      branch       <= '0;
      column       <= 4'b0001;
      credit_count <= 4'(CREDITS);
      credit_open  <= 1'b1;
    end else begin
      if (move) begin
        remaining <= 4'd12;
        branch    <= 2'd0;
        column    <= 4'b0001;
      end else if (issue) begin
        remaining <= remaining - 4'd1;
        branch    <= (branch == 2'd2) ? 2'd0 : branch + 2'd1;
        column    <= {column[2:0], column[3]};
      end
      credit_count <= credit_count_next;
      credit_open  <= (credit_count_next != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      held_i       <= sum_i;
      held_q       <= sum_q;
      held_carrier <= run_carrier;
      held_tag     <= run_tag;
      held_last    <= run_last;
      held_shift   <= final_shift[5] ? 5'd0 : (final_shift > 6'sd24) ? 5'd24 : 5'(final_shift);
    end
  end

  // ---------------------------------------------------------------------------
  // Three-point stage
  // ---------------------------------------------------------------------------

  // Column sum and difference
  logic               read_valid;
  logic [1:0]         read_branch;
  logic [1:0]         read_carrier;
  logic [5:0]         read_tag;
  logic               read_last;
  logic [4:0]         read_shift;
  logic signed [13:0] read_a0_i;
  logic signed [13:0] read_a0_q;
  logic signed [14:0] read_total_i;
  logic signed [14:0] read_total_q;
  logic signed [14:0] read_difference_i;
  logic signed [14:0] read_difference_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  // The column is kept one-hot, so the read of the held set is an AND-OR
  // with no decoder in front of the sums.
  logic signed [13:0] a0_i;
  logic signed [13:0] a0_q;
  logic signed [13:0] a1_i;
  logic signed [13:0] a1_q;
  logic signed [13:0] a2_i;
  logic signed [13:0] a2_q;

  always_comb begin
    a0_i = '0;
    a0_q = '0;
    a1_i = '0;
    a1_q = '0;
    a2_i = '0;
    a2_q = '0;
    for (int c = 0; c < 4; c++) begin
      if (column[c]) begin
        a0_i = a0_i | held_i[0][c];
        a0_q = a0_q | held_q[0][c];
        a1_i = a1_i | held_i[1][c];
        a1_q = a1_q | held_q[1][c];
        a2_i = a2_i | held_i[2][c];
        a2_q = a2_q | held_q[2][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_branch       <= branch;
    read_carrier      <= held_carrier;
    read_tag          <= held_tag;
    read_last         <= held_last && (remaining == 4'd1);
    read_shift        <= held_shift;
    read_a0_i         <= a0_i;
    read_a0_q         <= a0_q;
    read_total_i      <= 15'(a1_i) + 15'(a2_i);
    read_total_q      <= 15'(a1_q) + 15'(a2_q);
    read_difference_i <= 15'(a1_i) - 15'(a2_i);
    read_difference_q <= 15'(a1_q) - 15'(a2_q);
  end

  // Middle term and the product by 887 / 1024 for sqrt(3) / 2, where
  // 887 = 1024 - 128 - 8 - 1. Branch 1 adds j times the product, branch 2
  // subtracts it.
  function automatic logic signed [14:0] root_half(input logic signed [14:0] value);
    logic signed [24:0] wide;
    logic signed [24:0] product;
    wide    = 25'(value);
    product = (wide <<< 10) - (wide <<< 7) - (wide <<< 3) - wide;
    return 15'(product >>> 10);
  endfunction

  logic signed [15:0] middle_i;
  logic signed [15:0] middle_q;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;

  assign middle_i  = (read_branch == 2'd0) ? 16'(read_a0_i) + 16'(read_total_i)
                                           : 16'(read_a0_i) - 16'(read_total_i >>> 1);
  assign middle_q  = (read_branch == 2'd0) ? 16'(read_a0_q) + 16'(read_total_q)
                                           : 16'(read_a0_q) - 16'(read_total_q >>> 1);
  assign product_i = 16'(root_half(read_difference_i));
  assign product_q = 16'(root_half(read_difference_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_carrier <= read_carrier;
    x_tag     <= read_tag;
    x_last    <= read_last;
    x_shift   <= read_shift;
    case (read_branch)
      2'd1: begin
        x_i <= middle_i - product_q;
        x_q <= middle_q + product_i;
      end
      2'd2: begin
        x_i <= middle_i + product_q;
        x_q <= middle_q - product_i;
      end
      default: begin
        x_i <= middle_i;
        x_q <= middle_q;
      end
    endcase
  end

endmodule
