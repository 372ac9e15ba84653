// ============================================================================
// fakeram_256x64.sv  Behavioural model of the SRAM macro for simulation
// ============================================================================

// The kit's own model ORs a write into the old word. This one stores the
// write data and, like the macro, gives unknown read data after a cycle
// without a read.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
