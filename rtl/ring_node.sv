// ============================================================================
// ring_node.sv    Register ring agent, answers frames in place
// ============================================================================

module ring_node #(
  parameter logic [7:0] NODE_ADDRESS = 8'h52
) (
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,

  // Register access
  output logic [7:0]  access_address,
  output logic        access_read,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data,
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [2:0] BYTE_NODE     = 3'd0;
  localparam logic [2:0] BYTE_REGISTER = 3'd1;
  localparam logic [2:0] BYTE_OP       = 3'd2;
  localparam logic [2:0] BYTE_LAST     = 3'd6;
  localparam logic [2:0] OUTSIDE_FRAME = 3'd7;

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------

  logic [2:0] next_index;
  logic [2:0] byte_index;
  logic       data_byte;

  assign byte_index = ring_in_sof ? BYTE_NODE : next_index;
  assign data_byte  = (byte_index > BYTE_OP) && (byte_index != OUTSIDE_FRAME);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= OUTSIDE_FRAME;
    end else if (ring_in_valid && byte_index != OUTSIDE_FRAME) begin
      next_index <= byte_index + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Own frame state
  // --------------------------------------------------------------------------

  logic        own_frame;
  logic        read_frame;
  logic        access_ok;
  logic [31:0] data_shift;
  logic        op_byte;
  logic        answer_byte;

  assign op_byte     = ring_in_valid & own_frame & (byte_index == BYTE_OP);
  assign answer_byte = ring_in_valid & own_frame & read_frame & access_ok & data_byte;
  assign access_read = ring_in_data[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_frame  <= 1'b0;
      read_frame <= 1'b0;
      access_ok  <= 1'b0;
    end else if (ring_in_valid) begin
      if (byte_index == BYTE_NODE) begin
        own_frame <= (ring_in_data == NODE_ADDRESS);
        access_ok <= 1'b0;
      end

      if (op_byte) begin
        read_frame <= ring_in_data[7];
        access_ok  <= (access_status == 2'b00);
      end
    end
  end

  // Register address and data carry no reset
  always_ff @(posedge clk) begin
    if (ring_in_valid && byte_index == BYTE_REGISTER) begin
      access_address <= ring_in_data;
    end

    if (op_byte && ring_in_data[7]) begin
      data_shift <= access_read_data;
    end else if (ring_in_valid && data_byte) begin
      data_shift <= {data_shift[23:0], ring_in_data};
    end
  end

  // --------------------------------------------------------------------------
  // Write after the last byte
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= ring_in_valid & own_frame & ~read_frame & access_ok & (byte_index == BYTE_LAST);
    end
  end

  assign write_address = access_address;
  assign write_data    = data_shift;

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  logic [7:0] forward_data;

  always_comb begin
    if (op_byte) begin
      forward_data = {ring_in_data[7], access_status, ring_in_data[4:0]};
    end else if (answer_byte) begin
      forward_data = data_shift[31:24];
    end else begin
      forward_data = ring_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data  <= 8'd0;
      ring_out_valid <= 1'b0;
      ring_out_sof   <= 1'b0;
    end else begin
      ring_out_data  <= forward_data;
      ring_out_valid <= ring_in_valid;
      ring_out_sof   <= ring_in_valid & ring_in_sof;
    end
  end

endmodule
