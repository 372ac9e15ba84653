// ============================================================================
// ddb_reference.sv  Reference staging, slice fields and Gram delay
// ============================================================================

module ddb_reference #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  stall_next,

  input  logic                  ref_valid,
  input  logic [287:0]          ref_data,
  output logic                  ref_ready_internal,
  input  logic                  config_ready,

  input  logic                  issue_request,
  input  logic [1:0]            issue_phase,
  input  logic [8*LANES-1:0]    issue_phase_lane,
  input  logic [11:0]           issue_row,
  input  logic [5:0]            issue_group,
  input  logic                  issue_parity,
  input  logic [22:0]           issue_threshold,
  output logic                  reference_group_ready,

  output logic [48*LANES-1:0]   slice_reference,

  output logic                  group_valid,
  output logic [LANES-1:0]      hold_valid,
  output logic [32*LANES-1:0]   group_gram11,
  output logic [32*LANES-1:0]   group_gram12,
  output logic [32*LANES-1:0]   group_gram22,
  output logic [11:0]           group_row,
  output logic [5:0]            group_index,
  output logic                  group_parity,
  output logic [22:0]           group_threshold
);

  localparam int SLOTS         = 2 * LANES;
  localparam int SLOT_BITS     = $clog2(SLOTS);
  localparam int COUNT_BITS    = $clog2(SLOTS + 2);
  localparam int GRAM_WIDTH    = 96 * LANES;
  localparam int GROUP_WIDTH   = 42;
  localparam int MARKER_LENGTH = 10;

  // Positions of the last phase of a group behind the issue edge
  localparam int SECOND_MOVE = 4;
  localparam int OUTPUT_MOVE = 6;

  // ==========================================================================
  // Stall copy and common gates
  // ==========================================================================

  logic stall;
  logic read_issue;
  logic release_group;
  logic control_clock;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  assign read_issue    = issue_request & ~stall;
  assign release_group = read_issue & (issue_phase == 2'd3);

  ddb_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~stall | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                  accept;
  logic                  input_valid;
  logic                  input_move;
  logic                  input_valid_next;
  logic [287:0]          input_beat;
  logic                  input_clock;
  logic [COUNT_BITS-1:0] staged_count;

  assign accept           = ref_valid & ref_ready_internal;
  assign input_move       = input_valid & ((staged_count != COUNT_BITS'(SLOTS)) | release_group);
  assign input_valid_next = accept | (input_valid & ~input_move);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  // The register is open whenever it is empty or moving, which covers every
  // accepted beat without an enable from the port.
  ddb_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (~input_valid | input_move),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_beat <= ref_data;
  end

  // ==========================================================================
  // Double-buffered staging
  // ==========================================================================

  logic [287:0]          staged_beat [SLOTS];
  logic [SLOT_BITS-1:0]  write_slot;
  logic                  read_buffer;
  logic [COUNT_BITS-1:0] staged_next;
  logic [COUNT_BITS:0]   occupancy_next;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clock;

    ddb_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (input_move & (write_slot == SLOT_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [287:0] stored_beat;

    always_ff @(posedge slot_clock) begin
      stored_beat <= input_beat;
    end

    assign staged_beat[slot] = stored_beat;
  end

  assign staged_next    = staged_count + COUNT_BITS'(input_move) - (release_group ? COUNT_BITS'(LANES) : '0);
  assign occupancy_next = {1'b0, staged_next} + (COUNT_BITS + 1)'(input_valid_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot            <= '0;
      read_buffer           <= 1'b0;
      staged_count          <= '0;
      reference_group_ready <= 1'b0;
      ref_ready_internal    <= 1'b0;
    end else begin
      if (input_move) begin
        write_slot <= (write_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
      end
      if (release_group) begin
        read_buffer <= ~read_buffer;
      end
      staged_count          <= staged_next;
      reference_group_ready <= staged_next >= COUNT_BITS'(LANES);
      ref_ready_internal    <= config_ready & (occupancy_next <= (COUNT_BITS + 1)'(SLOTS));
    end
  end

  // ==========================================================================
  // Slice field selection
  // ==========================================================================

  // In phase s lane l takes a_s, b_s and r_s of pixel l of the group. Each
  // 12-bit quarter of a lane's fields reads its own copy of the phase and of
  // the buffer select: one copy a lane drove about 330 select inputs, and
  // read_buffer 576, and both missed setup at fields_issue after routing
  // (run 5). The copies toggle as read_buffer does and are kept apart from
  // it and from each other, since synthesis would otherwise merge them.
  localparam int FIELD_COPIES = 4;

  logic [LANES*FIELD_COPIES-1:0] read_buffer_copy;

  for (genvar copy = 0; copy < LANES * FIELD_COPIES; copy++) begin : g_read_buffer_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        read_buffer_copy[copy] <= 1'b0;
      end else if (release_group) begin
        read_buffer_copy[copy] <= ~read_buffer_copy[copy];
      end
    end
  end

  logic [48*LANES-1:0] selected_fields;
  logic [GRAM_WIDTH-1:0] selected_gram;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int quarter = 0; quarter < FIELD_COPIES; quarter++) begin
        selected_fields[48 * lane + 12 * quarter +: 12] =
          staged_beat[read_buffer_copy[FIELD_COPIES * lane + quarter] * LANES + lane]
                     [48 * issue_phase_lane[2 * (FIELD_COPIES * lane + quarter) +: 2] + 12 * quarter +: 12];
      end
      selected_gram[96 * lane +: 96] = staged_beat[read_buffer * LANES + lane][287:192];
    end
  end

  logic                item_valid_issue;
  logic                item_valid_read;
  logic [48*LANES-1:0] fields_issue;
  logic [48*LANES-1:0] fields_read;
  logic                issue_clock;
  logic                read_clock;
  logic                capture_clock;

  always_ff @(posedge control_clock) begin
    if (reset) begin
      item_valid_issue <= 1'b0;
      item_valid_read  <= 1'b0;
    end else begin
      item_valid_issue <= issue_request;
      item_valid_read  <= item_valid_issue;
    end
  end

  ddb_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  ddb_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (~stall & item_valid_issue),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  ddb_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (~stall & item_valid_read),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge issue_clock) begin
    fields_issue <= selected_fields;
  end

  always_ff @(posedge read_clock) begin
    fields_read <= fields_issue;
  end

  always_ff @(posedge capture_clock) begin
    slice_reference <= fields_read;
  end

  // ==========================================================================
  // Gram delay line
  // ==========================================================================

  // The last phase of a group is tracked through the ten stages to the
  // accumulators. A group is released from the staging at its last issue,
  // moves on when that phase enters the horizontal stage and reaches the
  // output when it enters the residual stage. Groups are at least four
  // advancing cycles apart, so three entries never overrun, and the output
  // entry changes only after the previous group has been taken.
  logic [MARKER_LENGTH:1]  marker;
  logic [GRAM_WIDTH-1:0]   gram_entry;
  logic [GROUP_WIDTH-1:0]  group_entry;

  always_ff @(posedge control_clock) begin
    if (reset) begin
      marker <= '0;
    end else begin
      marker <= {marker[MARKER_LENGTH-1:1], issue_request & (issue_phase == 2'd3)};
    end
  end

  assign group_valid = marker[MARKER_LENGTH];

  // One part for the Gram fields of each pixel and one for the group fields.
  // Each part has its own gates and kept copies of the stall and of the
  // marker bits that move it, so that no gated clock spans the die. One
  // gate for all 426 bits of an entry clocked registers from the corridor
  // to the solve unit (run 6 clock tree).
  localparam int PARTS = LANES + 1;

  for (genvar part = 0; part < PARTS; part++) begin : g_gram_part
    localparam int WIDTH = (part < LANES) ? 96 : GROUP_WIDTH;

    logic             part_stall;
    logic             second_move;
    logic             output_move;
    logic             first_clock;
    logic             second_clock;
    logic             output_clock;
    logic [WIDTH-1:0] first_value;
    logic [WIDTH-1:0] first_entry;
    logic [WIDTH-1:0] second_entry;
    logic [WIDTH-1:0] output_entry;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        part_stall  <= 1'b0;
        second_move <= 1'b0;
        output_move <= 1'b0;
      end else begin
        part_stall <= stall_next;
        if (~part_stall) begin
          second_move <= marker[SECOND_MOVE - 1];
          output_move <= marker[OUTPUT_MOVE - 1];
        end
      end
    end

    ddb_clock_gate u_gate_first (
      .clk         (clk),
      .enable      (issue_request & ~part_stall & (issue_phase == 2'd3)),
      .test_enable (scan_en),
      .gated_clk   (first_clock)
    );

    ddb_clock_gate u_gate_second (
      .clk         (clk),
      .enable      (~part_stall & second_move),
      .test_enable (scan_en),
      .gated_clk   (second_clock)
    );

    ddb_clock_gate u_gate_output (
      .clk         (clk),
      .enable      (~part_stall & output_move),
      .test_enable (scan_en),
      .gated_clk   (output_clock)
    );

    if (part < LANES) begin : g_gram
      assign first_value = selected_gram[96 * part +: 96];
      assign gram_entry[96 * part +: 96] = output_entry;
    end else begin : g_group
      assign first_value = {issue_threshold, issue_parity, issue_group, issue_row};
      assign group_entry = output_entry;
    end

    always_ff @(posedge first_clock) begin
      first_entry <= first_value;
    end

    always_ff @(posedge second_clock) begin
      second_entry <= first_entry;
    end

    always_ff @(posedge output_clock) begin
      output_entry <= second_entry;
    end
  end

  // Group valid copies for the solve unit's hold registers, index 0 for the
  // group fields and l for lane l
  for (genvar copy = 0; copy < LANES; copy++) begin : g_hold_valid_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        hold_valid[copy] <= 1'b0;
      end else if (~stall) begin
        hold_valid[copy] <= marker[MARKER_LENGTH - 1];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_gram11[32 * lane +: 32] = gram_entry[96 * lane +: 32];
      group_gram12[32 * lane +: 32] = gram_entry[96 * lane + 32 +: 32];
      group_gram22[32 * lane +: 32] = gram_entry[96 * lane + 64 +: 32];
    end
  end

  assign group_row         = group_entry[0 +: 12];
  assign group_index       = group_entry[12 +: 6];
  assign group_parity      = group_entry[18];
  assign group_threshold   = group_entry[19 +: 23];

endmodule
