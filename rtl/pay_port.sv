// ============================================================================
// pay_port.sv    Payload buffer port, ingest writes before reads
// ============================================================================

module pay_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pay_we,
  input  logic [1:0]  pay_sel,
  input  logic [8:0]  pay_addr,
  input  logic [63:0] pay_wdata,

  input  logic        rd_valid,
  input  logic [1:0]  rd_sel,
  input  logic [8:0]  rd_addr,
  output logic        rd_grant,
  output logic [63:0] rd_data,

  output logic        pay_buf0_en,
  output logic        pay_buf0_we,
  output logic [8:0]  pay_buf0_addr,
  output logic [63:0] pay_buf0_wdata,
  input  logic [63:0] pay_buf0_rdata,
  output logic        pay_buf1_en,
  output logic        pay_buf1_we,
  output logic [8:0]  pay_buf1_addr,
  output logic [63:0] pay_buf1_wdata,
  input  logic [63:0] pay_buf1_rdata,
  output logic        pay_buf2_en,
  output logic        pay_buf2_we,
  output logic [8:0]  pay_buf2_addr,
  output logic [63:0] pay_buf2_wdata,
  input  logic [63:0] pay_buf2_rdata
);

  // ---------------------------------------------------------------------------
  // Request arbitration
  // ---------------------------------------------------------------------------

  // Ingest writes are registered here first, because ingest sits across the
  // band, and the read grant then depends on local flops only. A write reaches
  // its buffer one cycle after the ingest event, still ahead of any read of
  // the word, since the sequencer takes the events a cycle late as well.
  logic        write_valid;
  logic [1:0]  write_sel;
  logic [8:0]  write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pay_we;
    end
  end

  always_ff @(posedge clk) begin
    write_sel   <= pay_sel;
    write_addr  <= pay_addr;
    write_data  <= pay_wdata;
  end

  logic [2:0] write_hit;
  logic [2:0] read_hit;

  assign rd_grant = rd_valid && !(write_valid && (write_sel == rd_sel));

  for (genvar k = 0; k < 3; k++) begin : select
    assign write_hit[k] = write_valid && (write_sel == 2'(k));
    assign read_hit[k]  = rd_valid && (rd_sel == 2'(k)) && !write_hit[k];
  end

  assign pay_buf0_en    = write_hit[0] || read_hit[0];
  assign pay_buf0_we    = write_hit[0];
  assign pay_buf0_addr  = write_hit[0] ? write_addr : rd_addr;
  assign pay_buf0_wdata = write_data;
  assign pay_buf1_en    = write_hit[1] || read_hit[1];
  assign pay_buf1_we    = write_hit[1];
  assign pay_buf1_addr  = write_hit[1] ? write_addr : rd_addr;
  assign pay_buf1_wdata = write_data;
  assign pay_buf2_en    = write_hit[2] || read_hit[2];
  assign pay_buf2_we    = write_hit[2];
  assign pay_buf2_addr  = write_hit[2] ? write_addr : rd_addr;
  assign pay_buf2_wdata = write_data;

  // ---------------------------------------------------------------------------
  // Read data, three cycles after the grant
  // ---------------------------------------------------------------------------

  logic [2:0][1:0] read_sel;

  always_ff @(posedge clk) begin
    read_sel <= {read_sel[1:0], rd_sel};
  end

  always_comb begin
    case (read_sel[2])
      2'd0:    rd_data = pay_buf0_rdata;
      2'd1:    rd_data = pay_buf1_rdata;
      default: rd_data = pay_buf2_rdata;
    endcase
  end

endmodule
