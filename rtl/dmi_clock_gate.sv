// ============================================================================
// dmi_clock_gate.sv : clock gate with scan test enable
// ============================================================================
// Synthesis keeps this module as its own level (see flow/config.mk).
(* keep_hierarchy *)
module dmi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
