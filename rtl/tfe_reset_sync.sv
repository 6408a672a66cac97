// ============================================================================
// tfe_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================
module tfe_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              scan_mode,
  output logic              rst_ahead,
  output logic              rst,
  output logic [COPIES-1:0] rst_copy
);

  logic release_meta;
  logic release_sync;
  logic release_delay;
  logic release_final;

  // ==========================================================================
  // Synchronizer pair
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  // ==========================================================================
  // Timed stages
  // ==========================================================================
  // The pair switches asynchronously on assertion. These two flops make the
  // reset that the domain sees change only on a clock edge, so its assertion
  // is timed like its release. They are kept apart from the copies below.
  (* keep *)
  always_ff @(posedge clk) begin
    release_delay <= release_sync;
    release_final <= release_delay;
  end

  // Port handshake flops load rst_ahead, so a port closes on the same edge
  // as the domain enters reset without the reset tree on the port path.
  assign rst_ahead = scan_mode ? ~rst_n_in : ~release_delay;
  assign rst       = scan_mode ? ~rst_n_in : ~release_final;

  // ==========================================================================
  // Reset copies
  // ==========================================================================
  // Copies of the last stage, each for one group of loads, so no one flop
  // drives a large array. Each copy changes on the same edge as rst.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic release_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      release_copy <= release_delay;
    end

    assign rst_copy[copy] = scan_mode ? ~rst_n_in : ~release_copy;
  end

endmodule
