// ============================================================================
// sram_512x64.sv    Single-port 512x64 SRAM with registered ports
// ============================================================================

module sram_512x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Input registers at the macro pins
  logic        en_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk) begin
    en_q    <= en;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  logic [63:0] macro_dout;

  // A_DLY is tied high as the macro datasheet requires
  RM_IHPSG13_1P_512x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (en_q),
    .A_WEN       (we_q),
    .A_REN       (~we_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read-data register, no logic in front of it
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
