// ============================================================================
// tfe_conn_table.sv : connection table flops and read ports
// ============================================================================
module tfe_conn_table (
  input  logic         clk,
  input  logic         rst,

  input  logic         wr_valid,
  input  logic [255:0] wr_select,
  input  logic         wr_open,
  input  logic         wr_dropped,
  input  logic [12:0]  wr_una_word,
  input  logic [12:0]  wr_wnd_words,
  input  logic [1:0]   wr_rewind_gen,

  input  logic         seen_valid,
  input  logic [1:0]   seen_value,

  input  logic [15:0]  select_group,
  input  logic [15:0]  select_member,
  input  logic         block_valid,
  input  logic         head_moved,

  input  logic         lap_drop,
  input  logic [7:0]   lap_page,
  output logic         lap_count,

  input  logic [15:0][3:0] pick_member,
  input  logic [3:0]   pick_group,
  output logic         pick_open,
  output logic         pick_dropped,
  output logic [12:0]  pick_una_word,
  output logic [12:0]  pick_wnd_words,
  output logic [1:0]   pick_rewind_gen,

  input  logic [7:0]   ack_conn_ahead,
  input  logic         ack_write_ahead,
  input  logic [7:0]   ack_conn,
  output logic         ack_open,
  output logic         ack_dropped,
  output logic [1:0]   ack_rewind_gen,
  output logic [1:0]   ack_rewind_seen,

  input  logic [7:0]   status_conn,
  input  logic         status_open_answered,
  input  logic [7:0]   status_open_conn,
  input  logic [12:0]  status_open_wnd,
  input  logic [12:0]  status_head,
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
  logic [1:0]         seen_next   [256];

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar conn = 0; conn < 256; conn++) begin : g_conn
    logic write;
    logic selected;

    assign selected = select_group[conn / 16] & select_member[conn % 16];

    assign write = wr_valid & wr_select[conn];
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
    assign seen_next[conn] = (seen_valid & selected) ? seen_value : rewind_seen[conn];

    always_ff @(posedge clk) begin
      if (rst)
        rewind_seen[conn] <= 2'd0;
      else
        rewind_seen[conn] <= seen_next[conn];
    end

    // A block set in the same cycle as a clear loses, because the pick that
    // set it read the table before the change.
    always_ff @(posedge clk) begin
      if (rst)
        blocked[conn] <= 1'b0;
      else if (write | head_moved)
        blocked[conn] <= 1'b0;
      else if (block_valid & selected)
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
  // The pick read is split over P0 and P1. In P0 each group of 16 registers
  // the entry of its own candidate as it will stand at the end of the cycle,
  // with the write and lap drop landing then. P1 selects the group.
  logic [15:0] column_open;
  logic [15:0] column_dropped;
  logic [12:0] column_una_word   [16];
  logic [12:0] column_wnd_words  [16];
  logic [1:0]  column_rewind_gen [16];

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      if (write_mask[{4'(group), pick_member[group]}]) begin
        column_open[group]       <= wr_open;
        column_dropped[group]    <= wr_dropped;
        column_una_word[group]   <= wr_una_word;
        column_wnd_words[group]  <= wr_wnd_words;
        column_rewind_gen[group] <= wr_rewind_gen;
      end else begin
        column_open[group]       <= open[{4'(group), pick_member[group]}];
        column_dropped[group]    <= dropped[{4'(group), pick_member[group]}] | lap_hit[{4'(group), pick_member[group]}];
        column_una_word[group]   <= una_word[{4'(group), pick_member[group]}];
        column_wnd_words[group]  <= wnd_words[{4'(group), pick_member[group]}];
        column_rewind_gen[group] <= rewind_gen[{4'(group), pick_member[group]}];
      end
    end
  end

  assign pick_open       = column_open[pick_group];
  assign pick_dropped    = column_dropped[pick_group];
  assign pick_una_word   = column_una_word[pick_group];
  assign pick_wnd_words  = column_wnd_words[pick_group];
  assign pick_rewind_gen = column_rewind_gen[pick_group];

  // The acknowledge read is split over two cycles. In K2 each group of 16
  // entries selects by the low connection bits, with the lap drops of that
  // cycle, and the write of the event two places ahead (now in K4) is kept
  // beside them when it is for the same connection. K3 selects the group or
  // that write, which wins as it does in the entry, and adds its own lap drop.
  logic [15:0] group_open;
  logic [15:0] group_dropped;
  logic [7:0]  group_page [16];
  logic [1:0]  group_gen  [16];
  logic [1:0]  group_seen [16];
  logic        bypass_valid;
  logic        bypass_open;
  logic        bypass_dropped;
  logic [7:0]  bypass_page;
  logic [1:0]  bypass_gen;
  logic [7:0]  ack_page;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      group_open[group]    <= open[{4'(group), ack_conn_ahead[3:0]}];
      group_dropped[group] <= dropped[{4'(group), ack_conn_ahead[3:0]}] | lap_hit[{4'(group), ack_conn_ahead[3:0]}];
      group_page[group]    <= una_word[{4'(group), ack_conn_ahead[3:0]}][12:5];
      group_gen[group]     <= rewind_gen[{4'(group), ack_conn_ahead[3:0]}];
      group_seen[group]    <= seen_next[{4'(group), ack_conn_ahead[3:0]}];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      bypass_valid <= 1'b0;
    else
      bypass_valid <= ack_write_ahead & wr_valid;
  end

  always_ff @(posedge clk) begin
    bypass_open    <= wr_open;
    bypass_dropped <= wr_dropped;
    bypass_page    <= wr_una_word[12:5];
    bypass_gen     <= wr_rewind_gen;
  end

  // A lap drop of this cycle is seen at once.
  assign ack_page        = bypass_valid ? bypass_page : group_page[ack_conn[7:4]];
  assign ack_open        = bypass_valid ? bypass_open : group_open[ack_conn[7:4]];
  assign ack_dropped     = (bypass_valid ? bypass_dropped : group_dropped[ack_conn[7:4]])
                         | (lap_drop & (ack_page == lap_page));
  assign ack_rewind_gen  = bypass_valid ? bypass_gen : group_gen[ack_conn[7:4]];
  assign ack_rewind_seen = group_seen[ack_conn[7:4]];

  // ==========================================================================
  // Status read
  // ==========================================================================
  // The register ring's address is registered here and the selected entry
  // registered after the multiplexer, so neither the 256:1 select nor the
  // wire to the ring node lies on one path. All fields come from one cycle.
  logic [7:0]  status_address;
  logic        status_override;
  logic [31:0] status_entry;

  always_ff @(posedge clk) begin
    if (rst)
      status_address <= 8'd0;
    else
      status_address <= status_conn;
  end

  // A closed connection reads zero. An answered open reads as open while it
  // waits for its message start.
  assign status_override = status_open_answered & (status_open_conn == status_address);
  assign status_entry    = {32{open[status_address]}} & {1'b1, dropped[status_address], rewind_gen[status_address],
                                                         2'd0, wnd_words[status_address], una_word[status_address]};

  always_ff @(posedge clk) begin
    if (rst)
      status_word <= 32'd0;
    else if (status_override)
      status_word <= {1'b1, 5'd0, status_open_wnd, status_head};
    else
      status_word <= status_entry;
  end

endmodule
