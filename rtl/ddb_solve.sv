// ============================================================================
// ddb_solve.sv  Solve and threshold unit, one pixel per cycle
// ============================================================================

module ddb_solve (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stall_next,
  input  logic         group_valid,
  input  logic [3:0]   hold_valid,
  input  logic [127:0] group_sum1,
  input  logic [127:0] group_sum2,
  input  logic [127:0] group_gram11,
  input  logic [127:0] group_gram12,
  input  logic [127:0] group_gram22,
  input  logic [11:0]  group_row,
  input  logic [5:0]   group_index,
  input  logic         group_parity,
  input  logic [22:0]  group_threshold,
  output logic         record_valid,
  output logic [127:0] record_data
);

  localparam int LAST_STAGE   = 16;
  localparam int STAGE_GROUPS = 4;

  // Stage groups: 0 serializer, 1 to 2 normalization, 3 to 8 determinant
  // and numerators, 9 to 16 amplitude, threshold and record
  function automatic int stage_group(input int stage);
    if (stage == 0) begin
      return 0;
    end else if (stage <= 2) begin
      return 1;
    end else if (stage <= 8) begin
      return 2;
    end
    return 3;
  endfunction

  logic [STAGE_GROUPS-1:0] stall;
  logic                  control_clock;
  logic [1:0]            slot_clock;
  logic                  pixel_clock;
  logic [1:0]            remaining;
  logic                  holding;
  logic [LAST_STAGE:0]   stage_enable;
  logic [LAST_STAGE-1:0] stage_valid;
  logic                  flagged;

  // Held lanes 1 to 3 of a group
  logic [95:0]           held_sum1;
  logic [95:0]           held_sum2;
  logic [95:0]           held_gram11;
  logic [95:0]           held_gram12;
  logic [95:0]           held_gram22;
  logic [11:0]           held_row;
  logic [5:0]            held_index;
  logic                  held_parity;
  logic [22:0]           threshold_slot [2];

  // Pixel register
  logic [1:0]            lane;
  logic [31:0]           pixel_sum1;
  logic [31:0]           pixel_sum2;
  logic [31:0]           pixel_gram11;
  logic [31:0]           pixel_gram12;
  logic [31:0]           pixel_gram22;

  // Fields carried along the pipeline
  logic [20:0] carried_control [LAST_STAGE];
  logic [72:0] carried_solution [9:LAST_STAGE-1];
  logic [23:0] carried_amplitude;

  // Normalized operands
  logic [15:0] sum1_mantissa;
  logic [7:0]  sum1_exponent;
  logic [15:0] sum2_mantissa;
  logic [7:0]  sum2_exponent;
  logic [15:0] gram11_mantissa;
  logic [7:0]  gram11_exponent;
  logic [15:0] gram12_mantissa;
  logic [7:0]  gram12_exponent;
  logic [15:0] gram22_mantissa;
  logic [7:0]  gram22_exponent;

  // Results
  logic [15:0] determinant_mantissa;
  logic [7:0]  determinant_exponent;
  logic [15:0] numerator1_mantissa;
  logic [7:0]  numerator1_exponent;
  logic [15:0] numerator2_mantissa;
  logic [7:0]  numerator2_exponent;
  logic [15:0] amplitude_mantissa;
  logic [7:0]  amplitude_exponent;
  logic [31:0] square_product;
  logic [15:0] square_mantissa;
  logic [7:0]  square_exponent;
  logic [22:0] frame_threshold;
  logic        singular;
  logic        exceeds;

  // ==========================================================================
  // Stall copies and stage enables
  // ==========================================================================

  // One kept stall copy for each stage group, so that one copy drives at
  // most 36 gates rather than all 80 of the unit
  for (genvar group = 0; group < STAGE_GROUPS; group++) begin : g_stall_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        stall[group] <= 1'b0;
      end else begin
        stall[group] <= stall_next;
      end
    end
  end

  assign holding         = (remaining != 2'd0);
  assign stage_enable[0] = ~stall[0] & (group_valid | holding);

  for (genvar k = 1; k <= LAST_STAGE; k++) begin : enable_chain
    assign stage_enable[k] = ~stall[stage_group(k)] & stage_valid[k-1];
  end

  // Valid bits and lane count, clocked in every reset cycle
  ddb_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      remaining    <= 2'd0;
      stage_valid  <= '0;
      record_valid <= 1'b0;
    end else begin
      if (group_valid) begin
        remaining <= 2'd3;
      end else if (holding) begin
        remaining <= remaining - 2'd1;
      end
      stage_valid  <= {stage_valid[LAST_STAGE-2:0], group_valid | holding};
      record_valid <= stage_valid[LAST_STAGE-1] & flagged;
    end
  end

  // A group can only be taken once the previous one has been sent out
  always @(posedge clk) begin
    if (!reset && !stall[0] && group_valid) begin
      group_spacing : assert (!holding);
    end
  end

  // ==========================================================================
  // Serializer
  // ==========================================================================

  // Part 0 holds the group fields and part l the sums and Gram fields of
  // lane l. Each part has its own gate, stall copy and group valid copy,
  // because one gate for all 499 bits clocked registers spread over most of
  // the die (run 6 clock tree).
  for (genvar part = 0; part < 4; part++) begin : g_hold
    logic part_stall;
    logic hold_clock;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        part_stall <= 1'b0;
      end else begin
        part_stall <= stall_next;
      end
    end

    ddb_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (~part_stall & hold_valid[part]),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    if (part == 0) begin : g_group
      always_ff @(posedge hold_clock) begin
        held_row    <= group_row;
        held_index  <= group_index;
        held_parity <= group_parity;
      end
    end else begin : g_lane
      always_ff @(posedge hold_clock) begin
        held_sum1[32 * (part - 1) +: 32]   <= group_sum1[32 * part +: 32];
        held_sum2[32 * (part - 1) +: 32]   <= group_sum2[32 * part +: 32];
        held_gram11[32 * (part - 1) +: 32] <= group_gram11[32 * part +: 32];
        held_gram12[32 * (part - 1) +: 32] <= group_gram12[32 * part +: 32];
        held_gram22[32 * (part - 1) +: 32] <= group_gram22[32 * part +: 32];
      end
    end
  end

  // The threshold is kept per frame parity, because the pipeline never
  // holds pixels of two frames of one parity. It arrives with every group,
  // so no frame-start flag is needed here.
  for (genvar p = 0; p < 2; p++) begin : threshold_store
    ddb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (~stall[0] & group_valid & (group_parity == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[p])
    );

    logic [22:0] slot;

    always_ff @(posedge slot_clock[p]) begin
      slot <= group_threshold;
    end

    assign threshold_slot[p] = slot;
  end

  // Lane 0 straight from the group, lanes 1 to 3 from the hold
  assign lane = group_valid ? 2'd0 : -remaining;

  always_comb begin
    case (lane)
      2'd1 : begin
        pixel_sum1   = held_sum1[31:0];
        pixel_sum2   = held_sum2[31:0];
        pixel_gram11 = held_gram11[31:0];
        pixel_gram12 = held_gram12[31:0];
        pixel_gram22 = held_gram22[31:0];
      end
      2'd2 : begin
        pixel_sum1   = held_sum1[63:32];
        pixel_sum2   = held_sum2[63:32];
        pixel_gram11 = held_gram11[63:32];
        pixel_gram12 = held_gram12[63:32];
        pixel_gram22 = held_gram22[63:32];
      end
      2'd3 : begin
        pixel_sum1   = held_sum1[95:64];
        pixel_sum2   = held_sum2[95:64];
        pixel_gram11 = held_gram11[95:64];
        pixel_gram12 = held_gram12[95:64];
        pixel_gram22 = held_gram22[95:64];
      end
      default : begin
        pixel_sum1   = group_sum1[31:0];
        pixel_sum2   = group_sum2[31:0];
        pixel_gram11 = group_gram11[31:0];
        pixel_gram12 = group_gram12[31:0];
        pixel_gram22 = group_gram22[31:0];
      end
    endcase
  end

  // ==========================================================================
  // Stage 0, pixel register
  // ==========================================================================

  logic [31:0] sum1;
  logic [31:0] sum2;
  logic [31:0] gram11;
  logic [31:0] gram12;
  logic [31:0] gram22;
  logic [20:0] pixel_control;

  ddb_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    sum1   <= pixel_sum1;
    sum2   <= pixel_sum2;
    gram11 <= pixel_gram11;
    gram12 <= pixel_gram12;
    gram22 <= pixel_gram22;
    if (group_valid) begin
      pixel_control <= {group_parity, group_row, group_index, lane};
    end else begin
      pixel_control <= {held_parity, held_row, held_index, lane};
    end
  end

  assign carried_control[0] = pixel_control;

  // ==========================================================================
  // Stages 1 and 2, normalization
  // ==========================================================================

  // Each Gram field is a quarter of its sum, so it gets one more step
  ddb_solve_normalize #(
    .WIDTH (32)
  ) u_sum1_normalize (
    .clk           (clk),
    .scan_en       (scan_en),
    .first_enable  (stage_enable[1]),
    .second_enable (stage_enable[2]),
    .value         (sum1),
    .exponent_base (8'd8),
    .mantissa      (sum1_mantissa),
    .exponent      (sum1_exponent)
  );

  ddb_solve_normalize #(
    .WIDTH (32)
  ) u_sum2_normalize (
    .clk           (clk),
    .scan_en       (scan_en),
    .first_enable  (stage_enable[1]),
    .second_enable (stage_enable[2]),
    .value         (sum2),
    .exponent_base (8'd8),
    .mantissa      (sum2_mantissa),
    .exponent      (sum2_exponent)
  );

  ddb_solve_normalize #(
    .WIDTH (32)
  ) u_gram11_normalize (
    .clk           (clk),
    .scan_en       (scan_en),
    .first_enable  (stage_enable[1]),
    .second_enable (stage_enable[2]),
    .value         (gram11),
    .exponent_base (8'd9),
    .mantissa      (gram11_mantissa),
    .exponent      (gram11_exponent)
  );

  ddb_solve_normalize #(
    .WIDTH (32)
  ) u_gram12_normalize (
    .clk           (clk),
    .scan_en       (scan_en),
    .first_enable  (stage_enable[1]),
    .second_enable (stage_enable[2]),
    .value         (gram12),
    .exponent_base (8'd9),
    .mantissa      (gram12_mantissa),
    .exponent      (gram12_exponent)
  );

  ddb_solve_normalize #(
    .WIDTH (32)
  ) u_gram22_normalize (
    .clk           (clk),
    .scan_en       (scan_en),
    .first_enable  (stage_enable[1]),
    .second_enable (stage_enable[2]),
    .value         (gram22),
    .exponent_base (8'd9),
    .mantissa      (gram22_mantissa),
    .exponent      (gram22_exponent)
  );

  // ==========================================================================
  // Stages 3 to 8, determinant and numerators
  // ==========================================================================

  ddb_solve_dot #(
    .SUBTRACT      (1'b1),
    .FIRST_SQUARE  (1'b0),
    .SECOND_SQUARE (1'b1)
  ) u_determinant (
    .clk                   (clk),
    .scan_en               (scan_en),
    .stage_enable          (stage_enable[8:3]),
    .first_left_mantissa   (gram11_mantissa),
    .first_left_exponent   (gram11_exponent),
    .first_right_mantissa  (gram22_mantissa),
    .first_right_exponent  (gram22_exponent),
    .second_left_mantissa  (gram12_mantissa),
    .second_left_exponent  (gram12_exponent),
    .second_right_mantissa (gram12_mantissa),
    .second_right_exponent (gram12_exponent),
    .mantissa              (determinant_mantissa),
    .exponent              (determinant_exponent)
  );

  ddb_solve_dot #(
    .SUBTRACT      (1'b1),
    .FIRST_SQUARE  (1'b0),
    .SECOND_SQUARE (1'b0)
  ) u_numerator1 (
    .clk                   (clk),
    .scan_en               (scan_en),
    .stage_enable          (stage_enable[8:3]),
    .first_left_mantissa   (gram22_mantissa),
    .first_left_exponent   (gram22_exponent),
    .first_right_mantissa  (sum1_mantissa),
    .first_right_exponent  (sum1_exponent),
    .second_left_mantissa  (gram12_mantissa),
    .second_left_exponent  (gram12_exponent),
    .second_right_mantissa (sum2_mantissa),
    .second_right_exponent (sum2_exponent),
    .mantissa              (numerator1_mantissa),
    .exponent              (numerator1_exponent)
  );

  ddb_solve_dot #(
    .SUBTRACT      (1'b1),
    .FIRST_SQUARE  (1'b0),
    .SECOND_SQUARE (1'b0)
  ) u_numerator2 (
    .clk                   (clk),
    .scan_en               (scan_en),
    .stage_enable          (stage_enable[8:3]),
    .first_left_mantissa   (gram11_mantissa),
    .first_left_exponent   (gram11_exponent),
    .first_right_mantissa  (sum2_mantissa),
    .first_right_exponent  (sum2_exponent),
    .second_left_mantissa  (gram12_mantissa),
    .second_left_exponent  (gram12_exponent),
    .second_right_mantissa (sum1_mantissa),
    .second_right_exponent (sum1_exponent),
    .mantissa              (numerator2_mantissa),
    .exponent              (numerator2_exponent)
  );

  assign singular = determinant_mantissa[15] | (determinant_mantissa == 16'h0000);

  // ==========================================================================
  // Stages 9 to 14, amp and dsq
  // ==========================================================================

  ddb_solve_dot #(
    .SUBTRACT      (1'b0),
    .FIRST_SQUARE  (1'b1),
    .SECOND_SQUARE (1'b1)
  ) u_amplitude (
    .clk                   (clk),
    .scan_en               (scan_en),
    .stage_enable          (stage_enable[14:9]),
    .first_left_mantissa   (numerator1_mantissa),
    .first_left_exponent   (numerator1_exponent),
    .first_right_mantissa  (numerator1_mantissa),
    .first_right_exponent  (numerator1_exponent),
    .second_left_mantissa  (numerator2_mantissa),
    .second_left_exponent  (numerator2_exponent),
    .second_right_mantissa (numerator2_mantissa),
    .second_right_exponent (numerator2_exponent),
    .mantissa              (amplitude_mantissa),
    .exponent              (amplitude_exponent)
  );

  ddb_solve_square #(
    .NEGATE (1'b0)
  ) u_determinant_square (
    .clk           (clk),
    .scan_en       (scan_en),
    .first_enable  (stage_enable[9]),
    .second_enable (stage_enable[10]),
    .value         (determinant_mantissa),
    .product       (square_product)
  );

  // Exponent base of dsq is twice the det exponent plus eight
  ddb_solve_normalize #(
    .WIDTH (32)
  ) u_square_normalize (
    .clk           (clk),
    .scan_en       (scan_en),
    .first_enable  (stage_enable[11]),
    .second_enable (stage_enable[12]),
    .value         (square_product),
    .exponent_base ({carried_solution[10][70:64], 1'b0} + 8'd8),
    .mantissa      (square_mantissa),
    .exponent      (square_exponent)
  );

  // ==========================================================================
  // Stages 13 to 15, threshold
  // ==========================================================================

  assign frame_threshold = threshold_slot[carried_control[12][20]];

  ddb_solve_threshold u_threshold (
    .clk                (clk),
    .scan_en            (scan_en),
    .stage_enable       (stage_enable[15:13]),
    .threshold_mantissa (frame_threshold[14:0]),
    .threshold_exponent (frame_threshold[22:15]),
    .square_mantissa    (square_mantissa),
    .square_exponent    (square_exponent),
    .amplitude_mantissa (amplitude_mantissa),
    .amplitude_exponent (amplitude_exponent),
    .exceeds            (exceeds)
  );

  // ==========================================================================
  // Carried fields
  // ==========================================================================

  for (genvar k = 1; k < LAST_STAGE; k++) begin : carry_stage
    logic        stage_clock;
    logic [20:0] control;

    ddb_clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      control <= carried_control[k-1];
    end

    assign carried_control[k] = control;

    // det, n1, n2 and the singular flag from stage 9 on
    if (k == 9) begin : solution_first
      logic [72:0] solution;

      always_ff @(posedge stage_clock) begin
        solution <= {singular, determinant_exponent, determinant_mantissa, numerator1_exponent, numerator1_mantissa, numerator2_exponent, numerator2_mantissa};
      end

      assign carried_solution[k] = solution;
    end else if (k > 9) begin : solution_carry
      logic [72:0] solution;

      always_ff @(posedge stage_clock) begin
        solution <= carried_solution[k-1];
      end

      assign carried_solution[k] = solution;
    end

    if (k == 15) begin : amplitude_carry
      always_ff @(posedge stage_clock) begin
        carried_amplitude <= {amplitude_exponent, amplitude_mantissa};
      end
    end
  end

  // ==========================================================================
  // Stage 16, record
  // ==========================================================================

  assign flagged = carried_solution[LAST_STAGE-1][72] | exceeds;

  logic record_clock;

  ddb_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (stage_enable[LAST_STAGE]),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_data[7:0]     <= carried_control[LAST_STAGE-1][7:0];
    record_data[19:8]    <= carried_control[LAST_STAGE-1][19:8];
    record_data[20]      <= carried_solution[LAST_STAGE-1][72];
    record_data[21]      <= carried_control[LAST_STAGE-1][20];
    record_data[31:22]   <= 10'd0;
    record_data[55:32]   <= carried_solution[LAST_STAGE-1][71:48];
    record_data[79:56]   <= carried_solution[LAST_STAGE-1][47:24];
    record_data[103:80]  <= carried_solution[LAST_STAGE-1][23:0];
    record_data[127:104] <= carried_amplitude;
  end

endmodule
