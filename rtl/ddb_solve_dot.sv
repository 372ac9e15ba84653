// ============================================================================
// ddb_solve_dot.sv  Sum of two products rounded once
// ============================================================================

module ddb_solve_dot #(
  parameter bit SUBTRACT      = 1'b0,
  parameter bit FIRST_SQUARE  = 1'b0,
  parameter bit SECOND_SQUARE = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [5:0]  stage_enable,
  input  logic [15:0] first_left_mantissa,
  input  logic [7:0]  first_left_exponent,
  input  logic [15:0] first_right_mantissa,
  input  logic [7:0]  first_right_exponent,
  input  logic [15:0] second_left_mantissa,
  input  logic [7:0]  second_left_exponent,
  input  logic [15:0] second_right_mantissa,
  input  logic [7:0]  second_right_exponent,
  output logic [15:0] mantissa,
  output logic [7:0]  exponent
);

  // At 18 steps a 32-bit term lies wholly below the 38-bit window, so any
  // larger distance gives the same aligned value and jam bit.
  localparam logic [4:0] DISTANCE_LIMIT = 5'd18;

  logic               exponent_clock;
  logic               order_clock;
  logic               align_clock;
  logic               add_clock;
  logic [9:0]         first_exponent;
  logic [9:0]         second_exponent;
  logic               first_zero;
  logic               second_zero;
  logic [31:0]        first_product;
  logic [31:0]        second_product;
  logic [10:0]        difference;
  logic               swap_next;
  logic [10:0]        distance_full;
  logic [4:0]         distance_next;
  logic [7:0]         base_next;
  logic               swap;
  logic [4:0]         distance;
  logic [7:0]         order_base;
  logic [31:0]        larger_next;
  logic [31:0]        smaller;
  logic signed [37:0] smaller_placed;
  logic signed [37:0] smaller_shifted;
  logic [37:0]        shifted_out_mask;
  logic               lost;
  logic [31:0]        larger_product;
  logic [37:0]        aligned;
  logic [7:0]         align_base;
  logic [37:0]        total_next;
  logic [37:0]        total;
  logic [7:0]         add_base;

  // Products, a square takes its left operand only
  if (FIRST_SQUARE) begin : first_square
    ddb_solve_square #(
      .NEGATE (1'b0)
    ) u_first_square (
      .clk           (clk),
      .scan_en       (scan_en),
      .first_enable  (stage_enable[0]),
      .second_enable (stage_enable[1]),
      .value         (first_left_mantissa),
      .product       (first_product)
    );
  end else begin : first_multiply
    ddb_solve_multiply #(
      .NEGATE (1'b0)
    ) u_first_multiply (
      .clk           (clk),
      .scan_en       (scan_en),
      .first_enable  (stage_enable[0]),
      .second_enable (stage_enable[1]),
      .multiplicand  (first_left_mantissa),
      .multiplier    (first_right_mantissa),
      .product       (first_product)
    );
  end

  if (SECOND_SQUARE) begin : second_square
    ddb_solve_square #(
      .NEGATE (SUBTRACT)
    ) u_second_square (
      .clk           (clk),
      .scan_en       (scan_en),
      .first_enable  (stage_enable[0]),
      .second_enable (stage_enable[1]),
      .value         (second_left_mantissa),
      .product       (second_product)
    );
  end else begin : second_multiply
    ddb_solve_multiply #(
      .NEGATE (SUBTRACT)
    ) u_second_multiply (
      .clk           (clk),
      .scan_en       (scan_en),
      .first_enable  (stage_enable[0]),
      .second_enable (stage_enable[1]),
      .multiplicand  (second_left_mantissa),
      .multiplier    (second_right_mantissa),
      .product       (second_product)
    );
  end

  // Product exponents and zero terms
  ddb_clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (exponent_clock)
  );

  always_ff @(posedge exponent_clock) begin
    first_exponent  <= {{2{first_left_exponent[7]}}, first_left_exponent} + {{2{first_right_exponent[7]}}, first_right_exponent};
    second_exponent <= {{2{second_left_exponent[7]}}, second_left_exponent} + {{2{second_right_exponent[7]}}, second_right_exponent};
    first_zero      <= (first_left_mantissa == 16'h0000) | (first_right_mantissa == 16'h0000);
    second_zero     <= (second_left_mantissa == 16'h0000) | (second_right_mantissa == 16'h0000);
  end

  // Order by exponent, a zero term is always the smaller one
  assign difference    = {first_exponent[9], first_exponent} - {second_exponent[9], second_exponent};
  assign swap_next     = first_zero | (~second_zero & difference[10]);
  assign distance_full = swap_next ? -difference : difference;
  assign distance_next = (distance_full > 11'(DISTANCE_LIMIT)) ? DISTANCE_LIMIT : distance_full[4:0];
  assign base_next     = (swap_next ? second_exponent[7:0] : first_exponent[7:0]) + 8'd9;

  ddb_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (order_clock)
  );

  always_ff @(posedge order_clock) begin
    swap       <= swap_next;
    distance   <= distance_next;
    order_base <= base_next;
  end

  // Alignment with four fraction bits. A smaller term more than two steps
  // down loses bits, and those only set the jam bit at the bottom, which
  // lies below the guard bit of every such sum.
  assign larger_next      = swap ? second_product : first_product;
  assign smaller          = swap ? first_product : second_product;
  assign smaller_placed   = {{2{smaller[31]}}, smaller, 4'b0000};
  assign smaller_shifted  = smaller_placed >>> {distance, 1'b0};
  assign shifted_out_mask = ~({38{1'b1}} << {distance, 1'b0});
  assign lost             = |(smaller_placed & shifted_out_mask);

  ddb_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (align_clock)
  );

  always_ff @(posedge align_clock) begin
    larger_product <= larger_next;
    aligned        <= {smaller_shifted[37:1], smaller_shifted[0] | lost};
    align_base     <= order_base;
  end

  // Exact sum
  ddb_solve_adder #(
    .WIDTH (38)
  ) u_adder (
    .left  ({{2{larger_product[31]}}, larger_product, 4'b0000}),
    .right (aligned),
    .sum   (total_next)
  );

  ddb_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (stage_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (add_clock)
  );

  always_ff @(posedge add_clock) begin
    total    <= total_next;
    add_base <= align_base;
  end

  // Normalize and round
  ddb_solve_normalize #(
    .WIDTH (38)
  ) u_normalize (
    .clk           (clk),
    .scan_en       (scan_en),
    .first_enable  (stage_enable[4]),
    .second_enable (stage_enable[5]),
    .value         (total),
    .exponent_base (add_base),
    .mantissa      (mantissa),
    .exponent      (exponent)
  );

endmodule
