// ============================================================================
// ddb_ahb_bridge.sv  AHB-Lite slave and four-phase crossing to clk
// ============================================================================

module ddb_ahb_bridge (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Compute side
  input  logic        clk,
  input  logic        reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [23:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_WAIT,
    STATE_ERROR
  } bridge_state_t;

  // Fabric side
  logic          fabric_reset_sync_n;
  logic          fabric_reset;
  logic          compute_running_sync;
  logic          compute_running;
  logic          acknowledge_sync;
  logic          transfer;
  logic          launch_allowed;
  // Binary as written: a one-hot recoding by synthesis left the state
  // register without a partner in the RTL-to-netlist comparison of the
  // sign-off run (runs 4 and 5).
  (* fsm_encoding = "none" *)
  bridge_state_t state;
  bridge_state_t state_next;
  logic          request;
  logic          request_next;
  logic [1:0]    data_age;
  logic [1:0]    data_age_next;
  logic [2:0]    tail_history;
  logic          tail_keep;
  logic          hreadyout_next;
  logic          hresp_next;
  logic          address_load;
  logic          write_data_load;
  logic          response_load;
  logic [11:0]   held_address;
  logic          held_write;
  logic          held_size_ok;
  // The register map has no writable bit above 23, so the top byte of
  // hwdata is not held.
  logic [23:0]   held_write_data;

  // Compute side
  logic          request_sync;
  logic          request_seen;
  logic          request_captured;
  logic          acknowledge;
  logic          capture_enable;
  logic          access_cycle;
  logic          access_size_ok;
  logic [31:0]   response_data;
  logic          response_error;

  // ==========================================================================
  // Fabric side on hclk
  // ==========================================================================

  // Resets and acknowledge
  ddb_sync u_fabric_reset_sync (
    .clk      (hclk),
    .data_in  (hresetn),
    .data_out (fabric_reset_sync_n)
  );

  ddb_sync u_compute_reset_sync (
    .clk      (hclk),
    .data_in  (rst_n),
    .data_out (compute_running_sync)
  );

  ddb_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign fabric_reset    = test_mode ? ~hresetn : ~fabric_reset_sync_n;
  assign compute_running = test_mode ? rst_n : compute_running_sync;

  // Transfer and launch condition
  // A request cut by a fabric reset can still draw an acknowledge up to
  // 3.6 ns after it falls. The synchronized reset covers at least three hclk
  // edges, so that acknowledge has ended before the next launch can look.
  assign transfer       = hsel & hready & htrans[1];
  assign launch_allowed = ~acknowledge_sync;

  // Next state
  always_comb begin
    state_next       = state;
    request_next     = request;
    hreadyout_next   = hreadyout;
    hresp_next       = 1'b0;
    data_age_next    = data_age;
    address_load     = 1'b0;
    write_data_load  = 1'b0;
    response_load    = 1'b0;

    case (state)
      STATE_IDLE: begin
        hreadyout_next = ~transfer;
        if (transfer) begin
          address_load  = 1'b1;
          data_age_next = 2'd0;
          if (!compute_running) begin
            state_next = STATE_ERROR;
            hresp_next = 1'b1;
          end else if (!hwrite && launch_allowed) begin
            state_next   = STATE_WAIT;
            request_next = 1'b1;
          end else begin
            state_next = STATE_LAUNCH;
          end
        end
      end

      // Write data is taken at the first edge of the data phase. The write
      // is launched three edges later, when a fabric reset that the master
      // saw at that edge has passed the synchronizer even with a metastable
      // first stage, so a write cut by that reset never lands stale data.
      STATE_LAUNCH: begin
        write_data_load = data_age == 2'd0;
        if (data_age != 2'd3) begin
          data_age_next = data_age + 2'd1;
        end
        if (!compute_running) begin
          state_next = STATE_ERROR;
          hresp_next = 1'b1;
        end else if (launch_allowed && (data_age == 2'd3 || !held_write)) begin
          state_next   = STATE_WAIT;
          request_next = 1'b1;
        end
      end

      STATE_WAIT: begin
        if (!compute_running) begin
          state_next   = STATE_ERROR;
          request_next = 1'b0;
          hresp_next   = 1'b1;
        end else if (acknowledge_sync) begin
          request_next  = 1'b0;
          response_load = 1'b1;
          if (response_error) begin
            state_next = STATE_ERROR;
            hresp_next = 1'b1;
          end else begin
            state_next     = STATE_IDLE;
            hreadyout_next = 1'b1;
          end
        end
      end

      STATE_ERROR: begin
        state_next     = STATE_IDLE;
        hreadyout_next = 1'b1;
        hresp_next     = 1'b1;
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // Control registers
  // The synchronized reset ends two or three cycles after hresetn rises, when
  // a master may already have started a transfer. Masters drive IDLE while
  // hresetn is low, so a transfer seen in reset is a new one: the reset state
  // takes its address phase and holds it until the reset ends. The hold is a
  // history of the last three reset cycles rather than a register reloading
  // itself, so that it empties within three cycles of any reset, whatever the
  // registers held at power-up; the synchronized reset ends at most three
  // cycles after hresetn rises, so no transfer is seen earlier in a reset.
  assign tail_keep = |tail_history;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      if (transfer || tail_keep) begin
        state <= STATE_LAUNCH;
      end else begin
        state <= STATE_IDLE;
      end
      tail_history  <= {tail_history[1:0], transfer};
      request       <= 1'b0;
      data_age      <= tail_keep ? data_age_next : 2'd0;
      hreadyout     <= ~(transfer | tail_keep);
      hresp         <= 1'b0;
      hrdata        <= 32'd0;
    end else begin
      state         <= state_next;
      tail_history  <= 3'd0;
      request       <= request_next;
      data_age      <= data_age_next;
      hreadyout     <= hreadyout_next;
      hresp         <= hresp_next;
      if (response_load) begin
        hrdata <= response_data;
      end
    end
  end

  // Held transfer
  always_ff @(posedge hclk) begin
    if (address_load || (fabric_reset && transfer)) begin
      held_address <= haddr;
      held_write   <= hwrite;
      held_size_ok <= hsize == 3'b010;
    end
    if (write_data_load) begin
      held_write_data <= hwdata[23:0];
    end
  end

  // ==========================================================================
  // Compute side on clk
  // ==========================================================================

  // Request
  // The wrapper has no clear, so the reset masks its output. The fabric side
  // drops the request well before a minimum-length rst_n ends.
  ddb_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign request_seen = request_sync & ~reset;

  // Handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      request_captured <= 1'b0;
      acknowledge      <= 1'b0;
    end else begin
      request_captured <= request_seen;
      acknowledge      <= request_seen & request_captured;
    end
  end

  // Capture of the held transfer
  assign capture_enable = request_seen & ~request_captured;

  always_ff @(posedge clk) begin
    if (capture_enable) begin
      access_address    <= held_address;
      access_write      <= held_write;
      access_size_ok    <= held_size_ok;
      access_write_data <= held_write_data;
    end
  end

  // Access and response
  assign access_cycle = request_captured & ~acknowledge;
  assign access_valid = access_cycle & access_size_ok;

  always_ff @(posedge clk) begin
    if (access_cycle) begin
      response_data  <= access_size_ok ? access_read_data : 32'd0;
      response_error <= ~access_size_ok | access_error;
    end
  end

endmodule
