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
  input  logic [7:0]   pilot_slot,
  input  logic [63:0]  pilot_theta,
  input  logic [19:0]  pilot_sequence,
  input  logic [63:0]  ctx_tw,

  output logic         res_valid,
  output logic [1:0]   res_carrier,
  output logic [31:0]  res_x,
  output logic [31:0]  res_y,
  output logic [13:0]  res_mag,
  output logic [575:0] slot_h
);

  localparam int W     = 32;
  localparam int ACC   = 21;
  localparam int RES   = 25;
  localparam int ROWS  = 8;
  localparam int ENTRY = 96;

  logic clk_gated;

  clock_gate gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // ---------------------------------------------------------------------------
  // Multiplier functions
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

  // Partial products of a 17-bit multiplicand and a 14-bit factor, with every
  // sign bit inverted. The constants of the inverted signs and the negation
  // carries are collected in the last row.
  function automatic logic [ROWS-1:0][W-1:0] booth_rows(input logic [16:0] multiplicand, input logic [13:0] factor,
                                                        input int digits);
    logic [ROWS-1:0][W-1:0] rows;
    logic [W-1:0]           constant;
    rows = '0;
    constant = '0;
    for (int k = 0; k < digits; k++) begin
      logic [2:0]  digit;
      logic [17:0] row;
      digit = booth_digit({factor[2*k+1], factor[2*k], (k == 0) ? 1'b0 : factor[2*k-1]});
      row = digit[1] ? {multiplicand[16], multiplicand} : digit[0] ? {multiplicand, 1'b0} : 18'd0;
      if (digit[2]) begin
        row = ~row;
      end
      row[17] = ~row[17];
      rows[k] = W'(row) << (2 * k);
      constant = constant + (W'(digit[2]) << (2 * k)) - (W'(1) << (17 + 2 * k));
    end
    rows[ROWS-1] = constant;
    return rows;
  endfunction

  // Three levels of 3:2 compression take the eight rows to three. The fourth
  // level is left to the stage after the product register, which has room.
  function automatic logic [2:0][W-1:0] compress(input logic [ROWS-1:0][W-1:0] rows_in);
    logic [ROWS-1:0][W-1:0] rows;
    int count;
    int next;
    rows = rows_in;
    count = ROWS;
    for (int level = 0; level < 5; level++) begin
      if (count > 3) begin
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
    return {rows[2], rows[1], rows[0]};
  endfunction

  // Three rows to two, with a free carry-in at bit 0
  function automatic logic [1:0][W-1:0] full_add(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c,
                                                 input logic carry_in);
    return {(((a & b) | (a & c) | (b & c)) << 1) | W'(carry_in), a ^ b ^ c};
  endfunction

  // ---------------------------------------------------------------------------
  // Prefix adders
  // ---------------------------------------------------------------------------

  // Adders 0, 1 and 8 to 11 form the pre-sums of the multipliers, 2 to 5 add
  // the correlation terms into the estimate, and 6 and 7 sum the residual.
  localparam int ADDERS = 12;
  logic [ADDERS-1:0][W-1:0] add_a;
  logic [ADDERS-1:0][W-1:0] add_b;
  logic [ADDERS-1:0]        add_carry;
  logic [ADDERS-1:0][W-1:0] add_sum;

  function automatic int adder_width(input int n);
    if (n < 2) begin
      return 17;
    end else if (n < 6) begin
      return ACC;
    end else if (n < 8) begin
      return RES;
    end else begin
      return 14;
    end
  endfunction

  // Each adder is a module of its own, so that synthesis maps its carry tree
  // for delay and does not trade it for area against the unit's other paths
  for (genvar n = 0; n < ADDERS; n++) begin : adder
    localparam int WIDTH = adder_width(n);
    logic [WIDTH-1:0] sum;

    prefix_adder #(
      .WIDTH (WIDTH)
    ) add (
      .a        (add_a[n][WIDTH-1:0]),
      .b        (add_b[n][WIDTH-1:0]),
      .carry_in (add_carry[n]),
      .sum      (sum)
    );

    assign add_sum[n] = W'(sum);
  end

  // ---------------------------------------------------------------------------
  // DMRS base sequences
  // ---------------------------------------------------------------------------

  // phi(t) of TS 36.211 Table 5.5.1.2-1 in units of pi / 4, tone 0 leftmost.
  // Indices 30 and 31 are reserved and read as 0.
  localparam logic [2:0] M3 = 3'b101;
  localparam logic [2:0] M1 = 3'b111;
  localparam logic [2:0] P1 = 3'b001;
  localparam logic [2:0] P3 = 3'b011;

  function automatic logic [0:11][2:0] dmrs_row(input logic [4:0] index);
    case (index)
      5'd0    : return {M1, P1, P3, M3, P3, P3, P1, P1, P3, P1, M3, P3};
      5'd1    : return {P1, P1, P3, P3, P3, M1, P1, M3, M3, P1, M3, P3};
      5'd2    : return {P1, P1, M3, M3, M3, M1, M3, M3, P1, M3, P1, M1};
      5'd3    : return {M1, P1, P1, P1, P1, M1, M3, M3, P1, M3, P3, M1};
      5'd4    : return {M1, P3, P1, M1, P1, M1, M3, M1, P1, M1, P1, P3};
      5'd5    : return {P1, M3, P3, M1, M1, P1, P1, M1, M1, P3, M3, P1};
      5'd6    : return {M1, P3, M3, M3, M3, P3, P1, M1, P3, P3, M3, P1};
      5'd7    : return {M3, M1, M1, M1, P1, M3, P3, M1, P1, M3, P3, P1};
      5'd8    : return {P1, M3, P3, P1, M1, M1, M1, P1, P1, P3, M1, P1};
      5'd9    : return {P1, M3, M1, P3, P3, M1, M3, P1, P1, P1, P1, P1};
      5'd10   : return {M1, P3, M1, P1, P1, M3, M3, M1, M3, M3, P3, M1};
      5'd11   : return {P3, P1, M1, M1, P3, P3, M3, P1, P3, P1, P3, P3};
      5'd12   : return {P1, M3, P1, P1, M3, P1, P1, P1, M3, M3, M3, P1};
      5'd13   : return {P3, P3, M3, P3, M3, P1, P1, P3, M1, M3, P3, P3};
      5'd14   : return {M3, P1, M1, M3, M1, P3, P1, P3, P3, P3, M1, P1};
      5'd15   : return {P3, M1, P1, M3, M1, M1, P1, P1, P3, P1, M1, M3};
      5'd16   : return {P1, P3, P1, M1, P1, P3, P3, P3, M1, M1, P3, M1};
      5'd17   : return {M3, P1, P1, P3, M3, P3, M3, M3, P3, P1, P3, M1};
      5'd18   : return {M3, P3, P1, P1, M3, P1, M3, M3, M1, M1, P1, M3};
      5'd19   : return {M1, P3, P1, P3, P1, M1, M1, P3, M3, M1, M3, M1};
      5'd20   : return {M1, M3, P1, P1, P1, P1, P3, P1, M1, P1, M3, M1};
      5'd21   : return {M1, P3, M1, P1, M3, M3, M3, M3, M3, P1, M1, M3};
      5'd22   : return {P1, P1, M3, M3, M3, M3, M1, P3, M3, P1, M3, P3};
      5'd23   : return {P1, P1, M1, M3, M1, M3, P1, M1, P1, P3, M1, P1};
      5'd24   : return {P1, P1, P3, P1, P3, P3, M1, P1, M1, M3, M3, P1};
      5'd25   : return {P1, M3, P3, P3, P1, P3, P3, P1, M3, M1, M1, P3};
      5'd26   : return {P1, P3, M3, M3, P3, M3, P1, M1, M1, P3, M1, M3};
      5'd27   : return {M3, M1, M3, M1, M3, P3, P1, M1, P1, P3, M3, M3};
      5'd28   : return {M1, P3, M3, P3, M1, P3, P3, M3, P3, P3, M1, M1};
      5'd29   : return {P3, M3, M3, M1, M1, M3, M1, P3, M3, P3, P1, M1};
      default : return '0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Rotation factor generator
  // ---------------------------------------------------------------------------

  // Each context keeps the factors of its next four pilot tones, indexed by
  // tone modulo 4. A pilot tone takes its factor as it arrives and starts the
  // factor four tones on, three cycles before that tone can follow at the
  // earliest.
  logic [15:0]      generate_phase [4];
  logic [3:0]       generated      [4];
  logic [3:0]       consumed       [4];
  logic [2:0]       slot_select    [4];
  logic [4:0]       slot_sequence  [4];
  logic [3:0][25:0] factor_store   [4];

  logic [3:0] need;
  logic [3:0] urgent;
  logic       generate_valid;
  logic [1:0] generate_carrier;

  // Demand is registered from the next state of both counters, so that the
  // table address starts at a flop
  logic [3:0] generated_next [4];
  logic [3:0] consumed_next  [4];

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      need   <= '0;
      urgent <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        need[c]   <= (generated_next[c] != 4'd12) &&
                     ({1'b0, generated_next[c]} < {1'b0, consumed_next[c]} + 5'd4);
        urgent[c] <= (generated_next[c] != 4'd12) &&
                     ({1'b0, generated_next[c]} < {1'b0, consumed_next[c]} + 5'd4) && (consumed_next[c] != 4'd0);
      end
    end
  end

  always_comb begin
    logic [3:0] pick;
    pick = (urgent != 4'd0) ? urgent : need;
    generate_valid   = pick != 4'd0;
    generate_carrier = pick[0] ? 2'd0 : pick[1] ? 2'd1 : pick[2] ? 2'd2 : 2'd3;
  end

  logic signed [11:0] factor_cos;
  logic signed [11:0] factor_sin;

  sincos_table table_pilot (
    .clk    (clk_gated),
    .phase  (generate_phase[generate_carrier][15:6]),
    .cosine (factor_cos),
    .sine   (factor_sin)
  );

  logic [1:0]      factor_valid;
  logic [1:0][1:0] factor_carrier;
  logic [1:0][3:0] factor_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= '0;
    end else begin
      factor_valid <= {factor_valid[0], generate_valid && !pilot_setup[generate_carrier]};
    end
  end

  // Signs of sqrt(2) d of the tone in the second stage, from its slot's row
  logic dmrs_negative_i;
  logic dmrs_negative_q;

  always_ff @(posedge clk_gated) begin
    logic [0:11][2:0] row;
    logic [2:0]       phase;

    factor_carrier <= {factor_carrier[0], generate_carrier};
    factor_tone    <= {factor_tone[0], generated[generate_carrier]};

    row             = dmrs_row(slot_sequence[factor_carrier[0]]);
    phase           = row[factor_tone[0]];
    dmrs_negative_i <= phase[2] ^ phase[1];
    dmrs_negative_q <= phase[2];
  end

  // The factor also multiplies by sqrt(2) conj(d) of its tone, which is 1 +/- j
  // or -1 +/- j: (cos - j sin) (d_i - j d_q) = (cos d_i - sin d_q) - j (sin d_i + cos d_q)
  logic signed [12:0] folded_cos;
  logic signed [12:0] folded_sin;

  always_comb begin
    logic signed [12:0] cosine_i;
    logic signed [12:0] sine_i;
    logic signed [12:0] cosine_q;
    logic signed [12:0] sine_q;
    cosine_i   = dmrs_negative_i ? -13'(factor_cos) : 13'(factor_cos);
    sine_i     = dmrs_negative_i ? -13'(factor_sin) : 13'(factor_sin);
    cosine_q   = dmrs_negative_q ? -13'(factor_cos) : 13'(factor_cos);
    sine_q     = dmrs_negative_q ? -13'(factor_sin) : 13'(factor_sin);
    folded_cos = cosine_i - sine_q;
    folded_sin = sine_i + cosine_q;
  end

  // ---------------------------------------------------------------------------
  // Pilot queue
  // ---------------------------------------------------------------------------

  // The residual of a slot takes the multipliers for one cycle after the
  // slot's last pilot tone. A pilot tone that arrives then waits with its
  // factor, and tones behind it follow in order. Each earlier carrier whose
  // residual falls inside a burst of pilots adds one cycle, so the fourth of
  // four carriers' back-to-back pilots waits three cycles, and no more than
  // three tones wait, because a carrier's next pilot follows its 72 data tones.
  // A waiting tone first goes into a hold register that takes every arrival,
  // so that the ingest event only decides one flop, and from there into a
  // queue of two.
  logic              pilot_event;
  logic              residual_slot;
  logic [ENTRY-1:0]  arrival;
  logic [ENTRY-1:0]  hold;
  logic              hold_valid;
  logic [1:0][ENTRY-1:0] queue;
  logic [2:0]        queue_fill;
  logic              operand_load;
  logic              queue_pop;
  logic              queue_push;
  logic [ENTRY-1:0]  next_tone;

  assign pilot_event  = m3_valid && (m3_symbol == 3'd3) && pilot_open[m3_carrier];
  // Pilot tones of a carrier arrive in order, so an arriving tone is the one
  // that the carrier's counter expects, and its factor is chosen ahead of it
  logic [3:0][25:0] expected_factor;

  for (genvar c = 0; c < 4; c++) begin : expected
    assign expected_factor[c] = factor_store[c][consumed[c][1:0]];
  end

  assign arrival = {expected_factor[m3_carrier], m3_carrier, m3_tone, m3_data};
  assign operand_load = !residual_slot && (queue_fill[1] || hold_valid || pilot_event);
  assign next_tone    = queue_fill[1] ? queue[0] : hold_valid ? hold : arrival;

  // The queue's pop and push come from flops, set from the next state of the
  // residual decision, the hold register and the fill level
  logic       residual_coming;
  logic       hold_valid_next;
  logic [2:0] queue_fill_next;

  always_comb begin
    hold_valid_next = pilot_event && (residual_slot || queue_fill[1] || hold_valid);
    queue_fill_next = queue_fill;
    if (queue_push && !queue_pop) begin
      queue_fill_next = {queue_fill[1:0], 1'b1};
    end else if (queue_pop && !queue_push) begin
      queue_fill_next = {1'b0, queue_fill[2:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      queue_fill <= 3'b001;
      queue_pop  <= 1'b0;
      queue_push <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      queue_fill <= queue_fill_next;
      queue_pop  <= !residual_coming && queue_fill_next[1];
      queue_push <= hold_valid_next && (residual_coming || queue_fill_next[1]);
    end
  end

  // Entry 0 is the head. A push goes to the first free entry, after the shift
  // of a pop in the same cycle.
  always_ff @(posedge clk_gated) begin
    hold <= arrival;
    if (queue_pop) begin
      queue[0] <= (queue_push && !queue_fill[2]) ? hold : queue[1];
      queue[1] <= hold;
    end else if (queue_push) begin
      if (queue_fill[1]) begin
        queue[1] <= hold;
      end else begin
        queue[0] <= hold;
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : generator
    logic take;

    assign take = generate_valid && (generate_carrier == 2'(c)) && !pilot_setup[c];

    always_comb begin
      generated_next[c] = generated[c];
      consumed_next[c]  = consumed[c];
      if (pilot_setup[c]) begin
        generated_next[c] = 4'd0;
        consumed_next[c]  = 4'd0;
      end else begin
        if (take) begin
          generated_next[c] = generated[c] + 4'd1;
        end
        if (pilot_event && (m3_carrier == 2'(c))) begin
          consumed_next[c] = m3_tone + 4'd1;
        end
      end
    end

    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        generated[c] <= 4'd12;
        consumed[c]  <= 4'd12;
      end else begin
        generated[c] <= generated_next[c];
        consumed[c]  <= consumed_next[c];
      end
    end

    always_ff @(posedge clk_gated) begin
      if (pilot_setup[c]) begin
        generate_phase[c] <= pilot_theta[16*c +: 16];
        slot_select[c]    <= 3'd1 << pilot_slot[2*c +: 2];
        slot_sequence[c]  <= pilot_sequence[5*c +: 5];
      end else if (take) begin
        generate_phase[c] <= generate_phase[c] + ctx_tw[16*c +: 16];
      end

      if (factor_valid[1] && (factor_carrier[1] == 2'(c))) begin
        factor_store[c][factor_tone[1][1:0]] <= {folded_sin, folded_cos};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------

  // Complex product (a + j b) (c - j s) on three multipliers:
  //   k1 = c (a + b), k2 = a (s + c), k3 = b (c - s)
  //   real = k1 - k3, imaginary = k1 - k2
  // A pilot tone p takes the folded factor of its tone. The residual takes
  // a + j b = H(n) and c + j s = H(n-1), per antenna.
  logic                   operand_valid;
  logic                   operand_residual;
  logic [1:0]             operand_carrier;
  logic [3:0]             operand_tone;
  logic [1:0][15:0]       operand_a;
  logic [1:0][15:0]       operand_b;
  logic [1:0][12:0]       operand_c;
  logic [1:0][12:0]       operand_s;

  // Stage registers and estimates used ahead of their sections
  logic                   product_valid;
  logic                   product_residual;
  logic [1:0]             product_carrier;
  logic [3:0]             product_tone;
  logic [1:0]             sum_carrier;
  logic [1:0][1:0][11:0]  channel;
  logic [2:0][47:0]       estimate [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= operand_load || residual_slot;
    end
  end

  // One-hot selects of the previous estimate and of the stored base, each
  // registered a stage ahead of its use to keep the carrier's fanout off the
  // sum stage
  logic [3:0][2:0]        previous_select;
  logic [3:0]             base_select;
  logic                   base_zero;
  logic                   base_forward;

  always_ff @(posedge clk_gated) begin
    logic [25:0] factor;
    logic [47:0] previous;

    factor   = next_tone[95:70];
    previous = '0;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 3; k++) begin
        previous = previous | ({48{previous_select[c][k]}} & estimate[c][k]);
      end
    end

    operand_residual <= residual_slot;
    if (residual_slot) begin
      operand_carrier <= sum_carrier;
      for (int a = 0; a < 2; a++) begin
        operand_a[a] <= 16'(signed'(channel[a][0]));
        operand_b[a] <= 16'(signed'(channel[a][1]));
        operand_c[a] <= 13'(signed'(previous[24*a +: 12]));
        operand_s[a] <= 13'(signed'(previous[24*a + 12 +: 12]));
      end
    end else begin
      operand_carrier <= next_tone[69:68];
      operand_tone    <= next_tone[67:64];
      for (int a = 0; a < 2; a++) begin
        operand_a[a] <= next_tone[32*a +: 16];
        operand_b[a] <= next_tone[32*a + 16 +: 16];
        operand_c[a] <= factor[12:0];
        operand_s[a] <= factor[25:13];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  logic [1:0][2:0][W-1:0] product_k1;
  logic [1:0][2:0][W-1:0] product_k2;
  logic [1:0][2:0][W-1:0] product_k3;

  for (genvar a = 0; a < 2; a++) begin : pre_sum
    assign add_a[a]           = W'(signed'(operand_a[a]));
    assign add_b[a]           = W'(signed'(operand_b[a]));
    assign add_carry[a]       = 1'b0;
    assign add_a[8 + 2*a]     = W'(signed'(operand_s[a]));
    assign add_b[8 + 2*a]     = W'(signed'(operand_c[a]));
    assign add_carry[8 + 2*a] = 1'b0;
    assign add_a[9 + 2*a]     = W'(signed'(operand_c[a]));
    assign add_b[9 + 2*a]     = ~W'(signed'(operand_s[a]));
    assign add_carry[9 + 2*a] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    product_residual <= operand_residual;
    product_carrier  <= operand_carrier;
    product_tone     <= operand_tone;
    base_zero    <= operand_tone == 4'd0;
    base_forward <= product_valid && !product_residual && (product_carrier == operand_carrier);
    for (int c = 0; c < 4; c++) begin
      base_select[c] <= operand_carrier == 2'(c);
    end
    for (int a = 0; a < 2; a++) begin
      product_k1[a] <= compress(booth_rows(add_sum[a][16:0], 14'(signed'(operand_c[a])), 7));
      product_k2[a] <= compress(booth_rows(17'(signed'(operand_a[a])), add_sum[8 + 2*a][13:0], 7));
      product_k3[a] <= compress(booth_rows(17'(signed'(operand_b[a])), add_sum[9 + 2*a][13:0], 7));
    end
  end

  // ---------------------------------------------------------------------------
  // Product sums and DMRS correlation terms
  // ---------------------------------------------------------------------------

  // k1 - k3 and k1 - k2 in carry-save form, with the carries of the three
  // inverted rows in the free bits
  logic [1:0][1:0][W-1:0] real_rows;
  logic [1:0][1:0][W-1:0] imaginary_rows;

  for (genvar a = 0; a < 2; a++) begin : product_rows
    logic [1:0][W-1:0] first;
    logic [1:0][W-1:0] real_negative;
    logic [1:0][W-1:0] real_second;
    logic [1:0][W-1:0] imaginary_negative;
    logic [1:0][W-1:0] imaginary_second;

    assign first              = full_add(product_k1[a][0], product_k1[a][1], product_k1[a][2], 1'b0);
    assign real_negative      = full_add(~product_k3[a][0], ~product_k3[a][1], ~product_k3[a][2], 1'b1);
    assign real_second        = full_add(first[0], first[1], real_negative[0], 1'b1);
    assign real_rows[a]       = full_add(real_second[0], real_second[1], real_negative[1], 1'b1);
    assign imaginary_negative = full_add(~product_k2[a][0], ~product_k2[a][1], ~product_k2[a][2], 1'b1);
    assign imaginary_second   = full_add(first[0], first[1], imaginary_negative[0], 1'b1);
    assign imaginary_rows[a]  = full_add(imaginary_second[0], imaginary_second[1], imaginary_negative[1], 1'b1);
  end

  // Each correlation term enters the estimate shifted right by 11. Its two
  // rows are kept from bit 11 up, with the carry out of the bits below, so
  // that the sum stage adds floor(x / 2048) with a single adder.
  logic [3:0][1:0][ACC-1:0] term_high;
  logic [3:0]               term_carry;

  // Decisions of the sum stage, registered here to keep their fanout off it
  logic                     residual_next;
  logic [3:0]               accumulate_write;
  logic [3:0][2:0]          estimate_write;
  logic [3:0][ACC-1:0]      stored_base;
  logic [3:0][ACC-1:0]      total;
  logic [3:0][ACC-1:0]      accumulator [4];

  assign residual_coming = product_valid && !product_residual && (product_tone == 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_next    <= 1'b0;
      accumulate_write <= '0;
      estimate_write   <= '0;
    end else begin
      residual_next <= residual_coming;
      for (int c = 0; c < 4; c++) begin
        accumulate_write[c]  <= product_valid && !product_residual && (product_carrier == 2'(c));
        for (int k = 0; k < 3; k++) begin
          estimate_write[c][k] <= product_valid && !product_residual && (product_carrier == 2'(c)) &&
                                  (product_tone == 4'd11) && slot_select[c][k];
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    logic [3:0][1:0][W-1:0] term;
    logic [3:0][ACC-1:0]    stored;

    term[0] = real_rows[0];
    term[1] = imaginary_rows[0];
    term[2] = real_rows[1];
    term[3] = imaginary_rows[1];
    for (int k = 0; k < 4; k++) begin
      term_high[k]  <= {term[k][1][W-1:11], term[k][0][W-1:11]};
      term_carry[k] <= 1'(12'({1'b0, term[k][0][10:0]} + {1'b0, term[k][1][10:0]}) >> 11);
    end
    sum_carrier <= product_carrier;
    // The previous slot's estimate lies one index below, modulo 3
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 3; k++) begin
        previous_select[c][k] <= (product_carrier == 2'(c)) && slot_select[c][(k + 1) % 3];
      end
    end

    // Estimate that the next term adds to: none for tone 0, the sum formed
    // now for the same carrier's previous tone, or the stored one
    stored = '0;
    for (int c = 0; c < 4; c++) begin
      stored = stored | ({4*ACC{base_select[c]}} & accumulator[c]);
    end
    if (base_zero) begin
      stored_base <= '0;
    end else if (base_forward) begin
      stored_base <= total;
    end else begin
      stored_base <= stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate sum
  // ---------------------------------------------------------------------------

  // floor((2048 e + x) / 2048) = e + floor(x / 2048), with the carry out of
  // the low bits of x in the free bit of the carry row
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0][W-1:0] rows;
      rows             = full_add(W'(term_high[k][0]), W'(term_high[k][1]), W'(stored_base[k]), term_carry[k]);
      add_a[2 + k]     = rows[0];
      add_b[2 + k]     = rows[1];
      add_carry[2 + k] = 1'b0;
      total[k]         = add_sum[2 + k][ACC-1:0];
      channel[k >> 1][k & 1] = total[k][ACC-1:9];
    end
  end

  // Estimate write
  assign residual_slot = residual_next;

  // The slot's estimate is copied from the accumulator in the next cycle, so
  // that the sum drives only the accumulator, the forward and the operands.
  // Nothing reads an estimate of the same slot index within the cycle gained.
  logic [3:0][2:0] estimate_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_copy <= '0;
    end else begin
      estimate_copy <= estimate_write;
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int c = 0; c < 4; c++) begin
      if (accumulate_write[c]) begin
        accumulator[c] <= total;
      end
      for (int k = 0; k < 3; k++) begin
        if (estimate_copy[c][k]) begin
          for (int j = 0; j < 4; j++) begin
            estimate[c][k][12*j +: 12] <= accumulator[c][j][ACC-1:9];
          end
        end
      end
    end
  end

  // Slot k modulo 3 of carrier c at entry 3 c + k
  for (genvar c = 0; c < 4; c++) begin : export_estimate
    assign slot_h[144*c +: 144] = estimate[c];
  end

  // ---------------------------------------------------------------------------
  // Residual and magnitude
  // ---------------------------------------------------------------------------

  // The residual adds the two antennas' rows on its own adders
  logic [1:0][W-1:0] residual_real;
  logic [1:0][W-1:0] residual_imaginary;

  always_comb begin
    logic [1:0][W-1:0] partial;
    partial            = full_add(real_rows[0][0], real_rows[0][1], real_rows[1][0], 1'b0);
    residual_real      = full_add(partial[0], partial[1], real_rows[1][1], 1'b0);
    partial            = full_add(imaginary_rows[0][0], imaginary_rows[0][1], imaginary_rows[1][0], 1'b0);
    residual_imaginary = full_add(partial[0], partial[1], imaginary_rows[1][1], 1'b0);
  end

  assign add_a[6]     = residual_real[0];
  assign add_b[6]     = residual_real[1];
  assign add_carry[6] = 1'b0;
  assign add_a[7]     = residual_imaginary[0];
  assign add_b[7]     = residual_imaginary[1];
  assign add_carry[7] = 1'b0;

  // The residual leaves from the product registers without a register of
  // its own. The refinement unit registers it in the cycle that the register
  // here would have taken, so the sum stage costs no cycle of the loop.
  assign res_valid   = product_valid && product_residual;
  assign res_carrier = product_carrier;
  assign res_x       = 32'(signed'(add_sum[6][RES-1:0]));
  assign res_y       = 32'(signed'(add_sum[7][RES-1:0]));

  // mag = max(|I|, |Q|) + min(|I|, |Q|) / 2 per antenna, from the estimate
  // while the residual is in the operand register
  function automatic logic [10:0] component_magnitude(input logic [11:0] component);
    return component[11] ? 11'(-component) : component[10:0];
  endfunction

  function automatic logic [12:0] approximate_magnitude(input logic [10:0] in_phase, input logic [10:0] quadrature);
    logic [10:0] larger;
    logic [10:0] smaller;
    larger  = (in_phase > quadrature) ? in_phase : quadrature;
    smaller = (in_phase > quadrature) ? quadrature : in_phase;
    return {2'd0, larger} + {3'd0, smaller[10:1]};
  endfunction

  logic [1:0][12:0] antenna_magnitude;

  always_ff @(posedge clk_gated) begin
    if (operand_residual) begin
      for (int a = 0; a < 2; a++) begin
        antenna_magnitude[a] <= approximate_magnitude(component_magnitude(operand_a[a][11:0]),
                                                      component_magnitude(operand_b[a][11:0]));
      end
    end
  end

  assign res_mag = {1'b0, antenna_magnitude[0]} + {1'b0, antenna_magnitude[1]};

endmodule
