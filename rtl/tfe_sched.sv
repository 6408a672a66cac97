// ============================================================================
// tfe_sched.sv : pick pipeline, segment sizing and lane binding
// ============================================================================
module tfe_sched #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [255:0] eligible,
  input  logic [6:0]   mss_words,
  input  logic [12:0]  head,
  input  logic         head_moved,
  input  logic [12:0]  tail_word,

  output logic [15:0][3:0] pick_member,
  output logic [3:0]   pick_group,
  input  logic         pick_open,
  input  logic         pick_dropped,
  input  logic [12:0]  pick_una_word,
  input  logic [12:0]  pick_wnd_words,
  input  logic [1:0]   pick_rewind_gen,
  input  logic         table_wr,
  input  logic [7:0]   table_wr_conn,
  input  logic         table_wr_open,
  input  logic         table_wr_dropped,
  input  logic [7:0]   table_wr_page,
  input  logic         lap_drop,
  input  logic [7:0]   lap_page,
  output logic         seen_valid,
  output logic [7:0]   seen_conn,
  output logic [1:0]   seen_value,
  output logic [15:0]  select_group,
  output logic [15:0]  select_member,
  output logic         block_valid,
  output logic         unblock_valid,

  output logic [1:0]   s_rd_en,
  output logic [6:0]   s_rd_addr,
  input  logic [63:0]  s_rd_data_even,
  input  logic [63:0]  s_rd_data_odd,
  output logic [1:0]   s_wr_en,
  output logic [6:0]   s_wr_addr,
  output logic [63:0]  s_wr_data,
  output logic [63:0]  s_wr_mask,

  input  logic         open_take,
  input  logic [7:0]   open_conn,
  input  logic [31:0]  open_seq,
  input  logic [12:0]  open_word,
  input  logic         probe_request,
  input  logic [7:0]   probe_conn,
  output logic         probe_clear,

  output logic         drop_valid,
  output logic [7:0]   drop_conn,

  input  logic [3:0]   slot_free,
  output logic [3:0]   slot_load,
  output logic [7:0]   slot_conn,
  output logic [12:0]  slot_word,
  output logic [6:0]   slot_words,
  output logic [31:0]  slot_seq,
  output logic [7:0]   query_conn,
  input  logic [3:0]   query_hit,

  input  logic [3:0]       resend_valid,
  input  logic [3:0][7:0]  resend_conn,
  output logic [3:0]       resend_take
);

  localparam int RING_WORDS = 256 * NUM_BANKS;

  // Send state word
  typedef struct packed {
    logic        resend;
    logic [1:0]  rewind_seen;
    logic [12:0] max_word;
    logic [12:0] next_word;
    logic [31:0] next_seq;
  } send_state_t;

  // Distance from a word back to the head
  function automatic logic [12:0] behind_head(input logic [12:0] word, input logic [12:0] top);
    behind_head = (top >= word) ? top - word : top + 13'(RING_WORDS) - word;
  endfunction

  // Distance from one word forward to another
  function automatic logic [12:0] forward(input logic [12:0] from, input logic [12:0] to);
    forward = (to >= from) ? to - from : to + 13'(RING_WORDS) - from;
  endfunction

  // Live state of a connection one cycle on, from the table write and lap
  // drop of this cycle. The table entry changes in exactly this way.
  function automatic logic [8:0] live_step(input logic live, input logic [7:0] page, input logic write_hit,
                                           input logic write_live, input logic [7:0] write_page,
                                           input logic lap, input logic [7:0] lap_at);
    if (write_hit)
      live_step = {write_live, write_page};
    else
      live_step = {live & ~(lap & (page == lap_at)), page};
  endfunction

  // Lowest set bit of sixteen, as a nibble tree
  function automatic logic [3:0] lowest(input logic [15:0] request);
    logic [3:0] nibble_any;
    logic [1:0] nibble_low [4];
    logic [1:0] nibble;
    for (int index = 0; index < 4; index++) begin
      nibble_any[index] = |request[index*4 +: 4];
      nibble_low[index] = request[index*4]     ? 2'd0 :
                          request[index*4 + 1] ? 2'd1 :
                          request[index*4 + 2] ? 2'd2 : 2'd3;
    end
    nibble = nibble_any[0] ? 2'd0 :
             nibble_any[1] ? 2'd1 :
             nibble_any[2] ? 2'd2 : 2'd3;
    lowest = {nibble, nibble_low[nibble]};
  endfunction

  // Lowest set bit of sixteen, one-hot, as a nibble tree
  function automatic logic [15:0] lowest_onehot(input logic [15:0] request);
    logic [3:0] nibble_any;
    logic [3:0] nibble_low [4];
    logic [3:0] nibble_first;
    for (int index = 0; index < 4; index++) begin
      nibble_any[index]     = |request[index*4 +: 4];
      nibble_low[index][0] = request[index*4];
      nibble_low[index][1] = request[index*4 + 1] & ~request[index*4];
      nibble_low[index][2] = request[index*4 + 2] & ~|request[index*4 +: 2];
      nibble_low[index][3] = request[index*4 + 3] & ~|request[index*4 +: 3];
    end
    nibble_first[0] = nibble_any[0];
    nibble_first[1] = nibble_any[1] & ~nibble_any[0];
    nibble_first[2] = nibble_any[2] & ~|nibble_any[1:0];
    nibble_first[3] = nibble_any[3] & ~|nibble_any[2:0];
    for (int index = 0; index < 16; index++) begin
      lowest_onehot[index] = nibble_first[index / 4] & nibble_low[index / 4][index % 4];
    end
  endfunction

  // First set bit at or after a start index, sixteen wide. The bits at or
  // above the start are searched in parallel with the whole request.
  function automatic logic [4:0] first_from(input logic [15:0] request, input logic [3:0] start);
    logic [15:0] upper;
    upper      = request & ~((16'd1 << start) - 16'd1);
    first_from = {|request, (|upper) ? lowest(upper) : lowest(request)};
  endfunction

  logic              p1_valid;
  logic              p1_config;
  logic              p1_resend;
  logic [7:0]        p1_conn;
  logic [31:0]       p1_open_seq;
  logic [12:0]       p1_open_word;

  logic              p2_valid;
  logic              p2_config;
  logic [7:0]        p2_conn;
  send_state_t       p2_send;
  logic              p2_live;
  logic [12:0]       p2_una_word;
  logic [12:0]       p2_wnd_words;
  logic [1:0]        p2_rewind_gen;
  logic [3:0]        p2_hit;
  logic              p2_stale;
  logic              p2_write_hit;
  logic              p2_write_live;
  logic [7:0]        p2_write_page;
  logic              p2_lap;
  logic [7:0]        p2_lap_page;

  logic              p3_valid;
  logic              p3_config;
  logic [7:0]        p3_conn;
  send_state_t       p3_send;
  logic              p3_live;
  logic              p3_restart;
  logic              p3_protocol_error;
  logic [12:0]       p3_head;
  logic [12:0]       p3_start_word;
  logic [12:0]       p3_start_behind;
  logic [12:0]       p3_max_behind;
  logic [12:0]       p3_room;
  logic [12:0]       p3_used;
  logic [13:0]       p3_shift;
  logic [12:0]       p3_wnd_words;
  logic [1:0]        p3_rewind_gen;
  logic [3:0]        p3_hit;
  logic              p3_stale;
  logic              p3_track_live;
  logic [7:0]        p3_track_page;

  logic              p4_valid;
  logic              p4_config;
  logic [7:0]        p4_conn;
  send_state_t       p4_send;
  logic              p4_live;
  logic              p4_protocol_error;
  logic [12:0]       p4_start_word;
  logic [12:0]       p4_start_behind;
  logic [12:0]       p4_max_behind;
  logic [31:0]       p4_start_seq;
  logic [6:0]        p4_words;
  logic [1:0]        p4_rewind_gen;
  logic [3:0]        p4_hit;
  logic              p4_stale;
  logic              p4_track_live;
  logic [7:0]        p4_track_page;

  logic              p5_valid;
  logic [7:0]        p5_conn;
  logic              p5_write;
  send_state_t       p5_send;
  logic              p5_load;
  logic [3:0]        p5_lane;
  logic [3:0]        p5_slot_load;
  logic [12:0]       p5_word;
  logic [6:0]        p5_words;
  logic [31:0]       p5_seq;
  logic              p5_block;
  logic              p5_drop;
  logic [15:0]       p5_group_select;
  logic [15:0]       p5_member_select;

  // ==========================================================================
  // P0 round robin
  // ==========================================================================
  // Two levels, sixteen groups of sixteen. A connection is masked from its
  // pick, open or resend in P0 until the last send state write it has in
  // flight lands.
  logic [255:0]      mask;
  logic [255:0]      candidate;
  logic [15:0]       group_recent;
  logic [15:0]       group_request;
  logic [15:0][3:0]  member_start;
  logic [4:0]        member_first [16];
  logic [15:0][3:0]  member_pick;
  logic              probe_phase;
  logic              inhibit;
  logic              pick_valid;
  logic [7:0]        pick_next;
  logic              last_write;

  assign candidate = eligible & ~mask;

  // Resend slot
  // A lane's report of a segment cut for a freed page takes the P0 slot
  // like an open. In P5 it writes only the resend bit of the send state and
  // clears the connection's block, which a pick ahead of it may have set.
  // It needs no read of the state, so it does not wait for the mask, and
  // the writes of picks already in flight land before it.
  logic [1:0] resend_start;
  logic [3:0] resend_first;
  logic       resend_go;
  logic [7:0] resend_next;
  logic       insert_go;
  logic [7:0] insert_conn;

  always_comb begin
    resend_first = 4'd0;
    for (int step = 3; step >= 0; step--) begin
      if (resend_valid[2'(step) + resend_start])
        resend_first = 4'd1 << (2'(step) + resend_start);
    end
  end

  always_comb begin
    resend_next = 8'd0;
    for (int lane = 0; lane < 4; lane++) begin
      resend_next = resend_next | ({8{resend_first[lane]}} & resend_conn[lane]);
    end
  end

  assign resend_go   = (|resend_valid) & ~open_take & ~(probe_request & probe_phase);
  assign resend_take = {4{resend_go}} & resend_first;

  // An open or a resend takes the P0 slot in place of a pick.
  assign insert_go   = open_take | resend_go;
  assign insert_conn = open_take ? open_conn : resend_next;

  always_ff @(posedge clk) begin
    if (rst)
      resend_start <= 2'd0;
    else if (resend_go)
      resend_start <= resend_start + 2'd1;
  end

  // Member stage. Each group's choice is registered, so the table flops and
  // the mask reach P0 only through sixteen registered requests. A group
  // picked, opened or resent in this cycle is left out of the next one,
  // because its registered choice predates that mask bit. The exclusion is
  // applied before the register, so P0 starts from a flop.
  assign group_recent = ({16{pick_valid}} & (16'd1 << pick_next[7:4]))
                      | ({16{insert_go}} & (16'd1 << insert_conn[7:4]));

  for (genvar group = 0; group < 16; group++) begin : g_group
    assign member_first[group] = first_from(candidate[group*16 +: 16], member_start[group]);

    always_ff @(posedge clk) begin
      if (rst)
        group_request[group] <= 1'b0;
      else
        group_request[group] <= member_first[group][4] & ~group_recent[group];
    end

    always_ff @(posedge clk) begin
      member_pick[group] <= member_first[group][3:0];
    end
  end

  // Group stage
  // The start is held as a registered mask of the groups at or above it, and
  // the chosen group leaves as a one-hot vector, so neither the mask update
  // nor the read address waits on an encode and decode of the group number.
  logic [15:0]       group_above;
  logic [15:0]       group_upper;
  logic [15:0]       group_onehot;
  logic [15:0]       group_above_next;
  logic [3:0]        chosen_group;
  logic [3:0]        chosen_member;
  logic [15:0]       member_onehot [16];

  // The pick is encoded for both a start at the mask and a wrap to group 0.
  // The test for a request at or above the start selects between them last,
  // just ahead of the state RAM read enable.
  logic        upper_any;
  logic [15:0] upper_onehot;
  logic [15:0] wrap_onehot;
  logic [3:0]  upper_group;
  logic [3:0]  upper_member;
  logic [3:0]  wrap_group;
  logic [3:0]  wrap_member;

  assign group_upper  = group_request & group_above;
  assign upper_any    = |group_upper;
  assign upper_onehot = lowest_onehot(group_upper);
  assign wrap_onehot  = lowest_onehot(group_request);
  assign group_onehot = upper_any ? upper_onehot : wrap_onehot;

  always_comb begin
    upper_group  = 4'd0;
    upper_member = 4'd0;
    wrap_group   = 4'd0;
    wrap_member  = 4'd0;
    for (int group = 0; group < 16; group++) begin
      upper_group  = upper_group | ({4{upper_onehot[group]}} & 4'(group));
      upper_member = upper_member | ({4{upper_onehot[group]}} & member_pick[group]);
      wrap_group   = wrap_group | ({4{wrap_onehot[group]}} & 4'(group));
      wrap_member  = wrap_member | ({4{wrap_onehot[group]}} & member_pick[group]);
    end
  end

  assign chosen_group  = upper_any ? upper_group : wrap_group;
  assign chosen_member = upper_any ? upper_member : wrap_member;

  for (genvar group = 0; group < 16; group++) begin : g_member_onehot
    for (genvar member = 0; member < 16; member++) begin : g_member
      assign member_onehot[group][member] = member_pick[group] == 4'(member);
    end
  end

  // Groups above the picked one, or every group after group 15
  for (genvar group = 0; group < 16; group++) begin : g_group_above
    if (group == 0) begin : g_first
      assign group_above_next[group] = group_onehot[15];
    end else begin : g_rest
      assign group_above_next[group] = group_onehot[15] | (|group_onehot[group-1:0]);
    end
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

  // The one-hot group equals the rotating first-from choice.
  logic [3:0] group_start_model;
  logic [4:0] group_first_model;

  assign group_start_model = 4'(16 - $countones(group_above));
  assign group_first_model = first_from(group_request, group_start_model);

  always_ff @(posedge clk) begin
    if (checks_on & ~rst & (group_above != ~((16'd1 << group_start_model) - 16'd1)))
      $error("tfe_sched: group start mask is not a thermometer");
    if (checks_on & ~rst & (group_onehot != ({16{group_first_model[4]}} & (16'd1 << group_first_model[3:0]))))
      $error("tfe_sched: one-hot group differs from the first-from choice");
  end
`endif

  // The open probe borrows the lane query port every other cycle.
  always_ff @(posedge clk) begin
    if (rst)
      probe_phase <= 1'b0;
    else
      probe_phase <= probe_request & ~probe_phase;
  end

  assign inhibit    = insert_go | (probe_request & probe_phase);
  assign pick_valid = (|group_request) & ~inhibit;
  assign pick_next  = {chosen_group, chosen_member};

  always_ff @(posedge clk) begin
    if (rst)
      group_above <= 16'hffff;
    else if (pick_valid)
      group_above <= group_above_next;
  end

  for (genvar group = 0; group < 16; group++) begin : g_member_start
    always_ff @(posedge clk) begin
      if (rst)
        member_start[group] <= 4'd0;
      else if (pick_valid & group_onehot[group])
        member_start[group] <= member_pick[group] + 4'd1;
    end
  end

  assign s_rd_en   = {pick_valid & pick_next[0], pick_valid & ~pick_next[0]};
  assign s_rd_addr = pick_next[7:1];

  // Mask update. A set in the same cycle wins over the release.
  assign last_write = p5_valid
                    & ~(p1_valid & (p1_conn == p5_conn))
                    & ~(p2_valid & (p2_conn == p5_conn))
                    & ~(p3_valid & (p3_conn == p5_conn))
                    & ~(p4_valid & (p4_conn == p5_conn));

  // The pick sets its bit from the one-hot group and the member decode.
  for (genvar conn = 0; conn < 256; conn++) begin : g_mask
    logic set;
    logic clear;

    assign set   = (pick_valid & group_onehot[conn / 16] & member_onehot[conn / 16][conn % 16])
                 | (insert_go & (insert_conn == 8'(conn)));
    assign clear = last_write & (p5_conn == 8'(conn));

    always_ff @(posedge clk) begin
      if (rst)
        mask[conn] <= 1'b0;
      else if (set)
        mask[conn] <= 1'b1;
      else if (clear)
        mask[conn] <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // A pick never reads the send state of a connection with a write in flight.
  always_ff @(posedge clk) begin
    if (checks_on & ~rst & pick_valid) begin
      if ((p1_valid & (p1_conn == pick_next)) | (p2_valid & (p2_conn == pick_next)) |
          (p3_valid & (p3_conn == pick_next)) | (p4_valid & (p4_conn == pick_next)) |
          (p5_valid & (p5_conn == pick_next)))
        $error("tfe_sched: connection %0d picked with a send state write in flight", pick_next);
    end
  end
`endif

  // ==========================================================================
  // P1 state and table read
  // ==========================================================================
  logic table_hit_p1;
  logic table_hit_p2;
  logic table_hit_p3;
  logic table_hit_p4;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid  <= 1'b0;
      p1_config <= 1'b0;
      p1_resend <= 1'b0;
    end else begin
      p1_valid  <= pick_valid | insert_go;
      p1_config <= insert_go;
      p1_resend <= resend_go;
    end
  end

  always_ff @(posedge clk) begin
    p1_conn      <= insert_go ? insert_conn : pick_next;
    p1_open_seq  <= open_seq;
    p1_open_word <= open_word;
  end

  // The table registers each group's candidate entry in P0 and selects the
  // group in P1.
  for (genvar group = 0; group < 16; group++) begin : g_pick_member
    assign pick_member[group] = member_pick[group];
  end

  assign pick_group  = p1_conn[7:4];
  // The open probe comes from the acknowledge processor across the die, so
  // its connection and its answer are registered at this end.
  logic [7:0] probe_query_conn;

  always_ff @(posedge clk) begin
    probe_query_conn <= probe_conn;
  end

  always_ff @(posedge clk) begin
    if (rst)
      probe_clear <= 1'b0;
    else
      probe_clear <= ~p1_valid & ~|query_hit;
  end

  assign query_conn = p1_valid ? p1_conn : probe_query_conn;

  // A table write during the pick makes a block flag from it stale.
  assign table_hit_p1 = table_wr & (table_wr_conn == p1_conn);
  assign table_hit_p2 = table_wr & (table_wr_conn == p2_conn);
  assign table_hit_p3 = table_wr & (table_wr_conn == p3_conn);
  assign table_hit_p4 = table_wr & (table_wr_conn == p4_conn);

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid  <= 1'b0;
      p2_config <= 1'b0;
    end else begin
      p2_valid  <= p1_valid;
      p2_config <= p1_config;
    end
  end

  always_ff @(posedge clk) begin
    p2_conn       <= p1_conn;
    p2_live       <= pick_open & ~pick_dropped;
    p2_una_word   <= p1_config ? p1_open_word : pick_una_word;
    p2_wnd_words  <= pick_wnd_words;
    p2_rewind_gen <= pick_rewind_gen;
    p2_hit        <= query_hit;
    p2_stale      <= table_hit_p1 | head_moved;
    p2_write_hit  <= table_hit_p1;
    p2_write_live <= table_wr_open & ~table_wr_dropped;
    p2_write_page <= table_wr_page;
    p2_lap        <= lap_drop;
    p2_lap_page   <= lap_page;
    // A resend pass writes only its resend bit, so its other fields are free.
    if (p1_config) begin
      p2_send.resend      <= p1_resend;
      p2_send.rewind_seen <= 2'd0;
      p2_send.max_word    <= p1_open_word;
      p2_send.next_word   <= p1_open_word;
      p2_send.next_seq    <= p1_open_seq;
    end else begin
      p2_send <= p1_conn[0] ? s_rd_data_odd[60:0] : s_rd_data_even[60:0];
    end
  end

  // ==========================================================================
  // P2 position of una, next and max against the head
  // ==========================================================================
  logic [12:0]       una_behind;
  logic [12:0]       next_behind;
  logic [12:0]       max_behind;
  logic [12:0]       una_to_next;
  logic [12:0]       next_to_una;
  logic [12:0]       una_room;
  logic [12:0]       next_room;
  logic              una_ahead;
  logic              rewind;
  logic              restart;

  assign una_behind  = behind_head(p2_una_word, head);
  assign next_behind = behind_head(p2_send.next_word, head);
  assign max_behind  = behind_head(p2_send.max_word, head);
  assign una_to_next = forward(p2_una_word, p2_send.next_word);
  assign next_to_una = forward(p2_send.next_word, p2_una_word);

  // Rewind or late acknowledgment moves the next word to una
  // Live state as the table holds it at the start of P2 and of P3
  logic [8:0] p2_track;
  logic [8:0] p2_track_next;

  assign p2_track      = live_step(p2_live, p2_una_word[12:5], p2_write_hit, p2_write_live, p2_write_page,
                                   p2_lap, p2_lap_page);
  assign p2_track_next = live_step(p2_track[8], p2_track[7:0], table_hit_p2, table_wr_open & ~table_wr_dropped,
                                   table_wr_page, lap_drop, lap_page);

  // Room up to the head, or up to max_word for a segment that starts below
  // it. A resent segment then never carries unsent words, which an abort
  // for a freed page would otherwise skip.
  assign una_room  = (una_behind > max_behind) ? una_behind - max_behind : una_behind;
  assign next_room = (next_behind > max_behind) ? next_behind - max_behind : next_behind;

  assign una_ahead = una_behind < next_behind;
  assign rewind    = p2_rewind_gen != p2_send.rewind_seen;
  assign restart   = rewind | una_ahead | p2_send.resend;

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid  <= 1'b0;
      p3_config <= 1'b0;
    end else begin
      p3_valid  <= p2_valid;
      p3_config <= p2_config;
    end
  end

  always_ff @(posedge clk) begin
    p3_conn           <= p2_conn;
    p3_send           <= p2_send;
    p3_live           <= p2_live;
    p3_restart        <= restart;
    p3_protocol_error <= una_behind < max_behind;
    p3_head           <= head;
    p3_start_word     <= restart ? p2_una_word : p2_send.next_word;
    p3_start_behind   <= restart ? una_behind : next_behind;
    p3_max_behind     <= max_behind;
    p3_room           <= restart ? una_room : next_room;
    p3_used           <= restart ? 13'd0 : una_to_next;
    p3_shift          <= una_ahead ? {1'b0, next_to_una} : -{1'b0, una_to_next};
    p3_wnd_words      <= p2_wnd_words;
    p3_rewind_gen     <= p2_rewind_gen;
    p3_hit            <= p2_hit;
    p3_stale          <= p2_stale | table_hit_p2 | head_moved;
    p3_track_live     <= p2_track_next[8];
    p3_track_page     <= p2_track_next[7:0];
  end

  // ==========================================================================
  // P3 window and tail checks, segment size
  // ==========================================================================
  // The tail compare uses the tail of this cycle, so a tail step is seen by
  // the next pick to reach P3.
  logic [12:0]       tail_behind;
  logic              tail_ok;
  logic [12:0]       window_left;
  logic [6:0]        mss_limit;
  logic [12:0]       words_wide;
  logic [31:0]       start_seq;

  assign tail_behind = behind_head(tail_word, p3_head);
  assign tail_ok     = p3_start_behind <= tail_behind;
  assign window_left = (p3_wnd_words > p3_used) ? p3_wnd_words - p3_used : 13'd0;
  assign mss_limit   = (mss_words == 7'd0) ? 7'd1 : mss_words;
  assign start_seq   = p3_restart ? p3_send.next_seq + {{14{p3_shift[13]}}, p3_shift, 4'd0} : p3_send.next_seq;

  always_comb begin
    words_wide = 13'(mss_limit);
    if (window_left < words_wide)
      words_wide = window_left;
    if (p3_room < words_wide)
      words_wide = p3_room;
    if (~tail_ok)
      words_wide = 13'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_valid  <= 1'b0;
      p4_config <= 1'b0;
    end else begin
      p4_valid  <= p3_valid;
      p4_config <= p3_config;
    end
  end

  always_ff @(posedge clk) begin
    p4_conn           <= p3_conn;
    p4_send           <= p3_send;
    p4_live           <= p3_live;
    p4_protocol_error <= p3_protocol_error;
    p4_start_word     <= p3_start_word;
    p4_start_behind   <= p3_start_behind;
    p4_max_behind     <= p3_max_behind;
    p4_start_seq      <= start_seq;
    p4_words          <= words_wide[6:0];
    p4_rewind_gen     <= p3_rewind_gen;
    p4_hit            <= p3_hit;
    p4_stale          <= p3_stale | table_hit_p3 | head_moved;
    {p4_track_live, p4_track_page} <= live_step(p3_track_live, p3_track_page, table_hit_p3,
                                                table_wr_open & ~table_wr_dropped, table_wr_page, lap_drop, lap_page);
  end

  // ==========================================================================
  // P4 segment end and lane binding
  // ==========================================================================
  logic [13:0]       end_sum;
  logic [12:0]       end_word;
  logic              end_new_max;
  logic [3:0]        lane_busy;
  logic [3:0]        lane_open;
  logic [1:0]        lane_start;
  logic [3:0]        lane_choice;
  logic              lane_found;
  send_state_t       send_next;

  assign end_sum     = {1'b0, p4_start_word} + 14'(p4_words);
  assign end_word    = (end_sum >= 14'(RING_WORDS)) ? 13'(end_sum - 14'(RING_WORDS)) : end_sum[12:0];
  assign end_new_max = (p4_start_behind - 13'(p4_words)) < p4_max_behind;

  // Lane binding: the lane that still holds the connection, else the next free one
  assign lane_busy = p5_load ? p5_lane : 4'd0;
  assign lane_open = slot_free & ~lane_busy;

  always_comb begin
    lane_choice = 4'd0;
    if (|p4_hit) begin
      lane_choice = p4_hit & lane_open;
    end else begin
      for (int step = 3; step >= 0; step--) begin
        if (lane_open[2'(step) + lane_start])
          lane_choice = 4'd1 << (2'(step) + lane_start);
      end
    end
  end

  assign lane_found = |lane_choice;

  always_ff @(posedge clk) begin
    if (rst)
      lane_start <= 2'd0;
    else if (p4_valid & ~p4_config & ~|p4_hit & lane_found & (p4_words != 7'd0))
      lane_start <= lane_start + 2'd1;
  end

  always_comb begin
    send_next.resend      = 1'b0;
    send_next.rewind_seen = p4_rewind_gen;
    send_next.max_word    = end_new_max ? end_word : p4_send.max_word;
    send_next.next_word   = end_word;
    send_next.next_seq    = p4_start_seq + {21'd0, p4_words, 4'd0};
  end

  // ==========================================================================
  // P5 lane load and state write
  // ==========================================================================
  logic       p4_pick;
  logic       p4_send_ok;
  logic [8:0] p4_track_next;

  assign p4_pick       = p4_valid & ~p4_config & p4_live;
  assign p4_send_ok    = p4_pick & ~p4_protocol_error & ((p4_words == 7'd0) | lane_found);
  assign p4_track_next = live_step(p4_track_live, p4_track_page, table_hit_p4, table_wr_open & ~table_wr_dropped,
                                   table_wr_page, lap_drop, lap_page);

  always_ff @(posedge clk) begin
    if (rst) begin
      p5_valid     <= 1'b0;
      p5_write     <= 1'b0;
      p5_load      <= 1'b0;
      p5_slot_load <= 4'd0;
      p5_block     <= 1'b0;
      p5_drop      <= 1'b0;
    end else begin
      p5_valid     <= p4_valid;
      p5_write     <= p4_config | p4_send_ok;
      p5_load      <= p4_send_ok & (p4_words != 7'd0);
      p5_slot_load <= {4{p4_send_ok & (p4_words != 7'd0) & p4_track_next[8]}} & lane_choice;
      p5_block     <= p4_send_ok & (p4_words == 7'd0) & ~(p4_stale | table_hit_p4 | head_moved);
      p5_drop      <= p4_pick & p4_protocol_error;
    end
  end

  // One-hot connection of the P5 write, decoded here so that the table's
  // block and rewind_seen flops load from two registered selects.
  always_ff @(posedge clk) begin
    p5_group_select  <= 16'd1 << p4_conn[7:4];
    p5_member_select <= 16'd1 << p4_conn[3:0];
  end

  always_ff @(posedge clk) begin
    p5_conn  <= p4_conn;
    p5_send  <= p4_config ? p4_send : send_next;
    p5_lane  <= lane_choice;
    p5_word  <= p4_start_word;
    p5_words <= p4_words;
    p5_seq   <= p4_start_seq;
  end

  // A connection closed or dropped after P1 loads nothing. Its live state
  // is followed from the P1 read through every table write and lap drop up
  // to P5, so each lane loads from its own flop.
  assign slot_load  = p5_slot_load;
  assign slot_conn  = p5_conn;
  assign slot_word  = p5_word;
  assign slot_words = p5_words;
  assign slot_seq   = p5_seq;

  assign s_wr_en   = {2{p5_write}} & {p5_conn[0], ~p5_conn[0]};
  assign s_wr_addr = p5_conn[7:1];
  assign s_wr_data = {3'd0, p5_send};
  assign s_wr_mask = p5_send.resend ? 64'(1) << 60 : '1;

  assign seen_valid = p5_write & ~p5_send.resend;
  assign seen_conn  = p5_conn;
  assign seen_value = p5_send.rewind_seen;

  assign select_group  = p5_group_select;
  assign select_member = p5_member_select;
  assign block_valid   = p5_block;
  assign unblock_valid = p5_write & p5_send.resend;

  assign drop_valid = p5_drop;
  assign drop_conn  = p5_conn;

endmodule
