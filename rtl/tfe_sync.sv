// ============================================================================
// tfe_sync.sv : two-flop level synchronizer
// ============================================================================
module tfe_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;

  // Each bit is synchronized on its own, so a multi-bit value must be a set of
  // independent levels or change one bit at a time.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= RESET_VALUE;
      q       <= RESET_VALUE;
    end else begin
      capture <= d;
      q       <= capture;
    end
  end

endmodule
