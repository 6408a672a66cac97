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

  output logic [7:0]   pick_conn,
  input  logic         pick_open,
  input  logic         pick_dropped,
  input  logic [12:0]  pick_una_word,
  input  logic [12:0]  pick_wnd_words,
  input  logic [1:0]   pick_rewind_gen,
  output logic [7:0]   load_conn,
  input  logic         load_live,
  input  logic         table_wr,
  input  logic [7:0]   table_wr_conn,
  output logic         seen_valid,
  output logic [7:0]   seen_conn,
  output logic [1:0]   seen_value,
  output logic         block_valid,
  output logic [7:0]   block_conn,

  output logic [1:0]   s_rd_en,
  output logic [6:0]   s_rd_addr,
  input  logic [63:0]  s_rd_data_even,
  input  logic [63:0]  s_rd_data_odd,
  output logic [1:0]   s_wr_en,
  output logic [6:0]   s_wr_addr,
  output logic [63:0]  s_wr_data,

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
  input  logic [3:0]   query_hit
);

  localparam int RING_WORDS = 256 * NUM_BANKS;
  localparam int MSS_MAX    = 91;

  // Send state word
  typedef struct packed {
    logic [1:0]  rewind_seen;
    logic [12:0] max_word;
    logic [12:0] next_word;
    logic [31:0] next_seq;
  } send_state_t;

  // Distance from a word back to the head
  function automatic logic [12:0] behind_head(input logic [12:0] word, input logic [12:0] top);
    behind_head = (top >= word) ? top - word : top + 13'(RING_WORDS) - word;
  endfunction

  // First set bit at or after a start index, sixteen wide
  function automatic logic [4:0] first_from(input logic [15:0] request, input logic [3:0] start);
    logic [31:0] doubled;
    logic [15:0] rotated;
    first_from = 5'd0;
    doubled    = {request, request} >> start;
    rotated    = doubled[15:0];
    for (int index = 15; index >= 0; index--) begin
      if (rotated[index])
        first_from = {1'b1, 4'(index) + start};
    end
  endfunction

  logic              p1_valid;
  logic              p1_config;
  logic [7:0]        p1_conn;
  logic [31:0]       p1_open_seq;
  logic [12:0]       p1_open_word;

  logic              p2_valid;
  logic              p2_config;
  logic [7:0]        p2_conn;
  send_state_t       p2_send;
  logic              p2_open;
  logic              p2_dropped;
  logic [12:0]       p2_una_word;
  logic [12:0]       p2_wnd_words;
  logic [1:0]        p2_rewind_gen;
  logic [3:0]        p2_hit;
  logic              p2_stale;

  logic              p3_valid;
  logic [7:0]        p3_conn;
  logic              p3_write;
  send_state_t       p3_send;
  logic              p3_load;
  logic [3:0]        p3_lane;
  logic [12:0]       p3_word;
  logic [6:0]        p3_words;
  logic [31:0]       p3_seq;
  logic              p3_block;
  logic              p3_drop;
  logic              p3_stale;

  // ==========================================================================
  // P0 round robin
  // ==========================================================================
  // Two levels, sixteen groups of sixteen. A connection is masked while it
  // is in P1 to P3, that is until its send state write lands.
  logic [255:0]      masked;
  logic [255:0]      candidate;
  logic [15:0]       group_request;
  logic [3:0]        group_start;
  logic [3:0]        member_start [16];
  logic [4:0]        member_first [16];
  logic [4:0]        group_first;
  logic              probe_phase;
  logic              inhibit;
  logic              pick_valid;
  logic [7:0]        pick_next;

  always_comb begin
    masked = '0;
    if (p1_valid)
      masked[p1_conn] = 1'b1;
    if (p2_valid)
      masked[p2_conn] = 1'b1;
    if (p3_valid)
      masked[p3_conn] = 1'b1;
  end

  assign candidate = eligible & ~masked;

  for (genvar group = 0; group < 16; group++) begin : g_group
    assign group_request[group] = |candidate[group*16 +: 16];
    assign member_first[group]  = first_from(candidate[group*16 +: 16], member_start[group]);
  end

  assign group_first = first_from(group_request, group_start);

  // The open probe borrows the lane query port every other cycle.
  always_ff @(posedge clk) begin
    if (rst)
      probe_phase <= 1'b0;
    else
      probe_phase <= probe_request & ~probe_phase;
  end

  assign inhibit    = open_take | (probe_request & probe_phase);
  assign pick_valid = group_first[4] & ~inhibit;
  assign pick_next  = {group_first[3:0], member_first[group_first[3:0]][3:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      group_start <= 4'd0;
      for (int group = 0; group < 16; group++) begin
        member_start[group] <= 4'd0;
      end
    end else if (pick_valid) begin
      group_start                 <= pick_next[7:4] + 4'd1;
      member_start[pick_next[7:4]] <= pick_next[3:0] + 4'd1;
    end
  end

  assign s_rd_en   = {pick_valid & pick_next[0], pick_valid & ~pick_next[0]};
  assign s_rd_addr = pick_next[7:1];

  // ==========================================================================
  // P1 state and table read
  // ==========================================================================
  logic table_hit_p1;
  logic table_hit_p2;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid  <= 1'b0;
      p1_config <= 1'b0;
    end else begin
      p1_valid  <= pick_valid | open_take;
      p1_config <= open_take;
    end
  end

  always_ff @(posedge clk) begin
    p1_conn      <= open_take ? open_conn : pick_next;
    p1_open_seq  <= open_seq;
    p1_open_word <= open_word;
  end

  assign pick_conn   = p1_conn;
  assign query_conn  = p1_valid ? p1_conn : probe_conn;
  assign probe_clear = ~p1_valid & ~|query_hit;

  assign table_hit_p1 = table_wr & (table_wr_conn == p1_conn);
  assign table_hit_p2 = table_wr & (table_wr_conn == p2_conn);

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
    p2_open       <= pick_open;
    p2_dropped    <= pick_dropped;
    p2_una_word   <= p1_config ? p1_open_word : pick_una_word;
    p2_wnd_words  <= pick_wnd_words;
    p2_rewind_gen <= pick_rewind_gen;
    p2_hit        <= query_hit;
    p2_stale      <= table_hit_p1 | head_moved;
    if (p1_config) begin
      p2_send.rewind_seen <= 2'd0;
      p2_send.max_word    <= p1_open_word;
      p2_send.next_word   <= p1_open_word;
      p2_send.next_seq    <= p1_open_seq;
    end else begin
      p2_send <= p1_conn[0] ? s_rd_data_odd[59:0] : s_rd_data_even[59:0];
    end
  end

  // ==========================================================================
  // P2 window, head and tail checks
  // ==========================================================================
  logic [12:0]       una_behind;
  logic [12:0]       next_behind;
  logic [12:0]       max_behind;
  logic [12:0]       tail_behind;
  logic              rewind;
  logic              restart;
  logic              protocol_error;
  logic [12:0]       start_word;
  logic [12:0]       start_behind;
  logic [31:0]       start_seq;
  logic [13:0]       shift_words;
  logic [12:0]       used_words;
  logic [12:0]       window_left;
  logic [6:0]        mss_limit;
  logic [12:0]       words_wide;
  logic [6:0]        words;
  logic [13:0]       end_sum;
  logic [12:0]       end_word;
  logic              end_new_max;
  logic              tail_ok;
  logic [3:0]        lane_busy;
  logic [3:0]        lane_open;
  logic [1:0]        lane_start;
  logic [3:0]        lane_choice;
  logic              lane_found;
  send_state_t       send_next;

  assign una_behind  = behind_head(p2_una_word, head);
  assign next_behind = behind_head(p2_send.next_word, head);
  assign max_behind  = behind_head(p2_send.max_word, head);
  assign tail_behind = behind_head(tail_word, head);

  // Rewind or late acknowledgment moves the next word to una
  assign rewind         = p2_rewind_gen != p2_send.rewind_seen;
  assign restart        = rewind | (una_behind < next_behind);
  assign protocol_error = una_behind < max_behind;
  assign shift_words    = {1'b0, next_behind} - {1'b0, una_behind};
  assign start_word     = restart ? p2_una_word : p2_send.next_word;
  assign start_behind   = restart ? una_behind : next_behind;
  assign start_seq      = restart ? p2_send.next_seq + {{14{shift_words[13]}}, shift_words, 4'd0}
                                  : p2_send.next_seq;
  assign tail_ok        = start_behind <= tail_behind;

  // Segment size
  assign used_words  = una_behind - start_behind;
  assign window_left = (p2_wnd_words > used_words) ? p2_wnd_words - used_words : 13'd0;
  assign mss_limit   = (mss_words == 7'd0) ? 7'd1 : (mss_words > 7'(MSS_MAX)) ? 7'(MSS_MAX) : mss_words;

  always_comb begin
    words_wide = 13'(mss_limit);
    if (window_left < words_wide)
      words_wide = window_left;
    if (start_behind < words_wide)
      words_wide = start_behind;
    if (~tail_ok)
      words_wide = 13'd0;
  end

  assign words       = words_wide[6:0];
  assign end_sum     = {1'b0, start_word} + 14'(words);
  assign end_word    = (end_sum >= 14'(RING_WORDS)) ? 13'(end_sum - 14'(RING_WORDS)) : end_sum[12:0];
  assign end_new_max = (start_behind - 13'(words)) < max_behind;

  // Lane binding: the lane that still holds the connection, else the next free one
  assign lane_busy = p3_load ? p3_lane : 4'd0;
  assign lane_open = slot_free & ~lane_busy;

  always_comb begin
    lane_choice = 4'd0;
    if (|p2_hit) begin
      lane_choice = p2_hit & lane_open;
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
    else if (p2_valid & ~p2_config & ~|p2_hit & lane_found & (words != 7'd0))
      lane_start <= lane_start + 2'd1;
  end

  always_comb begin
    send_next.rewind_seen = p2_rewind_gen;
    send_next.max_word    = end_new_max ? end_word : p2_send.max_word;
    send_next.next_word   = end_word;
    send_next.next_seq    = start_seq + {21'd0, words, 4'd0};
  end

  // ==========================================================================
  // P3 lane load and state write
  // ==========================================================================
  logic p2_live;
  logic p2_send_ok;

  assign p2_live    = p2_valid & ~p2_config & p2_open & ~p2_dropped;
  assign p2_send_ok = p2_live & ~protocol_error & ((words == 7'd0) | lane_found);

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
      p3_write <= 1'b0;
      p3_load  <= 1'b0;
      p3_block <= 1'b0;
      p3_drop  <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_write <= p2_config | p2_send_ok;
      p3_load  <= p2_send_ok & (words != 7'd0);
      p3_block <= p2_send_ok & (words == 7'd0);
      p3_drop  <= p2_live & protocol_error;
    end
  end

  always_ff @(posedge clk) begin
    p3_conn  <= p2_conn;
    p3_send  <= p2_config ? p2_send : send_next;
    p3_lane  <= lane_choice;
    p3_word  <= start_word;
    p3_words <= words;
    p3_seq   <= start_seq;
    p3_stale <= p2_stale | table_hit_p2 | head_moved;
  end

  // A connection closed or dropped after P1 loads nothing.
  assign load_conn  = p3_conn;
  assign slot_load  = {4{p3_load & load_live}} & p3_lane;
  assign slot_conn  = p3_conn;
  assign slot_word  = p3_word;
  assign slot_words = p3_words;
  assign slot_seq   = p3_seq;

  assign s_wr_en   = {2{p3_write}} & {p3_conn[0], ~p3_conn[0]};
  assign s_wr_addr = p3_conn[7:1];
  assign s_wr_data = {4'd0, p3_send};

  assign seen_valid = p3_write;
  assign seen_conn  = p3_conn;
  assign seen_value = p3_send.rewind_seen;

  assign block_valid = p3_block & ~p3_stale;
  assign block_conn  = p3_conn;

  assign drop_valid = p3_drop;
  assign drop_conn  = p3_conn;

endmodule
