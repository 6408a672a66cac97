// ============================================================================
// reset_xprop_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xprop_tb;

  localparam int RESET_CYCLES   = 40;
  localparam int SETTLE_CYCLES  = 8;
  localparam int RUN_CYCLES     = 100;
  localparam int RR_CHECK_EDGES = 4;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_last;
  logic         ack_valid;
  logic         ack_ready;
  logic [63:0]  ack_data;
  logic [3:0]   eg_valid;
  logic [3:0]   eg_ready;
  logic [3:0]   eg_last;
  logic [3:0]   eg_abort;
  logic         rr_clk;
  logic         rr_rst_n;
  logic         rr_in_valid;
  logic [63:0]  rr_in_data;
  logic         rr_out_valid;
  logic [63:0]  rr_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  nosean_tfe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_last      (in_last),
    .ack_valid    (ack_valid),
    .ack_ready    (ack_ready),
    .ack_data     (ack_data),
    .eg0_valid    (eg_valid[0]),
    .eg0_ready    (eg_ready[0]),
    .eg0_data     (),
    .eg0_conn     (),
    .eg0_seq      (),
    .eg0_len      (),
    .eg0_last     (eg_last[0]),
    .eg0_abort    (eg_abort[0]),
    .eg1_valid    (eg_valid[1]),
    .eg1_ready    (eg_ready[1]),
    .eg1_data     (),
    .eg1_conn     (),
    .eg1_seq      (),
    .eg1_len      (),
    .eg1_last     (eg_last[1]),
    .eg1_abort    (eg_abort[1]),
    .eg2_valid    (eg_valid[2]),
    .eg2_ready    (eg_ready[2]),
    .eg2_data     (),
    .eg2_conn     (),
    .eg2_seq      (),
    .eg2_len      (),
    .eg2_last     (eg_last[2]),
    .eg2_abort    (eg_abort[2]),
    .eg3_valid    (eg_valid[3]),
    .eg3_ready    (eg_ready[3]),
    .eg3_data     (),
    .eg3_conn     (),
    .eg3_seq      (),
    .eg3_len      (),
    .eg3_last     (eg_last[3]),
    .eg3_abort    (eg_abort[3]),
    .rr_clk       (rr_clk),
    .rr_rst_n     (rr_rst_n),
    .rr_in_valid  (rr_in_valid),
    .rr_in_data   (rr_in_data),
    .rr_out_valid (rr_out_valid),
    .rr_out_data  (rr_out_data),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    rr_clk = 1'b0;
    #1.3;
    forever #5.0 rr_clk = ~rr_clk;
  end

  initial begin
    rst_n       = 1'b0;
    rr_rst_n    = 1'b0;
    in_valid    = 1'b0;
    in_data     = '0;
    in_last     = 1'b0;
    ack_valid   = 1'b0;
    ack_data    = '0;
    eg_ready    = 4'hf;
    rr_in_valid = 1'b0;
    rr_in_data  = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The core outputs are sampled at every falling clk edge from the point
  // where the reset has reached every flop, through reset and after release.
  int core_cycle = 0;
  int core_samples = 0;
  int core_unknown = 0;
  int rr_edges = 0;
  int rr_samples = 0;
  int rr_unknown = 0;
  logic [13:0] controls;

  assign controls = {in_ready, ack_ready, eg_valid, eg_last, eg_abort};

  function automatic string control_name(int index);
    if (index == 13) return "in_ready";
    if (index == 12) return "ack_ready";
    if (index >= 8)  return $sformatf("eg%0d_valid", index - 8);
    if (index >= 4)  return $sformatf("eg%0d_last", index - 4);
    return $sformatf("eg%0d_abort", index);
  endfunction

  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle > SETTLE_CYCLES) begin
      for (int index = 0; index < 14; index++) begin
        core_samples++;
        if ($isunknown(controls[index])) begin
          core_unknown++;
          if (core_unknown <= 10)
            $display("reset_xprop: %s is %b at clk cycle %0d", control_name(index), controls[index], core_cycle);
        end
      end
    end
  end

  always @(negedge rr_clk) begin
    rr_edges++;
    if (rr_edges > RR_CHECK_EDGES) begin
      rr_samples++;
      if ($isunknown(rr_out_valid)) begin
        rr_unknown++;
        if (rr_unknown <= 10)
          $display("reset_xprop: rr_out_valid is %b at rr_clk cycle %0d", rr_out_valid, rr_edges);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n    = 1'b1;
    rr_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    #0.2;
    if (core_unknown == 0 && rr_unknown == 0 && core_samples > 0 && rr_samples > 0) begin
      $display("reset_xprop: PASS, 0 unknown in %0d control samples (%0d clk cycles, %0d rr_clk cycles)",
               core_samples + rr_samples, core_cycle, rr_edges);
    end else begin
      $display("reset_xprop: FAIL, %0d unknown in %0d control samples (%0d clk cycles, %0d rr_clk cycles)",
               core_unknown + rr_unknown, core_samples + rr_samples, core_cycle, rr_edges);
    end
    $finish;
  end

endmodule
