// ============================================================================
// tfe_ingress.sv : ingress writer, row write registers and head
// ============================================================================
module tfe_ingress #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ahead,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  output logic [NUM_BANKS-1:0] wr_bank_mask,
  output logic [7:0]   wr_row,
  output logic [127:0] wr_data_left,
  output logic [127:0] wr_data_right,

  output logic [12:0]  head,
  output logic [12:0]  head_sched,
  output logic         head_moved,
  output logic         msg_start,
  output logic [12:0]  msg_start_word,
  output logic         page_enter,
  output logic [7:0]   page_enter_page
);

  localparam int RING_WORDS = 256 * NUM_BANKS;

  logic         accept;
  logic         wr_valid;
  logic [12:0]  next_word;
  logic [4:0]   next_bank;
  logic [7:0]   next_row;
  logic         next_wrap;
  logic         message_open;
  logic [127:0] beat_data;
  logic         beat_clock;
  logic         left_clock;
  logic         right_clock;
  logic         row_written;

  // Ready is a flop that falls on the edge at which the writer enters reset
  always_ff @(posedge clk) begin
    in_ready <= ~rst_ahead;
  end

  assign accept = in_valid & in_ready;

  // ==========================================================================
  // Write pointer
  // ==========================================================================
  assign next_wrap = (next_bank == 5'(NUM_BANKS - 1)) & (next_row == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_word <= 13'd0;
      next_bank <= 5'd0;
      next_row  <= 8'd0;
    end else if (accept) begin
      next_word <= next_wrap ? 13'd0 : next_word + 13'd1;
      next_bank <= (next_bank == 5'(NUM_BANKS - 1)) ? 5'd0 : next_bank + 5'd1;
      next_row  <= (next_bank == 5'(NUM_BANKS - 1)) ? next_row + 8'd1 : next_row;
    end
  end

  // ==========================================================================
  // Beat register and bank request
  // ==========================================================================
  tfe_clkgate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= accept;
  end

  // The arbiter takes the writer's bank as a registered one-hot mask, which
  // is zero in a cycle without a write, so no bank compare sits in front of
  // the lanes' grants.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      wr_bank_mask[bank] <= accept & (next_bank == 5'(bank));
    end
  end

  always_ff @(posedge clk) begin
    wr_row <= next_row;
  end

  // ==========================================================================
  // Message starts and page entries
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst)
      message_open <= 1'b0;
    else if (accept)
      message_open <= ~in_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      msg_start  <= 1'b0;
      page_enter <= 1'b0;
    end else begin
      msg_start  <= accept & ~message_open;
      page_enter <= accept & (next_word[4:0] == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    msg_start_word  <= next_word;
    page_enter_page <= next_word[12:5];
  end

  // ==========================================================================
  // Row write registers
  // ==========================================================================
  // Both halves hold the same word. Each drives the write data of the banks
  // on its own side of the spine, so the two must not be merged.
  tfe_clkgate u_left_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (left_clock)
  );

  tfe_clkgate u_right_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (right_clock)
  );

  always_ff @(posedge left_clock) begin
    wr_data_left <= beat_data;
  end

  always_ff @(posedge right_clock) begin
    wr_data_right <= beat_data;
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  // The head moves on the edge that writes the word into the array.
  always_ff @(posedge clk) begin
    if (rst)
      row_written <= 1'b0;
    else
      row_written <= wr_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head       <= 13'd0;
      head_moved <= 1'b0;
    end else begin
      head_moved <= row_written;
      if (row_written)
        head <= (head == 13'(RING_WORDS - 1)) ? 13'd0 : head + 13'd1;
    end
  end

  // The scheduler's room compares read their own copy of the head, which is
  // placed beside them. The copy keeps synthesis from merging it with the
  // head register.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      head_sched <= 13'd0;
    else if (row_written)
      head_sched <= (head_sched == 13'(RING_WORDS - 1)) ? 13'd0 : head_sched + 13'd1;
  end

`ifndef SYNTHESIS
  // The checks of this unit start once its reset has acted: until then its
  // flops and macros hold their power-up contents.
  bit checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on & ~rst & (head_sched != head))
      $error("tfe_ingress: scheduler head copy differs from the head");
  end
`endif

endmodule
