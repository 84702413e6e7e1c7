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

  logic signed [29:0] shifted_i;
  logic signed [29:0] shifted_q;

  assign shifted_i = z_i >>> cfg_demap_shift;
  assign shifted_q = z_q >>> cfg_demap_shift;

  function automatic logic signed [7:0] saturate(input logic signed [29:0] value);
    if (value > 30'sd127) begin
      return 8'sd127;
    end else if (value < -30'sd128) begin
      return -8'sd128;
    end else begin
      return value[7:0];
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
    soft_llr0    <= saturate(shifted_i);
    soft_llr1    <= saturate(shifted_q);
  end

endmodule
