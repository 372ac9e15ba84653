// ============================================================================
// ddb_solve_adder.sv  Sklansky parallel-prefix adder
// ============================================================================

module ddb_solve_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]           half_sum;

  // Bit generate and propagate
  assign half_sum           = left ^ right;
  assign group_generate[0]  = left & right;
  assign group_propagate[0] = half_sum;

  // Prefix tree, each upper half block takes the top of its lower half
  for (genvar level = 0; level < LEVELS; level++) begin : prefix_level
    for (genvar i = 0; i < WIDTH; i++) begin : prefix_bit
      if (((i >> level) & 1) == 1) begin : combine
        localparam int J = ((i >> level) << level) - 1;

        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][J]);

        if (level < LEVELS - 1) begin : propagate
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][J];
        end
      end else begin : pass
        assign group_generate[level+1][i] = group_generate[level][i];

        if (level < LEVELS - 1) begin : propagate
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  // Sum bits
  assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
