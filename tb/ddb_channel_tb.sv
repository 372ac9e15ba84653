// ============================================================================
// ddb_channel_tb.sv  Self-checking top-level testbench of the channel
// ============================================================================

`timescale 1ns/1ps

module ddb_channel_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CAMERA_DEPTH    = 16384;
  localparam int REFERENCE_DEPTH = 32768;
  localparam int RECORD_DEPTH    = 32768;
  localparam int FRAME_DEPTH     = 64;
  localparam int AHB_DEPTH       = 64;

  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT       = 12'h008;
  localparam logic [11:0] ADDRESS_SHIFT0       = 12'h010;
  localparam logic [11:0] ADDRESS_SHIFT1       = 12'h014;
  localparam logic [11:0] ADDRESS_SHIFT2       = 12'h018;
  localparam logic [11:0] ADDRESS_SHIFT3       = 12'h01C;
  localparam logic [11:0] ADDRESS_THRESHOLD    = 12'h020;
  localparam logic [11:0] ADDRESS_FRAME_LENGTH = 12'h024;

  localparam logic [31:0] ID_VALUE             = 32'h0DDB_0004;
  localparam logic [31:0] FRAME_LENGTH_RESET   = 32'd16;
  localparam logic [31:0] STATUS_PENDING       = 32'h1;
  localparam logic [31:0] STATUS_CONFIGURED    = 32'h2;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam real HCLK_HALF_NS        = 1.25;
  localparam real HCLK_OFFSET_NS      = 0.373;
  localparam real AHB_DRIVE_NS        = 0.5;
  localparam real AHB_SNAPSHOT_NS     = 0.25;
  localparam real FABRIC_RESET_MIN_NS = 10.0;
  localparam real TIME_LIMIT_NS       = 2.0e6;

  localparam int ERROR_LIMIT     = 20;
  localparam int HANG_CYCLES     = 30000;
  localparam int AHB_WAIT_LIMIT  = 200;
  localparam int RESET_CLOSE_EDGES = 3;
  localparam int RING_FREE_BEATS = 6 * 128;

  localparam int KIND_COMPUTE = 0;
  localparam int KIND_FABRIC  = 1;
  localparam int KIND_BOTH    = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG   = 2;
  localparam int READY_LOW    = 3;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         img_valid;
  wire          img_ready;
  logic [63:0]  img_data;
  logic         ref_valid;
  wire          ref_ready;
  logic [287:0] ref_data;
  wire          rec_valid;
  logic         rec_ready;
  wire  [127:0] rec_data;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  logic [263:0] thru_in;
  wire  [263:0] thru_out;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  ddb_channel dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .img_valid (img_valid),
    .img_ready (img_ready),
    .img_data  (img_data),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .thru_in   (thru_in),
    .thru_out  (thru_out),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Another slave on the layer, used by the AHB test
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  int   other_waits_left = 0;

  assign hready = other_phase ? other_ready : hreadyout;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Clocks and timing
  real clock_period_ns = 0.889;
  real clock_high_ns = 0.444;
  real clock_low_ns = 0.445;
  real drive_ns = 0.178;
  real snapshot_ns = 0.089;
  real compute_reset_min_ns = 15.0;
  int  clock_period_ps = 889;
  int  clock_low_ps = 445;
  int  clk_cycle = 0;
  int  hclk_cycle = 0;
  int  progress_cycle = 0;

  // Test selection
  string test_name = "workload";
  int    seed = 1;
  int    error_count = 0;
  bit    finished = 1'b0;

  // Random streams
  logic [31:0] camera_random = 32'h1234_5678;
  logic [31:0] reference_random = 32'h9E37_79B9;
  logic [31:0] record_random = 32'h7F4A_7C15;
  logic [31:0] data_random = 32'h2545_F491;

  // Case data
  string        case_name = "";
  logic [31:0]  case_meta      [0:7];
  logic [31:0]  case_frames    [0:8*FRAME_DEPTH-1];
  logic [63:0]  case_camera    [0:CAMERA_DEPTH-1];
  logic [287:0] case_reference [0:REFERENCE_DEPTH-1];
  logic [127:0] case_records   [0:RECORD_DEPTH-1];
  int frame_count = 0;
  int camera_count = 0;
  int reference_count = 0;
  int record_count = 0;
  int frame_length          [0:FRAME_DEPTH];
  int frame_camera_start    [0:FRAME_DEPTH];
  int frame_reference_start [0:FRAME_DEPTH];
  int frame_record_start    [0:FRAME_DEPTH];
  int frames_to_run = 0;
  int configured_frames = 0;

  // Camera source
  bit camera_enable = 1'b0;
  int camera_next = 0;
  int camera_end = 0;
  int camera_gap_percent = 0;
  int camera_gap_length = 1;
  int camera_gap_left = 0;
  int camera_frames_started = 0;

  // Reference source
  bit reference_enable = 1'b0;
  int reference_next = 0;
  int reference_end = 0;
  int reference_gap_percent = 0;
  int reference_gap_length = 1;
  int reference_gap_left = 0;

  // Throughput window
  bit measure_enable = 1'b0;
  int measure_from = 0;
  int measure_to = 0;
  int measure_from_cycle = -1;
  int measure_to_cycle = -1;

  // Record sink
  int   record_next = 0;
  int   record_end = 0;
  int   record_ready_mode = READY_ALWAYS;
  int   record_low_percent = 0;
  int   record_low_length = 1;
  int   record_low_left = 0;
  bit   record_long_high = 1'b1;
  int   record_long_left = 0;
  int   record_long_stalls = 0;
  int   record_long_longest = 0;
  bit   record_hold_exempt = 1'b0;
  logic record_offered = 1'b0;
  logic record_ready_seen = 1'b0;
  logic [127:0] record_offered_data = '0;

  // Compute reset tracking
  int  reset_edges = 0;
  bit  awaiting_commit = 1'b1;
  bit  records_quiet = 1'b1;
  int  reset_fall_hclk = 0;
  int  commit_issue_index = -1;

  // Camera ready in the rows that the ring never holds back
  bit  ready_armed = 1'b0;
  int  ready_beats = 0;

  // Output stability
  bit           stream_snapshot_valid = 1'b0;
  logic [394:0] stream_snapshot = '0;
  bit           ahb_snapshot_valid = 1'b0;
  logic [33:0]  ahb_snapshot = '0;

  // Pass-through history
  logic [263:0] thru_history [0:1];
  int           thru_samples = 0;

  // AHB protocol monitor
  bit ahb_monitor_armed = 1'b0;
  bit ahb_monitor_phase = 1'b0;
  bit ahb_monitor_error_first = 1'b0;

  // AHB master sequence
  bit          ahb_busy = 1'b0;
  bit          ahb_abandoned = 1'b0;
  int          ahb_count = 0;
  logic        ahb_select      [0:AHB_DEPTH-1];
  logic [1:0]  ahb_trans       [0:AHB_DEPTH-1];
  logic        ahb_write       [0:AHB_DEPTH-1];
  logic [11:0] ahb_address     [0:AHB_DEPTH-1];
  logic [2:0]  ahb_size        [0:AHB_DEPTH-1];
  logic [31:0] ahb_write_data  [0:AHB_DEPTH-1];
  int          ahb_other_waits [0:AHB_DEPTH-1];
  logic [31:0] ahb_read_data   [0:AHB_DEPTH-1];
  logic        ahb_error       [0:AHB_DEPTH-1];
  logic        ahb_done        [0:AHB_DEPTH-1];
  int          ahb_waits       [0:AHB_DEPTH-1];
  int          ahb_end_edge    [0:AHB_DEPTH-1];

  // Wait-state figures
  int read_waits_min = 1000;
  int read_waits_max = 0;
  int write_waits_min = 1000;
  int write_waits_max = 0;
  int error_waits_min = 1000;
  int error_waits_max = 0;
  int first_access_errors = 0;
  int first_access_okays = 0;

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] random_word();
    data_random = xorshift(data_random);
    return data_random;
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", clk_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;

    // The caller must not go on printing after the verdict
    forever #(1000.0);
  endtask

  task automatic report_error(input string message);
    if (finished) return;
    error_count++;
    $display("ERROR at %.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic report_fatal(input string message);
    if (finished) return;
    error_count++;
    $display("ERROR at %.3f ns: %s", $realtime, message);
    finish_run();
  endtask

  string direction_write = "write";
  string direction_read = "read";

  function automatic string kind_text(input int kind);
    case (kind)
      KIND_COMPUTE: return "compute";
      KIND_FABRIC:  return "fabric";
      default:      return "compute and fabric";
    endcase
  endfunction

  function automatic string describe_record(input logic [127:0] record);
    return $sformatf("parity %0d row %0d column %0d singular %0d det %h n1 %h n2 %h amp %h",
                     record[21], record[19:8], record[7:0], record[20],
                     record[55:32], record[79:56], record[103:80], record[127:104]);
  endfunction

  // Register values as stored
  function automatic logic [31:0] stored_shift(input logic [31:0] value);
    logic signed [2:0] row_shift;
    logic signed [3:0] column_shift;
    row_shift = value[2:0];
    column_shift = value[7:4];
    if (row_shift < -2) row_shift = -2;
    if (row_shift > 2) row_shift = 2;
    if (column_shift < -4) column_shift = -4;
    if (column_shift > 4) column_shift = 4;
    return {16'h0, value[15:12], value[11:8], column_shift, 1'b0, row_shift};
  endfunction

  function automatic logic [31:0] stored_threshold(input logic [31:0] value);
    return {8'h0, value[23:16], 1'b0, value[14:0]};
  endfunction

  function automatic logic [31:0] stored_frame_length(input logic [31:0] value);
    return (value[11:0] < 12'd5) ? 32'd5 : {20'h0, value[11:0]};
  endfunction

  function automatic logic [31:0] stored_value(input logic [11:0] address, input logic [31:0] value);
    case (address)
      ADDRESS_THRESHOLD:    return stored_threshold(value);
      ADDRESS_FRAME_LENGTH: return stored_frame_length(value);
      default:              return stored_shift(value);
    endcase
  endfunction

  function automatic logic [11:0] shadow_address(input int index);
    return ADDRESS_SHIFT0 + 12'(4 * index);
  endfunction

  // Every register of the map, in address order
  function automatic logic [11:0] map_address(input int index);
    case (index)
      0:       return ADDRESS_ID;
      1:       return ADDRESS_STATUS;
      2:       return ADDRESS_COMMIT;
      default: return shadow_address(index - 3);
    endcase
  endfunction

  // Legal shift value that reads back unchanged
  function automatic logic [31:0] random_shift();
    logic [31:0] value;
    value = random_word();
    return stored_shift({16'h0, value[15:8], 4'(int'(value[19:16]) % 9 - 4), 1'b0, 3'(int'(value[22:20]) % 5 - 2)});
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_until_ns(input real target_ns);
    if (target_ns > $realtime) begin
      #(target_ns - $realtime);
    end
  endtask

  // A reset edge that meets a clock edge would race the synchronizers
  task automatic away_from_edges();
    longint now_ps;
    longint clk_phase;
    longint hclk_phase;
    for (int i = 0; i < 4; i++) begin
      now_ps = longint'($realtime * 1000.0 + 0.5);
      clk_phase = (now_ps - longint'(clock_low_ps)) % longint'(clock_period_ps);
      hclk_phase = (now_ps - longint'(HCLK_OFFSET_NS * 1000.0 + HCLK_HALF_NS * 1000.0 + 0.5)) % 2500;
      if (clk_phase < 0) clk_phase += longint'(clock_period_ps);
      if (hclk_phase < 0) hclk_phase += 2500;
      if (clk_phase < 6 || clk_phase > longint'(clock_period_ps) - 6 || hclk_phase < 6 || hclk_phase > 2494) begin
        #(0.013);
      end
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : clk_generator
    int period_ps;
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) begin
      clock_period_ns = 0.889;
    end
    period_ps = int'(clock_period_ns * 1000.0 + 0.5);
    clock_period_ps = period_ps;
    clock_low_ps = period_ps - period_ps / 2;
    clock_high_ns = real'(period_ps / 2) / 1000.0;
    clock_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    drive_ns = real'(period_ps / 5) / 1000.0;
    snapshot_ns = real'(period_ps / 10) / 1000.0;
    compute_reset_min_ns = 16.0 * clock_period_ns;
    if (compute_reset_min_ns < 4.0 * 2.0 * HCLK_HALF_NS) compute_reset_min_ns = 4.0 * 2.0 * HCLK_HALF_NS;
    if (compute_reset_min_ns < 15.0) compute_reset_min_ns = 15.0;
    clk = 1'b0;
    forever begin
      #(clock_low_ns);
      clk = 1'b1;
      #(clock_high_ns);
      clk = 1'b0;
    end
  end

  // Asynchronous to clk, with an odd phase
  initial begin : hclk_generator
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever begin
      #(HCLK_HALF_NS);
      hclk = 1'b1;
      #(HCLK_HALF_NS);
      hclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (clk_cycle - progress_cycle > HANG_CYCLES) begin
      report_fatal($sformatf("no progress for %0d cycles: camera %0d of %0d, reference %0d of %0d, records %0d of %0d",
                             HANG_CYCLES, camera_next, camera_end, reference_next, reference_end,
                             record_next, record_end));
    end
    if ($realtime > TIME_LIMIT_NS) begin
      report_fatal("simulation time limit reached");
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_case(input string name);
    string directory;
    int camera_total;
    int reference_total;
    int frame;
    int previous_position;
    int position;
    logic [63:0]  camera_sentinel;
    logic [287:0] reference_sentinel;
    logic [127:0] record_sentinel;

    directory = {"tests/cases/", name, "/"};
    case_name = name;

    // Meta and frame sets
    for (int i = 0; i < 8; i++) case_meta[i] = '0;
    $readmemh({directory, "meta.hex"}, case_meta);
    frame_count = int'(case_meta[0]);
    camera_count = int'(case_meta[1]);
    reference_count = int'(case_meta[2]);
    record_count = int'(case_meta[3]);
    if (frame_count < 1 || frame_count > FRAME_DEPTH || camera_count < 1 || camera_count > CAMERA_DEPTH
        || reference_count < 1 || reference_count > REFERENCE_DEPTH || record_count > RECORD_DEPTH) begin
      report_fatal($sformatf("case %s: meta.hex missing or out of range (%0d frames, %0d camera, %0d reference, %0d records)",
                             name, frame_count, camera_count, reference_count, record_count));
    end
    for (int i = 0; i < 8 * FRAME_DEPTH; i++) case_frames[i] = 32'hFFFF_FFFF;
    $readmemh({directory, "frames.hex"}, case_frames);

    // Frame boundaries
    camera_total = 0;
    reference_total = 0;
    for (int k = 0; k < frame_count; k++) begin
      if (case_frames[8 * k + 6] !== 32'h0 || case_frames[8 * k + 7] !== 32'h0) begin
        report_fatal($sformatf("case %s: frames.hex missing or short at frame %0d", name, k));
      end
      frame_length[k] = int'(stored_frame_length(case_frames[8 * k + 5]));
      frame_camera_start[k] = camera_total;
      frame_reference_start[k] = reference_total;
      camera_total += 128 * frame_length[k];
      reference_total += 256 * frame_length[k];
    end
    frame_camera_start[frame_count] = camera_total;
    frame_reference_start[frame_count] = reference_total;
    if (camera_total != camera_count || reference_total != reference_count) begin
      report_fatal($sformatf("case %s: frame lengths give %0d camera and %0d reference beats, meta.hex %0d and %0d",
                             name, camera_total, reference_total, camera_count, reference_count));
    end

    // Beats and records, with the last line checked
    camera_sentinel = 64'hDEAD_BEEF_0BAD_F00D;
    reference_sentinel = {9{32'hDEAD_BEEF}};
    record_sentinel = {4{32'h0BAD_F00D}};
    case_camera[camera_count - 1] = camera_sentinel;
    case_reference[reference_count - 1] = reference_sentinel;
    if (record_count > 0) case_records[record_count - 1] = record_sentinel;
    $readmemh({directory, "camera.hex"}, case_camera);
    $readmemh({directory, "reference.hex"}, case_reference);
    if (record_count > 0) $readmemh({directory, "records.hex"}, case_records);
    if (case_camera[camera_count - 1] === camera_sentinel) begin
      report_fatal($sformatf("case %s: camera.hex missing or short", name));
    end
    if (case_reference[reference_count - 1] === reference_sentinel) begin
      report_fatal($sformatf("case %s: reference.hex missing or short", name));
    end
    if (record_count > 0 && case_records[record_count - 1] === record_sentinel) begin
      report_fatal($sformatf("case %s: records.hex missing or short", name));
    end

    // Records of each frame, from parity and raster order
    frame = 0;
    previous_position = -1;
    frame_record_start[0] = 0;
    for (int i = 0; i < record_count; i++) begin
      position = 256 * int'(case_records[i][19:8]) + int'(case_records[i][7:0]);
      if (case_records[i][21] != frame[0]) begin
        frame++;
        frame_record_start[frame] = i;
      end else if (position <= previous_position) begin
        frame++;
        frame_record_start[frame] = i;
        frame++;
        frame_record_start[frame] = i;
      end
      previous_position = position;
      if (frame >= frame_count) begin
        report_fatal($sformatf("case %s: records.hex is not in frame and raster order at record %0d", name, i));
      end
    end
    for (int k = frame + 1; k <= frame_count; k++) frame_record_start[k] = record_count;

    $display("case %s: %0d frames, %0d camera beats, %0d reference beats, %0d records",
             name, frame_count, camera_count, reference_count, record_count);
  endtask

  // ==========================================================================
  // Camera source
  // ==========================================================================

  function automatic bit camera_gate_open();
    for (int k = 1; k < frames_to_run; k++) begin
      if (camera_next == frame_camera_start[k]) return configured_frames > k;
    end
    return 1'b1;
  endfunction

  function automatic bit camera_gap();
    if (camera_gap_left > 0) begin
      camera_gap_left--;
      return 1'b1;
    end
    if (camera_gap_percent == 0) return 1'b0;
    camera_random = xorshift(camera_random);
    if (int'(camera_random % 100) < camera_gap_percent) begin
      camera_random = xorshift(camera_random);
      camera_gap_left = int'(camera_random % camera_gap_length);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin : camera_source
    logic taken;
    taken = img_valid && img_ready;
    if (taken) begin
      if (camera_frames_started < frames_to_run && camera_next == frame_camera_start[camera_frames_started]) begin
        camera_frames_started++;
      end
      if (rst_n && !awaiting_commit) records_quiet = 1'b0;
      camera_next++;
      progress_cycle = clk_cycle;
    end
    #(drive_ns);
    if (img_valid && !taken && camera_enable) begin
      img_valid = 1'b1;
    end else if (camera_enable && camera_next < camera_end && camera_gate_open() && !camera_gap()) begin
      img_valid = 1'b1;
      img_data = case_camera[camera_next];
    end else begin
      img_valid = 1'b0;
      img_data = {random_word(), random_word()};
    end
  end

  // ==========================================================================
  // Reference source
  // ==========================================================================

  function automatic bit reference_gap();
    if (reference_gap_left > 0) begin
      reference_gap_left--;
      return 1'b1;
    end
    if (reference_gap_percent == 0) return 1'b0;
    reference_random = xorshift(reference_random);
    if (int'(reference_random % 100) < reference_gap_percent) begin
      reference_random = xorshift(reference_random);
      reference_gap_left = int'(reference_random % reference_gap_length);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin : reference_source
    logic taken;
    taken = ref_valid && ref_ready;
    if (taken) begin
      if (measure_enable && reference_next == measure_from) measure_from_cycle = clk_cycle;
      if (measure_enable && reference_next == measure_to) measure_to_cycle = clk_cycle;
      reference_next++;
      progress_cycle = clk_cycle;
    end
    #(drive_ns);
    if (ref_valid && !taken && reference_enable) begin
      ref_valid = 1'b1;
    end else if (reference_enable && reference_next < reference_end && !reference_gap()) begin
      ref_valid = 1'b1;
      ref_data = case_reference[reference_next];
    end else begin
      ref_valid = 1'b0;
      for (int i = 0; i < 9; i++) ref_data[32 * i +: 32] = random_word();
    end
  end

  // ==========================================================================
  // Record sink
  // ==========================================================================

  function automatic logic next_record_ready();
    case (record_ready_mode)
      READY_RANDOM: begin
        if (record_low_left > 0) begin
          record_low_left--;
          return 1'b0;
        end
        record_random = xorshift(record_random);
        if (int'(record_random % 100) < record_low_percent) begin
          record_random = xorshift(record_random);
          record_low_left = int'(record_random % record_low_length);
          return 1'b0;
        end
        return 1'b1;
      end
      READY_LONG: begin
        if (record_long_left == 0) begin
          record_random = xorshift(record_random);
          if (record_long_high) begin
            record_long_left = 300 + int'(record_random % 400);
            record_long_stalls++;
            if (record_long_left > record_long_longest) record_long_longest = record_long_left;
          end else begin
            record_long_left = 64 + int'(record_random % 192);
          end
          record_long_high = !record_long_high;
        end
        record_long_left--;
        return record_long_high;
      end
      READY_LOW: return 1'b0;
      default:   return 1'b1;
    endcase
  endfunction

  task automatic take_record(input logic [127:0] record);
    if (record_next >= record_end) begin
      report_error($sformatf("case %s: extra record %0d beyond the %0d expected: %h (%s)",
                             case_name, record_next, record_end, record, describe_record(record)));
    end else if (record !== case_records[record_next]) begin
      report_error($sformatf("case %s: record %0d is %h (%s), expected %h (%s)",
                             case_name, record_next, record, describe_record(record),
                             case_records[record_next], describe_record(case_records[record_next])));
    end
    record_next++;
    progress_cycle = clk_cycle;
  endtask

  always @(posedge clk) begin : record_sink
    if (clk_cycle >= RESET_CLOSE_EDGES) begin
      if (rec_valid && rec_ready) begin
        take_record(rec_data);
      end
      if (record_offered && !record_ready_seen && !record_hold_exempt) begin
        if (!rec_valid) begin
          report_error("rec_valid fell before the record was taken");
        end else if (rec_data !== record_offered_data) begin
          report_error($sformatf("rec_data changed from %h to %h before the record was taken",
                                 record_offered_data, rec_data));
        end
      end
    end
    record_offered = rec_valid;
    record_ready_seen = rec_ready;
    record_offered_data = rec_data;
    #(drive_ns);
    rec_ready = next_record_ready();
  end

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  always @(posedge clk) begin : pass_through
    if (thru_samples >= 2 && thru_out !== thru_history[1]) begin
      report_error($sformatf("thru_out is %h, expected %h from two cycles earlier", thru_out, thru_history[1]));
    end
    thru_history[1] = thru_history[0];
    thru_history[0] = thru_in;
    if (clk_cycle >= RESET_CLOSE_EDGES) thru_samples++;
    #(drive_ns);
    for (int i = 0; i < 8; i++) thru_in[32 * i +: 32] = random_word();
    thru_in[263:256] = 8'(random_word());
  end

  // ==========================================================================
  // Stream port monitor
  // ==========================================================================

  // Compute reset seen
  always @(negedge rst_n) begin
    reset_edges = 0;
    awaiting_commit = 1'b1;
    records_quiet = 1'b1;
    record_hold_exempt = 1'b1;
    reset_fall_hclk = hclk_cycle;
    ready_armed = 1'b0;
    ready_beats = 0;
  end

  always @(posedge clk) begin : stream_monitor
    if (reset_edges < 1000000) reset_edges++;
    if (clk_cycle >= RESET_CLOSE_EDGES) begin

      // Outputs change only at clock edges
      if (stream_snapshot_valid && stream_snapshot !== {img_ready, ref_ready, rec_valid, rec_data, thru_out}) begin
        report_error("a stream output changed between clock edges");
      end

      // Ports closed from the third edge after rst_n falls
      if (reset_edges >= RESET_CLOSE_EDGES && awaiting_commit && (img_ready || ref_ready)) begin
        report_error($sformatf("img_ready %0d ref_ready %0d high %0d edges after a compute reset and before its first commit",
                               img_ready, ref_ready, reset_edges));
      end
      if (reset_edges >= RESET_CLOSE_EDGES && records_quiet && rec_valid) begin
        report_error($sformatf("rec_valid high %0d edges after a compute reset and before new camera data",
                               reset_edges));
      end

      // Rows 0 to 5 after a compute reset never wait for the ring, and a slice
      // queue drains between two beats of its slice (two words in, at most one
      // SRAM read of the slice in four cycles), so img_ready must stay high.
      if (ready_armed && rst_n && ready_beats < RING_FREE_BEATS && !img_ready) begin
        report_error($sformatf("img_ready low before camera beat %0d after a compute reset, with room in the ring and queues",
                               ready_beats));
      end
    end
    if (rst_n && img_ready) begin
      ready_armed = 1'b1;
      if (img_valid) ready_beats++;
    end
    #(snapshot_ns);
    stream_snapshot = {img_ready, ref_ready, rec_valid, rec_data, thru_out};
    stream_snapshot_valid = (clk_cycle >= RESET_CLOSE_EDGES);
  end

  // ==========================================================================
  // AHB-Lite protocol monitor
  // ==========================================================================

  always @(posedge hclk) begin : ahb_monitor
    if (!hresetn) begin
      ahb_monitor_phase = 1'b0;
      ahb_monitor_error_first = 1'b0;
      ahb_snapshot_valid = 1'b0;
    end else if (ahb_monitor_armed) begin

      // Outputs change only at clock edges
      if (ahb_snapshot_valid && ahb_snapshot !== {hreadyout, hresp, hrdata}) begin
        report_error("an AHB output changed between hclk edges");
      end

      // Response form
      if (ahb_monitor_phase) begin
        if (hreadyout) begin
          if (hresp && !ahb_monitor_error_first) report_error("ERROR response without its first cycle");
          if (!hresp && ahb_monitor_error_first) report_error("first ERROR cycle not followed by the second");
          ahb_monitor_phase = 1'b0;
        end else if (hresp) begin
          if (ahb_monitor_error_first) report_error("first ERROR cycle repeated");
          ahb_monitor_error_first = 1'b1;
        end else if (ahb_monitor_error_first) begin
          report_error("first ERROR cycle followed by a wait state");
        end
      end else if (!hreadyout || hresp) begin
        report_error($sformatf("hreadyout %0d hresp %0d outside a data phase", hreadyout, hresp));
      end

      // Address phase taken
      if (hready && hsel && htrans[1]) begin
        ahb_monitor_phase = 1'b1;
        ahb_monitor_error_first = 1'b0;
      end
    end
    #(AHB_SNAPSHOT_NS);
    ahb_snapshot = {hreadyout, hresp, hrdata};
    ahb_snapshot_valid = hresetn && ahb_monitor_armed;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic ahb_drive_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    haddr = 12'h0;
    hsize = 3'd2;
  endtask

  task automatic ahb_drive_address(input int index);
    hsel = ahb_select[index];
    htrans = ahb_trans[index];
    hwrite = ahb_write[index];
    haddr = ahb_address[index];
    hsize = ahb_size[index];
    if (ahb_select[index] && ahb_trans[index] == TRANS_NONSEQ && ahb_write[index]
        && ahb_address[index] == ADDRESS_COMMIT && ahb_size[index] == 3'd2 && awaiting_commit) begin
      awaiting_commit = 1'b0;
      commit_issue_index = index;
    end
  endtask

  task automatic ahb_add(input logic select, input logic [1:0] trans, input logic write,
                         input logic [11:0] address, input logic [2:0] size, input logic [31:0] data,
                         input int other_waits);
    if (ahb_count >= AHB_DEPTH) report_fatal("AHB sequence too long");
    ahb_select[ahb_count] = select;
    ahb_trans[ahb_count] = trans;
    ahb_write[ahb_count] = write;
    ahb_address[ahb_count] = address;
    ahb_size[ahb_count] = size;
    ahb_write_data[ahb_count] = data;
    ahb_other_waits[ahb_count] = other_waits;
    ahb_count++;
  endtask

  task automatic ahb_add_write(input logic [11:0] address, input logic [31:0] data);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, address, 3'd2, data, 0);
  endtask

  task automatic ahb_add_read(input logic [11:0] address);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b0, address, 3'd2, 32'h0, 0);
  endtask

  task automatic ahb_complete(input int index, input logic response, input logic [31:0] data);
    ahb_done[index] = 1'b1;
    ahb_error[index] = ahb_select[index] && response;
    ahb_read_data[index] = data;
    ahb_end_edge[index] = hclk_cycle + 1;
    if (ahb_select[index] && ahb_trans[index][1]) begin
      progress_cycle = clk_cycle;
      if (ahb_error[index]) begin
        if (ahb_waits[index] < error_waits_min) error_waits_min = ahb_waits[index];
        if (ahb_waits[index] > error_waits_max) error_waits_max = ahb_waits[index];
        if (commit_issue_index == index) awaiting_commit = 1'b1;
      end else if (ahb_write[index]) begin
        if (ahb_waits[index] < write_waits_min) write_waits_min = ahb_waits[index];
        if (ahb_waits[index] > write_waits_max) write_waits_max = ahb_waits[index];
      end else begin
        if (ahb_waits[index] < read_waits_min) read_waits_min = ahb_waits[index];
        if (ahb_waits[index] > read_waits_max) read_waits_max = ahb_waits[index];
      end
    end
    if (commit_issue_index == index) commit_issue_index = -1;
  endtask

  task automatic ahb_abandon();
    ahb_drive_idle();
    other_phase = 1'b0;
    other_ready = 1'b1;
    ahb_abandoned = 1'b1;
    ahb_busy = 1'b0;
    commit_issue_index = -1;
  endtask

  // Pipelined sequence, with the first address phase at once when immediate
  task automatic ahb_execute(input bit immediate);
    int address_index;
    int data_index;
    int issued;
    int completed;
    logic sampled_ready;
    logic sampled_response;
    logic [31:0] sampled_data;

    if (ahb_busy) report_fatal("two AHB sequences at once");
    ahb_busy = 1'b1;
    ahb_abandoned = 1'b0;
    for (int i = 0; i < ahb_count; i++) begin
      ahb_done[i] = 1'b0;
      ahb_error[i] = 1'b0;
      ahb_waits[i] = 0;
      ahb_read_data[i] = 32'h0;
      ahb_end_edge[i] = 0;
    end

    if (!immediate) begin
      @(posedge hclk);
      #(AHB_DRIVE_NS);
    end
    if (!hresetn) begin
      ahb_abandon();
      return;
    end
    ahb_drive_address(0);
    hwdata = random_word();
    address_index = 0;
    issued = 1;
    data_index = -1;
    completed = 0;

    while (completed < ahb_count) begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_abandon();
        return;
      end
      sampled_ready = hready;
      sampled_response = hresp;
      sampled_data = hrdata;

      // Data phase
      if (data_index >= 0) begin
        if (sampled_ready) begin
          ahb_complete(data_index, sampled_response, sampled_data);
          completed++;
        end else begin
          ahb_waits[data_index]++;
          if (ahb_waits[data_index] > AHB_WAIT_LIMIT) begin
            report_fatal($sformatf("AHB transfer to 0x%03h held for %0d wait states",
                                   ahb_address[data_index], ahb_waits[data_index]));
          end
        end
      end

      // Address phase moves on
      if (sampled_ready) begin
        data_index = address_index;
        if (issued < ahb_count) begin
          address_index = issued;
          issued++;
        end else begin
          address_index = -1;
        end
      end

      #(AHB_DRIVE_NS);
      if (!hresetn) begin
        ahb_abandon();
        return;
      end
      if (sampled_ready) begin
        hwdata = (data_index >= 0 && ahb_write[data_index]) ? ahb_write_data[data_index] : random_word();
        other_phase = data_index >= 0 && !ahb_select[data_index] && ahb_trans[data_index][1];
        other_waits_left = other_phase ? ahb_other_waits[data_index] : 0;
        other_ready = (other_waits_left == 0);
        if (address_index >= 0) begin
          ahb_drive_address(address_index);
        end else begin
          ahb_drive_idle();
        end
      end else if (other_phase) begin
        other_waits_left--;
        other_ready = (other_waits_left == 0);
      end
    end

    other_phase = 1'b0;
    other_ready = 1'b1;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_single(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, input bit immediate,
                            output logic [31:0] read_data, output logic error);
    ahb_count = 0;
    ahb_add(1'b1, TRANS_NONSEQ, write, address, size, data, 0);
    ahb_execute(immediate);
    read_data = ahb_read_data[0];
    error = ahb_error[0];
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    ahb_single(1'b0, address, 32'h0, 3'd2, 1'b0, data, error);
    if (ahb_abandoned) begin
      report_error($sformatf("%s: read of 0x%03h abandoned", what, address));
    end else if (error) begin
      report_error($sformatf("%s: read of 0x%03h ended with ERROR", what, address));
    end else if (data !== expected) begin
      report_error($sformatf("%s: read of 0x%03h gave %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    logic error;
    ahb_single(1'b1, address, data, 3'd2, 1'b0, unused, error);
    if (ahb_abandoned) begin
      report_error($sformatf("%s: write of 0x%03h abandoned", what, address));
    end else if (error) begin
      report_error($sformatf("%s: write of %h to 0x%03h ended with ERROR", what, data, address));
    end
  endtask

  task automatic check_refused(input logic write, input logic [11:0] address, input logic [31:0] data,
                               input logic [2:0] size, input string what);
    logic [31:0] unused;
    logic error;
    ahb_single(write, address, data, size, 1'b0, unused, error);
    if (ahb_abandoned) begin
      report_error($sformatf("%s: transfer to 0x%03h abandoned", what, address));
    end else if (!error) begin
      report_error($sformatf("%s: %s of 0x%03h with size %0d ended OKAY, expected ERROR",
                             what, write ? direction_write : direction_read, address, size));
    end
  endtask

  // ==========================================================================
  // Case sequencing
  // ==========================================================================

  task automatic start_case(input string name, input int frames);
    load_case(name);
    frames_to_run = (frames == 0 || frames > frame_count) ? frame_count : frames;
    camera_end = frame_camera_start[frames_to_run];
    reference_end = frame_reference_start[frames_to_run];
    record_end = frame_record_start[frames_to_run];
    camera_next = 0;
    reference_next = 0;
    record_next = 0;
    camera_frames_started = 0;
    configured_frames = 0;
    camera_gap_left = 0;
    reference_gap_left = 0;
    record_hold_exempt = 1'b0;
    if (measure_enable) begin
      if (frames_to_run < 2) report_fatal("throughput needs two frames");
      measure_from = frame_reference_start[0] + 512;
      measure_to = frame_reference_start[frames_to_run - 1] + 512;
      measure_from_cycle = -1;
      measure_to_cycle = -1;
    end
    camera_enable = 1'b1;
    reference_enable = 1'b1;
    $display("case %s: running %0d frames, %0d records expected", name, frames_to_run, record_end);
  endtask

  // Shadow set of one frame, optionally committed, as back-to-back writes
  task automatic write_frame_set(input int frame, input bit commit);
    ahb_count = 0;
    for (int r = 0; r < 6; r++) ahb_add_write(shadow_address(r), case_frames[8 * frame + r]);
    if (commit) ahb_add_write(ADDRESS_COMMIT, 32'h1);
    ahb_execute(1'b0);
    for (int i = 0; i < ahb_count; i++) begin
      if (ahb_abandoned || ahb_error[i]) begin
        report_error($sformatf("case %s frame %0d: write to 0x%03h did not end OKAY", case_name, frame, ahb_address[i]));
      end
    end
  endtask

  task automatic check_frame_set(input int frame, input string what);
    for (int r = 0; r < 6; r++) begin
      check_read(shadow_address(r), stored_value(shadow_address(r), case_frames[8 * frame + r]), what);
    end
  endtask

  // Commits frame k after frame k-1 has started. With hold_last, the last
  // frame waits until every earlier reference beat is taken and the reader
  // has had time to finish, so it starts on an empty channel.
  task automatic sequence_frames(input bit hold_last = 1'b0);
    write_frame_set(0, 1'b1);
    configured_frames = 1;
    for (int k = 1; k < frames_to_run; k++) begin
      wait (camera_frames_started >= k);
      if (hold_last && k == frames_to_run - 1) begin
        wait (reference_next >= frame_reference_start[k]);
        wait_clk(100);
        $display("case %s: frame %0d held until cycle %0d, after %0d of %0d records",
                 case_name, k, clk_cycle, record_next, frame_record_start[k]);
      end
      write_frame_set(k, 1'b1);
      configured_frames = k + 1;
    end
  endtask

  task automatic finish_case(input int drain_cycles);
    wait (camera_next >= camera_end && reference_next >= reference_end && record_next >= record_end);
    wait_clk(drain_cycles);
    $display("case %s: %0d camera beats, %0d reference beats and %0d records checked",
             case_name, camera_next, reference_next, record_next);
  endtask

  task automatic run_case(input string name);
    start_case(name, 0);
    sequence_frames();
    finish_case(300);
  endtask

  task automatic stop_sources();
    camera_enable = 1'b0;
    reference_enable = 1'b0;
  endtask

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  task automatic pulse_compute_reset(input real length_ns);
    away_from_edges();
    rst_n = 1'b0;
    #(length_ns);
    away_from_edges();
    rst_n = 1'b1;
  endtask

  // First access after a compute reset, refused while the fabric copy is low
  task automatic first_access_after_compute_reset(input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    ahb_single(1'b1, ADDRESS_SHIFT1, value, 3'd2, 1'b1, unused, error);
    if (ahb_abandoned) report_error("first access after a compute reset abandoned");
    wait_hclk(6);
    if (error) begin
      first_access_errors++;
      check_read(ADDRESS_SHIFT1, 32'h0, "write refused in the first cycle after a compute reset");
    end else begin
      first_access_okays++;
      check_read(ADDRESS_SHIFT1, value, "write served in the first cycle after a compute reset");
      check_write(ADDRESS_SHIFT1, 32'h0, "SHIFT1 back to its reset value");
    end
  endtask

  // One reset cut into a read or write transfer at offset_ns after an hclk edge
  task automatic transfer_reset_episode(input int kind, input bit write, input real offset_ns,
                                        input real compute_length_ns);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic error;
    real assert_ns;
    int fall_edge;
    bit abandoned;
    logic cut_error;
    logic [31:0] cut_data;
    int cut_edges;
    string what;

    what = $sformatf("%s reset at %.3f ns into a %s", kind_text(kind), offset_ns, write ? direction_write : direction_read);
    old_value = random_shift();
    new_value = random_shift() ^ 32'h0000_1100;
    check_write(ADDRESS_SHIFT2, old_value, {what, ", setup"});

    // Transfer and reset together
    assert_ns = 0.0;
    fall_edge = 0;
    @(posedge hclk);
    fork
      begin
        ahb_count = 0;
        if (write) ahb_add_write(ADDRESS_SHIFT2, new_value);
        else ahb_add_read(ADDRESS_ID);
        ahb_execute(1'b0);
      end
      begin
        #(offset_ns);
        away_from_edges();
        assert_ns = $realtime;
        fall_edge = hclk_cycle;
        if (kind != KIND_FABRIC) rst_n = 1'b0;
        if (kind != KIND_COMPUTE) begin
          hresetn = 1'b0;
          ahb_drive_idle();
        end
      end
    join
    abandoned = ahb_abandoned;
    cut_error = ahb_error[0];
    cut_data = ahb_read_data[0];
    cut_edges = ahb_end_edge[0] - fall_edge;

    // Cut transfer
    if (kind == KIND_COMPUTE) begin
      if (abandoned) report_error({what, ": transfer abandoned"});
      if (!cut_error && cut_edges > 5) begin
        report_error($sformatf("%s: transfer ended OKAY %0d hclk edges after rst_n fell", what, cut_edges));
      end
      if (cut_edges > 10) begin
        report_error($sformatf("%s: transfer held for %0d hclk edges after rst_n fell", what, cut_edges));
      end
      if (!write && !cut_error && cut_data !== ID_VALUE) begin
        report_error($sformatf("%s: read gave %h", what, cut_data));
      end
    end else if (!abandoned) begin
      if (cut_error) report_error({what, ": transfer finished before the reset ended with ERROR"});
      if (!write && !cut_error && cut_data !== ID_VALUE) begin
        report_error($sformatf("%s: read gave %h", what, cut_data));
      end
    end

    // Release at minimum length, with an access in the first cycle after
    if (kind == KIND_FABRIC) begin
      wait_until_ns(assert_ns + FABRIC_RESET_MIN_NS);
      away_from_edges();
      hresetn = 1'b1;
      ahb_single(1'b0, ADDRESS_SHIFT2, 32'h0, 3'd2, 1'b1, data, error);
      if (ahb_abandoned || error) begin
        report_error({what, ": read in the first cycle after the fabric reset did not end OKAY"});
      end else if (data !== old_value && !(write && data === new_value)) begin
        report_error($sformatf("%s: SHIFT2 read %h after the fabric reset, expected %h%s", what, data, old_value,
                               write ? $sformatf(" or %h", new_value) : ""));
      end
    end else begin
      if (kind == KIND_BOTH) begin
        wait_until_ns(assert_ns + FABRIC_RESET_MIN_NS);
        away_from_edges();
        hresetn = 1'b1;
      end
      wait_until_ns(assert_ns + compute_length_ns);
      away_from_edges();
      rst_n = 1'b1;
      ahb_single(1'b0, ADDRESS_SHIFT2, 32'h0, 3'd2, 1'b1, data, error);
      if (ahb_abandoned) begin
        report_error({what, ": read in the first cycle after the compute reset abandoned"});
      end else if (error) begin
        first_access_errors++;
      end else begin
        first_access_okays++;
        if (data !== 32'h0) report_error($sformatf("%s: SHIFT2 read %h in the first cycle after the reset", what, data));
      end
      wait_hclk(6);
      check_read(ADDRESS_SHIFT2, 32'h0, {what, ", register after the compute reset"});
    end

    // Bridge works again
    new_value = random_shift();
    check_write(ADDRESS_SHIFT0, new_value, {what, ", write afterwards"});
    check_read(ADDRESS_SHIFT0, new_value, {what, ", read-back afterwards"});
  endtask

  // Offsets one clk period apart across the transfer
  task automatic transfer_reset_sweep(input int kind, input real compute_length_ns);
    logic [31:0] data;
    logic error;
    int span;
    int episodes;
    real offset_ns;

    ahb_single(1'b0, ADDRESS_ID, 32'h0, 3'd2, 1'b0, data, error);
    span = ahb_waits[0] + 4;
    episodes = 0;
    for (int write = 0; write < 2; write++) begin
      offset_ns = 2.0 * HCLK_HALF_NS + AHB_DRIVE_NS + 0.137;
      while (offset_ns < 2.0 * HCLK_HALF_NS * real'(span + 2)) begin
        transfer_reset_episode(kind, write[0], offset_ns, compute_length_ns);
        offset_ns += clock_period_ns;
        episodes++;
      end
    end
    $display("%s reset cut into %0d transfers of %0d wait states", kind_text(kind), episodes, span - 4);
  endtask

  // Every register written and read back
  task automatic register_readback(input string what);
    logic [31:0] value;
    check_read(ADDRESS_ID, ID_VALUE, what);
    for (int r = 0; r < 6; r++) begin
      value = (r == 4) ? random_word() : ((r == 5) ? (random_word() & 32'hFFF) : random_shift());
      check_write(shadow_address(r), value, what);
      check_read(shadow_address(r), stored_value(shadow_address(r), value), what);
    end
  endtask

  task automatic check_reset_values(input string what);
    check_read(ADDRESS_STATUS, 32'h0, what);
    for (int r = 0; r < 5; r++) check_read(shadow_address(r), 32'h0, what);
    check_read(ADDRESS_FRAME_LENGTH, FRAME_LENGTH_RESET, what);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int figure;
    measure_enable = 1'b1;
    run_case("workload");
    if (measure_from_cycle < 0 || measure_to_cycle <= measure_from_cycle) begin
      report_error("throughput window not seen");
    end else begin
      figure = 1000 * (measure_to - measure_from) / (measure_to_cycle - measure_from_cycle);
      $display("throughput: %0d reference beats in %0d cycles", measure_to - measure_from,
               measure_to_cycle - measure_from_cycle);
      $display("FIGURE pixels_per_kcycle %0d", figure);
      if (figure < 1000) report_error($sformatf("throughput %0d pixels per 1000 cycles, below 1000", figure));
    end
  endtask

  task automatic test_frames();
    start_case("frames", 0);
    sequence_frames(1'b1);
    finish_case(300);
  endtask

  task automatic test_stalls();
    camera_random = xorshift(camera_random ^ 32'(seed));
    reference_random = xorshift(reference_random ^ 32'(seed * 7));
    record_random = xorshift(record_random ^ 32'(seed * 13));
    camera_gap_percent = 10 + int'(camera_random % 30);
    reference_gap_percent = 10 + int'(reference_random % 30);
    record_low_percent = 20 + int'(record_random % 30);
    camera_gap_length = seed[0] ? 3 : 10;
    reference_gap_length = seed[0] ? 3 : 8;
    record_low_length = seed[0] ? 2 : 12;
    record_ready_mode = READY_RANDOM;
    $display("stalls: camera gaps %0d%% up to %0d, reference gaps %0d%% up to %0d, rec_ready low %0d%% up to %0d",
             camera_gap_percent, camera_gap_length, reference_gap_percent, reference_gap_length,
             record_low_percent, record_low_length);
    run_case("workload");
  endtask

  task automatic test_long_stall();
    record_random = xorshift(record_random ^ 32'(seed));
    record_ready_mode = READY_LONG;
    run_case("workload");
    $display("long stall: %0d rec_ready low periods, longest %0d cycles", record_long_stalls, record_long_longest);
    if (record_long_stalls < 3) report_error("fewer than three long stalls happened");
  endtask

  task automatic test_config();
    logic [31:0] value;

    // Frame 0 set, committed before the camera starts
    start_case("config", 0);
    camera_enable = 1'b0;
    check_read(ADDRESS_STATUS, 32'h0, "status after reset");
    write_frame_set(0, 1'b1);
    configured_frames = 1;
    check_read(ADDRESS_STATUS, STATUS_PENDING | STATUS_CONFIGURED, "status after commit");
    for (int r = 0; r < 6; r++) check_refused(1'b1, shadow_address(r), random_word(), 3'd2, "shadow write while pending");
    check_refused(1'b1, ADDRESS_COMMIT, 32'h1, 3'd2, "commit while pending");
    check_frame_set(0, "set of frame 0 after refused writes");
    camera_enable = 1'b1;

    // Frame 1 set during frame 0
    wait (camera_frames_started >= 1);
    check_read(ADDRESS_STATUS, STATUS_CONFIGURED, "status after frame 0 started");
    write_frame_set(1, 1'b1);
    configured_frames = 2;
    check_read(ADDRESS_STATUS, STATUS_PENDING | STATUS_CONFIGURED, "status after frame 1 commit");
    for (int r = 0; r < 6; r++) check_refused(1'b1, shadow_address(r), random_word(), 3'd2, "shadow write while pending");
    check_refused(1'b1, ADDRESS_COMMIT, 32'h1, 3'd2, "commit while pending");
    check_frame_set(1, "set of frame 1 after refused writes");

    // Frame 2 set during frame 1, committed while frame 1 is in its last rows
    wait (camera_frames_started >= 2);
    check_read(ADDRESS_STATUS, STATUS_CONFIGURED, "status after frame 1 started");
    write_frame_set(2, 1'b0);
    check_frame_set(2, "set of frame 2 before commit");
    wait (reference_next >= frame_reference_start[2] - 384);
    check_write(ADDRESS_COMMIT, 32'h1, "commit in the last rows of frame 1");
    configured_frames = 3;
    $display("config: frame 2 committed at reference beat %0d, camera beat %0d (frame 2 starts at %0d and %0d)",
             reference_next, camera_next, frame_reference_start[2], frame_camera_start[2]);
    finish_case(300);
    check_read(ADDRESS_STATUS, STATUS_CONFIGURED, "status after frame 2 started");

    // Shadow writes across a frame start without a commit
    #(0.31);
    pulse_compute_reset(compute_reset_min_ns);
    wait_hclk(6);
    check_reset_values("registers after the compute reset");
    start_case("workload", 2);
    write_frame_set(0, 1'b1);
    configured_frames = 1;
    wait (camera_frames_started >= 1);
    for (int r = 0; r < 6; r++) begin
      value = (r == 4) ? random_word() : ((r == 5) ? 32'd7 : random_shift());
      check_write(shadow_address(r), value, "shadow write without commit");
      check_read(shadow_address(r), stored_value(shadow_address(r), value), "shadow write without commit");
    end
    configured_frames = 2;
    wait (camera_frames_started >= 2);
    check_read(ADDRESS_STATUS, STATUS_CONFIGURED, "status after a frame start without commit");
    finish_case(300);
  endtask

  // Waits for a cycle in which every stream moves
  task automatic wait_all_streams(input int limit);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!(img_valid && img_ready && ref_valid && ref_ready && rec_valid && rec_ready) && cycles < limit);
    if (cycles >= limit) $display("reset_compute: no cycle with all three streams moving in %0d cycles", limit);
  endtask

  task automatic test_reset_compute();

    // Reset just before an edge with every stream moving
    start_case("workload", 0);
    write_frame_set(0, 1'b1);
    configured_frames = 1;
    wait_all_streams(4000);
    #(clock_period_ns - 0.05);
    away_from_edges();
    rst_n = 1'b0;
    $display("reset_compute: rst_n fell at camera beat %0d, reference beat %0d, record %0d",
             camera_next, reference_next, record_next);
    wait_clk(6);
    stop_sources();
    wait_hclk(4);
    check_refused(1'b0, ADDRESS_ID, 32'h0, 3'd2, "read during the compute reset");
    check_refused(1'b1, ADDRESS_SHIFT0, 32'h0000_3321, 3'd2, "write during the compute reset");
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    away_from_edges();
    rst_n = 1'b1;
    first_access_after_compute_reset(32'h0000_5F12);
    check_reset_values("registers after the compute reset");

    // Restart: sources wait at a frame start until the commit
    start_case("formats", 0);
    wait_clk(40);
    sequence_frames();
    finish_case(300);

    // Reset during a long record stall
    #(0.19);
    pulse_compute_reset(compute_reset_min_ns);
    wait_hclk(6);
    start_case("workload", 0);
    write_frame_set(0, 1'b1);
    configured_frames = 1;
    wait (record_next >= 1);
    record_ready_mode = READY_LOW;
    wait_clk(250);
    #(0.41);
    away_from_edges();
    rst_n = 1'b0;
    $display("reset_compute: rst_n fell during a record stall at camera beat %0d, reference beat %0d",
             camera_next, reference_next);
    wait_clk(6);
    stop_sources();
    record_ready_mode = READY_ALWAYS;
    wait_until_ns($realtime + compute_reset_min_ns);
    away_from_edges();
    rst_n = 1'b1;
    wait_hclk(6);
    run_case("formats");

    // Reset cut into each cycle of a read and a write transfer
    transfer_reset_sweep(KIND_COMPUTE, 40.0);

    // Reset at a frame start
    #(0.47);
    pulse_compute_reset(compute_reset_min_ns);
    wait_hclk(6);
    start_case("workload", 0);
    write_frame_set(0, 1'b1);
    configured_frames = 1;
    wait (camera_frames_started >= 1);
    write_frame_set(1, 1'b1);
    configured_frames = 2;
    wait (camera_frames_started >= 2);
    #(0.3 * clock_period_ns);
    away_from_edges();
    rst_n = 1'b0;
    $display("reset_compute: rst_n fell at the start of frame 1, reference beat %0d", reference_next);
    wait_clk(6);
    stop_sources();
    wait_until_ns($realtime + 20.0);
    away_from_edges();
    rst_n = 1'b1;
    wait_hclk(6);
    run_case("formats");
    $display("first access after a compute reset: %0d ERROR, %0d OKAY", first_access_errors, first_access_okays);
  endtask

  task automatic test_reset_fabric();
    logic [31:0] keep_value;
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    real assert_ns;
    real offset_ns;
    int span;
    int episodes;

    start_case("workload", 2);
    write_frame_set(0, 1'b1);
    configured_frames = 1;
    wait (camera_frames_started >= 1);
    keep_value = random_shift();
    check_write(ADDRESS_SHIFT3, keep_value, "shadow before fabric resets");
    ahb_single(1'b0, ADDRESS_ID, 32'h0, 3'd2, 1'b0, data, error);
    span = ahb_waits[0] + 4;

    // Fabric reset in each cycle of a read and a write, streams running
    episodes = 0;
    for (int write = 0; write < 2; write++) begin
      offset_ns = 2.0 * HCLK_HALF_NS + AHB_DRIVE_NS + 0.211;
      while (offset_ns < 2.0 * HCLK_HALF_NS * real'(span + 2)) begin
        assert_ns = 0.0;
        @(posedge hclk);
        fork
          begin
            ahb_count = 0;
            if (write == 1) ahb_add_write(ADDRESS_THRESHOLD, random_word());
            else ahb_add_read(ADDRESS_ID);
            ahb_execute(1'b0);
          end
          begin
            #(offset_ns);
            away_from_edges();
            assert_ns = $realtime;
            hresetn = 1'b0;
            ahb_drive_idle();
          end
        join
        if (!ahb_abandoned && ahb_error[0]) report_error("transfer finished before a fabric reset ended with ERROR");
        if (!ahb_abandoned && write == 0 && ahb_read_data[0] !== ID_VALUE) begin
          report_error($sformatf("read finished before a fabric reset gave %h", ahb_read_data[0]));
        end
        wait_until_ns(assert_ns + FABRIC_RESET_MIN_NS);
        away_from_edges();
        hresetn = 1'b1;

        // Access in the first cycle after the reset
        if (episodes % 2 == 0) begin
          ahb_single(1'b0, ADDRESS_SHIFT3, 32'h0, 3'd2, 1'b1, data, error);
          if (ahb_abandoned || error || data !== keep_value) begin
            report_error($sformatf("read in the first cycle after a fabric reset: error %0d data %h, expected %h",
                                   error, data, keep_value));
          end
        end else begin
          value = random_shift();
          ahb_single(1'b1, ADDRESS_SHIFT0, value, 3'd2, 1'b1, data, error);
          if (ahb_abandoned || error) report_error("write in the first cycle after a fabric reset did not end OKAY");
          check_read(ADDRESS_SHIFT0, value, "write in the first cycle after a fabric reset");
          check_read(ADDRESS_SHIFT3, keep_value, "shadow kept through a fabric reset");
        end
        offset_ns += clock_period_ns;
        episodes++;
      end
    end
    $display("reset_fabric: %0d fabric resets during traffic, up to camera beat %0d, reference beat %0d",
             episodes, camera_next, reference_next);

    // Streams go on with the next frame
    write_frame_set(1, 1'b1);
    configured_frames = 2;
    finish_case(300);
  endtask

  task automatic test_reset_min();
    logic [31:0] value;
    logic [31:0] data;
    logic error;

    // From the minimum-length resets at the start
    register_readback("read-back after the first resets");

    // Compute reset alone
    #(0.29);
    pulse_compute_reset(compute_reset_min_ns);
    wait_hclk(6);
    check_reset_values("registers after a minimum compute reset");
    register_readback("read-back after a minimum compute reset");

    // Fabric reset alone, access in the first cycle after
    value = random_shift();
    check_write(ADDRESS_SHIFT1, value, "before a minimum fabric reset");
    @(posedge hclk);
    #(0.77);
    away_from_edges();
    hresetn = 1'b0;
    #(FABRIC_RESET_MIN_NS);
    away_from_edges();
    hresetn = 1'b1;
    ahb_single(1'b0, ADDRESS_SHIFT1, 32'h0, 3'd2, 1'b1, data, error);
    if (ahb_abandoned || error || data !== value) begin
      report_error($sformatf("read in the first cycle after a minimum fabric reset: error %0d data %h, expected %h",
                             error, data, value));
    end

    // Both together
    @(posedge clk);
    #(0.13);
    fork
      pulse_compute_reset(compute_reset_min_ns);
      begin
        away_from_edges();
        hresetn = 1'b0;
        #(FABRIC_RESET_MIN_NS);
        away_from_edges();
        hresetn = 1'b1;
      end
    join
    wait_hclk(6);
    check_reset_values("registers after both minimum resets");
    register_readback("read-back after both minimum resets");

    // Each cycle of a bridge transfer
    transfer_reset_sweep(KIND_COMPUTE, compute_reset_min_ns);
    transfer_reset_sweep(KIND_FABRIC, compute_reset_min_ns);
    transfer_reset_sweep(KIND_BOTH, compute_reset_min_ns);
    $display("first access after a compute reset: %0d ERROR, %0d OKAY", first_access_errors, first_access_okays);

    // Short case
    #(0.23);
    pulse_compute_reset(compute_reset_min_ns);
    wait_hclk(6);
    run_case("formats");
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] values [0:5];
    logic signed [3:0] field;

    // Reset values
    check_read(ADDRESS_ID, ID_VALUE, "ID");
    check_read(ADDRESS_COMMIT, 32'h0, "COMMIT reads zero");
    check_reset_values("reset values");

    // Every register written and read back
    for (int r = 0; r < 6; r++) begin
      check_write(shadow_address(r), 32'hFFFF_FFFF, "all ones");
      check_read(shadow_address(r), stored_value(shadow_address(r), 32'hFFFF_FFFF), "all ones");
      check_write(shadow_address(r), 32'h0, "all zeros");
      check_read(shadow_address(r), stored_value(shadow_address(r), 32'h0), "all zeros");
      value = random_word();
      check_write(shadow_address(r), value, "random");
      check_read(shadow_address(r), stored_value(shadow_address(r), value), "random");
    end
    check_read(ADDRESS_COMMIT, 32'h0, "COMMIT reads zero");

    // Clamping of dy, dx and FRAME_LENGTH
    for (int shift = -4; shift < 4; shift++) begin
      value = {16'h0, 4'd9, 4'd6, 4'd1, 1'b0, 3'(shift)};
      check_write(ADDRESS_SHIFT2, value, "dy clamp");
      check_read(ADDRESS_SHIFT2, stored_shift(value), $sformatf("dy %0d clamp", shift));
    end
    for (int shift = -8; shift < 8; shift++) begin
      field = 4'(shift);
      value = {16'h0, 4'd15, 4'd0, field, 1'b1, 3'd1};
      check_write(ADDRESS_SHIFT3, value, "dx clamp");
      check_read(ADDRESS_SHIFT3, stored_shift(value), $sformatf("dx %0d clamp", shift));
    end
    foreach (values[i]) values[i] = 32'h0;
    values[0] = 32'd0;
    values[1] = 32'd4;
    values[2] = 32'd5;
    values[3] = 32'd4095;
    values[4] = 32'h0000_1003;
    values[5] = 32'hFFFF_F006;
    for (int i = 0; i < 6; i++) begin
      check_write(ADDRESS_FRAME_LENGTH, values[i], "FRAME_LENGTH clamp");
      check_read(ADDRESS_FRAME_LENGTH, stored_frame_length(values[i]), $sformatf("FRAME_LENGTH %h clamp", values[i]));
    end

    // Known contents for the refusal checks
    for (int r = 0; r < 6; r++) begin
      values[r] = (r == 4) ? stored_threshold(random_word()) : ((r == 5) ? 32'd9 : random_shift());
      check_write(shadow_address(r), values[r], "contents");
    end

    // Addresses outside the map and misaligned
    for (int i = 0; i < 6; i++) begin
      case (i)
        0: value = 32'h00C;
        1: value = 32'h028;
        2: value = 32'h02C;
        3: value = 32'h100;
        4: value = 32'h810;
        default: value = 32'hFFC;
      endcase
      check_refused(1'b0, value[11:0], 32'h0, 3'd2, "read outside the map");
      check_refused(1'b1, value[11:0], 32'h0000_1111, 3'd2, "write outside the map");
    end
    for (int register_index = 0; register_index < 9; register_index++) begin
      for (int offset = 1; offset < 4; offset++) begin
        check_refused(1'b0, map_address(register_index) + 12'(offset), 32'h0, 3'd2, "misaligned read");
        check_refused(1'b1, map_address(register_index) + 12'(offset), random_word(), 3'd2, "misaligned write");
      end
    end

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        check_refused(1'b0, ADDRESS_SHIFT1, 32'h0, 3'(size), "read of another size");
        check_refused(1'b1, ADDRESS_SHIFT1, 32'h0000_3333, 3'(size), "write of another size");
        check_refused(1'b1, ADDRESS_COMMIT, 32'h1, 3'(size), "commit of another size");
      end
    end

    // Read-only registers
    check_refused(1'b1, ADDRESS_ID, 32'h1234_5678, 3'd2, "write to ID");
    check_refused(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF, 3'd2, "write to STATUS");
    check_read(ADDRESS_ID, ID_VALUE, "ID after refused writes");
    check_read(ADDRESS_STATUS, 32'h0, "STATUS after refused writes");
    for (int r = 0; r < 6; r++) check_read(shadow_address(r), values[r], "contents after refused transfers");

    // Writes while commit is pending
    check_write(ADDRESS_COMMIT, 32'h0, "commit");
    check_read(ADDRESS_STATUS, STATUS_PENDING | STATUS_CONFIGURED, "STATUS after commit");
    for (int r = 0; r < 6; r++) check_refused(1'b1, shadow_address(r), ~values[r], 3'd2, "shadow write while pending");
    check_refused(1'b1, ADDRESS_COMMIT, 32'h1, 3'd2, "commit while pending");
    for (int r = 0; r < 6; r++) check_read(shadow_address(r), values[r], "contents after writes while pending");
    check_read(ADDRESS_STATUS, STATUS_PENDING | STATUS_CONFIGURED, "STATUS after refused writes while pending");

    // Compute side in reset
    @(posedge clk);
    #(0.37);
    away_from_edges();
    rst_n = 1'b0;
    wait_hclk(4);
    check_refused(1'b0, ADDRESS_ID, 32'h0, 3'd2, "read while the compute side is in reset");
    check_refused(1'b0, ADDRESS_STATUS, 32'h0, 3'd2, "read while the compute side is in reset");
    check_refused(1'b1, ADDRESS_SHIFT0, 32'h0000_4321, 3'd2, "write while the compute side is in reset");
    check_refused(1'b1, ADDRESS_COMMIT, 32'h1, 3'd2, "commit while the compute side is in reset");
    away_from_edges();
    rst_n = 1'b1;
    wait_hclk(6);
    check_reset_values("registers after the compute reset");

    // IDLE and BUSY, selected and not, between transfers
    value = random_shift();
    ahb_count = 0;
    ahb_add(1'b1, TRANS_IDLE, 1'b1, ADDRESS_SHIFT0, 3'd2, 32'h0000_0077, 0);
    ahb_add(1'b1, TRANS_BUSY, 1'b1, ADDRESS_SHIFT0, 3'd2, 32'h0000_0077, 0);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, ADDRESS_SHIFT0, 3'd2, value, 0);
    ahb_add(1'b1, TRANS_BUSY, 1'b0, ADDRESS_SHIFT0, 3'd2, 32'h0, 0);
    ahb_add(1'b1, TRANS_IDLE, 1'b1, ADDRESS_SHIFT1, 3'd2, 32'h0000_0055, 0);
    ahb_add(1'b0, TRANS_NONSEQ, 1'b1, ADDRESS_SHIFT1, 3'd2, 32'h0000_0066, 3);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b0, ADDRESS_SHIFT0, 3'd2, 32'h0, 0);
    ahb_add(1'b1, TRANS_IDLE, 1'b0, ADDRESS_SHIFT0, 3'd2, 32'h0, 0);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b0, ADDRESS_SHIFT1, 3'd2, 32'h0, 0);
    ahb_execute(1'b0);
    for (int i = 0; i < ahb_count; i++) begin
      if (ahb_trans[i][1] == 1'b0 && (ahb_waits[i] != 0 || ahb_error[i])) begin
        report_error($sformatf("%s transfer %0d: %0d wait states, error %0d", ahb_trans[i] == TRANS_IDLE ? "IDLE" : "BUSY",
                               i, ahb_waits[i], ahb_error[i]));
      end
      if (ahb_select[i] && ahb_trans[i] == TRANS_NONSEQ && ahb_error[i]) begin
        report_error($sformatf("transfer %0d among IDLE and BUSY ended with ERROR", i));
      end
    end
    if (ahb_read_data[6] !== value) report_error($sformatf("SHIFT0 read %h after IDLE and BUSY, expected %h", ahb_read_data[6], value));
    if (ahb_read_data[8] !== 32'h0) report_error($sformatf("SHIFT1 read %h, written only by IDLE or another slave", ahb_read_data[8]));
    if (ahb_waits[5] != 3) report_error($sformatf("other slave transfer took %0d wait states, expected 3", ahb_waits[5]));

    // Back-to-back transfers, with errors among them
    for (int r = 0; r < 4; r++) values[r] = random_shift();
    ahb_count = 0;
    ahb_add_write(ADDRESS_SHIFT0, values[0]);
    ahb_add_write(ADDRESS_SHIFT1, values[1]);
    ahb_add_read(ADDRESS_SHIFT0);
    ahb_add_read(ADDRESS_SHIFT1);
    ahb_add_write(ADDRESS_SHIFT2, values[2]);
    ahb_add_read(ADDRESS_SHIFT2);
    ahb_add_read(12'h00C);
    ahb_add_read(ADDRESS_SHIFT2);
    ahb_add_write(ADDRESS_ID, 32'h0);
    ahb_add_write(ADDRESS_SHIFT3, values[3]);
    ahb_add(1'b1, TRANS_NONSEQ, 1'b1, ADDRESS_SHIFT3, 3'd1, 32'h0, 0);
    ahb_add_read(ADDRESS_SHIFT3);
    ahb_add_read(ADDRESS_ID);
    ahb_execute(1'b0);
    for (int i = 0; i < ahb_count; i++) begin
      if (ahb_error[i] != (i == 6 || i == 8 || i == 10)) begin
        report_error($sformatf("back-to-back transfer %0d to 0x%03h: error %0d", i, ahb_address[i], ahb_error[i]));
      end
    end
    if (ahb_read_data[2] !== values[0]) report_error($sformatf("back-to-back read 2 gave %h", ahb_read_data[2]));
    if (ahb_read_data[3] !== values[1]) report_error($sformatf("back-to-back read 3 gave %h", ahb_read_data[3]));
    if (ahb_read_data[5] !== values[2]) report_error($sformatf("back-to-back read 5 gave %h", ahb_read_data[5]));
    if (ahb_read_data[7] !== values[2]) report_error($sformatf("back-to-back read 7 gave %h", ahb_read_data[7]));
    if (ahb_read_data[11] !== values[3]) report_error($sformatf("back-to-back read 11 gave %h", ahb_read_data[11]));
    if (ahb_read_data[12] !== ID_VALUE) report_error($sformatf("back-to-back read 12 gave %h", ahb_read_data[12]));

    $display("AHB wait states: reads %0d to %0d, writes %0d to %0d, ERROR responses %0d to %0d",
             read_waits_min, read_waits_max, write_waits_min, write_waits_max, error_waits_min, error_waits_max);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    data_random = xorshift(data_random ^ 32'(seed * 3));

    // Inputs at rest, both resets asserted for their minimum length
    rst_n = 1'b0;
    hresetn = 1'b0;
    img_valid = 1'b0;
    img_data = '0;
    ref_valid = 1'b0;
    ref_data = '0;
    rec_ready = 1'b1;
    thru_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    hwdata = '0;
    thru_history[0] = '0;
    thru_history[1] = '0;
    ahb_drive_idle();
    #(0.001);
    $display("test %s, seed %0d, clk period %.3f ns, compute reset %.3f ns, fabric reset %.3f ns",
             test_name, seed, clock_period_ns, compute_reset_min_ns, FABRIC_RESET_MIN_NS);
    fork
      begin
        #(FABRIC_RESET_MIN_NS - 0.001);
        hresetn = 1'b1;
        ahb_monitor_armed = 1'b1;
      end
      begin
        #(compute_reset_min_ns - 0.001);
        rst_n = 1'b1;
      end
    join
    wait_hclk(6);

    case (test_name)
      "workload":      test_workload();
      "stalls":        test_stalls();
      "shifts":        run_case("shifts");
      "frames":        test_frames();
      "long_stall":    test_long_stall();
      "formats":       run_case("formats");
      "config":        test_config();
      "reset_compute": test_reset_compute();
      "reset_fabric":  test_reset_fabric();
      "reset_min":     test_reset_min();
      "ahb":           test_ahb();
      default:         report_fatal($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(20);
    finish_run();
  end

endmodule
