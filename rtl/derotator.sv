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
  input  logic               rot_parity,
  input  logic               rot_first,
  input  logic               rot_last,
  input  logic signed [11:0] rot_cos,
  input  logic signed [11:0] rot_sin,
  input  logic [63:0]        rot_data,

  input  logic [383:0]       slot_h,
  input  logic [23:0]        ctx_tag,

  output logic               dr_valid,
  output logic [1:0]         dr_carrier,
  output logic [5:0]         dr_tag,
  output logic               dr_first,
  output logic               dr_last,
  output logic signed [15:0] dr_y0_i,
  output logic signed [15:0] dr_y0_q,
  output logic signed [15:0] dr_y1_i,
  output logic signed [15:0] dr_y1_q,
  output logic signed [11:0] dr_h0_i,
  output logic signed [11:0] dr_h0_q,
  output logic signed [11:0] dr_h1_i,
  output logic signed [11:0] dr_h1_q
);

  localparam int W = 28;
  localparam int ROWS = 13;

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

  // Partial product with its sign bit inverted. The matching constant and
  // the negation carries are collected in the last row.
  function automatic logic [W-1:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] digit, input int k);
    logic [16:0] row;
    row = digit[1] ? {multiplicand[15], multiplicand} : digit[0] ? {multiplicand, 1'b0} : 17'd0;
    if (digit[2]) begin
      row = ~row;
    end
    row[16] = ~row[16];
    return W'(row) << (2 * k);
  endfunction

  function automatic logic [1:0][W-1:0] compress(input logic [ROWS-1:0][W-1:0] rows_in);
    logic [ROWS-1:0][W-1:0] rows;
    int count;
    int next;
    rows = rows_in;
    count = ROWS;
    for (int level = 0; level < 6; level++) begin
      if (count > 2) begin
        next = 0;
        for (int i = 0; i < ROWS; i += 3) begin
          if (i + 2 < count) begin
            logic [W-1:0] a;
            logic [W-1:0] b;
            logic [W-1:0] c;
            a = rows[i];
            b = rows[i+1];
            c = rows[i+2];
            rows[next]   = a ^ b ^ c;
            rows[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
            next += 2;
          end else if (i < count) begin
            rows[next] = rows[i];
            next += 1;
            if (i + 1 < count) begin
              rows[next] = rows[i+1];
              next += 1;
            end
          end
        end
        count = next;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  // first * factor_first + second * factor_second, in carry-save form
  function automatic logic [1:0][W-1:0] product_pair(input logic [15:0] first, input logic [11:0] factor_first,
                                                     input logic [15:0] second, input logic [11:0] factor_second,
                                                     input logic negate_second);
    logic [ROWS-1:0][W-1:0] rows;
    logic [W-1:0]           constant;
    constant = '0;
    for (int k = 0; k < 6; k++) begin
      logic [2:0] digit_first;
      logic [2:0] digit_second;
      digit_first  = booth_digit({factor_first[2*k+1], factor_first[2*k], (k == 0) ? 1'b0 : factor_first[2*k-1]});
      digit_second = booth_digit({factor_second[2*k+1], factor_second[2*k], (k == 0) ? 1'b0 : factor_second[2*k-1]});
      if (negate_second && (digit_second[1] || digit_second[0])) begin
        digit_second[2] = ~digit_second[2];
      end
      rows[k]     = booth_row(first, digit_first, k);
      rows[6 + k] = booth_row(second, digit_second, k);
      constant = constant + (W'(digit_first[2]) << (2 * k)) + (W'(digit_second[2]) << (2 * k)) - (W'(2) << (16 + 2 * k));
    end
    rows[12] = constant;
    return compress(rows);
  endfunction

  // ---------------------------------------------------------------------------
  // Prefix adders
  // ---------------------------------------------------------------------------

  // Sklansky adders with every level kept as its own net, because synthesis
  // otherwise folds them back into ripple chains.
  localparam int ADDERS = 4;
  logic [ADDERS-1:0][W-1:0] add_a;
  logic [ADDERS-1:0][W-1:0] add_b;
  logic [ADDERS-1:0][W-1:0] add_sum;

  for (genvar n = 0; n < ADDERS; n++) begin : adder
    localparam int LEVELS = $clog2(W);
    (* keep *) logic [LEVELS:0][W-1:0] carry_generate;
    (* keep *) logic [LEVELS-1:0][W-1:0] carry_propagate;
    logic [W-1:0] half_sum;

    assign half_sum           = add_a[n] ^ add_b[n];
    assign carry_generate[0]  = add_a[n] & add_b[n];
    assign carry_propagate[0] = half_sum;

    for (genvar level = 0; level < LEVELS; level++) begin : prefix_level
      for (genvar i = 0; i < W; i++) begin : prefix_bit
        if (((i >> level) & 1) == 1) begin : merge
          localparam int J = ((i >> level) << level) - 1;
          assign carry_generate[level+1][i] = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][J]);
          if (level + 1 < LEVELS) begin : next_propagate
            assign carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][J];
          end
        end else begin : pass
          assign carry_generate[level+1][i] = carry_generate[level][i];
          if (level + 1 < LEVELS) begin : next_propagate
            assign carry_propagate[level+1][i] = carry_propagate[level][i];
          end
        end
      end
    end

    assign add_sum[n] = half_sum ^ {carry_generate[LEVELS][W-2:0], 1'b0};
  end

  // ---------------------------------------------------------------------------
  // Stage 1: partial products
  // ---------------------------------------------------------------------------

  // y * (cos - j sin) gives I = yi cos + yq sin and Q = yq cos - yi sin
  logic [3:0][1:0][W-1:0] product;
  logic                   stage_valid;
  logic [1:0]             stage_carrier;
  logic                   stage_parity;
  logic                   stage_first;
  logic                   stage_last;

  always_ff @(posedge clk_gated) begin
    product[0] <= product_pair(rot_data[15:0],  rot_cos, rot_data[31:16], rot_sin, 1'b0);
    product[1] <= product_pair(rot_data[31:16], rot_cos, rot_data[15:0],  rot_sin, 1'b1);
    product[2] <= product_pair(rot_data[47:32], rot_cos, rot_data[63:48], rot_sin, 1'b0);
    product[3] <= product_pair(rot_data[63:48], rot_cos, rot_data[47:32], rot_sin, 1'b1);
    stage_carrier <= rot_carrier;
    stage_parity  <= rot_parity;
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
  // Stage 2: carry propagation, scaling and saturation
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : product_operand
    assign add_a[k] = product[k][0];
    assign add_b[k] = product[k][1];
  end

  function automatic logic signed [15:0] scale(input logic [W-1:0] sum);
    logic signed [16:0] scaled;
    scaled = 17'(signed'(sum) >>> 11);
    if (scaled > 17'sd32767) begin
      return 16'sh7fff;
    end else if (scaled < -17'sd32768) begin
      return 16'sh8000;
    end else begin
      return 16'(scaled);
    end
  endfunction

  always_ff @(posedge clk_gated) begin
    logic [47:0] estimate;
    estimate = slot_h[{stage_carrier, stage_parity} * 48 +: 48];
    dr_y0_i    <= scale(add_sum[0]);
    dr_y0_q    <= scale(add_sum[1]);
    dr_y1_i    <= scale(add_sum[2]);
    dr_y1_q    <= scale(add_sum[3]);
    dr_h0_i    <= estimate[11:0];
    dr_h0_q    <= estimate[23:12];
    dr_h1_i    <= estimate[35:24];
    dr_h1_q    <= estimate[47:36];
    dr_carrier <= stage_carrier;
    dr_tag     <= ctx_tag[stage_carrier * 6 +: 6];
    dr_first   <= stage_first;
    dr_last    <= stage_last;
  end

endmodule
