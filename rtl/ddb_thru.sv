// ============================================================================
// ddb_thru.sv  Two-stage pass-through of the renderer bus
// ============================================================================

module ddb_thru (
  input  logic         clk,
  input  logic [263:0] thru_in,
  output logic [263:0] thru_out
);

  logic [263:0] south_stage;

  // Free-running stages, never reset, stalled or gated
  always_ff @(posedge clk) begin
    south_stage <= thru_in;
    thru_out    <= south_stage;
  end

endmodule
