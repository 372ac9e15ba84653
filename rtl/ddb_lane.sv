// ============================================================================
// ddb_lane.sv  Pixel lane: interpolation, residual and accumulators
// ============================================================================

module ddb_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stall_next,

  input  logic        slice_valid,
  input  logic [1:0]  slice_phase,
  input  logic [1:0]  slice_offset,
  input  logic [3:0]  slice_fraction_x,
  input  logic [3:0]  slice_fraction_y,
  input  logic [63:0] top_word,
  input  logic [63:0] bottom_word,
  input  logic [47:0] slice_reference,

  output logic [31:0] sum1,
  output logic [31:0] sum2
);

  // ==========================================================================
  // Carry-save helpers
  // ==========================================================================

  function automatic logic [31:0] save_sum(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] save_carry(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // ==========================================================================
  // Stall copy and clock gates
  // ==========================================================================

  logic stall;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  logic neighbourhood_valid;
  logic horizontal_valid;
  logic vertical_valid;
  logic residual_valid;
  logic partial_valid;
  logic product_valid;

  logic control_clock;
  logic neighbourhood_clock;
  logic horizontal_clock;
  logic vertical_clock;
  logic residual_clock;
  logic partial_clock;
  logic product_clock;
  logic accumulator_clock;

  ddb_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~stall | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  ddb_clock_gate u_gate_neighbourhood (
    .clk         (clk),
    .enable      (~stall & slice_valid),
    .test_enable (scan_en),
    .gated_clk   (neighbourhood_clock)
  );

  ddb_clock_gate u_gate_horizontal (
    .clk         (clk),
    .enable      (~stall & neighbourhood_valid),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clock)
  );

  ddb_clock_gate u_gate_vertical (
    .clk         (clk),
    .enable      (~stall & horizontal_valid),
    .test_enable (scan_en),
    .gated_clk   (vertical_clock)
  );

  ddb_clock_gate u_gate_residual (
    .clk         (clk),
    .enable      (~stall & vertical_valid),
    .test_enable (scan_en),
    .gated_clk   (residual_clock)
  );

  ddb_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (~stall & residual_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  ddb_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (~stall & partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  ddb_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (~stall & product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  // ==========================================================================
  // Valid and first-phase chain
  // ==========================================================================

  logic neighbourhood_first;
  logic horizontal_first;
  logic vertical_first;
  logic residual_first;
  logic partial_first;
  logic product_first;

  always_ff @(posedge control_clock) begin
    if (reset) begin
      neighbourhood_valid <= 1'b0;
      horizontal_valid    <= 1'b0;
      vertical_valid      <= 1'b0;
      residual_valid      <= 1'b0;
      partial_valid       <= 1'b0;
      product_valid       <= 1'b0;
    end else begin
      neighbourhood_valid <= slice_valid;
      horizontal_valid    <= neighbourhood_valid;
      vertical_valid      <= horizontal_valid;
      residual_valid      <= vertical_valid;
      partial_valid       <= residual_valid;
      product_valid       <= partial_valid;
    end
  end

  // ==========================================================================
  // Neighbourhood selection
  // ==========================================================================

  logic [3:0] column;
  logic [7:0] select_top0;
  logic [7:0] select_top1;
  logic [7:0] select_bottom0;
  logic [7:0] select_bottom1;

  assign column         = 4'(LANE) + {2'b00, slice_offset};
  assign select_top0    = top_word[8 * column +: 8];
  assign select_top1    = top_word[8 * (column + 4'd1) +: 8];
  assign select_bottom0 = bottom_word[8 * column +: 8];
  assign select_bottom1 = bottom_word[8 * (column + 4'd1) +: 8];

  logic [7:0]  pixel_top0;
  logic [7:0]  pixel_top1;
  logic [7:0]  pixel_bottom0;
  logic [7:0]  pixel_bottom1;
  logic [3:0]  neighbourhood_fraction_x;
  logic [3:0]  neighbourhood_fraction_y;
  logic [47:0] neighbourhood_reference;

  always_ff @(posedge neighbourhood_clock) begin
    pixel_top0               <= select_top0;
    pixel_top1               <= select_top1;
    pixel_bottom0            <= select_bottom0;
    pixel_bottom1            <= select_bottom1;
    neighbourhood_fraction_x <= slice_fraction_x;
    neighbourhood_fraction_y <= slice_fraction_y;
    neighbourhood_reference  <= slice_reference;
    neighbourhood_first      <= slice_phase == 2'd0;
  end

  // ==========================================================================
  // Horizontal interpolation
  // ==========================================================================

  // (16 - f) p0 + f p1 is formed as p0 plus the sum of (f[i] ? p1 : p0) << i,
  // which needs neither a subtraction nor a multiplier.
  logic [31:0] top_term     [5];
  logic [31:0] bottom_term  [5];
  logic [31:0] top_save     [6];
  logic [31:0] bottom_save  [6];
  logic [11:0] top_horizontal;
  logic [11:0] bottom_horizontal;

  always_comb begin
    top_term[0]    = {24'd0, pixel_top0};
    bottom_term[0] = {24'd0, pixel_bottom0};
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      top_term[bit_index + 1]    = {24'd0, (neighbourhood_fraction_x[bit_index] ? pixel_top1 : pixel_top0)} << bit_index;
      bottom_term[bit_index + 1] = {24'd0, (neighbourhood_fraction_x[bit_index] ? pixel_bottom1 : pixel_bottom0)} << bit_index;
    end
  end

  always_comb begin
    top_save[0]    = save_sum(top_term[0], top_term[1], top_term[2]);
    top_save[1]    = save_carry(top_term[0], top_term[1], top_term[2]);
    top_save[2]    = save_sum(top_save[0], top_save[1], top_term[3]);
    top_save[3]    = save_carry(top_save[0], top_save[1], top_term[3]);
    top_save[4]    = save_sum(top_save[2], top_save[3], top_term[4]);
    top_save[5]    = save_carry(top_save[2], top_save[3], top_term[4]);
    bottom_save[0] = save_sum(bottom_term[0], bottom_term[1], bottom_term[2]);
    bottom_save[1] = save_carry(bottom_term[0], bottom_term[1], bottom_term[2]);
    bottom_save[2] = save_sum(bottom_save[0], bottom_save[1], bottom_term[3]);
    bottom_save[3] = save_carry(bottom_save[0], bottom_save[1], bottom_term[3]);
    bottom_save[4] = save_sum(bottom_save[2], bottom_save[3], bottom_term[4]);
    bottom_save[5] = save_carry(bottom_save[2], bottom_save[3], bottom_term[4]);
  end

  assign top_horizontal    = 12'(top_save[4] + top_save[5]);
  assign bottom_horizontal = 12'(bottom_save[4] + bottom_save[5]);

  logic [11:0] horizontal_top;
  logic [11:0] horizontal_bottom;
  logic [3:0]  horizontal_fraction_y;
  logic [47:0] horizontal_reference;

  always_ff @(posedge horizontal_clock) begin
    horizontal_top        <= top_horizontal;
    horizontal_bottom     <= bottom_horizontal;
    horizontal_fraction_y <= neighbourhood_fraction_y;
    horizontal_reference  <= neighbourhood_reference;
    horizontal_first      <= neighbourhood_first;
  end

  // ==========================================================================
  // Vertical interpolation
  // ==========================================================================

  logic [31:0] vertical_term [5];
  logic [31:0] vertical_save [6];
  logic [15:0] interpolated;

  always_comb begin
    vertical_term[0] = {20'd0, horizontal_top};
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      vertical_term[bit_index + 1] = {20'd0, (horizontal_fraction_y[bit_index] ? horizontal_bottom : horizontal_top)} << bit_index;
    end
  end

  always_comb begin
    vertical_save[0] = save_sum(vertical_term[0], vertical_term[1], vertical_term[2]);
    vertical_save[1] = save_carry(vertical_term[0], vertical_term[1], vertical_term[2]);
    vertical_save[2] = save_sum(vertical_save[0], vertical_save[1], vertical_term[3]);
    vertical_save[3] = save_carry(vertical_save[0], vertical_save[1], vertical_term[3]);
    vertical_save[4] = save_sum(vertical_save[2], vertical_save[3], vertical_term[4]);
    vertical_save[5] = save_carry(vertical_save[2], vertical_save[3], vertical_term[4]);
  end

  assign interpolated = 16'(vertical_save[4] + vertical_save[5]);

  logic [15:0] vertical_value;
  logic [47:0] vertical_reference;

  always_ff @(posedge vertical_clock) begin
    vertical_value     <= interpolated;
    vertical_reference <= horizontal_reference;
    vertical_first     <= horizontal_first;
  end

  // ==========================================================================
  // Residual and Booth recoding
  // ==========================================================================

  logic signed [15:0] sensitivity_a;
  logic signed [15:0] sensitivity_b;
  logic [15:0]        reference_intensity;
  logic [16:0]        difference;

  assign sensitivity_a       = vertical_reference[15:0];
  assign sensitivity_b       = vertical_reference[31:16];
  assign reference_intensity = vertical_reference[47:32];
  assign difference          = {1'b0, vertical_value} - {1'b0, reference_intensity};

  // Radix-4 digits of the sensitivities: negative, single and double magnitude
  logic [16:0] extended_a;
  logic [16:0] extended_b;
  logic [7:0]  digit_negative_a;
  logic [7:0]  digit_single_a;
  logic [7:0]  digit_double_a;
  logic [7:0]  digit_negative_b;
  logic [7:0]  digit_single_b;
  logic [7:0]  digit_double_b;

  assign extended_a = {sensitivity_a, 1'b0};
  assign extended_b = {sensitivity_b, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      digit_negative_a[digit] = extended_a[2 * digit + 2];
      digit_single_a[digit]   = extended_a[2 * digit + 1] ^ extended_a[2 * digit];
      digit_double_a[digit]   = (extended_a[2 * digit + 2] & ~extended_a[2 * digit + 1] & ~extended_a[2 * digit]) | (~extended_a[2 * digit + 2] & extended_a[2 * digit + 1] & extended_a[2 * digit]);
      digit_negative_b[digit] = extended_b[2 * digit + 2];
      digit_single_b[digit]   = extended_b[2 * digit + 1] ^ extended_b[2 * digit];
      digit_double_b[digit]   = (extended_b[2 * digit + 2] & ~extended_b[2 * digit + 1] & ~extended_b[2 * digit]) | (~extended_b[2 * digit + 2] & extended_b[2 * digit + 1] & extended_b[2 * digit]);
    end
  end

  logic [16:0] residual;
  logic [7:0]  residual_negative_a;
  logic [7:0]  residual_single_a;
  logic [7:0]  residual_double_a;
  logic [7:0]  residual_negative_b;
  logic [7:0]  residual_single_b;
  logic [7:0]  residual_double_b;

  always_ff @(posedge residual_clock) begin
    residual            <= difference;
    residual_negative_a <= digit_negative_a;
    residual_single_a   <= digit_single_a;
    residual_double_a   <= digit_double_a;
    residual_negative_b <= digit_negative_b;
    residual_single_b   <= digit_single_b;
    residual_double_b   <= digit_double_b;
    residual_first      <= vertical_first;
  end

  // ==========================================================================
  // Partial products and carry-save tree
  // ==========================================================================

  // Each partial product is 18 bits with its sign bit inverted. The constant
  // 0x55560000 is minus the sum of the inverted sign weights, and the
  // negation bits at 2i do not overlap it, so both share one operand.
  localparam logic [31:0] SIGN_CORRECTION = 32'h5556_0000;

  logic [17:0] multiplicand_single;
  logic [17:0] multiplicand_double;

  assign multiplicand_single = {residual[16], residual};
  assign multiplicand_double = {residual, 1'b0};

  logic [17:0] partial_a  [8];
  logic [17:0] partial_b  [8];
  logic [31:0] operand_a  [9];
  logic [31:0] operand_b  [9];
  logic [31:0] negation_a;
  logic [31:0] negation_b;

  for (genvar digit = 0; digit < 8; digit++) begin : g_partial
    assign partial_a[digit] = (({18{residual_single_a[digit]}} & multiplicand_single) | ({18{residual_double_a[digit]}} & multiplicand_double)) ^ {18{residual_negative_a[digit]}};
    assign partial_b[digit] = (({18{residual_single_b[digit]}} & multiplicand_single) | ({18{residual_double_b[digit]}} & multiplicand_double)) ^ {18{residual_negative_b[digit]}};
    assign operand_a[digit] = {14'd0, ~partial_a[digit][17], partial_a[digit][16:0]} << (2 * digit);
    assign operand_b[digit] = {14'd0, ~partial_b[digit][17], partial_b[digit][16:0]} << (2 * digit);
  end

  always_comb begin
    negation_a = SIGN_CORRECTION;
    negation_b = SIGN_CORRECTION;
    for (int digit = 0; digit < 8; digit++) begin
      negation_a[2 * digit] = residual_negative_a[digit];
      negation_b[2 * digit] = residual_negative_b[digit];
    end
  end

  assign operand_a[8] = negation_a;
  assign operand_b[8] = negation_b;

  logic [31:0] tree_a [8];
  logic [31:0] tree_b [8];
  logic [31:0] level_a [6];
  logic [31:0] level_b [6];

  always_comb begin
    level_a[0] = save_sum(operand_a[0], operand_a[1], operand_a[2]);
    level_a[1] = save_carry(operand_a[0], operand_a[1], operand_a[2]);
    level_a[2] = save_sum(operand_a[3], operand_a[4], operand_a[5]);
    level_a[3] = save_carry(operand_a[3], operand_a[4], operand_a[5]);
    level_a[4] = save_sum(operand_a[6], operand_a[7], operand_a[8]);
    level_a[5] = save_carry(operand_a[6], operand_a[7], operand_a[8]);
    tree_a[0]  = save_sum(level_a[0], level_a[1], level_a[2]);
    tree_a[1]  = save_carry(level_a[0], level_a[1], level_a[2]);
    tree_a[2]  = save_sum(level_a[3], level_a[4], level_a[5]);
    tree_a[3]  = save_carry(level_a[3], level_a[4], level_a[5]);
    tree_a[4]  = save_sum(tree_a[0], tree_a[1], tree_a[2]);
    tree_a[5]  = save_carry(tree_a[0], tree_a[1], tree_a[2]);
    tree_a[6]  = save_sum(tree_a[4], tree_a[5], tree_a[3]);
    tree_a[7]  = save_carry(tree_a[4], tree_a[5], tree_a[3]);
  end

  always_comb begin
    level_b[0] = save_sum(operand_b[0], operand_b[1], operand_b[2]);
    level_b[1] = save_carry(operand_b[0], operand_b[1], operand_b[2]);
    level_b[2] = save_sum(operand_b[3], operand_b[4], operand_b[5]);
    level_b[3] = save_carry(operand_b[3], operand_b[4], operand_b[5]);
    level_b[4] = save_sum(operand_b[6], operand_b[7], operand_b[8]);
    level_b[5] = save_carry(operand_b[6], operand_b[7], operand_b[8]);
    tree_b[0]  = save_sum(level_b[0], level_b[1], level_b[2]);
    tree_b[1]  = save_carry(level_b[0], level_b[1], level_b[2]);
    tree_b[2]  = save_sum(level_b[3], level_b[4], level_b[5]);
    tree_b[3]  = save_carry(level_b[3], level_b[4], level_b[5]);
    tree_b[4]  = save_sum(tree_b[0], tree_b[1], tree_b[2]);
    tree_b[5]  = save_carry(tree_b[0], tree_b[1], tree_b[2]);
    tree_b[6]  = save_sum(tree_b[4], tree_b[5], tree_b[3]);
    tree_b[7]  = save_carry(tree_b[4], tree_b[5], tree_b[3]);
  end

  logic [31:0] partial_sum_a;
  logic [31:0] partial_carry_a;
  logic [31:0] partial_sum_b;
  logic [31:0] partial_carry_b;

  always_ff @(posedge partial_clock) begin
    partial_sum_a   <= tree_a[6];
    partial_carry_a <= tree_a[7];
    partial_sum_b   <= tree_b[6];
    partial_carry_b <= tree_b[7];
    partial_first   <= residual_first;
  end

  // ==========================================================================
  // Final product addition
  // ==========================================================================

  logic [31:0] product_a;
  logic [31:0] product_b;

  always_ff @(posedge product_clock) begin
    product_a     <= partial_sum_a + partial_carry_a;
    product_b     <= partial_sum_b + partial_carry_b;
    product_first <= partial_first;
  end

  // ==========================================================================
  // Saturating accumulators
  // ==========================================================================

  // A product always fits in 32 bits, so the first phase loads it unchanged.
  logic [31:0] total_a;
  logic [31:0] total_b;
  logic        overflow_a;
  logic        overflow_b;
  logic [31:0] limit_a;
  logic [31:0] limit_b;

  assign total_a    = sum1 + product_a;
  assign total_b    = sum2 + product_b;
  assign overflow_a = (sum1[31] == product_a[31]) & (total_a[31] != sum1[31]);
  assign overflow_b = (sum2[31] == product_b[31]) & (total_b[31] != sum2[31]);
  assign limit_a    = {sum1[31], {31{~sum1[31]}}};
  assign limit_b    = {sum2[31], {31{~sum2[31]}}};

  always_ff @(posedge accumulator_clock) begin
    if (product_first) begin
      sum1 <= product_a;
      sum2 <= product_b;
    end else begin
      sum1 <= overflow_a ? limit_a : total_a;
      sum2 <= overflow_b ? limit_b : total_b;
    end
  end

endmodule
