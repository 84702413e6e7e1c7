// ============================================================================
// pay_port.sv    Payload buffer port, reads before held ingest writes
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
  // Ingest writes
  // ---------------------------------------------------------------------------

  // Ingest writes are registered here first, because ingest sits across the
  // band, and the read grant then depends on local flops only. A write that
  // is not held reaches its buffer one cycle after the ingest event, still
  // ahead of any read of the word, since the sequencer takes the events a
  // cycle late as well.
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

  // ---------------------------------------------------------------------------
  // Held writes
  // ---------------------------------------------------------------------------

  // A read takes its buffer ahead of ingest, and a write that meets it waits
  // in the hold queue until its buffer is free. A read of a word that waits
  // there takes it from the queue, so a run never waits for held writes. The
  // queue takes four runs of reads into a buffer that a burst fills, and a
  // full queue gives the buffer of a new write back to ingest for that cycle.
  localparam int HOLD        = 48;
  localparam int POINTER     = $clog2(HOLD);
  localparam int COUNT       = $clog2(HOLD + 1);
  localparam int ENTRY_WIDTH = 75;

  logic [ENTRY_WIDTH-1:0] hold [HOLD];
  logic [HOLD-1:0]        hold_valid;
  logic [POINTER-1:0]     hold_in;
  logic [HOLD-1:0]        hold_out;
  logic [COUNT-1:0]       hold_count;
  logic [COUNT-1:0]       hold_next;
  logic [ENTRY_WIDTH-1:0] head;
  logic [8:0]             head_addr;
  logic [63:0]            head_data;
  logic [1:0]             head_sel;
  logic [1:0]             head_next;
  logic [1:0]             second_sel;
  logic [2:0]             read_hit;
  logic                   write_direct;
  logic                   write_held;
  logic                   head_write;

  // Entry behind the head
  logic [ENTRY_WIDTH-1:0] second;

  always_comb begin
    second = '0;
    for (int i = 0; i < HOLD; i++) begin
      second = second | (hold[i] & {ENTRY_WIDTH{hold_out[(i + HOLD - 1) % HOLD]}});
    end
  end

  assign second_sel = second[ENTRY_WIDTH-1 -: 2];
  assign {head_addr, head_data} = head[ENTRY_WIDTH-3:0];

  // The refusal of each buffer is decoded a cycle ahead, from the ingest
  // write before its register, so that the grant, which the sequencer's next
  // request waits for, depends on flops only
  logic [2:0] refused;

  always_comb begin
    case (rd_sel)
      2'd0:    rd_grant = rd_valid && !refused[0];
      2'd1:    rd_grant = rd_valid && !refused[1];
      2'd2:    rd_grant = rd_valid && !refused[2];
      default: rd_grant = rd_valid;
    endcase
  end

  for (genvar k = 0; k < 3; k++) begin : select
    assign read_hit[k] = rd_grant && (rd_sel == 2'(k));
  end

  // A new write goes first when its buffer is free, then the oldest held one
  assign write_direct = write_valid && !read_hit[write_sel];
  assign write_held   = write_valid && read_hit[write_sel];
  assign head_write   = (hold_count != '0) && !read_hit[head_sel] && !(write_direct && (write_sel == head_sel));

  always_ff @(posedge clk) begin
    if (write_held) begin
      hold[hold_in] <= {write_sel, write_addr, write_data};
    end
    if (head_write && (hold_count != COUNT'(1))) begin
      head <= second;
    end else if (write_held && ((hold_count == '0) || head_write)) begin
      head <= {write_sel, write_addr, write_data};
    end
  end

  // Queue count. The head entry is kept in its own registers, taken from the
  // entry behind the head or from a write into an emptied queue, so that the
  // head write and its word depend on flops only.
  always_comb begin
    head_next = head_sel;
    if (head_write && (hold_count != COUNT'(1))) begin
      head_next = second_sel;
    end else if (write_held && ((hold_count == '0) || head_write)) begin
      head_next = write_sel;
    end
    hold_next = hold_count + COUNT'(write_held) - COUNT'(head_write);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_in    <= '0;
      hold_out   <= HOLD'(1);
      hold_valid <= '0;
      head_sel   <= '0;
      hold_count <= '0;
      refused    <= '0;
    end else begin
      if (write_held) begin
        hold_in <= (hold_in == POINTER'(HOLD - 1)) ? '0 : hold_in + 1'b1;
      end
      if (head_write) begin
        hold_out <= {hold_out[HOLD-2:0], hold_out[HOLD-1]};
      end
      for (int i = 0; i < HOLD; i++) begin
        if (write_held && (hold_in == POINTER'(i))) begin
          hold_valid[i] <= 1'b1;
        end else if (head_write && hold_out[i]) begin
          hold_valid[i] <= 1'b0;
        end
      end
      head_sel   <= head_next;
      hold_count <= hold_next;
      // Decoded from the next count, because the sequencer's next request
      // depends on the refusal in the same cycle
      for (int k = 0; k < 3; k++) begin
        refused[k] <= (hold_next == COUNT'(HOLD)) && pay_we && (pay_sel == 2'(k));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reads of held words
  // ---------------------------------------------------------------------------

  // A granted read that finds its word in the queue records the entry, and
  // the word is taken from it in the next cycle, a stage that the compare
  // across all entries needs. The entry keeps its word until then, because it
  // cannot leave in the cycle of the read, whose buffer is read, and a new
  // write cannot take its place while it is valid.
  logic [HOLD-1:0]  match;
  logic [HOLD-1:0]  match_entry;
  logic [63:0]      match_data;
  logic [2:0]       forward_hit;
  logic [1:0][63:0] forward_data;

  always_comb begin
    for (int i = 0; i < HOLD; i++) begin
      match[i] = hold_valid[i] && (hold[i][ENTRY_WIDTH-1 -: 11] == {rd_sel, rd_addr});
    end
  end

  always_comb begin
    match_data = '0;
    for (int i = 0; i < HOLD; i++) begin
      match_data = match_data | (hold[i][63:0] & {64{match_entry[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_hit <= '0;
    end else begin
      forward_hit <= {forward_hit[1:0], (rd_grant && (match != '0))};
    end
  end

  always_ff @(posedge clk) begin
    match_entry  <= match;
    forward_data <= {forward_data[0], match_data};
  end

  // ---------------------------------------------------------------------------
  // Buffer requests
  // ---------------------------------------------------------------------------

  // A buffer that a new write meets takes that word or nothing, since a held
  // write waits while a new one or a read takes its buffer, so the write data
  // do not depend on the read
  logic [2:0] direct_hit;
  logic [2:0] head_hit;

  for (genvar k = 0; k < 3; k++) begin : request
    assign direct_hit[k] = write_direct && (write_sel == 2'(k));
    assign head_hit[k]   = head_write && (head_sel == 2'(k));
  end

  assign pay_buf0_en    = direct_hit[0] || head_hit[0] || read_hit[0];
  assign pay_buf0_we    = direct_hit[0] || head_hit[0];
  assign pay_buf0_addr  = direct_hit[0] ? write_addr : (head_hit[0] ? head_addr : rd_addr);
  assign pay_buf0_wdata = (write_valid && (write_sel == 2'd0)) ? write_data : head_data;
  assign pay_buf1_en    = direct_hit[1] || head_hit[1] || read_hit[1];
  assign pay_buf1_we    = direct_hit[1] || head_hit[1];
  assign pay_buf1_addr  = direct_hit[1] ? write_addr : (head_hit[1] ? head_addr : rd_addr);
  assign pay_buf1_wdata = (write_valid && (write_sel == 2'd1)) ? write_data : head_data;
  assign pay_buf2_en    = direct_hit[2] || head_hit[2] || read_hit[2];
  assign pay_buf2_we    = direct_hit[2] || head_hit[2];
  assign pay_buf2_addr  = direct_hit[2] ? write_addr : (head_hit[2] ? head_addr : rd_addr);
  assign pay_buf2_wdata = (write_valid && (write_sel == 2'd2)) ? write_data : head_data;

  // ---------------------------------------------------------------------------
  // Read data, three cycles after the grant
  // ---------------------------------------------------------------------------

  logic [2:0][1:0] read_sel;

  always_ff @(posedge clk) begin
    read_sel <= {read_sel[1:0], rd_sel};
  end

  always_comb begin
    if (forward_hit[2]) begin
      rd_data = forward_data[1];
    end else begin
      case (read_sel[2])
        2'd0:    rd_data = pay_buf0_rdata;
        2'd1:    rd_data = pay_buf1_rdata;
        default: rd_data = pay_buf2_rdata;
      endcase
    end
  end

endmodule
