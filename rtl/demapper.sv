// ============================================================================
// demapper.sv    QPSK soft bits with shift and 8-bit saturation
// ============================================================================

module demapper (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         cfg_demap_shift,

  input  logic               z_valid,
  input  logic [1:0]         z_carrier,
  input  logic [5:0]         z_tag,
  input  logic               z_last,
  input  logic signed [29:0] z_i,
  input  logic signed [29:0] z_q,

  output logic               soft_valid,
  output logic [1:0]         soft_carrier,
  output logic [5:0]         soft_tag,
  output logic               soft_last,
  output logic signed [7:0]  soft_llr0,
  output logic signed [7:0]  soft_llr1
);

  // Bits at and above position DEMAP.shift + 7 that differ from the sign
  // mean the shifted value does not fit in 8 bits.
  logic [28:7] high_mask;

  always_comb begin
    for (int i = 7; i <= 28; i++) begin
      high_mask[i] = (i >= 32'(cfg_demap_shift) + 7);
    end
  end

  function automatic logic signed [7:0] soft_bit(input logic signed [29:0] value,
                                                 input logic [3:0]         shift,
                                                 input logic [28:7]        mask);
    logic [28:7] differs;
    differs = value[28:7] ^ {22{value[29]}};
    if ((differs & mask) != '0) begin
      return value[29] ? -8'sd128 : 8'sd127;
    end else begin
      return 8'(value[5'(shift) +: 8]);
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= z_valid;
    end
  end

  always_ff @(posedge clk) begin
    soft_carrier <= z_carrier;
    soft_tag     <= z_tag;
    soft_last    <= z_last;
    soft_llr0    <= soft_bit(z_i, cfg_demap_shift, high_mask);
    soft_llr1    <= soft_bit(z_q, cfg_demap_shift, high_mask);
  end

endmodule
