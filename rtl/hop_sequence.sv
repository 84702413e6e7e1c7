// ============================================================================
// hop_sequence.sv    NPRACH hop offsets from each carrier's Gold sequence
// ============================================================================

module hop_sequence (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0][8:0] cfg_cell_id,

  input  logic            start_valid,
  input  logic            advance_valid,
  input  logic [1:0]      carrier,
  input  logic [1:0]      start_carrier,

  output logic [3:0][3:0] hop_next
);

  // x1 at index 1601 of TS 36.211 section 7.2, bit k = x1(1601 + k)
  localparam logic [30:0] X1_START = 31'h2f242c20;

  // Bit k of x2(1601 + k) is the parity of c_init under mask k
  localparam logic [30:0][8:0] X2_JUMP = {
    9'b101011010,  // 30
    9'b110101101,  // 29
    9'b111010001,  // 28
    9'b111101111,  // 27
    9'b111110000,  // 26
    9'b111111000,  // 25
    9'b111111100,  // 24
    9'b111111110,  // 23
    9'b111111111,  // 22
    9'b111111000,  // 21
    9'b111111100,  // 20
    9'b011111110,  // 19
    9'b001111111,  // 18
    9'b000111000,  // 17
    9'b000011100,  // 16
    9'b000001110,  // 15
    9'b100000111,  // 14
    9'b110000100,  // 13
    9'b111000010,  // 12
    9'b011100001,  // 11
    9'b001110111,  // 10
    9'b000111100,  // 9
    9'b000011110,  // 8
    9'b000001111,  // 7
    9'b100000000,  // 6
    9'b110000000,  // 5
    9'b111000000,  // 4
    9'b011100000,  // 3
    9'b001110000,  // 2
    9'b000111000,  // 1
    9'b000011100   // 0
  };

  // --------------------------------------------------------------------------
  // Strobes
  // --------------------------------------------------------------------------

  // Registered, so the beat's stall logic sees no extra load
  logic [3:0] start_pulse;
  logic [3:0] advance_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pulse   <= '0;
      advance_pulse <= '0;
    end else begin
      start_pulse   <= start_valid ? 4'(1) << carrier : 4'd0;
      advance_pulse <= advance_valid ? 4'(1) << carrier : 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence per carrier
  // --------------------------------------------------------------------------

  // Window of both registers from index n = 10 t + 1, so c(n + k) = x1[k] ^ x2[k]
  logic [30:0] x1      [4];
  logic [30:0] x2      [4];
  logic [3:0]  residue [4];
  logic [3:0]  offset  [4];
  logic [1:0]  steps   [4];
  logic        settle  [4];

  function automatic logic [30:0] x2_start(input logic [8:0] cell_id);
    logic [30:0] state;
    for (int k = 0; k < 31; k++) begin
      state[k] = ^(cell_id & X2_JUMP[k]);
    end
    return state;
  endfunction

  function automatic logic [30:0] x1_ahead(input logic [30:0] state);
    logic [30:0] ahead;
    ahead[20:0] = state[30:10];
    for (int j = 0; j < 10; j++) begin
      ahead[21 + j] = state[j + 3] ^ state[j];
    end
    return ahead;
  endfunction

  function automatic logic [30:0] x2_ahead(input logic [30:0] state);
    logic [30:0] ahead;
    ahead[20:0] = state[30:10];
    for (int j = 0; j < 10; j++) begin
      ahead[21 + j] = state[j + 3] ^ state[j + 2] ^ state[j + 1] ^ state[j];
    end
    return ahead;
  endfunction

  // (b mod 11) + 1 of the nine bits b. The bits are folded with 32 = -1 mod 11
  // into 22 + b[4:0] - b[8:5], 7 to 53, and that with 16 = 5 mod 11.
  function automatic logic [3:0] increment(input logic [8:0] bits);
    logic [5:0] folded;
    logic [4:0] reduced;
    folded  = 6'(bits[4:0]) + 6'd22 - 6'(bits[8:5]);
    reduced = 5'(folded[3:0]) + 5'(folded[5:4]) * 5'd5;
    if (reduced >= 5'd22) begin
      reduced = reduced - 5'd22;
    end else if (reduced >= 5'd11) begin
      reduced = reduced - 5'd11;
    end
    return 4'(reduced) + 4'd1;
  endfunction

  // One jump network serves the four carriers, since one beat starts at most one occasion
  logic [30:0] x2_jump;

  assign x2_jump = x2_start(cfg_cell_id[start_carrier]);

  logic [3:0] step;
  logic [4:0] offset_sum [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      step[c]       = steps[c] != 2'd0 && settle[c];
      offset_sum[c] = 5'(offset[c]) + 5'(residue[c]);
      hop_next[c]   = offset[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (start_pulse[c]) begin
        x1[c] <= X1_START;
        x2[c] <= x2_jump;
      end else if (step[c]) begin
        x1[c] <= x1_ahead(x1[c]);
        x2[c] <= x2_ahead(x2[c]);
      end
      residue[c] <= increment(x1[c][8:0] ^ x2[c][8:0]);
    end
  end

  // An occasion takes two steps for f(0) and f(1), and each pass request one
  // more, every step a cycle after the residue of the moved registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        offset[c] <= '0;
        steps[c]  <= '0;
        settle[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (start_pulse[c]) begin
          offset[c] <= '0;
          steps[c]  <= 2'd2;
          settle[c] <= 1'b0;
        end else begin
          if (step[c]) begin
            offset[c] <= offset_sum[c] >= 5'd12 ? 4'(offset_sum[c] - 5'd12) : offset_sum[c][3:0];
          end
          steps[c]  <= steps[c] - 2'(step[c]) + 2'(advance_pulse[c]);
          settle[c] <= !step[c];
        end
      end
    end
  end

endmodule
