// ============================================================================
// ddb_channel.sv  Die-to-database comparator channel, top level
// ============================================================================

module ddb_channel #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         img_valid,
  output logic         img_ready,
  input  logic [63:0]  img_data,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [287:0] ref_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic [263:0] thru_in,
  output logic [263:0] thru_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Compute reset
  // ==========================================================================

  logic reset_synchronized_n;
  logic reset_sync_n;
  logic control_reset_n;
  logic reset;
  logic ports_open;

  ddb_sync u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_synchronized_n)
  );

  // Scan bypasses the synchronizer so that the reset is controllable
  assign reset_sync_n = test_mode ? rst_n : reset_synchronized_n;

  always_ff @(posedge clk) begin
    control_reset_n <= reset_sync_n;
  end

  assign reset      = ~control_reset_n;
  assign ports_open = reset_sync_n & control_reset_n;

  // ==========================================================================
  // Stream handshakes
  // ==========================================================================

  logic img_ready_internal;
  logic ref_ready_internal;
  logic rec_valid_internal;

  assign img_ready = img_ready_internal & ports_open;
  assign ref_ready = ref_ready_internal & ports_open;
  assign rec_valid = rec_valid_internal & ports_open;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [23:0] access_write_data;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        commit_taken;
  logic [63:0] config_shift;
  logic [22:0] config_threshold;
  logic [11:0] config_frame_length;
  logic        config_pending;
  logic        config_ready;

  ddb_ahb_bridge u_bridge (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .clk               (clk),
    .reset             (reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  ddb_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (clk),
    .reset               (reset),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_read_data    (access_read_data),
    .access_error        (access_error),
    .commit_taken        (commit_taken),
    .config_shift        (config_shift),
    .config_threshold    (config_threshold),
    .config_frame_length (config_frame_length),
    .config_pending      (config_pending),
    .config_ready        (config_ready)
  );

  // ==========================================================================
  // Pixel front
  // ==========================================================================

  logic                stall_next;
  logic                group_valid;
  logic [LANES-1:0]    hold_valid;
  logic [32*LANES-1:0] group_sum1;
  logic [32*LANES-1:0] group_sum2;
  logic [32*LANES-1:0] group_gram11;
  logic [32*LANES-1:0] group_gram12;
  logic [32*LANES-1:0] group_gram22;
  logic [11:0]         group_row;
  logic [5:0]          group_index;
  logic                group_parity;
  logic [22:0]         group_threshold;

  logic        reference_group_ready;
  logic        issue_request;
  logic [1:0]  issue_phase;
  logic [8*LANES-1:0] issue_phase_lane;
  logic [11:0] issue_row;
  logic [5:0]  issue_group;
  logic        issue_parity;
  logic [22:0] issue_threshold;

  // Slice to lanes
  logic                slice_valid;
  logic [1:0]          slice_phase;
  logic [1:0]          slice_offset;
  logic [3:0]          slice_fraction_x;
  logic [3:0]          slice_fraction_y;
  logic [63:0]         top_word;
  logic [63:0]         bottom_word;
  logic [48*LANES-1:0] slice_reference;

  ddb_image_buffer #(
    .LANES (LANES)
  ) u_image_buffer (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .stall_next            (stall_next),
    .img_valid             (img_valid),
    .img_data              (img_data),
    .img_ready_internal    (img_ready_internal),
    .config_shift          (config_shift),
    .config_threshold      (config_threshold),
    .config_frame_length   (config_frame_length),
    .config_pending        (config_pending),
    .config_ready          (config_ready),
    .commit_taken          (commit_taken),
    .reference_group_ready (reference_group_ready),
    .issue_request         (issue_request),
    .issue_phase           (issue_phase),
    .issue_phase_lane      (issue_phase_lane),
    .issue_row             (issue_row),
    .issue_group           (issue_group),
    .issue_parity          (issue_parity),
    .issue_threshold       (issue_threshold),
    .slice_valid           (slice_valid),
    .slice_phase           (slice_phase),
    .slice_offset          (slice_offset),
    .slice_fraction_x      (slice_fraction_x),
    .slice_fraction_y      (slice_fraction_y),
    .top_word              (top_word),
    .bottom_word           (bottom_word)
  );

  ddb_reference #(
    .LANES (LANES)
  ) u_reference (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .stall_next            (stall_next),
    .ref_valid             (ref_valid),
    .ref_data              (ref_data),
    .ref_ready_internal    (ref_ready_internal),
    .config_ready          (config_ready),
    .issue_request         (issue_request),
    .issue_phase           (issue_phase),
    .issue_phase_lane      (issue_phase_lane),
    .issue_row             (issue_row),
    .issue_group           (issue_group),
    .issue_parity          (issue_parity),
    .issue_threshold       (issue_threshold),
    .reference_group_ready (reference_group_ready),
    .slice_reference       (slice_reference),
    .group_valid           (group_valid),
    .hold_valid            (hold_valid),
    .group_gram11          (group_gram11),
    .group_gram12          (group_gram12),
    .group_gram22          (group_gram22),
    .group_row             (group_row),
    .group_index           (group_index),
    .group_parity          (group_parity),
    .group_threshold       (group_threshold)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ddb_lane #(
      .LANE (lane)
    ) u_lane (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .stall_next       (stall_next),
      .slice_valid      (slice_valid),
      .slice_phase      (slice_phase),
      .slice_offset     (slice_offset),
      .slice_fraction_x (slice_fraction_x),
      .slice_fraction_y (slice_fraction_y),
      .top_word         (top_word),
      .bottom_word      (bottom_word),
      .slice_reference  (slice_reference[48 * lane +: 48]),
      .sum1             (group_sum1[32 * lane +: 32]),
      .sum2             (group_sum2[32 * lane +: 32])
    );
  end

  // ==========================================================================
  // Solve and records
  // ==========================================================================

  logic         record_valid;
  logic [127:0] record_data;

  ddb_solve u_solve (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .stall_next        (stall_next),
    .group_valid       (group_valid),
    .hold_valid        (hold_valid),
    .group_sum1        (group_sum1),
    .group_sum2        (group_sum2),
    .group_gram11      (group_gram11),
    .group_gram12      (group_gram12),
    .group_gram22      (group_gram22),
    .group_row         (group_row),
    .group_index       (group_index),
    .group_parity      (group_parity),
    .group_threshold   (group_threshold),
    .record_valid      (record_valid),
    .record_data       (record_data)
  );

  ddb_records u_records (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .rec_ready          (rec_ready),
    .rec_valid_internal (rec_valid_internal),
    .rec_data           (rec_data),
    .stall_next         (stall_next)
  );

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  ddb_thru u_thru (
    .clk      (clk),
    .thru_in  (thru_in),
    .thru_out (thru_out)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout; scan_in drives nothing until then.
  assign scan_out = '0;

endmodule
