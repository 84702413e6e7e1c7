// ============================================================================
// atan_cordic.sv    Vectoring arctangent for refinement and estimator
// ============================================================================

module atan_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ref_atan_early,
  input  logic        ref_atan_valid,
  input  logic [31:0] ref_atan_x,
  input  logic [31:0] ref_atan_y,
  input  logic [3:0]  ref_atan_tag,
  output logic        ref_atan_res_valid,
  output logic [15:0] ref_atan_res_angle,
  output logic [3:0]  ref_atan_res_tag,

  input  logic        est_atan_valid,
  output logic        est_atan_ready,
  input  logic [31:0] est_atan_x,
  input  logic [31:0] est_atan_y,
  input  logic [3:0]  est_atan_tag,
  output logic        est_atan_res_valid,
  output logic [15:0] est_atan_res_angle,
  output logic [3:0]  est_atan_res_tag
);

  localparam int W = 19;

  // Arctangent of 2^-i in units of 2^-16 turns
  function automatic logic [15:0] step_angle(input int i);
    case (i)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      default: return 16'd20;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Request ports
  // ---------------------------------------------------------------------------

  // Ready is a flop, raised the cycle after valid. Refinement announces its
  // request one cycle ahead, and that slot is withheld from the estimator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_atan_ready <= 1'b0;
    end else begin
      est_atan_ready <= est_atan_valid && !ref_atan_early;
    end
  end

  // Local copy of the refinement request, so that the wide operand select
  // does not hang on a flop in another unit
  logic select_refine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_refine <= 1'b0;
    end else begin
      select_refine <= ref_atan_early;
    end
  end

  logic take_refine;
  logic take_estimator;

  assign take_refine    = ref_atan_valid;
  assign take_estimator = est_atan_valid && est_atan_ready && !ref_atan_valid;

  // ---------------------------------------------------------------------------
  // Valid pipeline and clock gate
  // ---------------------------------------------------------------------------

  logic [6:1] stage_valid;
  logic [6:1] stage_valid_next;
  logic [6:1] stage_refine;
  logic       gate_enable;
  logic       clk_gated;

  assign stage_valid_next = {stage_valid[5:1], take_refine || take_estimator};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_refine <= '0;
      gate_enable  <= 1'b1;
    end else begin
      stage_valid  <= stage_valid_next;
      stage_refine <= {stage_refine[5:1], take_refine};
      gate_enable  <= |stage_valid_next[5:1] || ref_atan_early || est_atan_valid;
    end
  end

  clock_gate gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // ---------------------------------------------------------------------------
  // Prefix adders
  // ---------------------------------------------------------------------------

  // Sklansky adders, written out so that two iterations fit in a cycle.
  // The front bank takes the first iteration of a stage, the back bank the
  // second iteration and the angle.
  localparam int FRONT = 9;
  localparam int BACK = 12;
  logic [FRONT-1:0][W-1:0]  front_a;
  logic [FRONT-1:0][W-1:0]  front_b;
  logic [FRONT-1:0]         front_cin;
  logic [FRONT-1:0][W-1:0]  front_sum;
  logic [BACK-1:0][W-1:0] back_a;
  logic [BACK-1:0][W-1:0] back_b;
  logic [BACK-1:0]        back_cin;
  logic [BACK-1:0][W-1:0] back_sum;

  for (genvar n = 0; n < FRONT + BACK; n++) begin : adder
    localparam int LEVELS = $clog2(W);
    logic [LEVELS:0][W-1:0] carry_generate;
    logic [LEVELS-1:0][W-1:0] carry_propagate;
    logic [W-1:0] operand_a;
    logic [W-1:0] operand_b;
    logic         carry_in;
    logic [W-1:0] half_sum;
    logic [W-1:0] sum;

    if (n < FRONT) begin : front_port
      assign operand_a   = front_a[n];
      assign operand_b   = front_b[n];
      assign carry_in    = front_cin[n];
      assign front_sum[n] = sum;
    end else begin : back_port
      assign operand_a          = back_a[n-FRONT];
      assign operand_b          = back_b[n-FRONT];
      assign carry_in           = back_cin[n-FRONT];
      assign back_sum[n-FRONT]  = sum;
    end

    assign half_sum           = operand_a ^ operand_b;
    assign carry_generate[0]  = (operand_a & operand_b) | W'(half_sum[0] & carry_in);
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

    assign sum = half_sum ^ {carry_generate[LEVELS][W-2:0], carry_in};
  end

  // ---------------------------------------------------------------------------
  // Stage 1: normalize
  // ---------------------------------------------------------------------------

  logic signed [15:0] norm_x;
  logic signed [15:0] norm_y;
  logic [3:0]         stage_tag [6:1];
  logic               stage_zero [6:1];

  // Leading significant bit of the pair, by bytes and then within the byte
  function automatic logic [4:0] leading_position(input logic [31:0] x, input logic [31:0] y);
    logic [31:0]      magnitude_bits;
    logic [3:0]       byte_used;
    logic [3:0][2:0]  byte_position;
    logic [1:0]       top_byte;

    // Ones' complement is enough to find the leading significant bit
    magnitude_bits = (x ^ {32{x[31]}}) | (y ^ {32{y[31]}});
    for (int b = 0; b < 4; b++) begin
      byte_used[b] = |magnitude_bits[8*b +: 8];
      byte_position[b] = 3'd0;
      for (int i = 1; i < 8; i++) begin
        if (magnitude_bits[8*b + i]) begin
          byte_position[b] = 3'(i);
        end
      end
    end
    top_byte = byte_used[3] ? 2'd3 : byte_used[2] ? 2'd2 : byte_used[1] ? 2'd1 : 2'd0;
    return {top_byte, byte_position[top_byte]};
  endfunction

  logic [4:0] refine_position;
  logic [4:0] estimator_position;

  assign refine_position    = leading_position(ref_atan_x, ref_atan_y);
  assign estimator_position = leading_position(est_atan_x, est_atan_y);

  always_ff @(posedge clk_gated) begin
    logic [31:0] x;
    logic [31:0] y;
    logic [4:0]  position;

    x    = select_refine ? ref_atan_x : est_atan_x;
    y    = select_refine ? ref_atan_y : est_atan_y;
    position = select_refine ? refine_position : estimator_position;
    norm_x <= 16'({x, 14'd0} >> position);
    norm_y <= 16'({y, 14'd0} >> position);
    stage_tag[1]  <= select_refine ? ref_atan_tag : est_atan_tag;
    stage_zero[1] <= x == '0 && y == '0;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: quadrant fold and iterations 0 and 1
  // ---------------------------------------------------------------------------

  // Iteration 0 always turns by -45 degrees on (|x|, |y|), so it needs no
  // decision and absorbs the two's complement of the fold as carry inputs.
  logic signed [W-1:0] cordic_x [6:2];
  logic signed [W-1:0] cordic_y [6:2];
  logic        [15:0]  cordic_z [6:2];
  logic                reverse   [6:2];

  logic        fold_x_sign;
  logic        fold_y_sign;
  logic [W-1:0] fold_x;
  logic [W-1:0] first_x_sum;
  logic [W-1:0] first_x_carry;
  logic [W-1:0] first_y_sum;
  logic [W-1:0] first_y_carry;

  always_comb begin
    logic [W-1:0] ones_x;
    logic [W-1:0] ones_y;
    logic [W-1:0] correction_x;
    logic [W-1:0] correction_y;

    fold_x_sign = norm_x[15];
    fold_y_sign = norm_y[15];
    ones_x = W'(norm_x) ^ {W{fold_x_sign}};
    ones_y = W'(norm_y) ^ {W{fold_y_sign}};

    // x1 = |x| + |y|
    correction_x  = W'(fold_x_sign) + W'(fold_y_sign);
    first_x_sum   = ones_x ^ ones_y ^ correction_x;
    first_x_carry = ((ones_x & ones_y) | (ones_x & correction_x) | (ones_y & correction_x)) << 1;

    // y1 = |y| - |x|
    fold_x        = ~ones_x;
    correction_y  = W'(1) - W'(fold_x_sign) + W'(fold_y_sign);
    first_y_sum   = ones_y ^ fold_x ^ correction_y;
    first_y_carry = ((ones_y & fold_x) | (ones_y & correction_y) | (fold_x & correction_y)) << 1;
  end

  always_comb begin
    front_a[0]   = first_x_sum;
    front_b[0]   = first_x_carry;
    front_cin[0] = 1'b0;
    front_a[1]   = first_y_sum;
    front_b[1]   = first_y_carry;
    front_cin[1] = 1'b0;
  end

  always_comb begin
    logic signed [W-1:0] x1;
    logic signed [W-1:0] y1;
    logic                down1;

    x1 = front_sum[0];
    y1 = front_sum[1];
    down1 = y1[W-1];
    back_a[0]   = x1;
    back_b[0]   = down1 ? ~(y1 >>> 1) : (y1 >>> 1);
    back_cin[0] = down1;
    back_a[1]   = y1;
    back_b[1]   = down1 ? (x1 >>> 1) : ~(x1 >>> 1);
    back_cin[1] = !down1;
  end

  always_ff @(posedge clk_gated) begin
    logic        [15:0] turn;
    logic               negative;

    // Angle = base + direction * (a0 +/- a1), base 0 or half a turn
    negative = fold_x_sign ^ fold_y_sign;
    turn = front_sum[1][W-1] ? step_angle(0) - step_angle(1) : step_angle(0) + step_angle(1);
    if (negative) begin
      turn = -turn;
    end
    cordic_x[2]  <= back_sum[0];
    cordic_y[2]  <= back_sum[1];
    cordic_z[2]  <= {turn[15] ^ fold_x_sign, turn[14:0]};
    reverse[2]    <= negative;
    stage_tag[2]  <= stage_tag[1];
    stage_zero[2] <= stage_zero[1];
  end

  // ---------------------------------------------------------------------------
  // Stages 3 to 5: two iterations each
  // ---------------------------------------------------------------------------

  for (genvar stage = 3; stage <= 5; stage++) begin : iterate
    localparam int I = 2 * (stage - 2);
    localparam int FRONT_BASE = 2 * (stage - 2);
    localparam int BACK_BASE = 2 + 3 * (stage - 3);

    logic signed [W-1:0] x_mid;
    logic signed [W-1:0] y_mid;
    logic                down_first;
    logic                down_second;
    logic [15:0]         turn;

    always_comb begin
      down_first = cordic_y[stage-1][W-1];
      front_a[FRONT_BASE]     = cordic_x[stage-1];
      front_b[FRONT_BASE]     = down_first ? ~(cordic_y[stage-1] >>> I) : (cordic_y[stage-1] >>> I);
      front_cin[FRONT_BASE]   = down_first;
      front_a[FRONT_BASE+1]   = cordic_y[stage-1];
      front_b[FRONT_BASE+1]   = down_first ? (cordic_x[stage-1] >>> I) : ~(cordic_x[stage-1] >>> I);
      front_cin[FRONT_BASE+1] = !down_first;
    end

    always_comb begin
      x_mid = front_sum[FRONT_BASE];
      y_mid = front_sum[FRONT_BASE+1];
      down_second = y_mid[W-1];
      back_a[BACK_BASE]     = x_mid;
      back_b[BACK_BASE]     = down_second ? ~(y_mid >>> (I + 1)) : (y_mid >>> (I + 1));
      back_cin[BACK_BASE]   = down_second;
      back_a[BACK_BASE+1]   = y_mid;
      back_b[BACK_BASE+1]   = down_second ? (x_mid >>> (I + 1)) : ~(x_mid >>> (I + 1));
      back_cin[BACK_BASE+1] = !down_second;

      // Step constants signed by both decisions and the fold direction
      case ({reverse[stage-1] ^ down_first, reverse[stage-1] ^ down_second})
        2'b00:   turn = step_angle(I) + step_angle(I+1);
        2'b01:   turn = step_angle(I) - step_angle(I+1);
        2'b10:   turn = step_angle(I+1) - step_angle(I);
        default: turn = -(step_angle(I) + step_angle(I+1));
      endcase
      back_a[BACK_BASE+2]   = W'(cordic_z[stage-1]);
      back_b[BACK_BASE+2]   = W'(turn);
      back_cin[BACK_BASE+2] = 1'b0;
    end

    always_ff @(posedge clk_gated) begin
      cordic_x[stage]  <= back_sum[BACK_BASE];
      cordic_y[stage]  <= back_sum[BACK_BASE+1];
      cordic_z[stage]  <= back_sum[BACK_BASE+2][15:0];
      reverse[stage]   <= reverse[stage-1];
      stage_tag[stage]  <= stage_tag[stage-1];
      stage_zero[stage] <= stage_zero[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: iterations 8 and 9, angle only
  // ---------------------------------------------------------------------------

  logic [15:0] result_angle;
  logic [3:0]  result_tag;
  logic        down_eighth;
  logic        down_ninth;
  logic [15:0] last_turn;

  always_comb begin
    down_eighth = cordic_y[5][W-1];
    front_a[8]   = cordic_y[5];
    front_b[8]   = down_eighth ? (cordic_x[5] >>> 8) : ~(cordic_x[5] >>> 8);
    front_cin[8] = !down_eighth;
  end

  always_comb begin
    down_ninth = front_sum[8][W-1];

    case ({reverse[5] ^ down_eighth, reverse[5] ^ down_ninth})
      2'b00:   last_turn = step_angle(8) + step_angle(9);
      2'b01:   last_turn = step_angle(8) - step_angle(9);
      2'b10:   last_turn = step_angle(9) - step_angle(8);
      default: last_turn = -(step_angle(8) + step_angle(9));
    endcase
    back_a[11]   = W'(cordic_z[5]);
    back_b[11]   = W'(last_turn);
    back_cin[11] = 1'b0;
  end

  // The iterations give no defined angle for (0, 0), so it is forced to 0
  always_ff @(posedge clk_gated) begin
    result_angle <= stage_zero[5] ? 16'd0 : back_sum[11][15:0];
    result_tag   <= stage_tag[5];
  end

  assign ref_atan_res_valid = stage_valid[6] && stage_refine[6];
  assign est_atan_res_valid = stage_valid[6] && !stage_refine[6];
  assign ref_atan_res_angle = result_angle;
  assign est_atan_res_angle = result_angle;
  assign ref_atan_res_tag   = result_tag;
  assign est_atan_res_tag   = result_tag;

endmodule
