// ============================================================================
// ddb_solve_square.sv  Two-stage signed 16-bit squarer
// ============================================================================

module ddb_solve_square #(
  parameter bit NEGATE = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        first_enable,
  input  logic        second_enable,
  input  logic [15:0] value,
  output logic [31:0] product
);

  logic [31:0]       diagonal;
  logic [31:0]       negative;
  logic [13:0][31:0] pairs;
  logic [13:0][31:0] pair_masks;
  logic [9:0][31:0]  plain_rows;
  logic [9:0][31:0]  row_masks;
  logic [10:0][31:0] rows;
  logic [8:0][31:0]  tree_sum;
  logic [8:0][31:0]  tree_carry;
  logic [31:0]       partial_sum;
  logic [31:0]       partial_carry;
  logic [31:0]       product_next;
  logic              first_clock;
  logic              second_clock;

  // Squares of single bits, with the sign bit at 2^30. Bit 31 and the
  // 2^16 in the first pair row are the Baugh-Wooley constant.
  for (genvar i = 0; i < 15; i++) begin : diagonal_bit
    assign diagonal[2 * i]     = value[i];
    assign diagonal[2 * i + 1] = 1'b0;
  end

  assign diagonal[30] = value[15];
  assign diagonal[31] = 1'b1;

  // Sign bit times the others, inverted
  assign negative[15:0]  = 16'h0000;
  assign negative[30:16] = ~({15{value[15]}} & value[14:0]);
  assign negative[31]    = 1'b0;

  // Each pair of bits once, at twice its weight
  for (genvar i = 0; i < 14; i++) begin : pair_row
    if (i == 0) begin : with_constant
      assign pairs[i]      = ((32'({15{value[i]}} & value[14:0]) >> (i + 1)) << (2 * i + 2)) | 32'h0001_0000;
      assign pair_masks[i] = ((32'h0000_7FFF >> (i + 1)) << (2 * i + 2)) | 32'h0001_0000;
    end else begin : plain
      assign pairs[i]      = (32'({15{value[i]}} & value[14:0]) >> (i + 1)) << (2 * i + 2);
      assign pair_masks[i] = (32'h0000_7FFF >> (i + 1)) << (2 * i + 2);
    end
  end

  // Rows i and i + 8 do not overlap, so they share one row
  assign plain_rows[0] = diagonal;
  assign plain_rows[1] = negative;
  assign row_masks[0]  = 32'hD555_5555;
  assign row_masks[1]  = 32'h7FFF_0000;

  for (genvar i = 0; i < 6; i++) begin : merged_row
    assign plain_rows[i + 2] = pairs[i] | pairs[i + 8];
    assign row_masks[i + 2]  = pair_masks[i] | pair_masks[i + 8];
  end

  assign plain_rows[8] = pairs[6];
  assign plain_rows[9] = pairs[7];
  assign row_masks[8]  = pair_masks[6];
  assign row_masks[9]  = pair_masks[7];

  // The negated square inverts every row within its bits, then adds minus
  // the sum of the masks, which is 8000FFFF.
  for (genvar k = 0; k < 10; k++) begin : sign_row
    assign rows[k] = NEGATE ? (plain_rows[k] ^ row_masks[k]) : plain_rows[k];
  end

  assign rows[10] = NEGATE ? 32'h8000_FFFF : 32'h0000_0000;

  // Carry-save tree, eleven rows to two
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
  assign tree_sum[6]   = tree_carry[4] ^ rows[9] ^ rows[10];
  assign tree_carry[6] = ((tree_carry[4] & rows[9]) | (tree_carry[4] & rows[10]) | (rows[9] & rows[10])) << 1;

  assign tree_sum[7]   = tree_sum[5] ^ tree_carry[5] ^ tree_sum[6];
  assign tree_carry[7] = ((tree_sum[5] & tree_carry[5]) | (tree_sum[5] & tree_sum[6]) | (tree_carry[5] & tree_sum[6])) << 1;

  assign tree_sum[8]   = tree_sum[7] ^ tree_carry[7] ^ tree_carry[6];
  assign tree_carry[8] = ((tree_sum[7] & tree_carry[7]) | (tree_sum[7] & tree_carry[6]) | (tree_carry[7] & tree_carry[6])) << 1;

  // Carry-save register
  ddb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    partial_sum   <= tree_sum[8];
    partial_carry <= tree_carry[8];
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
