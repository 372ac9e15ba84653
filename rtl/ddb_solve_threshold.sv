// ============================================================================
// ddb_solve_threshold.sv  Exact test of amp against T times dsq
// ============================================================================

module ddb_solve_threshold (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  stage_enable,
  input  logic [14:0] threshold_mantissa,
  input  logic [7:0]  threshold_exponent,
  input  logic [15:0] square_mantissa,
  input  logic [7:0]  square_exponent,
  input  logic [15:0] amplitude_mantissa,
  input  logic [7:0]  amplitude_exponent,
  output logic        exceeds
);

  logic        offset_clock;
  logic        delay_clock;
  logic        prepare_clock;
  logic [31:0] product;
  logic [9:0]  offset;
  logic [9:0]  offset_delayed;
  logic [10:0] steps;
  logic        amplitude_zero;
  logic        product_zero;
  logic        steps_negative;
  logic        steps_large;
  logic        decided_next;
  logic        decided_value_next;
  logic [30:0] scaled_next;
  logic [30:0] scaled;
  logic [29:0] limit;
  logic        decided;
  logic        decided_value;
  logic [31:0] difference;

  // Product tm times the mantissa of dsq
  ddb_solve_multiply #(
    .NEGATE (1'b0)
  ) u_multiply (
    .clk           (clk),
    .scan_en       (scan_en),
    .first_enable  (stage_enable[0]),
    .second_enable (stage_enable[1]),
    .multiplicand  ({1'b0, threshold_mantissa}),
    .multiplier    (square_mantissa),
    .product       (product)
  );

  // Exponent of T dsq
  ddb_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    offset <= {{2{threshold_exponent[7]}}, threshold_exponent} + {{2{square_exponent[7]}}, square_exponent};
  end

  ddb_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    offset_delayed <= offset;
  end

  // Both sides are non-negative, and a nonzero side has its mantissa at
  // 8192 or above, so only a step difference of 0 to 8 needs the compare.
  assign steps              = {{3{amplitude_exponent[7]}}, amplitude_exponent} - {offset_delayed[9], offset_delayed};
  assign amplitude_zero     = (amplitude_mantissa == 16'h0000);
  assign product_zero       = (product == 32'h0000_0000);
  assign steps_negative     = steps[10];
  assign steps_large        = ~steps[10] & (steps[9:0] > 10'd8);
  assign decided_next       = amplitude_zero | product_zero | steps_negative | steps_large;
  assign decided_value_next = ~amplitude_zero & (product_zero | steps_large);
  assign scaled_next        = 31'(amplitude_mantissa[14:0]) << {steps[3:0], 1'b0};

  ddb_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (prepare_clock)
  );

  always_ff @(posedge prepare_clock) begin
    scaled        <= scaled_next;
    limit         <= product[29:0];
    decided       <= decided_next;
    decided_value <= decided_value_next;
  end

  // Compare, bit 31 of scaled minus limit minus one is the carry out
  ddb_solve_adder #(
    .WIDTH (32)
  ) u_compare (
    .left  ({1'b0, scaled}),
    .right ({1'b0, ~{1'b0, limit}}),
    .sum   (difference)
  );

  assign exceeds = decided ? decided_value : difference[31];

endmodule
