// ============================================================================
// ddb_solve_multiply.sv  Two-stage signed 16 x 16 Booth multiplier
// ============================================================================

module ddb_solve_multiply #(
  parameter bit NEGATE = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        first_enable,
  input  logic        second_enable,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] product
);

  logic [16:0]      multiplier_extended;
  logic [7:0]       digit_one;
  logic [7:0]       digit_two;
  logic [7:0]       digit_negative;
  logic [7:0][16:0] selected;
  logic [7:0][16:0] flipped;
  logic [8:0][31:0] rows;
  logic [31:0]      correction;
  logic [6:0][31:0] tree_sum;
  logic [6:0][31:0] tree_carry;
  logic [31:0]      partial_sum;
  logic [31:0]      partial_carry;
  logic [31:0]      product_next;
  logic             first_clock;
  logic             second_clock;

  // Radix-4 recoding
  assign multiplier_extended = {multiplier, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : booth_row
    logic [2:0] triple;

    assign triple            = multiplier_extended[2 * i +: 3];
    assign digit_one[i]      = triple[1] ^ triple[0];
    assign digit_two[i]      = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign digit_negative[i] = triple[2] ^ NEGATE;
    assign selected[i]       = ({17{digit_one[i]}} & {multiplicand[15], multiplicand}) | ({17{digit_two[i]}} & {multiplicand, 1'b0});
    assign flipped[i]        = selected[i] ^ {17{digit_negative[i]}};

    // Inverted sign bit, the rest of the extension is in the correction row
    assign rows[i] = 32'({~flipped[i][16], flipped[i][15:0]}) << (2 * i);

    assign correction[2 * i]     = digit_negative[i];
    assign correction[2 * i + 1] = 1'b0;
  end

  // Sign extension constant, minus 2^16 times 4^i summed over the rows
  assign correction[31:16] = 16'hAAAB;
  assign rows[8]           = correction;

  // Carry-save tree, nine rows to two
  assign tree_sum[0]   = rows[0] ^ rows[1] ^ rows[2];
  assign tree_carry[0] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign tree_sum[1]   = rows[3] ^ rows[4] ^ rows[5];
  assign tree_carry[1] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
  assign tree_sum[2]   = rows[6] ^ rows[7] ^ rows[8];
  assign tree_carry[2] = ((rows[6] & rows[7]) | (rows[6] & rows[8]) | (rows[7] & rows[8])) << 1;

  assign tree_sum[3]   = tree_sum[0] ^ tree_carry[0] ^ tree_sum[1];
  assign tree_carry[3] = ((tree_sum[0] & tree_carry[0]) | (tree_sum[0] & tree_sum[1]) | (tree_carry[0] & tree_sum[1])) << 1;
  assign tree_sum[4]   = tree_carry[1] ^ tree_sum[2] ^ tree_carry[2];
  assign tree_carry[4] = ((tree_carry[1] & tree_sum[2]) | (tree_carry[1] & tree_carry[2]) | (tree_sum[2] & tree_carry[2])) << 1;

  assign tree_sum[5]   = tree_sum[3] ^ tree_carry[3] ^ tree_sum[4];
  assign tree_carry[5] = ((tree_sum[3] & tree_carry[3]) | (tree_sum[3] & tree_sum[4]) | (tree_carry[3] & tree_sum[4])) << 1;

  assign tree_sum[6]   = tree_sum[5] ^ tree_carry[5] ^ tree_carry[4];
  assign tree_carry[6] = ((tree_sum[5] & tree_carry[5]) | (tree_sum[5] & tree_carry[4]) | (tree_carry[5] & tree_carry[4])) << 1;

  // Carry-save register
  ddb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    partial_sum   <= tree_sum[6];
    partial_carry <= tree_carry[6];
  end

  // Carry-propagate add
  ddb_solve_adder #(
    .WIDTH (32)
  ) u_adder (
    .left  (partial_sum),
    .right (partial_carry),
    .sum   (product_next)
  );

  ddb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    product <= product_next;
  end

endmodule
