// ============================================================================
// tfe_conn_table.sv : connection table flops and read ports
// ============================================================================
module tfe_conn_table (
  input  logic         clk,
  input  logic         rst,

  input  logic         wr_valid,
  input  logic [7:0]   wr_conn,
  input  logic         wr_open,
  input  logic         wr_dropped,
  input  logic [12:0]  wr_una_word,
  input  logic [12:0]  wr_wnd_words,
  input  logic [1:0]   wr_rewind_gen,

  input  logic         seen_valid,
  input  logic [7:0]   seen_conn,
  input  logic [1:0]   seen_value,

  input  logic         block_valid,
  input  logic [7:0]   block_conn,
  input  logic         head_moved,

  input  logic         lap_drop,
  input  logic [7:0]   lap_page,
  output logic         lap_count,

  input  logic [7:0]   pick_conn,
  output logic         pick_open,
  output logic         pick_dropped,
  output logic [12:0]  pick_una_word,
  output logic [12:0]  pick_wnd_words,
  output logic [1:0]   pick_rewind_gen,

  input  logic [7:0]   load_conn,
  output logic         load_live,

  input  logic [7:0]   ack_conn,
  output logic         ack_open,
  output logic         ack_dropped,
  output logic [1:0]   ack_rewind_gen,
  output logic [1:0]   ack_rewind_seen,

  input  logic [7:0]   status_conn,
  output logic [31:0]  status_word,

  output logic [255:0] eligible,
  output logic [255:0] dropped
);

  logic [255:0]       open;
  logic [255:0]       blocked;
  logic [12:0]        una_word    [256];
  logic [12:0]        wnd_words   [256];
  logic [1:0]         rewind_gen  [256];
  logic [1:0]         rewind_seen [256];
  logic [255:0]       lap_hit;
  logic [255:0]       lap_left;
  logic [255:0]       write_mask;

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar conn = 0; conn < 256; conn++) begin : g_conn
    logic write;

    assign write = wr_valid & (wr_conn == 8'(conn));
    assign write_mask[conn] = write;

    // Acknowledge side fields
    always_ff @(posedge clk) begin
      if (rst) begin
        open[conn]       <= 1'b0;
        dropped[conn]    <= 1'b0;
        una_word[conn]   <= 13'd0;
        wnd_words[conn]  <= 13'd0;
        rewind_gen[conn] <= 2'd0;
      end else if (write) begin
        open[conn]       <= wr_open;
        dropped[conn]    <= wr_dropped;
        una_word[conn]   <= wr_una_word;
        wnd_words[conn]  <= wr_wnd_words;
        rewind_gen[conn] <= wr_rewind_gen;
      end else if (lap_hit[conn]) begin
        dropped[conn]    <= 1'b1;
      end
    end

    assign lap_hit[conn] = lap_drop & (una_word[conn][12:5] == lap_page);

    // Scheduler fields
    always_ff @(posedge clk) begin
      if (rst)
        rewind_seen[conn] <= 2'd0;
      else if (seen_valid & (seen_conn == 8'(conn)))
        rewind_seen[conn] <= seen_value;
    end

    // A block set in the same cycle as a clear loses, because the pick that
    // set it read the table before the change.
    always_ff @(posedge clk) begin
      if (rst)
        blocked[conn] <= 1'b0;
      else if (write | head_moved)
        blocked[conn] <= 1'b0;
      else if (block_valid & (block_conn == 8'(conn)))
        blocked[conn] <= 1'b1;
    end

    assign eligible[conn] = open[conn] & ~dropped[conn] & ~blocked[conn];
  end

  // ==========================================================================
  // Lap drop count
  // ==========================================================================
  // LAP_DROPS counts connections. The ones a lap drop takes from the live set
  // are counted out one a cycle, well within the 32 cycles to the next drop.
  always_ff @(posedge clk) begin
    if (rst)
      lap_left <= '0;
    else
      lap_left <= (lap_left & (lap_left - 256'd1)) | (lap_hit & open & ~dropped & ~write_mask);
  end

  always_ff @(posedge clk) begin
    if (rst)
      lap_count <= 1'b0;
    else
      lap_count <= |lap_left;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================
  assign pick_open       = open[pick_conn];
  assign pick_dropped    = dropped[pick_conn];
  assign pick_una_word   = una_word[pick_conn];
  assign pick_wnd_words  = wnd_words[pick_conn];
  assign pick_rewind_gen = rewind_gen[pick_conn];

  assign load_live = open[load_conn] & ~dropped[load_conn];

  assign ack_open        = open[ack_conn];
  // A lap drop of this cycle is seen at once.
  assign ack_dropped     = dropped[ack_conn] | lap_hit[ack_conn];
  assign ack_rewind_gen  = rewind_gen[ack_conn];
  assign ack_rewind_seen = rewind_seen[ack_conn];

  // A closed connection reads zero.
  assign status_word = {32{open[status_conn]}} & {1'b1, dropped[status_conn], rewind_gen[status_conn], 2'd0,
                                                  wnd_words[status_conn], una_word[status_conn]};

endmodule
