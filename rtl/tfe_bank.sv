// ============================================================================
// tfe_bank.sv : ring bank, address and read registers
// ============================================================================
module tfe_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [7:0]   rd_row,
  input  logic [1:0]   rd_lane,

  output logic         rd_valid,
  output logic [1:0]   rd_lane_q,
  output logic [127:0] rd_data
);

  logic         access;
  logic         write;
  logic [7:0]   row;
  logic         read_address;
  logic [1:0]   lane_address;
  logic         read_array;
  logic [1:0]   lane_array;
  logic [127:0] array_data;
  logic         read_clock;

  // ==========================================================================
  // Address register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      access       <= 1'b0;
      write        <= 1'b0;
      read_address <= 1'b0;
    end else begin
      access       <= wr_en | rd_en;
      write        <= wr_en;
      read_address <= rd_en & ~wr_en;
    end
  end

  always_ff @(posedge clk) begin
    row          <= wr_en ? wr_row : rd_row;
    lane_address <= rd_lane;
  end

  // ==========================================================================
  // Array
  // ==========================================================================
  // Write data comes straight from the writer's row register, which holds the
  // word during the cycle after the grant, so it meets the address here.
  fakeram_256x128 u_array (
    .clk     (clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (wr_data),
    .rd_out  (array_data)
  );

  always_ff @(posedge clk) begin
    if (rst)
      read_array <= 1'b0;
    else
      read_array <= read_address;
  end

  always_ff @(posedge clk) begin
    lane_array <= lane_address;
  end

  // ==========================================================================
  // Read register
  // ==========================================================================
  tfe_clkgate u_read_gate (
    .clk         (clk),
    .enable      (read_array),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    rd_data <= array_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      rd_valid <= 1'b0;
    else
      rd_valid <= read_array;
  end

  always_ff @(posedge clk) begin
    rd_lane_q <= lane_array;
  end

endmodule
