// ============================================================================
// ddb_solve_normalize.sv  Two-stage normalization and rounding to the format
// ============================================================================

module ddb_solve_normalize #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             first_enable,
  input  logic             second_enable,
  input  logic [WIDTH-1:0] value,
  input  logic [7:0]       exponent_base,
  output logic [15:0]      mantissa,
  output logic [7:0]       exponent
);

  localparam int SHIFT_LIMIT = (WIDTH - 2) / 2;
  localparam int COUNT_WIDTH = $clog2(SHIFT_LIMIT + 1);

  logic [SHIFT_LIMIT-1:0] pair_equal;
  logic [COUNT_WIDTH-1:0] shift_count;
  logic [WIDTH-1:0]       shifted;
  logic [7:0]             exponent_shifted;
  logic                   first_clock;
  logic                   second_clock;
  logic [15:0]            raw_mantissa;
  logic                   guard;
  logic                   sticky;
  logic [7:0]             raw_exponent;
  logic                   round_up;
  logic [15:0]            incremented;
  logic                   positive_carry;
  logic                   negative_carry;
  logic                   zero;
  logic [15:0]            mantissa_next;
  logic [7:0]             exponent_next;

  // Leading-sign detection in pairs
  for (genvar k = 0; k < SHIFT_LIMIT; k++) begin : sign_pair
    assign pair_equal[k] = (value[WIDTH-1-2*k] == value[WIDTH-2-2*k]) & (value[WIDTH-2-2*k] == value[WIDTH-3-2*k]);
  end

  always_comb begin
    shift_count = COUNT_WIDTH'(SHIFT_LIMIT);
    for (int k = SHIFT_LIMIT - 1; k >= 0; k--) begin
      if (!pair_equal[k]) begin
        shift_count = COUNT_WIDTH'(k);
      end
    end
  end

  // Shift in steps of two bits
  assign shifted          = value << {shift_count, 1'b0};
  assign exponent_shifted = exponent_base - 8'(shift_count);

  // Mantissa, guard and sticky register
  ddb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    raw_mantissa <= shifted[WIDTH-1 -: 16];
    guard        <= shifted[WIDTH-17];
    sticky       <= |shifted[WIDTH-18:0];
    raw_exponent <= exponent_shifted;
  end

  // Round to nearest even
  assign round_up       = guard & (sticky | raw_mantissa[0]);
  assign incremented    = raw_mantissa + 16'd1;
  assign positive_carry = round_up & (raw_mantissa == 16'h7FFF);
  assign negative_carry = round_up & (raw_mantissa == 16'hDFFF);
  assign zero           = (raw_mantissa == 16'h0000);

  // A carry out of the mantissa moves the exponent by one step
  always_comb begin
    if (positive_carry) begin
      mantissa_next = 16'h2000;
      exponent_next = raw_exponent + 8'd1;
    end else if (negative_carry) begin
      mantissa_next = 16'h8000;
      exponent_next = raw_exponent - 8'd1;
    end else if (round_up) begin
      mantissa_next = incremented;
      exponent_next = raw_exponent;
    end else if (zero) begin
      mantissa_next = 16'h0000;
      exponent_next = 8'd0;
    end else begin
      mantissa_next = raw_mantissa;
      exponent_next = raw_exponent;
    end
  end

  // Result register
  ddb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    mantissa <= mantissa_next;
    exponent <= exponent_next;
  end

endmodule
