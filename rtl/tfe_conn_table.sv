// ============================================================================
// tfe_conn_table.sv : connection table flops and read ports
// ============================================================================
module tfe_conn_table (
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  rst_group,

  input  logic         wr_valid,
  input  logic         wr_open,
  input  logic         wr_dropped,
  input  logic [7:0]   wr_page,
  input  logic [255:0] wr_select,
  input  logic [15:0]  wr_force,
  input  logic [15:0]  wr_if_live,
  input  logic [15:0]  wr_group_open,
  input  logic [15:0]  wr_group_dropped,
  input  logic [15:0]  wr_group_rewind,
  input  logic [15:0]  wr_group_clear,
  input  logic [15:0]  wr_group_window,
  input  logic [15:0][12:0] wr_group_una_word,
  input  logic [15:0][12:0] wr_group_wnd_words,

  input  logic         seen_valid,
  input  logic [1:0]   seen_value,

  input  logic [15:0]  select_group,
  input  logic [15:0]  select_member,
  input  logic         block_valid,
  input  logic         unblock_valid,
  input  logic         head_moved,

  input  logic         lap_drop,
  input  logic [7:0]   lap_page,
  input  logic [15:0]  lap_drop_group,
  input  logic [15:0][7:0] lap_page_group,
  output logic         lap_count,

  input  logic [15:0][3:0] pick_member,
  input  logic [3:0]   pick_group,
  output logic         pick_open,
  output logic         pick_dropped,
  output logic [12:0]  pick_una_word,
  output logic [12:0]  pick_wnd_words,
  output logic [1:0]   pick_rewind_gen,

  input  logic [7:0]   ack_conn_next,
  input  logic         ack_write_ahead,
  output logic         ack_open,
  output logic         ack_dropped,

  input  logic [7:0]   status_conn,
  input  logic         status_open_valid,
  input  logic         status_open_started,
  input  logic [7:0]   status_open_conn,
  input  logic [12:0]  status_open_word,
  input  logic [12:0]  status_open_wnd,
  input  logic [12:0]  status_head,
  output logic [31:0]  status_word,

  input  logic [3:0][7:0] lane_cur_conn,
  input  logic [3:0][7:0] lane_slot_conn,
  input  logic [7:0]   load_conn,
  output logic [3:0]   lane_cur_dropped,
  output logic [3:0]   lane_slot_dropped,
  output logic         load_dropped,

  output logic [255:0] eligible
);

  logic [255:0]       open;
  logic [255:0]       dropped;
  logic [255:0]       blocked;
  logic [255:0][12:0] una_word;
  logic [255:0][12:0] wnd_words;
  logic [255:0][1:0]  rewind_gen;
  logic [255:0][1:0]  rewind_seen;
  logic [255:0]       lap_hit;
  logic [15:0][15:0]  lap_left;
  logic [15:0]        lap_group_any;
  logic [15:0]        lap_group_first;
  logic [255:0]       write_mask;
  logic [1:0]         seen_next   [256];
  logic [255:0]       open_next;
  logic [255:0]       dropped_next;
  logic [255:0]       dropped_after;
  logic [12:0]        una_word_next   [256];
  logic [12:0]        wnd_words_next  [256];
  logic [1:0]         rewind_gen_next [256];

  // ==========================================================================
  // Entries
  // ==========================================================================
  // The write data comes from the acknowledge processor's own copy for each
  // group of 16. Each entry decides the K4 write from its own flags, which
  // already hold the write of the event ahead, and its own lap drop of this
  // cycle, so no late term of K4 crosses the strip. The same holds for the
  // rewind generation and the scheduler's copy of it.
  for (genvar conn = 0; conn < 256; conn++) begin : g_conn
    localparam int GROUP = conn / 16;

    logic       write;
    logic       live;
    logic       rewind_step;
    logic [1:0] gen_write;
    logic       selected;

    assign selected = select_group[GROUP] & select_member[conn % 16];

    assign live        = open[conn] & ~dropped[conn] & ~lap_hit[conn];
    assign write       = wr_select[conn] & (wr_force[GROUP] | (wr_if_live[GROUP] & live));
    assign rewind_step = wr_group_rewind[GROUP] & (rewind_gen[conn] == seen_next[conn]);
    assign gen_write   = wr_group_clear[GROUP] ? 2'd0 : rewind_gen[conn] + 2'(rewind_step);
    assign write_mask[conn] = write;

    // Acknowledge side fields
    always_ff @(posedge clk) begin
      if (rst_group[GROUP]) begin
        open[conn]       <= 1'b0;
        dropped[conn]    <= 1'b0;
        una_word[conn]   <= 13'd0;
        wnd_words[conn]  <= 13'd0;
        rewind_gen[conn] <= 2'd0;
      end else if (write) begin
        open[conn]       <= wr_group_open[GROUP];
        dropped[conn]    <= wr_group_dropped[GROUP];
        una_word[conn]   <= wr_group_una_word[GROUP];
        rewind_gen[conn] <= gen_write;
        if (wr_group_window[GROUP])
          wnd_words[conn] <= wr_group_wnd_words[GROUP];
      end else if (lap_hit[conn]) begin
        dropped[conn]    <= 1'b1;
      end
    end

    assign lap_hit[conn] = lap_drop_group[GROUP] & (una_word[conn][12:5] == lap_page_group[GROUP]);

    // Entry as it stands after this cycle, for the pick read
    assign open_next[conn]       = write ? wr_group_open[GROUP] : open[conn];
    assign dropped_next[conn]    = write ? wr_group_dropped[GROUP] : dropped[conn] | lap_hit[conn];
    assign dropped_after[conn]   = ~rst_group[GROUP] & dropped_next[conn];
    assign una_word_next[conn]   = write ? wr_group_una_word[GROUP] : una_word[conn];
    assign wnd_words_next[conn]  = (write & wr_group_window[GROUP]) ? wr_group_wnd_words[GROUP] : wnd_words[conn];
    assign rewind_gen_next[conn] = write ? gen_write : rewind_gen[conn];

    // Scheduler fields
    assign seen_next[conn] = (seen_valid & selected) ? seen_value : rewind_seen[conn];

    always_ff @(posedge clk) begin
      if (rst_group[GROUP])
        rewind_seen[conn] <= 2'd0;
      else
        rewind_seen[conn] <= seen_next[conn];
    end

    // A block set in the same cycle as a clear loses, because the pick that
    // set it read the table before the change. A resend clears the block,
    // since the connection then has words to send again from una.
    always_ff @(posedge clk) begin
      if (rst_group[GROUP])
        blocked[conn] <= 1'b0;
      else if (write | head_moved | (unblock_valid & selected))
        blocked[conn] <= 1'b0;
      else if (block_valid & selected)
        blocked[conn] <= 1'b1;
    end

    assign eligible[conn] = open[conn] & ~dropped[conn] & ~blocked[conn];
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
    if (checks_on & ~rst & (wr_valid != (|write_mask)))
      $error("tfe_conn_table: entry write differs from the acknowledge processor's");
  end
