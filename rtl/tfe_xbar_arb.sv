// ============================================================================
// tfe_xbar_arb.sv : bank arbitration, writer first, lanes rotate
// ============================================================================
module tfe_xbar_arb #(
  parameter int NUM_BANKS = 16
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [NUM_BANKS-1:0]          wr_bank_mask,
  input  logic [7:0]                    wr_row,

  input  logic [3:0][NUM_BANKS-1:0]     req_mask,
  input  logic [3:0][7:0]               req_row,
  output logic [3:0]                    grant,

  output logic [NUM_BANKS-1:0]          bank_en,
  output logic [NUM_BANKS-1:0]          bank_we,
  output logic [NUM_BANKS-1:0][7:0]     bank_row,
  output logic [NUM_BANKS-1:0][1:0]     bank_lane
);

  logic [NUM_BANKS-1:0][3:0] win;

  // ==========================================================================
  // Per-bank arbitration
  // ==========================================================================
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic       writer;
    logic [3:0] request;
    logic [1:0] first;
    logic [7:0] lane_row;

    assign writer = wr_bank_mask[bank];

    for (genvar lane = 0; lane < 4; lane++) begin : g_request
      assign request[lane] = req_mask[lane][bank];
    end

    // lane `first` has the highest priority, then first+1 and so on
    for (genvar lane = 0; lane < 4; lane++) begin : g_win
      logic [3:0] beaten;

      for (genvar other = 0; other < 4; other++) begin : g_other
        if (other == lane) begin : g_self
          assign beaten[other] = 1'b0;
        end else begin : g_pair
          assign beaten[other] = request[other] & (2'(other - first) < 2'(lane - first));
        end
      end

      assign win[bank][lane] = request[lane] & ~writer & ~|beaten;
    end

    always_ff @(posedge clk) begin
      if (rst)
        first <= 2'd0;
      else if (|win[bank])
        first <= bank_lane[bank] + 2'd1;
    end

    // Bank controls
    always_comb begin
      lane_row = 8'd0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_row = lane_row | ({8{win[bank][lane]}} & req_row[lane]);
      end
    end

    assign bank_en[bank]   = writer | |win[bank];
    assign bank_we[bank]   = writer;
    assign bank_row[bank]  = writer ? wr_row : lane_row;
    assign bank_lane[bank] = {win[bank][3] | win[bank][2], win[bank][3] | win[bank][1]};
  end

  // ==========================================================================
  // Lane grants
  // ==========================================================================
  always_comb begin
    grant = 4'd0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      grant = grant | win[bank];
    end
  end

endmodule
