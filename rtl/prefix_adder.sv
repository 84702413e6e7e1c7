// ============================================================================
// prefix_adder.sv    Sklansky prefix adder with carry in
// ============================================================================

module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0]   carry_generate;
  logic [LEVELS-1:0][WIDTH-1:0] carry_propagate;
  logic [WIDTH-1:0]             half_sum;

  assign half_sum           = a ^ b;
  assign carry_generate[0]  = (a & b) | WIDTH'(half_sum[0] & carry_in);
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

  assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
