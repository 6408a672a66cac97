// ============================================================================
// tfe_xbar_slice.sv : bank pair AND-OR onto the lane buses
// ============================================================================
module tfe_xbar_slice (
  input  logic [1:0]        rd_valid,
  input  logic [1:0][1:0]   rd_lane,
  input  logic [1:0][127:0] rd_data,
  output logic [3:0][127:0] lane_part
);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] select;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign select[bank] = rd_valid[bank] & (rd_lane[bank] == 2'(lane));
    end

    assign lane_part[lane] = ({128{select[0]}} & rd_data[0]) | ({128{select[1]}} & rd_data[1]);
  end

endmodule
