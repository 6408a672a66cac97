// ============================================================================
// ICGx1_ASAP7_75t_L.v : simulation model of the ASAP7 clock gate
// ============================================================================
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