`endif

  // ==========================================================================
  // Lap drop count
  // ==========================================================================
  // LAP_DROPS counts connections. The ones a lap drop takes from the live set
  // are counted out one a cycle, well within the 32 cycles to the next drop.
  // The lowest one left is found in two levels, first the group and then the
  // entry within it, so no borrow runs across all 256 entries. Each group's
  // any-left bit is registered from its next state, which is built from the
  // group's own flops and its choice, so the group choice starts at a flop.
  // The choice takes the lowest group by a prefix OR tree.
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      lap_group_first[group] = lap_group_any[group] & ~|(lap_group_any & ((16'd1 << group) - 16'd1));
    end
  end

  for (genvar group = 0; group < 16; group++) begin : g_lap_left
    logic [15:0] taken;
    logic [15:0] cleared;
    logic [15:0] kept;
    logic        multiple;

    assign taken    = lap_hit[16*group +: 16] & open[16*group +: 16] & ~dropped[16*group +: 16]
                    & ~write_mask[16*group +: 16];
    assign cleared  = lap_left[group] & (lap_left[group] - 16'd1);
    assign multiple = |cleared;
    assign kept     = lap_group_first[group] ? cleared : lap_left[group];

    always_ff @(posedge clk) begin
      if (rst_group[group]) begin
        lap_left[group]      <= 16'd0;
        lap_group_any[group] <= 1'b0;
      end else begin
        lap_left[group]      <= kept | taken;
        lap_group_any[group] <= (|taken) | (lap_group_first[group] ? multiple : lap_group_any[group]);
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      if (checks_on & ~rst & (lap_group_any[group] != (|lap_left[group])))
        $error("tfe_conn_table: lap group %0d any-left bit differs from its entries", group);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (rst)
      lap_count <= 1'b0;
    else
      lap_count <= |lap_group_any;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================
  // The pick read is split over P0 and P1. In P0 each group of 16 registers
  // the entry of its own candidate as it will stand at the end of the cycle,
  // with the write and lap drop landing then. P1 selects the group.
  logic [15:0] column_open;
  logic [15:0] column_dropped;
  logic [15:0][12:0] column_una_word;
  logic [15:0][12:0] column_wnd_words;
  logic [15:0][1:0]  column_rewind_gen;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      column_open[group]       <= open_next[{4'(group), pick_member[group]}];
      column_dropped[group]    <= dropped_next[{4'(group), pick_member[group]}];
      column_una_word[group]   <= una_word_next[{4'(group), pick_member[group]}];
      column_wnd_words[group]  <= wnd_words_next[{4'(group), pick_member[group]}];
      column_rewind_gen[group] <= rewind_gen_next[{4'(group), pick_member[group]}];
    end
  end

  assign pick_open       = column_open[pick_group];
  assign pick_dropped    = column_dropped[pick_group];
  assign pick_una_word   = column_una_word[pick_group];
  assign pick_wnd_words  = column_wnd_words[pick_group];
  assign pick_rewind_gen = column_rewind_gen[pick_group];

  // ==========================================================================
  // Lane reads
  // ==========================================================================
  // Each lane's dropped flags leave flops. The entry is read as it will stand
  // after this cycle, with the write, the lap drop and the group reset landing
  // then, for the connection the lane holds now and for the one it may load.
  // The lane selects between them with its own registered take and load, so
  // it sees the same flag in the same cycle as a direct read of the entry.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_cur_dropped[lane]  <= dropped_after[lane_cur_conn[lane]];
      lane_slot_dropped[lane] <= dropped_after[lane_slot_conn[lane]];
    end
  end

  always_ff @(posedge clk) begin
    load_dropped <= dropped_after[load_conn];
  end

  // ==========================================================================
  // Acknowledge read
  // ==========================================================================
  // The read is split over two cycles. Each group of 16 entries has its own
  // register of the low connection bits, loaded in K1, so the K2 select
  // stays within the group. In K2 each group selects its entry with the lap
  // drops of that cycle, and the write of the event two places ahead (now
  // in K4) is kept beside them when it is for the same connection. The group
  // is decoded one-hot in K2. K3 selects the group or that write, which wins
  // as it does in the entry, and adds its own lap drop, compared in each
  // group ahead of the select.
  logic [15:0][3:0] group_low;
  logic [3:0]  ack_group;
  logic [15:0] group_pick;
  logic [15:0] group_open;
  logic [15:0] group_dropped;
  logic [15:0][7:0] group_page;
  logic [15:0] group_live_dropped;
  logic        bypass_valid;
  logic        bypass_open;
  logic        bypass_dropped;
  logic [7:0]  bypass_page;

  for (genvar group = 0; group < 16; group++) begin : g_ack_low
    (* keep *)
    always_ff @(posedge clk) begin
      group_low[group] <= ack_conn_next[3:0];
    end
  end

  always_ff @(posedge clk) begin
    ack_group <= ack_conn_next[7:4];
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      group_pick[group]    <= ack_group == 4'(group);
      group_open[group]    <= open[{4'(group), group_low[group]}];
      group_dropped[group] <= dropped[{4'(group), group_low[group]}] | lap_hit[{4'(group), group_low[group]}];
      group_page[group]    <= una_word[{4'(group), group_low[group]}][12:5];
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
    bypass_page    <= wr_page;
  end

  // A lap drop of this cycle is seen at once.
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_live_dropped[group] = group_dropped[group] | (lap_drop_group[group] & (group_page[group] == lap_page_group[group]));
    end
  end

  assign ack_open    = bypass_valid ? bypass_open : |(group_pick & group_open);
  assign ack_dropped = bypass_valid ? bypass_dropped | (lap_drop & (bypass_page == lap_page))
                                    : |(group_pick & group_live_dropped);

  // ==========================================================================
  // Status read
  // ==========================================================================
  // The register ring's address is registered here, with a one-hot decode of
  // its low bits for each group of 16. The group stage selects within each group and
  // samples the open override in the same cycle, and the next stage selects
  // the group. All fields come from one cycle. A closed connection reads
  // zero. An answered open reads as open, with its window and start word,
  // until its table write lands.
  logic [15:0][15:0] status_member;
  logic [7:0]  status_address;
  logic [15:0] status_pick;
  logic [15:0][29:0] status_group;
  logic        status_override;
  logic [12:0] status_override_word;
  logic [12:0] status_override_wnd;
  logic [29:0] status_entry;

  for (genvar group = 0; group < 16; group++) begin : g_status_member
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        status_member[group] <= 16'd1;
      else
        status_member[group] <= 16'd1 << status_conn[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      status_address <= 8'd0;
    else
      status_address <= status_conn;
  end

  // Group stage
  for (genvar group = 0; group < 16; group++) begin : g_status_group
    logic [29:0] member_entry;

    always_comb begin
      member_entry = '0;
      for (int member = 0; member < 16; member++) begin
        member_entry = member_entry | ({30{status_member[group][member]}}
                                       & {open[16*group + member],
                                          dropped[16*group + member],
                                          rewind_gen[16*group + member],
                                          wnd_words[16*group + member],
                                          una_word[16*group + member]});
      end
    end

    always_ff @(posedge clk) begin
      status_pick[group]  <= status_address[7:4] == 4'(group);
      status_group[group] <= member_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      status_override <= 1'b0;
    else
      status_override <= status_open_valid & (status_open_conn == status_address);
  end

  always_ff @(posedge clk) begin
    status_override_word <= status_open_started ? status_open_word : status_head;
    status_override_wnd  <= status_open_wnd;
  end

  // Group select
  always_comb begin
    status_entry = '0;
    for (int group = 0; group < 16; group++) begin
      status_entry = status_entry | ({30{status_pick[group]}} & status_group[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      status_word <= 32'd0;
    else if (status_override)
      status_word <= {1'b1, 5'd0, status_override_wnd, status_override_word};
    else
      status_word <= {32{status_entry[29]}} & {status_entry[29:26], 2'd0, status_entry[25:0]};
  end

endmodule
