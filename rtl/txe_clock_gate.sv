// ==========================================================================
// txe_clock_gate.sv: root clock gate
// ==========================================================================

module txe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's integrated gate is instantiated directly so that synthesis
  // keeps the enable latch and the AND as one characterised cell. The x4
  // drive suits the root of a unit's clock tree.
  ICGx4_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
