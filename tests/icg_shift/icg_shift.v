// ============================================================================
// icg_shift.v  One gated clock and two scan flops in a chain
// ============================================================================

module icg_shift (clk, enable, scan_en, scan_in, data, scan_out);
  input  clk;
  input  enable;
  input  scan_en;
  input  scan_in;
  input  data;
  output scan_out;
  wire   gated_clk;
  wire   first_qn;
  wire   second_qn;

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L first (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(first_qn));
  SDFHx1_ASAP7_75t_L second (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(first_qn), .QN(second_qn));
  assign scan_out = second_qn;
endmodule
