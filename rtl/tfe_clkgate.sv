// ============================================================================
// tfe_clkgate.sv : clock gate wrapper, ASAP7 integrated gate cell
// ============================================================================
module tfe_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
