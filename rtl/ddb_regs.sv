// ============================================================================
// ddb_regs.sv  Configuration registers with shadow set and commit
// ============================================================================

module ddb_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [23:0] access_write_data,
  output logic [31:0] access_read_data,
  output logic        access_error,
  input  logic        commit_taken,
  output logic [63:0] config_shift,
  output logic [22:0] config_threshold,
  output logic [11:0] config_frame_length,
  output logic        config_pending,
  output logic        config_ready
);

  // Register map in words
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_COMMIT       = 10'h002;
  localparam logic [9:0] WORD_SHIFT        = 10'h004;
  localparam logic [9:0] WORD_THRESHOLD    = 10'h008;
  localparam logic [9:0] WORD_FRAME_LENGTH = 10'h009;

  localparam logic [31:0] IDENTIFIER = {24'h0DDB00, 8'(LANES)};

  logic [9:0]        word;
  logic              aligned;
  logic              hit_id;
  logic              hit_status;
  logic              hit_commit;
  logic [3:0]        hit_shift;
  logic              hit_threshold;
  logic              hit_frame_length;
  logic              hit_shadow;
  logic              mapped;
  logic              pending_held;
  logic              write_refused;
  logic              write_accepted;
  logic              commit_accepted;
  logic signed [2:0] written_dy;
  logic signed [3:0] written_dx;
  logic [2:0]        clamped_dy;
  logic [3:0]        clamped_dx;
  logic [15:0]       written_shift;
  logic [11:0]       written_frame_length;
  logic [3:0][15:0]  shift;
  logic [14:0]       threshold_mantissa;
  logic [7:0]        threshold_exponent;
  logic [11:0]       frame_length;
  logic              pending;
  logic              configured;

  // Address decode
  assign word    = access_address[11:2];
  assign aligned = access_address[1:0] == 2'b00;

  assign hit_id           = aligned & (word == WORD_ID);
  assign hit_status       = aligned & (word == WORD_STATUS);
  assign hit_commit       = aligned & (word == WORD_COMMIT);
  assign hit_threshold    = aligned & (word == WORD_THRESHOLD);
  assign hit_frame_length = aligned & (word == WORD_FRAME_LENGTH);

  for (genvar slice = 0; slice < 4; slice++) begin : shift_decode
    assign hit_shift[slice] = aligned & (word == WORD_SHIFT + 10'(slice));
  end

  assign hit_shadow = (|hit_shift) | hit_threshold | hit_frame_length;
  assign mapped     = hit_id | hit_status | hit_commit | hit_shadow;

  // Refusals
  // A commit_taken in this cycle copies the set at this edge, so a shadow or
  // COMMIT write in the same cycle is accepted and serves the next frame.
  assign pending_held    = pending & ~commit_taken;
  assign write_refused   = hit_id | hit_status | ((hit_shadow | hit_commit) & pending_held);
  assign access_error    = ~mapped | (access_write & write_refused);
  assign write_accepted  = access_valid & access_write & ~access_error;
  assign commit_accepted = write_accepted & hit_commit;

  // Clamping on write
  assign written_dy = access_write_data[2:0];
  assign written_dx = access_write_data[7:4];

  always_comb begin
    clamped_dy = written_dy;
    if (written_dy < -3'sd2) begin
      clamped_dy = -3'sd2;
    end
    if (written_dy > 3'sd2) begin
      clamped_dy = 3'sd2;
    end
  end

  always_comb begin
    clamped_dx = written_dx;
    if (written_dx < -4'sd4) begin
      clamped_dx = -4'sd4;
    end
    if (written_dx > 4'sd4) begin
      clamped_dx = 4'sd4;
    end
  end

  assign written_shift = {access_write_data[15:8], clamped_dx, 1'b0, clamped_dy};

  assign written_frame_length = (access_write_data[11:0] < 12'd5) ? 12'd5 : access_write_data[11:0];

  // Shadow set
  always_ff @(posedge clk) begin
    if (reset) begin
      shift              <= '0;
      threshold_mantissa <= 15'd0;
      threshold_exponent <= 8'd0;
      frame_length       <= 12'd16;
    end else if (write_accepted) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (hit_shift[slice]) begin
          shift[slice] <= written_shift;
        end
      end
      if (hit_threshold) begin
        threshold_mantissa <= access_write_data[14:0];
        threshold_exponent <= access_write_data[23:16];
      end
      if (hit_frame_length) begin
        frame_length <= written_frame_length;
      end
    end
  end

  // Commit pending and configured
  always_ff @(posedge clk) begin
    if (reset) begin
      pending    <= 1'b0;
      configured <= 1'b0;
    end else if (commit_accepted) begin
      pending    <= 1'b1;
      configured <= 1'b1;
    end else if (commit_taken) begin
      pending <= 1'b0;
    end
  end

  // Read data
  always_comb begin
    access_read_data = 32'd0;
    if (hit_id) begin
      access_read_data = IDENTIFIER;
    end
    if (hit_status) begin
      access_read_data = {30'd0, configured, pending};
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (hit_shift[slice]) begin
        access_read_data = {16'd0, shift[slice]};
      end
    end
    if (hit_threshold) begin
      access_read_data = {8'd0, threshold_exponent, 1'b0, threshold_mantissa};
    end
    if (hit_frame_length) begin
      access_read_data = {20'd0, frame_length};
    end
  end

  // Configuration outputs
  assign config_shift        = shift;
  assign config_threshold    = {threshold_exponent, threshold_mantissa};
  assign config_frame_length = frame_length;
  assign config_pending      = pending;
  assign config_ready        = configured;

endmodule
