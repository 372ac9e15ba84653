// ============================================================================
// ddb_records.sv  Four-entry record FIFO and channel stall
// ============================================================================

module ddb_records (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         record_valid,
  input  logic [127:0] record_data,
  input  logic         rec_ready,
  output logic         rec_valid_internal,
  output logic [127:0] rec_data,
  output logic         stall_next
);

  logic               stall;
  logic               push;
  logic               pop;
  logic               head_free;
  logic               head_load;
  logic               head_valid_next;
  logic               head_clock;
  logic [127:0]       head_source;
  logic               storage_empty;
  logic               storage_write;
  logic               storage_take;
  logic [1:0]         storage_count;
  logic [1:0]         storage_count_next;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         occupancy_next;
  logic [2:0]         entry_enable;
  logic [2:0]         entry_clock;

  // Own stall copy
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // Push and pop
  assign push      = record_valid & ~stall;
  assign pop       = rec_valid_internal & rec_ready;
  assign head_free = ~rec_valid_internal | pop;

  // The head register drives rec_data and the three entries behind it form a
  // ring. A record goes straight to the head when the ring is empty.
  assign storage_empty = storage_count == 2'd0;
  assign storage_take  = head_free & ~storage_empty;
  assign storage_write = push & ~(storage_empty & head_free);
  assign head_load     = head_free & (~storage_empty | push);

  assign head_valid_next    = head_load | (rec_valid_internal & ~pop);
  assign storage_count_next = storage_count + {1'b0, storage_write} - {1'b0, storage_take};
  assign occupancy_next     = {2'b00, head_valid_next} + {1'b0, storage_count_next};

  // Occupancy and pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid_internal <= 1'b0;
      storage_count      <= 2'd0;
      write_pointer      <= 2'd0;
      read_pointer       <= 2'd0;
      stall_next         <= 1'b0;
    end else begin
      rec_valid_internal <= head_valid_next;
      storage_count      <= storage_count_next;
      if (storage_write) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (storage_take) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      stall_next <= occupancy_next >= 3'd3;
    end
  end

  // Ring entries
  // Every push writes the entry at the write pointer, which is always free
  // because a push never meets a full FIFO. The pointer moves only when the
  // record stays in the ring, so the enable does not wait for rec_ready.
  for (genvar index = 0; index < 3; index++) begin : entry
    assign entry_enable[index] = push & (write_pointer == 2'(index));

    ddb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[index])
    );

    logic [127:0] data;

    always_ff @(posedge entry_clock[index]) begin
      data <= record_data;
    end
  end

  // Head register
  always_comb begin
    case (read_pointer)
      2'd1: head_source = entry[1].data;
      2'd2: head_source = entry[2].data;
      default: head_source = entry[0].data;
    endcase
    if (storage_empty) begin
      head_source = record_data;
    end
  end

  ddb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    rec_data <= head_source;
  end

endmodule
