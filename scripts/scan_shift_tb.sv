// ============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD  = 5.0;
  localparam int  EXTRA_CYCLES = 256;

  // A chain of L flops delivers the bit applied before edge k at scan_out
  // after edge k + L - 1. Each SDFH stage and each inverter on a link
  // inverts it once.
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + EXTRA_CYCLES;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk;
  logic        rr_clk;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  nosean_tfe dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .in_valid     (1'b0),
    .in_ready     (),
    .in_data      (128'd0),
    .in_last      (1'b0),
    .ack_valid    (1'b0),
    .ack_ready    (),
    .ack_data     (64'd0),
    .eg0_valid    (),
    .eg0_ready    (1'b1),
    .eg0_data     (),
    .eg0_conn     (),
    .eg0_seq      (),
    .eg0_len      (),
    .eg0_last     (),
    .eg0_abort    (),
    .eg1_valid    (),
    .eg1_ready    (1'b1),
    .eg1_data     (),
    .eg1_conn     (),
    .eg1_seq      (),
    .eg1_len      (),
    .eg1_last     (),
    .eg1_abort    (),
    .eg2_valid    (),
    .eg2_ready    (1'b1),
    .eg2_data     (),
    .eg2_conn     (),
    .eg2_seq      (),
    .eg2_len      (),
    .eg2_last     (),
    .eg2_abort    (),
    .eg3_valid    (),
    .eg3_ready    (1'b1),
    .eg3_data     (),
    .eg3_conn     (),
    .eg3_seq      (),
    .eg3_len      (),
    .eg3_last     (),
    .eg3_abort    (),
    .rr_clk       (rr_clk),
    .rr_rst_n     (1'b1),
    .rr_in_valid  (1'b0),
    .rr_in_data   (64'd0),
    .rr_out_valid (),
    .rr_out_data  (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Shift clocks
  // ==========================================================================

  // Both clocks run at the 10 ns shift period, in phase.
  initial begin
    clk    = 1'b0;
    rr_clk = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk    = ~clk;
      rr_clk = ~rr_clk;
    end
  end

  // ==========================================================================
  // Pattern and compare
  // ==========================================================================

  // Each chain gets its own 31-bit LFSR sequence.
  logic [30:0] lfsr [CHAIN_COUNT];
  bit          applied [CHAIN_COUNT][SHIFT_CYCLES + 1];
  int          mismatches [CHAIN_COUNT];
  int          compared [CHAIN_COUNT];
  int          edge_count = 0;

  function automatic logic [30:0] lfsr_next(logic [30:0] value);
    return {value[29:0], value[30] ^ value[27]};
  endfunction

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = 31'h1234567 + 31'(chain * 7919);
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    scan_in = '0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      applied[chain][1] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
    end
  end

  always @(negedge clk) begin
    edge_count++;

    // Compare the output of the edge just taken
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int source;
      logic expected;
      source = edge_count - CHAIN_LENGTH[chain] + 1;
      if (CHAIN_LENGTH[chain] > 0 && source >= 1) begin
        expected = applied[chain][source] ^ 1'((CHAIN_LENGTH[chain] + CHAIN_INVERTERS[chain]) % 2);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("scan_shift: chain %0d gives %b for %b after edge %0d", chain, scan_out[chain], expected, edge_count);
        end
      end
    end

    // Next input bit
    if (edge_count < SHIFT_CYCLES) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        lfsr[chain] = lfsr_next(lfsr[chain]);
        applied[chain][edge_count + 1] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end else begin
      int total_mismatches = 0;
      int total_flops = 0;
      int failing = 0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        total_mismatches += mismatches[chain];
        total_flops += CHAIN_LENGTH[chain];
        if (mismatches[chain] != 0 || compared[chain] < EXTRA_CYCLES)
          failing++;
      end
      if (failing == 0)
        $display("scan_shift: PASS, %0d chains, %0d flops, %0d shift cycles, 0 mismatches",
                 CHAIN_COUNT, total_flops, SHIFT_CYCLES);
      else
        $display("scan_shift: FAIL, %0d of %0d chains wrong, %0d mismatches in %0d shift cycles",
                 failing, CHAIN_COUNT, total_mismatches, SHIFT_CYCLES);
      $finish;
    end
  end

endmodule
