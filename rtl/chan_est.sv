// ============================================================================
// chan_est.sv    Pilot rotation, channel estimate and slot residual
// ============================================================================

module chan_est (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clock_enable,

  input  logic         m3_valid,
  input  logic [1:0]   m3_carrier,
  input  logic [2:0]   m3_symbol,
  input  logic [3:0]   m3_tone,
  input  logic [63:0]  m3_data,

  input  logic [3:0]   pilot_open,
  input  logic [3:0]   pilot_setup,
  input  logic [3:0]   pilot_parity,
  input  logic [63:0]  pilot_theta,
  input  logic [63:0]  ctx_tw,

  output logic         res_valid,
  output logic [1:0]   res_carrier,
  output logic [31:0]  res_x,
  output logic [31:0]  res_y,
  output logic [13:0]  res_mag,
  output logic [383:0] slot_h
);

  localparam int W = 28;
  localparam int ROWS = 25;
  localparam int ACC = 21;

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

  // Partial products of a 16-bit or 12-bit multiplicand with the sign bit
  // inverted. The matching constants and negation carries go in one row.
  function automatic logic [W-1:0] wide_row(input logic [15:0] multiplicand, input logic [2:0] digit, input int k);
    logic [16:0] row;
    row = digit[1] ? {multiplicand[15], multiplicand} : digit[0] ? {multiplicand, 1'b0} : 17'd0;
    if (digit[2]) begin
      row = ~row;
    end
    row[16] = ~row[16];
    return W'(row) << (2 * k);
  endfunction

  function automatic logic [W-1:0] narrow_row(input logic [11:0] multiplicand, input logic [2:0] digit, input int k);
    logic [12:0] row;
    row = digit[1] ? {multiplicand[11], multiplicand} : digit[0] ? {multiplicand, 1'b0} : 13'd0;
    if (digit[2]) begin
      row = ~row;
    end
    row[12] = ~row[12];
    return W'(row) << (2 * k);
  endfunction

  function automatic logic [1:0][W-1:0] compress(input logic [ROWS-1:0][W-1:0] rows_in);
    logic [ROWS-1:0][W-1:0] rows;
    int count;
    int next;
    rows = rows_in;
    count = ROWS;
    for (int level = 0; level < 8; level++) begin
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

  function automatic logic [2:0] digit_of(input logic [11:0] factor, input int k, input logic negate);
    logic [2:0] digit;
    digit = booth_digit({factor[2*k+1], factor[2*k], (k == 0) ? 1'b0 : factor[2*k-1]});
    if (negate && (digit[1] || digit[0])) begin
      digit[2] = ~digit[2];
    end
    return digit;
  endfunction

  // first * factor_first + second * factor_second, 16-bit multiplicands
  function automatic logic [1:0][W-1:0] wide_pair(input logic [15:0] first, input logic [11:0] factor_first,
                                                  input logic [15:0] second, input logic [11:0] factor_second,
                                                  input logic negate_second);
    logic [ROWS-1:0][W-1:0] rows;
    logic [W-1:0]           constant;
    rows = '0;
    constant = '0;
    for (int k = 0; k < 6; k++) begin
      logic [2:0] digit_first;
      logic [2:0] digit_second;
      digit_first  = digit_of(factor_first, k, 1'b0);
      digit_second = digit_of(factor_second, k, negate_second);
      rows[k]     = wide_row(first, digit_first, k);
      rows[6 + k] = wide_row(second, digit_second, k);
      constant = constant + (W'(digit_first[2]) << (2 * k)) + (W'(digit_second[2]) << (2 * k)) - (W'(2) << (16 + 2 * k));
    end
    rows[12] = constant;
    return compress(rows);
  endfunction

  // Sum of four 12 x 12 products, the residual of both antennas
  function automatic logic [1:0][W-1:0] narrow_quad(input logic [3:0][11:0] multiplicand, input logic [3:0][11:0] factor,
                                                    input logic [3:0] negate);
    logic [ROWS-1:0][W-1:0] rows;
    logic [W-1:0]           constant;
    rows = '0;
    constant = '0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 6; k++) begin
        logic [2:0] digit;
        digit = digit_of(factor[p], k, negate[p]);
        rows[6 * p + k] = narrow_row(multiplicand[p], digit, k);
        constant = constant + (W'(digit[2]) << (2 * k)) - (W'(1) << (12 + 2 * k));
      end
    end
    rows[24] = constant;
    return compress(rows);
  endfunction

  // ---------------------------------------------------------------------------
  // Prefix adders
  // ---------------------------------------------------------------------------

  // Sklansky adders with every level kept as its own net, because synthesis
  // otherwise folds them back into ripple chains. Adders 0 to 3 finish the
  // pilot products, 4 to 7 accumulate, 8 and 9 finish the residual.
  localparam int ADDERS = 10;
  logic [ADDERS-1:0][W-1:0] add_a;
  logic [ADDERS-1:0][W-1:0] add_b;
  logic [ADDERS-1:0][W-1:0] add_sum;

  for (genvar n = 0; n < ADDERS; n++) begin : adder
    localparam int WIDTH = (n >= 4 && n < 8) ? ACC : W;
    localparam int LEVELS = $clog2(WIDTH);
    (* keep *) logic [LEVELS:0][WIDTH-1:0] carry_generate;
    (* keep *) logic [LEVELS-1:0][WIDTH-1:0] carry_propagate;
    logic [WIDTH-1:0] half_sum;

    assign half_sum           = add_a[n][WIDTH-1:0] ^ add_b[n][WIDTH-1:0];
    assign carry_generate[0]  = add_a[n][WIDTH-1:0] & add_b[n][WIDTH-1:0];
    assign carry_propagate[0] = half_sum;

    for (genvar level = 0; level < LEVELS; level++) begin : prefix_level
      for (genvar i = 0; i < WIDTH; i++) begin : prefix_bit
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

    assign add_sum[n] = W'(half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], 1'b0});
  end

  // ---------------------------------------------------------------------------
  // Rotation factor generator
  // ---------------------------------------------------------------------------

  // Each context keeps the factors of its next four pilot tones, indexed by
  // tone modulo 4. A tone taken at the port starts the factor four tones on,
  // three cycles before that tone can arrive at the earliest.
  logic [15:0]      generate_phase [4];
  logic [3:0]       generated      [4];
  logic [3:0]       consumed       [4];
  logic             slot_parity    [4];
  logic [3:0][23:0] factor_store   [4];

  logic [3:0] need;
  logic [3:0] urgent;
  logic       generate_valid;
  logic [1:0] generate_carrier;

  for (genvar c = 0; c < 4; c++) begin : demand
    assign need[c]   = (generated[c] != 4'd12) && ({1'b0, generated[c]} < {1'b0, consumed[c]} + 5'd4);
    assign urgent[c] = need[c] && (consumed[c] != 4'd0);
  end

  always_comb begin
    logic [3:0] pick;
    pick = (urgent != 4'd0) ? urgent : need;
    generate_valid   = pick != 4'd0;
    generate_carrier = pick[0] ? 2'd0 : pick[1] ? 2'd1 : pick[2] ? 2'd2 : 2'd3;
  end

  // Phase of each DMRS symbol, added so that the factor also removes it
  function automatic logic [15:6] dmrs_phase(input logic [3:0] tone);
    case (tone)
      4'd0, 4'd3, 4'd6, 4'd9: return 10'h080;
      4'd1, 4'd5, 4'd10:      return 10'h380;
      4'd2, 4'd7:             return 10'h180;
      default:                return 10'h280;
    endcase
  endfunction

  logic [15:6] factor_phase;

  assign factor_phase = generate_phase[generate_carrier][15:6] + dmrs_phase(generated[generate_carrier]);

  logic signed [11:0] factor_cos;
  logic signed [11:0] factor_sin;

  sincos_table table_pilot (
    .clk    (clk_gated),
    .phase  (factor_phase),
    .cosine (factor_cos),
    .sine   (factor_sin)
  );

  logic [1:0]      factor_valid;
  logic [1:0][1:0] factor_carrier;
  logic [1:0][1:0] factor_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= '0;
    end else begin
      factor_valid <= {factor_valid[0], generate_valid && !pilot_setup[generate_carrier]};
    end
  end

  always_ff @(posedge clk_gated) begin
    factor_carrier <= {factor_carrier[0], generate_carrier};
    factor_slot    <= {factor_slot[0], generated[generate_carrier][1:0]};
  end

  logic pilot_event;

  assign pilot_event = m3_valid && (m3_symbol == 3'd3) && pilot_open[m3_carrier];

  for (genvar c = 0; c < 4; c++) begin : generator
    logic take;

    assign take = generate_valid && (generate_carrier == 2'(c)) && !pilot_setup[c];

    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        generated[c] <= 4'd12;
        consumed[c]  <= 4'd12;
      end else if (pilot_setup[c]) begin
        generated[c] <= 4'd0;
        consumed[c]  <= 4'd0;
      end else begin
        if (take) begin
          generated[c] <= generated[c] + 4'd1;
        end
        if (pilot_event && (m3_carrier == 2'(c))) begin
          consumed[c] <= m3_tone + 4'd1;
        end
      end
    end

    always_ff @(posedge clk_gated) begin
      if (pilot_setup[c]) begin
        generate_phase[c] <= pilot_theta[16*c +: 16];
        slot_parity[c]    <= pilot_parity[c];
      end else if (take) begin
        generate_phase[c] <= generate_phase[c] + ctx_tw[16*c +: 16];
      end

      if (factor_valid[1] && (factor_carrier[1] == 2'(c))) begin
        factor_store[c][factor_slot[1]] <= {factor_sin, factor_cos};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pilot rotation
  // ---------------------------------------------------------------------------

  // p * (cos - j sin), both antennas, in carry-save form and then resolved
  logic [3:0][1:0][W-1:0] product;
  logic [1:0]             stage_valid;
  logic [1:0][1:0]        stage_carrier;
  logic [1:0][3:0]        stage_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], pilot_event};
    end
  end

  always_ff @(posedge clk_gated) begin
    logic [23:0] factor;
    factor = factor_store[m3_carrier][m3_tone[1:0]];
    product[0] <= wide_pair(m3_data[15:0],  factor[11:0], m3_data[31:16], factor[23:12], 1'b0);
    product[1] <= wide_pair(m3_data[31:16], factor[11:0], m3_data[15:0],  factor[23:12], 1'b1);
    product[2] <= wide_pair(m3_data[47:32], factor[11:0], m3_data[63:48], factor[23:12], 1'b0);
    product[3] <= wide_pair(m3_data[63:48], factor[11:0], m3_data[47:32], factor[23:12], 1'b1);
    stage_carrier <= {stage_carrier[0], m3_carrier};
    stage_tone    <= {stage_tone[0], m3_tone};
  end

  logic [3:0][16:0]       rotated;
  logic [1:0][1:0][W-1:0] residual;

  always_ff @(posedge clk_gated) begin
    for (int k = 0; k < 4; k++) begin
      rotated[k] <= 17'(signed'(add_sum[k]) >>> 11);
    end
  end

  // ---------------------------------------------------------------------------
  // DMRS correlation and channel sum
  // ---------------------------------------------------------------------------

  logic [3:0][ACC-1:0] accumulator [4];
  logic [1:0][47:0]    estimate    [4];
  logic [3:0][11:0]    current;
  logic [3:0][11:0]    previous;
  logic                sum_valid;
  logic [1:0]          sum_carrier;

  // Operands of every adder: pilot products, accumulation, residual
  logic [3:0][ACC-1:0] running;

  assign running = (stage_tone[1] == 4'd0) ? '0 : accumulator[stage_carrier[1]];

  for (genvar k = 0; k < 4; k++) begin : product_operand
    assign add_a[k]     = product[k][0];
    assign add_b[k]     = product[k][1];
    assign add_a[4 + k] = W'(running[k]);
    assign add_b[4 + k] = W'(ACC'(signed'(rotated[k])));
  end

  for (genvar k = 0; k < 2; k++) begin : residual_operand
    assign add_a[8 + k] = residual[k][0];
    assign add_b[8 + k] = residual[k][1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage_valid[1] && (stage_tone[1] == 4'd11);
    end
  end

  always_ff @(posedge clk_gated) begin
    logic [3:0][11:0] channel;
    channel = {add_sum[7][ACC-1:9], add_sum[6][ACC-1:9], add_sum[5][ACC-1:9], add_sum[4][ACC-1:9]};
    if (stage_valid[1]) begin
      accumulator[stage_carrier[1]] <= {add_sum[7][ACC-1:0], add_sum[6][ACC-1:0], add_sum[5][ACC-1:0], add_sum[4][ACC-1:0]};
    end
    if (stage_valid[1] && (stage_tone[1] == 4'd11)) begin
      estimate[stage_carrier[1]][slot_parity[stage_carrier[1]]] <= channel;
    end
    current     <= channel;
    previous    <= estimate[stage_carrier[1]][!slot_parity[stage_carrier[1]]];
    sum_carrier <= stage_carrier[1];
  end

  for (genvar c = 0; c < 4; c++) begin : export_estimate
    assign slot_h[96*c +: 48]      = estimate[c][0];
    assign slot_h[96*c + 48 +: 48] = estimate[c][1];
  end

  // ---------------------------------------------------------------------------
  // Residual against the previous slot
  // ---------------------------------------------------------------------------

  // H * conj(Hp): I = a c + b d and Q = b c - a d, summed over both antennas
  logic [3:0][10:0]       magnitude;
  logic                   residual_valid;
  logic [1:0]             residual_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
      res_valid      <= 1'b0;
    end else begin
      residual_valid <= sum_valid;
      res_valid      <= residual_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    residual[0] <= narrow_quad({current[3], current[2], current[1], current[0]},
                               {previous[3], previous[2], previous[1], previous[0]}, 4'b0000);
    residual[1] <= narrow_quad({current[2], current[3], current[0], current[1]},
                               {previous[3], previous[2], previous[1], previous[0]}, 4'b1010);
    magnitude[0] <= current[0][11] ? 11'(-current[0]) : current[0][10:0];
    magnitude[1] <= current[1][11] ? 11'(-current[1]) : current[1][10:0];
    magnitude[2] <= current[2][11] ? 11'(-current[2]) : current[2][10:0];
    magnitude[3] <= current[3][11] ? 11'(-current[3]) : current[3][10:0];
    residual_carrier <= sum_carrier;
  end

  // mag = max(|I|, |Q|) + min(|I|, |Q|) / 2 per antenna
  function automatic logic [12:0] approximate_magnitude(input logic [10:0] in_phase, input logic [10:0] quadrature);
    logic [10:0] larger;
    logic [10:0] smaller;
    larger  = (in_phase > quadrature) ? in_phase : quadrature;
    smaller = (in_phase > quadrature) ? quadrature : in_phase;
    return {2'd0, larger} + {3'd0, smaller[10:1]};
  endfunction

  always_ff @(posedge clk_gated) begin
    res_x       <= 32'(signed'(add_sum[8]));
    res_y       <= 32'(signed'(add_sum[9]));
    res_mag     <= {1'b0, approximate_magnitude(magnitude[0], magnitude[1])} +
                   {1'b0, approximate_magnitude(magnitude[2], magnitude[3])};
    res_carrier <= residual_carrier;
  end

endmodule
