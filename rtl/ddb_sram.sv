// ============================================================================
// ddb_sram.sv  Wrapper of the 256x64 single-port SRAM macro
// ============================================================================

module ddb_sram (
  input  logic        clk,
  input  logic        select,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro drives unknown data in a cycle without a read.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
