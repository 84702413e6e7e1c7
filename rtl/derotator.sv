// ============================================================================
// derotator.sv    Data tone derotation, two antennas, 16 x 12
// ============================================================================

module derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clock_enable,

  input  logic               rot_valid,
  input  logic [1:0]         rot_carrier,
  input  logic [1:0]         rot_slot,
  input  logic               rot_first,
  input  logic               rot_last,
  input  logic signed [11:0] rot_cos,
  input  logic signed [11:0] rot_sin,
  input  logic [63:0]        rot_data,

  output logic               dr_valid,
  output logic [1:0]         dr_carrier,
  output logic [1:0]         dr_slot,
  output logic               dr_first,
  output logic               dr_last,
  output logic signed [15:0] dr_y0_i,
  output logic signed [15:0] dr_y0_q,
  output logic signed [15:0] dr_y1_i,
  output logic signed [15:0] dr_y1_q
);

  localparam int W = 29;

  logic clk_gated;

  clock_gate gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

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

  // Rows of multiplicand * factor, or of its negative, for a signed
  // multiplicand of `width` bits (sign-extended to 18) and a signed factor of
  // 2 * `digits` bits (sign-extended to 16). Every row has its sign bit
  // inverted, so nothing is sign extended. The negation carry of digit k sits
  // at bit 2k of row k + 1, below that row's first bit, and the last one and
  // the offset of the inverted sign bits make up row `digits`.
  function automatic logic [8:0][W-1:0] booth_rows(input logic [17:0] multiplicand, input int width,
                                                   input logic [15:0] factor, input int digits,
                                                   input logic negate);
    logic [8:0][W-1:0] rows;
    logic [W-1:0]      constant;
    logic [18:0]       part;
    logic [2:0]        digit;
    rows     = '0;
    constant = '0;
    for (int k = 0; k < digits; k++) begin
      digit = booth_digit({factor[2*k+1], factor[2*k], (k == 0) ? 1'b0 : factor[2*k-1]});
      if (negate && (digit[1] || digit[0])) begin
        digit[2] = ~digit[2];
      end
      part = digit[1] ? {multiplicand[17], multiplicand} : digit[0] ? {multiplicand, 1'b0} : 19'd0;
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
  // appended, so rows placed late in the list enter the tree late. The
  // reduction stops at `remaining` rows (two to four).
  function automatic logic [3:0][W-1:0] reduce(input logic [10:0][W-1:0] rows, input int count,
                                               input int remaining);
    logic [28:0][W-1:0] pending;
    logic [3:0][W-1:0]  result;
    logic [W-1:0]       x;
    logic [W-1:0]       y;
    logic [W-1:0]       z;
    pending        = '0;
    pending[10:0]  = rows;
    for (int i = 0; i < count - remaining; i++) begin
      x = pending[3 * i];
      y = pending[3 * i + 1];
      z = pending[3 * i + 2];
      pending[count + 2 * i]     = x ^ y ^ z;
      pending[count + 2 * i + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    result = '0;
    for (int r = 0; r < remaining; r++) begin
      result[r] = pending[3 * (count - remaining) + r];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Pre-adders
  // ---------------------------------------------------------------------------

  // Sklansky adders with every level kept as its own net, because synthesis
  // otherwise folds them into ripple chains, which do not leave time for the
  // fanout of the sums into the partial products.
  localparam int PRE_ADDERS = 4;
  localparam int PRE_WIDTH  = 17;
  localparam int PRE_LEVELS = 5;

  logic [PRE_ADDERS-1:0][PRE_WIDTH-1:0] pre_a;
  logic [PRE_ADDERS-1:0][PRE_WIDTH-1:0] pre_b;
  logic [PRE_ADDERS-1:0]                pre_carry;
  logic [PRE_ADDERS-1:0][PRE_WIDTH-1:0] pre_sum;

  for (genvar n = 0; n < PRE_ADDERS; n++) begin : pre_adder
    (* keep *) logic [PRE_LEVELS:0][PRE_WIDTH-1:0]   carry_generate;
    (* keep *) logic [PRE_LEVELS-1:0][PRE_WIDTH-1:0] carry_propagate;
    logic [PRE_WIDTH-1:0] half_sum;

    // The carry into bit 0 is folded into its generate term
    assign half_sum                         = pre_a[n] ^ pre_b[n];
    assign carry_generate[0][0]             = (pre_a[n][0] & pre_b[n][0]) | (half_sum[0] & pre_carry[n]);
    assign carry_generate[0][PRE_WIDTH-1:1] = pre_a[n][PRE_WIDTH-1:1] & pre_b[n][PRE_WIDTH-1:1];
    assign carry_propagate[0]               = half_sum;

    for (genvar level = 0; level < PRE_LEVELS; level++) begin : prefix_level
      for (genvar i = 0; i < PRE_WIDTH; i++) begin : prefix_bit
        if (((i >> level) & 1) == 1) begin : merge
          localparam int J = ((i >> level) << level) - 1;
          assign carry_generate[level+1][i] = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][J]);
          if (level + 1 < PRE_LEVELS) begin : next_propagate
            assign carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][J];
          end
        end else begin : pass
          assign carry_generate[level+1][i] = carry_generate[level][i];
          if (level + 1 < PRE_LEVELS) begin : next_propagate
            assign carry_propagate[level+1][i] = carry_propagate[level][i];
          end
        end
      end
    end

    assign pre_sum[n] = half_sum ^ {carry_generate[PRE_LEVELS][PRE_WIDTH-2:0], pre_carry[n]};
  end

  // ---------------------------------------------------------------------------
  // Stage 1: products in carry-save form
  // ---------------------------------------------------------------------------

  // y (cos - j sin) with three multipliers per antenna:
  //   p1 = cos (y_i + y_q), p2 = y_i (cos + sin), p3 = y_q (sin - cos)
  //   I = p1 + p3, Q = p1 - p2
  // The pre-sums are on the multiplicand side, so they settle while the
  // factors are Booth coded, and cos + sin and sin - cos serve both antennas.
  logic signed [12:0] cos_plus_sin;
  logic signed [12:0] sin_minus_cos;

  assign pre_a[0]      = PRE_WIDTH'(rot_cos);
  assign pre_b[0]      = PRE_WIDTH'(rot_sin);
  assign pre_carry[0]  = 1'b0;
  assign pre_a[1]      = PRE_WIDTH'(rot_sin);
  assign pre_b[1]      = ~PRE_WIDTH'(rot_cos);
  assign pre_carry[1]  = 1'b1;
  assign cos_plus_sin  = pre_sum[0][12:0];
  assign sin_minus_cos = pre_sum[1][12:0];

  // The register holds p1 as two rows and p3 and -p2 as four rows each.
  // The last levels of their trees and the joining with p1 are left to the
  // second stage, which has time to spare in front of its adder.
  logic [1:0][1:0][W-1:0]      product_p1;
  logic [1:0][1:0][3:0][W-1:0] product;
  logic                        stage_valid;
  logic [1:0]                  stage_carrier;
  logic [1:0]                  stage_slot;
  logic                        stage_first;
  logic                        stage_last;

  for (genvar a = 0; a < 2; a++) begin : antenna
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
    logic signed [16:0] y_total;
    logic [8:0][W-1:0]  rows_p1;
    logic [8:0][W-1:0]  rows_p2;
    logic [8:0][W-1:0]  rows_p3;
    logic [10:0][W-1:0] tree_p1;
    logic [10:0][W-1:0] tree_i;
    logic [10:0][W-1:0] tree_q;
    logic [3:0][W-1:0]  sum_p1;

    assign y_i                  = rot_data[32*a +: 16];
    assign y_q                  = rot_data[32*a + 16 +: 16];
    assign pre_a[2 + a]         = PRE_WIDTH'(y_i);
    assign pre_b[2 + a]         = PRE_WIDTH'(y_q);
    assign pre_carry[2 + a]     = 1'b0;
    assign y_total              = pre_sum[2 + a];

    assign rows_p1 = booth_rows(18'(y_total), 17, 16'(rot_cos), 6, 1'b0);
    assign rows_p2 = booth_rows(18'(cos_plus_sin), 13, 16'(y_i), 8, 1'b1);
    assign rows_p3 = booth_rows(18'(sin_minus_cos), 13, 16'(y_q), 8, 1'b0);

    // The constant row of p1 is merged into those of p2 and p3
    assign tree_p1 = (11 * W)'(rows_p1[5:0]);
    assign tree_i  = (11 * W)'({rows_p3[8] + rows_p1[6], rows_p3[7:0]});
    assign tree_q  = (11 * W)'({rows_p2[8] + rows_p1[6], rows_p2[7:0]});

    assign sum_p1  = reduce(tree_p1, 6, 2);

    always_ff @(posedge clk_gated) begin
      product_p1[a] <= sum_p1[1:0];
      product[a][0] <= reduce(tree_i, 9, 4);
      product[a][1] <= reduce(tree_q, 9, 4);
    end
  end

  always_ff @(posedge clk_gated) begin
    stage_carrier <= rot_carrier;
    stage_slot    <= rot_slot;
    stage_first   <= rot_first;
    stage_last    <= rot_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      dr_valid    <= 1'b0;
    end else begin
      stage_valid <= rot_valid;
      dr_valid    <= stage_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: joining, carry propagation, scaling and saturation
  // ---------------------------------------------------------------------------

  function automatic logic signed [15:0] scale(input logic [1:0][W-1:0] first, input logic [3:0][W-1:0] second);
    logic [3:0][W-1:0]   rows;
    logic signed [W-1:0] sum;
    logic signed [17:0]  scaled;
    rows   = reduce((11 * W)'({second, first}), 6, 2);
    sum    = rows[0] + rows[1];
    scaled = 18'(sum >>> 11);
    if (scaled > 18'sd32767) begin
      return 16'sh7fff;
    end else if (scaled < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return 16'(scaled);
    end
  endfunction

  always_ff @(posedge clk_gated) begin
    dr_y0_i    <= scale(product_p1[0], product[0][0]);
    dr_y0_q    <= scale(product_p1[0], product[0][1]);
    dr_y1_i    <= scale(product_p1[1], product[1][0]);
    dr_y1_q    <= scale(product_p1[1], product[1][1]);
    dr_carrier <= stage_carrier;
    dr_slot    <= stage_slot;
    dr_first   <= stage_first;
    dr_last    <= stage_last;
  end

endmodule
