// ============================================================================
// ddb_image_buffer.sv  Camera row ring, slice reader and capture
// ============================================================================

module ddb_image_buffer #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stall_next,

  input  logic        img_valid,
  input  logic [63:0] img_data,
  output logic        img_ready_internal,

  input  logic [63:0] config_shift,
  input  logic [22:0] config_threshold,
  input  logic [11:0] config_frame_length,
  input  logic        config_pending,
  input  logic        config_ready,
  output logic        commit_taken,

  input  logic        reference_group_ready,
  output logic        issue_request,
  output logic [1:0]  issue_phase,
  output logic [8*LANES-1:0] issue_phase_lane,
  output logic [11:0] issue_row,
  output logic [5:0]  issue_group,
  output logic        issue_parity,
  output logic [22:0] issue_threshold,

  output logic        slice_valid,
  output logic [1:0]  slice_phase,
  output logic [1:0]  slice_offset,
  output logic [3:0]  slice_fraction_x,
  output logic [3:0]  slice_fraction_y,
  output logic [63:0] top_word,
  output logic [63:0] bottom_word
);

  localparam int          GROUPS     = 256 / LANES;
  localparam logic [5:0]  LAST_GROUP = 6'(GROUPS - 1);
  localparam logic [5:0]  LAST_WORD  = 6'd62;

  // Frame set layout: {frame_length, threshold, shift}
  localparam int SET_WIDTH = 99;

  // ==========================================================================
  // Stall copy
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

  // ==========================================================================
  // Camera beat counters
  // ==========================================================================

  logic        camera_accept;
  logic [6:0]  beat_index;
  logic [3:0]  camera_row;
  logic [11:0] camera_frame_row;
  logic [11:0] writer_frame_length;
  logic        camera_frame_start;
  logic        camera_row_end;
  logic        camera_frame_end;

  logic        camera_frame_first_row;
  logic        beat_row_last;
  logic        beat_valid;

  assign camera_accept      = img_valid & img_ready_internal;
  assign camera_frame_start = (beat_index == 7'd0) & camera_frame_first_row;
  assign camera_row_end     = beat_index == 7'd127;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index             <= 7'd0;
      camera_row             <= 4'd0;
      camera_frame_first_row <= 1'b1;
    end else if (camera_accept) begin
      beat_index <= beat_index + 7'd1;
      if (camera_row_end) begin
        camera_row             <= camera_row + 4'd1;
        camera_frame_first_row <= camera_frame_end;
      end
    end
  end

  // The frame row counts from the input register, a cycle behind the
  // accepting edge, so that img_valid, which arrives late from across the
  // die, only enables flip-flops here. The row and the frame-end flag are
  // next needed 127 beats later.
  always_ff @(posedge clk) begin
    if (reset) begin
      camera_frame_row <= 12'd0;
      camera_frame_end <= 1'b0;
    end else begin
      camera_frame_end <= camera_frame_row == writer_frame_length - 12'd1;
      if (beat_valid & beat_row_last) begin
        if (camera_frame_end) begin
          camera_frame_row <= 12'd0;
        end else begin
          camera_frame_row <= camera_frame_row + 12'd1;
        end
      end
    end
  end

  // The pending bit is sampled at the accepting edge, so a commit written in
  // that same cycle serves the next frame.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_taken <= 1'b0;
    end else begin
      commit_taken <= camera_accept & camera_frame_start & config_pending;
    end
  end

  // ==========================================================================
  // Camera input register
  // ==========================================================================

  logic [63:0] beat_data;
  logic [1:0]  beat_slice;
  logic        beat_row_first;
  logic        beat_frame_start;
  logic        input_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= camera_accept;
    end
  end

  ddb_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (img_ready_internal),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    beat_data        <= img_data;
    beat_slice       <= beat_index[1:0];
    beat_row_first   <= beat_index[6:2] == 5'd0;
    beat_row_last    <= camera_row_end;
    beat_frame_start <= camera_frame_start;
  end

  // ==========================================================================
  // Frame sets
  // ==========================================================================

  logic [SET_WIDTH-1:0] writer_set;
  logic [SET_WIDTH-1:0] incoming_set;
  logic                 writer_set_clock;

  assign incoming_set        = commit_taken ? {config_frame_length, config_threshold, config_shift} : writer_set;
  assign writer_frame_length = writer_set[98:87];

  ddb_clock_gate u_gate_writer_set (
    .clk         (clk),
    .enable      (commit_taken),
    .test_enable (scan_en),
    .gated_clk   (writer_set_clock)
  );

  always_ff @(posedge writer_set_clock) begin
    writer_set <= incoming_set;
  end

  // Two-entry queue from the writer to the reader, head first
  logic                 set_push;
  logic                 set_pop;
  logic                 head_valid;
  logic                 next_valid;
  logic [SET_WIDTH-1:0] head_set;
  logic [SET_WIDTH-1:0] next_set;
  logic                 head_load;
  logic                 next_load;
  logic                 head_clock;
  logic                 next_clock;

  assign set_push  = beat_valid & beat_frame_start;
  assign head_load = set_pop | (set_push & ~head_valid);
  assign next_load = set_push & ((head_valid & ~set_pop) | (set_pop & next_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (set_pop) begin
        head_valid <= next_valid | set_push;
        next_valid <= next_valid & set_push;
      end else if (set_push) begin
        head_valid <= 1'b1;
        next_valid <= head_valid;
      end
    end
  end

  ddb_clock_gate u_gate_head_set (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  ddb_clock_gate u_gate_next_set (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge head_clock) begin
    head_set <= (set_pop & next_valid) ? next_set : incoming_set;
  end

  always_ff @(posedge next_clock) begin
    next_set <= incoming_set;
  end

  logic [63:0] head_shift;
  logic [22:0] head_threshold;
  logic [11:0] head_frame_length;

  assign head_shift        = head_set[63:0];
  assign head_threshold    = head_set[86:64];
  assign head_frame_length = head_set[98:87];

  // ==========================================================================
  // Write queues, three words per slice
  // ==========================================================================

  logic [31:0] previous_upper [4];
  logic [63:0] queue_word     [4][3];
  logic [1:0]  queue_write    [4];
  logic [1:0]  queue_read     [4];
  logic [1:0]  queue_count    [4];
  logic [3:0]  queue_pop;
  logic [3:0]  queue_push;
  logic [63:0] straddle_word;
  logic [63:0] queue_head     [4];

  // Word 2j-1 joins the upper half of beat j-1 with the lower half of beat j
  assign straddle_word = {beat_data[31:0], previous_upper[beat_slice]};

  function automatic logic [1:0] queue_step(input logic [1:0] position);
    return (position == 2'd2) ? 2'd0 : position + 2'd1;
  endfunction

  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    logic       pushes_two;
    logic [1:0] second_entry;
    logic [1:0] pushed_words;
    logic       upper_clock;

    assign queue_push[slice] = beat_valid & (beat_slice == 2'(slice));
    assign pushes_two        = ~beat_row_first;
    assign second_entry      = queue_step(queue_write[slice]);
    assign pushed_words      = queue_push[slice] ? (pushes_two ? 2'd2 : 2'd1) : 2'd0;
    assign queue_head[slice] = queue_word[slice][queue_read[slice]];

    ddb_clock_gate u_gate_upper (
      .clk         (clk),
      .enable      (queue_push[slice]),
      .test_enable (scan_en),
      .gated_clk   (upper_clock)
    );

    logic [31:0] stored_upper;

    always_ff @(posedge upper_clock) begin
      stored_upper <= beat_data[63:32];
    end

    assign previous_upper[slice] = stored_upper;

    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
      logic first_target;
      logic second_target;
      logic entry_clock;

      assign first_target  = queue_write[slice] == 2'(entry);
      assign second_target = pushes_two & (second_entry == 2'(entry));

      ddb_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (queue_push[slice] & (first_target | second_target)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      logic [63:0] stored_word;

      always_ff @(posedge entry_clock) begin
        stored_word <= (first_target & pushes_two) ? straddle_word : beat_data;
      end

      assign queue_word[slice][entry] = stored_word;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_write[slice] <= 2'd0;
        queue_read[slice]  <= 2'd0;
        queue_count[slice] <= 2'd0;
      end else begin
        if (queue_push[slice]) begin
          queue_write[slice] <= pushes_two ? queue_step(second_entry) : second_entry;
        end
        if (queue_pop[slice]) begin
          queue_read[slice] <= queue_step(queue_read[slice]);
        end
        queue_count[slice] <= queue_count[slice] + pushed_words - 2'(queue_pop[slice]);
      end
    end
  end

  // ==========================================================================
  // Write positions and completed rows
  // ==========================================================================

  // Words leave a queue in address order, so a row of a slice is complete
  // when its word 62 is written. The row counter also gives the ring slot.
  logic [3:0] completed_rows [4];
  logic [5:0] write_word     [4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_position
    always_ff @(posedge clk) begin
      if (reset) begin
        completed_rows[slice] <= 4'd0;
        write_word[slice]     <= 6'd0;
      end else if (queue_pop[slice]) begin
        if (write_word[slice] == LAST_WORD) begin
          write_word[slice]     <= 6'd0;
          completed_rows[slice] <= completed_rows[slice] + 4'd1;
        end else begin
          write_word[slice] <= write_word[slice] + 6'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Reader sequencer
  // ==========================================================================

  logic        reader_active;
  logic [1:0]  reader_phase;
  logic [5:0]  reader_group;
  logic [11:0] reader_row;
  logic [3:0]  reader_row_absolute;
  logic [1:0]  rows_above;
  logic [2:0]  rows_below;
  logic        reader_parity;
  logic        current_row_ready;
  logic        next_row_ready;
  logic        read_issue;
  logic        row_end;
  logic        frame_end;
  logic [11:0] rows_left;
  logic [11:0] rows_left_next;
  logic        sequencer_clock;

  assign issue_request  = reader_active & ((reader_phase != 2'd0) | reference_group_ready);
  assign read_issue     = issue_request & ~stall;
  assign row_end        = read_issue & (reader_phase == 2'd3) & (reader_group == LAST_GROUP);
  assign frame_end      = row_end & (rows_below == 3'd0);
  assign set_pop        = frame_end;
  assign rows_left      = head_frame_length - 12'd1 - reader_row;
  assign rows_left_next = rows_left - 12'd1;

  ddb_clock_gate u_gate_sequencer (
    .clk         (clk),
    .enable      (read_issue | ~reader_active | reset),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clock)
  );

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      reader_active       <= 1'b0;
      reader_phase        <= 2'd0;
      reader_group        <= 6'd0;
      reader_row          <= 12'd0;
      reader_row_absolute <= 4'd0;
      rows_above          <= 2'd0;
      rows_below          <= 3'd4;
      reader_parity       <= 1'b0;
    end else if (!reader_active) begin
      reader_active <= current_row_ready;
    end else begin
      reader_phase <= reader_phase + 2'd1;
      if (reader_phase == 2'd3) begin
        reader_group <= (reader_group == LAST_GROUP) ? 6'd0 : reader_group + 6'd1;
      end
      if (row_end) begin
        reader_active       <= next_row_ready;
        reader_row_absolute <= reader_row_absolute + 4'd1;
        if (frame_end) begin
          reader_row    <= 12'd0;
          rows_above    <= 2'd0;
          rows_below    <= 3'd4;
          reader_parity <= ~reader_parity;
        end else begin
          reader_row <= reader_row + 12'd1;
          rows_above <= (rows_above == 2'd2) ? 2'd2 : rows_above + 2'd1;
          rows_below <= (rows_left_next > 12'd4) ? 3'd4 : rows_left_next[2:0];
        end
      end
    end
  end

  // ==========================================================================
  // Row-start conditions
  // ==========================================================================

  // Row y starts when rows up to y+3 of every slice, or up to the end of the
  // frame, are in the SRAMs. Both flags are registered: the current-row flag
  // is cleared for one cycle after a row change, and the next-row flag is
  // only used at the last read of a row.
  logic [3:0] rows_ahead [4];
  logic [2:0] current_need;
  logic [2:0] next_need;
  logic       current_rows_present;
  logic       next_rows_present;

  assign current_need = (rows_below >= 3'd3) ? 3'd4 : rows_below + 3'd1;
  assign next_need    = (rows_below == 3'd0) ? 3'd5 : rows_below + 3'd1;

  always_comb begin
    current_rows_present = 1'b1;
    next_rows_present    = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      rows_ahead[slice]    = completed_rows[slice] - reader_row_absolute;
      current_rows_present = current_rows_present & (rows_ahead[slice] >= {1'b0, current_need});
      next_rows_present    = next_rows_present & (rows_ahead[slice] >= {1'b0, next_need});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_row_ready <= 1'b0;
      next_row_ready    <= 1'b0;
    end else begin
      current_row_ready <= head_valid & current_rows_present & ~row_end;
      next_row_ready    <= next_rows_present & ((rows_below != 3'd0) | next_valid);
    end
  end

  assign issue_phase       = reader_phase;

  // Four copies of the phase for each lane's slice-field selection in the
  // reference unit, each selecting 12 of the lane's 48 field bits. The single
  // phase register drove all 192 select inputs and missed setup by 27.3 ps
  // after global routing (run 3 of the flow); one copy a lane still drove
  // about 330 select inputs through a chain of nine slew buffers and missed
  // setup by 26.4 ps after routing (run 5). The copies count as reader_phase
  // does and are kept apart from it and from each other, since synthesis
  // would otherwise merge the equal registers back into one.
  localparam int PHASE_COPIES = 4;

  logic [1:0] phase_copy [LANES * PHASE_COPIES];

  for (genvar copy = 0; copy < LANES * PHASE_COPIES; copy++) begin : g_phase_copy
    (* keep *)
    always_ff @(posedge sequencer_clock) begin
      if (reset) begin
        phase_copy[copy] <= 2'd0;
      end else if (reader_active) begin
        phase_copy[copy] <= phase_copy[copy] + 2'd1;
      end
    end

    assign issue_phase_lane[2 * copy +: 2] = phase_copy[copy];
  end

  assign issue_row         = reader_row;
  assign issue_group       = reader_group;
  assign issue_parity      = reader_parity;
  assign issue_threshold   = head_threshold;

  // ==========================================================================
  // Read request
  // ==========================================================================

  logic [15:0]       slice_shift;
  logic signed [3:0] shift_row;
  logic signed [3:0] shift_column;
  logic signed [3:0] rows_above_signed;
  logic signed [3:0] row_above_limit;
  logic signed [3:0] row_below_limit;
  logic              top_in_frame;
  logic              bottom_in_frame;
  logic signed [3:0] column_step;
  logic [7:0]        word_index;
  logic              word_before;
  logic              word_after;
  logic              word_beyond;
  logic [5:0]        read_word;
  logic [2:0]        top_ring_row;
  logic [1:0]        bottom_ring_slot;
  logic              top_odd;
  logic [7:0]        top_address;
  logic [7:0]        bottom_address;

  assign slice_shift     = head_shift[16 * reader_phase +: 16];
  assign shift_row       = {slice_shift[2], slice_shift[2:0]};
  assign shift_column    = slice_shift[7:4];
  assign rows_above_signed = {2'b00, rows_above};
  assign row_above_limit   = -rows_above_signed;
  assign row_below_limit   = {1'b0, rows_below};
  assign top_in_frame    = (shift_row >= row_above_limit) & (shift_row <= row_below_limit);
  assign bottom_in_frame = (shift_row + 4'sd1 >= row_above_limit) & (shift_row + 4'sd1 <= row_below_limit);

  // Word g + floor(dx / 4) lies in -1 to 64
  assign column_step = shift_column >>> 2;
  assign word_index  = {2'b00, reader_group} + {{4{column_step[3]}}, column_step};
  assign word_before = word_index == 8'hFF;
  assign word_after  = word_index == 8'd63;
  assign word_beyond = word_index == 8'd64;
  assign read_word   = word_before ? 6'd0 : (word_after ? LAST_WORD : word_index[5:0]);

  assign top_ring_row    = reader_row_absolute[2:0] + 3'(shift_row);
  assign bottom_ring_slot = top_ring_row[2:1] + {1'b0, top_ring_row[0]};
  assign top_odd         = top_ring_row[0];
  assign top_address     = {top_ring_row[2:1], read_word};
  assign bottom_address  = {bottom_ring_slot, read_word};

  // ==========================================================================
  // Request stage
  // ==========================================================================

  logic       request_valid;
  logic [1:0] request_phase;
  logic [7:0] request_even_address;
  logic [7:0] request_odd_address;
  logic       request_even_read;
  logic       request_odd_read;
  logic       request_top_odd;
  logic       request_top_zero;
  logic       request_bottom_zero;
  logic       request_before;
  logic       request_after;
  logic [1:0] request_offset;
  logic [3:0] request_fraction_x;
  logic [3:0] request_fraction_y;
  logic       request_row_last;
  logic       control_clock;
  logic       request_clock;

  ddb_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~stall | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  ddb_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_phase        <= reader_phase;
    request_even_address <= top_odd ? bottom_address : top_address;
    request_odd_address  <= top_odd ? top_address : bottom_address;
    request_even_read    <= ~word_beyond & (top_odd ? bottom_in_frame : top_in_frame);
    request_odd_read     <= ~word_beyond & (top_odd ? top_in_frame : bottom_in_frame);
    request_top_odd      <= top_odd;
    request_top_zero     <= word_beyond | ~top_in_frame;
    request_bottom_zero  <= word_beyond | ~bottom_in_frame;
    request_before       <= word_before;
    request_after        <= word_after;
    request_offset       <= slice_shift[5:4];
    request_fraction_x   <= slice_shift[15:12];
    request_fraction_y   <= slice_shift[11:8];
    request_row_last     <= row_end;
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  logic        read_advance;
  logic [3:0]  even_read_select;
  logic [3:0]  odd_read_select;
  logic [3:0]  even_write_select;
  logic [3:0]  odd_write_select;
  logic [7:0]  write_address [4];
  logic [7:0]  even_address  [4];
  logic [7:0]  odd_address   [4];
  logic [63:0] even_read_data [4];
  logic [63:0] odd_read_data  [4];

  assign read_advance = request_valid & ~stall;

  // A read has priority over the write of the same SRAM
  for (genvar slice = 0; slice < 4; slice++) begin : g_port
    logic write_odd;

    assign write_odd                = completed_rows[slice][0];
    assign even_read_select[slice]  = read_advance & (request_phase == 2'(slice)) & request_even_read;
    assign odd_read_select[slice]   = read_advance & (request_phase == 2'(slice)) & request_odd_read;
    assign even_write_select[slice] = (queue_count[slice] != 2'd0) & ~write_odd & ~even_read_select[slice];
    assign odd_write_select[slice]  = (queue_count[slice] != 2'd0) & write_odd & ~odd_read_select[slice];
    assign queue_pop[slice]         = even_write_select[slice] | odd_write_select[slice];
    assign write_address[slice]     = {completed_rows[slice][2:1], write_word[slice]};
    assign even_address[slice]      = even_read_select[slice] ? request_even_address : write_address[slice];
    assign odd_address[slice]       = odd_read_select[slice] ? request_odd_address : write_address[slice];
  end

  ddb_sram u_sram_even0 (
    .clk          (clk),
    .select       (even_read_select[0] | even_write_select[0]),
    .write_enable (even_write_select[0]),
    .address      (even_address[0]),
    .write_data   (queue_head[0]),
    .read_data    (even_read_data[0])
  );

  ddb_sram u_sram_even1 (
    .clk          (clk),
    .select       (even_read_select[1] | even_write_select[1]),
    .write_enable (even_write_select[1]),
    .address      (even_address[1]),
    .write_data   (queue_head[1]),
    .read_data    (even_read_data[1])
  );

  ddb_sram u_sram_even2 (
    .clk          (clk),
    .select       (even_read_select[2] | even_write_select[2]),
    .write_enable (even_write_select[2]),
    .address      (even_address[2]),
    .write_data   (queue_head[2]),
    .read_data    (even_read_data[2])
  );

  ddb_sram u_sram_even3 (
    .clk          (clk),
    .select       (even_read_select[3] | even_write_select[3]),
    .write_enable (even_write_select[3]),
    .address      (even_address[3]),
    .write_data   (queue_head[3]),
    .read_data    (even_read_data[3])
  );

  ddb_sram u_sram_odd0 (
    .clk          (clk),
    .select       (odd_read_select[0] | odd_write_select[0]),
    .write_enable (odd_write_select[0]),
    .address      (odd_address[0]),
    .write_data   (queue_head[0]),
    .read_data    (odd_read_data[0])
  );

  ddb_sram u_sram_odd1 (
    .clk          (clk),
    .select       (odd_read_select[1] | odd_write_select[1]),
    .write_enable (odd_write_select[1]),
    .address      (odd_address[1]),
    .write_data   (queue_head[1]),
    .read_data    (odd_read_data[1])
  );

  ddb_sram u_sram_odd2 (
    .clk          (clk),
    .select       (odd_read_select[2] | odd_write_select[2]),
    .write_enable (odd_write_select[2]),
    .address      (odd_address[2]),
    .write_data   (queue_head[2]),
    .read_data    (odd_read_data[2])
  );

  ddb_sram u_sram_odd3 (
    .clk          (clk),
    .select       (odd_read_select[3] | odd_write_select[3]),
    .write_enable (odd_write_select[3]),
    .address      (odd_address[3]),
    .write_data   (queue_head[3]),
    .read_data    (odd_read_data[3])
  );

  // ==========================================================================
  // Control stages behind the read
  // ==========================================================================

  logic       read_valid;
  logic [1:0] read_phase;
  logic       read_top_odd;
  logic       read_top_zero;
  logic       read_bottom_zero;
  logic       read_before;
  logic       read_after;
  logic [1:0] read_offset;
  logic [3:0] read_fraction_x;
  logic [3:0] read_fraction_y;
  logic       read_clock;

  logic       capture_valid;
  logic       capture_top_odd;
  logic       capture_top_zero;
  logic       capture_bottom_zero;
  logic       capture_before;
  logic       capture_after;
  logic       capture_clock;

  logic [3:0] released_row;

  always_ff @(posedge control_clock) begin
    if (reset) begin
      request_valid <= 1'b0;
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      request_valid <= issue_request;
      read_valid    <= request_valid;
      capture_valid <= read_valid;
    end
  end

  ddb_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_advance),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_phase       <= request_phase;
    read_top_odd     <= request_top_odd;
    read_top_zero    <= request_top_zero;
    read_bottom_zero <= request_bottom_zero;
    read_before      <= request_before;
    read_after       <= request_after;
    read_offset      <= request_offset;
    read_fraction_x  <= request_fraction_x;
    read_fraction_y  <= request_fraction_y;
  end

  ddb_clock_gate u_gate_capture_control (
    .clk         (clk),
    .enable      (~stall & read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    slice_phase         <= read_phase;
    capture_top_odd     <= read_top_odd;
    capture_top_zero    <= read_top_zero;
    capture_bottom_zero <= read_bottom_zero;
    capture_before      <= read_before;
    capture_after       <= read_after;
    slice_offset        <= read_offset;
    slice_fraction_x    <= read_fraction_x;
    slice_fraction_y    <= read_fraction_y;
  end

  // The ring may only be overwritten behind the oldest row still to be read,
  // which is the row of the request stage until its last read is done.
  always_ff @(posedge clk) begin
    if (reset) begin
      released_row <= 4'd0;
    end else if (read_advance & request_row_last) begin
      released_row <= released_row + 4'd1;
    end
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // The macro drives unknown data after a cycle without a read, so every read
  // is captured at the next edge whatever the stall. Two slots hold the word
  // in flight when a stall arrives, so the stages behind keep a fixed
  // latency counted in advancing cycles.
  logic        read_done;
  logic        capture_write;
  logic        capture_read;
  logic [63:0] capture_even [2];
  logic [63:0] capture_odd  [2];
  logic        slot_clock   [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done     <= 1'b0;
      capture_write <= 1'b0;
      capture_read  <= 1'b0;
    end else begin
      read_done <= read_advance;
      if (read_done) begin
        capture_write <= ~capture_write;
      end
      if (capture_valid & ~stall) begin
        capture_read <= ~capture_read;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_capture
    ddb_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (read_done & (capture_write == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[slot])
    );

    logic [63:0] stored_even;
    logic [63:0] stored_odd;

    always_ff @(posedge slot_clock[slot]) begin
      stored_even <= even_read_data[read_phase];
      stored_odd  <= odd_read_data[read_phase];
    end

    assign capture_even[slot] = stored_even;
    assign capture_odd[slot]  = stored_odd;
  end

  // ==========================================================================
  // Edge forming and zero fill
  // ==========================================================================

  // Word -1 is word 0 moved up by four pixels and word 63 is word 62 moved
  // down by four, each with zero fill.
  logic [63:0] slot_even;
  logic [63:0] slot_odd;
  logic [63:0] raw_top;
  logic [63:0] raw_bottom;
  logic [63:0] formed_top;
  logic [63:0] formed_bottom;

  assign slot_even     = capture_even[capture_read];
  assign slot_odd      = capture_odd[capture_read];
  assign raw_top       = capture_top_odd ? slot_odd : slot_even;
  assign raw_bottom    = capture_top_odd ? slot_even : slot_odd;
  assign formed_top    = capture_before ? {raw_top[31:0], 32'd0} : (capture_after ? {32'd0, raw_top[63:32]} : raw_top);
  assign formed_bottom = capture_before ? {raw_bottom[31:0], 32'd0} : (capture_after ? {32'd0, raw_bottom[63:32]} : raw_bottom);
  assign top_word      = capture_top_zero ? 64'd0 : formed_top;
  assign bottom_word   = capture_bottom_zero ? 64'd0 : formed_bottom;
  assign slice_valid   = capture_valid;

  // ==========================================================================
  // Camera ready
  // ==========================================================================

  // Ready is decided for the beat after this cycle's acceptance. That beat's
  // slice differs from the beat in the input register, so its queue count
  // after this cycle's write is exact, and later writes only free space.
  logic [6:0] following_index;
  logic [3:0] following_row;
  logic       stay_room;
  logic       stay_ring;
  logic       following_room;
  logic       following_ring;
  logic       ready_next;

  function automatic logic queue_room(input logic [1:0] count, input logic popped, input logic [4:0] block);
    logic [1:0] words;
    words = (block == 5'd0) ? 2'd1 : 2'd2;
    return ({1'b0, count} - {2'b00, popped} + {1'b0, words}) <= 3'd3;
  endfunction

  assign following_index = beat_index + 7'd1;
  assign following_row   = camera_row + {3'd0, camera_row_end};
  assign stay_room       = queue_room(queue_count[beat_index[1:0]], queue_pop[beat_index[1:0]], beat_index[6:2]);
  assign following_room  = queue_room(queue_count[following_index[1:0]], queue_pop[following_index[1:0]], following_index[6:2]);
  assign stay_ring       = (camera_row - released_row) <= 4'd5;
  assign following_ring  = (following_row - released_row) <= 4'd5;
  assign ready_next      = config_ready & (camera_accept ? (following_room & following_ring) : (stay_room & stay_ring));

  always_ff @(posedge clk) begin
    if (reset) begin
      img_ready_internal <= 1'b0;
    end else begin
      img_ready_internal <= ready_next;
    end
  end

endmodule
