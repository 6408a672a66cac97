// ============================================================================
// tfe_lane.sv : egress lane, word issue and output FIFO
// ============================================================================
module tfe_lane #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ahead,
  input  logic         scan_en,

  output logic         slot_free,
  input  logic         slot_load,
  input  logic [7:0]   slot_conn,
  input  logic [12:0]  slot_word,
  input  logic [6:0]   slot_words,
  input  logic [31:0]  slot_seq,

  input  logic [7:0]   query_conn,
  output logic         query_hit,

  output logic         resend_valid,
  output logic [7:0]   resend_conn,
  input  logic         resend_take,

  output logic [7:0]   cur_conn,
  input  logic         table_cur_dropped,
  output logic [7:0]   slot_conn_q,
  input  logic         table_slot_dropped,
  input  logic         load_dropped,

  input  logic [12:0]  tail_word,
  input  logic [12:0]  head,

  output logic [NUM_BANKS-1:0] req_mask,
  output logic [7:0]   req_row,
  input  logic         grant,

  input  logic [127:0] lane_data,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [127:0] eg_data,
  output logic [7:0]   eg_conn,
  output logic [31:0]  eg_seq,
  output logic [10:0]  eg_len,
  output logic         eg_last,
  output logic         eg_abort,

  output logic         seg_done
);

  localparam int FIFO_DEPTH   = 7;
  localparam int BUFFER_DEPTH = FIFO_DEPTH - 1;
  localparam int READ_DEPTH   = 4;
  localparam int HIGH_STEP    = 16 * NUM_BANKS;

  // ==========================================================================
  // Next-segment slot
  // ==========================================================================
  logic        slot_valid;
  logic [1:0]  slot_age;
  logic        slot_ready;
  logic        slot_take;
  logic [12:0] slot_word_q;
  logic [6:0]  slot_words_q;
  logic [31:0] slot_seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_age   <= 2'd0;
    end else if (slot_load) begin
      slot_valid <= 1'b1;
      slot_age   <= 2'd0;
    end else if (slot_take) begin
      slot_valid <= 1'b0;
    end else if (slot_valid & ~slot_age[1]) begin
      slot_age   <= slot_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_conn_q  <= slot_conn;
      slot_word_q  <= slot_word;
      slot_words_q <= slot_words;
      slot_seq_q   <= slot_seq;
    end
  end

  assign slot_free  = ~slot_valid;
  assign slot_ready = slot_valid & slot_age[1];

  // Dropped flags
  // The table registers the flag of the current connection, of the slot's
  // and of the one being loaded. The take and load of the last cycle pick
  // the one that stands for each register now.
  logic take_q;
  logic load_q;
  logic cur_dropped;
  logic slot_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      take_q <= slot_take;
      load_q <= slot_load;
    end
  end

  assign cur_dropped  = take_q ? table_slot_dropped : table_cur_dropped;
  assign slot_dropped = load_q ? load_dropped : table_slot_dropped;

  // ==========================================================================
  // Bank divider
  // ==========================================================================
  // Two radix-16 steps give row = word div NUM_BANKS and bank = word mod
  // NUM_BANKS. Both stages run at every bank count, so the slot is ready two
  // cycles after its load whatever the divisor.
  logic [15:0]       high_reached;
  logic [15:0]       high_digit;
  logic [3:0]        high_quotient;
  logic [12:0]       high_rest;
  logic [3:0]        divide_high;
  logic [8:0]        divide_rest;
  logic [15:0]       low_reached;
  logic [15:0]       low_digit;
  logic [3:0]        low_quotient;
  logic [8:0]        low_rest;
  logic [4:0]        slot_bank;
  logic [7:0]        slot_row;
  logic [NUM_BANKS-1:0] slot_bank_mask;

  // High digit
  assign high_reached[0] = 1'b1;

  for (genvar step = 1; step < 16; step++) begin : g_high
    assign high_reached[step] = slot_word_q >= 13'(step * HIGH_STEP);
  end

  for (genvar step = 0; step < 16; step++) begin : g_high_digit
    if (step == 15) begin : g_top
      assign high_digit[step] = high_reached[step];
    end else begin : g_mid
      assign high_digit[step] = high_reached[step] & ~high_reached[step + 1];
    end
  end

  always_comb begin
    high_quotient = 4'd0;
    high_rest     = 13'd0;
    for (int step = 0; step < 16; step++) begin
      high_quotient = high_quotient | ({4{high_digit[step]}} & 4'(step));
      high_rest     = high_rest | ({13{high_digit[step]}} & (slot_word_q - 13'(step * HIGH_STEP)));
    end
  end

  always_ff @(posedge clk) begin
    divide_high <= high_quotient;
    divide_rest <= high_rest[8:0];
  end

  // Low digit
  assign low_reached[0] = 1'b1;

  for (genvar step = 1; step < 16; step++) begin : g_low
    assign low_reached[step] = divide_rest >= 9'(step * NUM_BANKS);
  end

  for (genvar step = 0; step < 16; step++) begin : g_low_digit
    if (step == 15) begin : g_top
      assign low_digit[step] = low_reached[step];
    end else begin : g_mid
      assign low_digit[step] = low_reached[step] & ~low_reached[step + 1];
    end
  end

  always_comb begin
    low_quotient = 4'd0;
    low_rest     = 9'd0;
    for (int step = 0; step < 16; step++) begin
      low_quotient = low_quotient | ({4{low_digit[step]}} & 4'(step));
      low_rest     = low_rest | ({9{low_digit[step]}} & (divide_rest - 9'(step * NUM_BANKS)));
    end
  end

  always_ff @(posedge clk) begin
    slot_row  <= {divide_high, low_quotient};
    slot_bank <= low_rest[4:0];
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_slot_bank
    assign slot_bank_mask[bank] = slot_bank == 5'(bank);
  end

  // ==========================================================================
  // Ring window copies
  // ==========================================================================
  // Tail and head are one cycle old here. A freed page is not rewritten
  // until the writer has filled the whole page before it, so the late view
  // is safe.
  logic [12:0] tail_q;
  logic [12:0] head_q;

  always_ff @(posedge clk) begin
    tail_q <= tail_word;
    head_q <= head;
  end

  // ==========================================================================
  // Current segment
  // ==========================================================================
  logic        cur_valid;
  logic [4:0]  cur_bank;
  logic [NUM_BANKS-1:0] cur_bank_mask;
  logic [NUM_BANKS-1:0] cur_bank_mask_next;
  logic [7:0]  cur_row;
  logic [12:0] cur_word;
  logic [31:0] cur_seq;
  logic [6:0]  cur_left;
  logic [10:0] cur_len;
  logic        cur_started;
  logic        cur_dropped_q;
  logic        cur_freed_q;
  logic        bank_last;
  logic [4:0]  next_bank;
  logic [7:0]  next_row;
  logic [12:0] next_word;
  logic [2:0]  credit_used;
  logic        credit_ok;
  logic        req_valid;
  logic        kill;
  logic        silent;
  logic        resend_hold;
  logic        read_issue;
  logic        abort_issue;
  logic        item_issue;
  logic [1:0]  outcome_take;
  logic        pop;
  logic        cur_valid_next;
  logic        cur_dropped_next;
  logic        cur_freed_next;
  logic [27:0] cur_seq_step;

  assign bank_last = cur_bank == 5'(NUM_BANKS - 1);
  assign next_bank = bank_last ? 5'd0 : cur_bank + 5'd1;
  assign next_row  = bank_last ? cur_row + 8'd1 : cur_row;
  assign next_word = (bank_last & (cur_row == 8'd255)) ? 13'd0 : cur_word + 13'd1;

  // Issue decision
  assign credit_ok   = credit_used != 3'(FIFO_DEPTH);
  assign kill        = cur_dropped_q | cur_freed_q;
  assign silent      = cur_valid & kill & ~cur_started & ~resend_hold;
  assign read_issue  = req_valid & grant;
  assign abort_issue = cur_valid & kill & cur_started & credit_ok & ~resend_hold;
  assign item_issue  = read_issue | abort_issue;
  assign slot_take   = grant ? outcome_take[1] : outcome_take[0];

  assign req_row = cur_row;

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
    if (checks_on & ~rst & (req_valid != (cur_valid & ~kill & credit_ok)))
      $error("tfe_lane: registered request differs from its terms");
    if (checks_on & ~rst & (req_mask != ({NUM_BANKS{req_valid}} & (NUM_BANKS'(1) << cur_bank))))
      $error("tfe_lane: bank mask differs from the current bank");
  end
`endif

  // The next sequence number is kept ready. The segment state is built for
  // both grant values from this lane's own flops, so the grant only selects
  // between two finished results in front of the flops.
  typedef struct packed {
    logic [7:0]  conn;
    logic [4:0]  bank;
    logic [7:0]  row;
    logic [12:0] word;
    logic [31:0] seq;
    logic [27:0] seq_step;
    logic [6:0]  left;
    logic [10:0] len;
    logic        started;
  } segment_t;

  segment_t segment_hold;
  segment_t segment_load;
  segment_t segment_advance;
  segment_t segment_next [2];

  assign segment_hold = '{conn: cur_conn, bank: cur_bank, row: cur_row, word: cur_word, seq: cur_seq,
                          seq_step: cur_seq_step, left: cur_left, len: cur_len, started: cur_started};

  assign segment_load = '{conn: slot_conn_q, bank: slot_bank, row: slot_row, word: slot_word_q,
                          seq: slot_seq_q, seq_step: slot_seq_q[31:4] + 28'd1, left: slot_words_q,
                          len: {slot_words_q, 4'd0}, started: 1'b0};

  assign segment_advance = '{conn: cur_conn, bank: next_bank, row: next_row, word: next_word,
                             seq: {cur_seq_step, cur_seq[3:0]}, seq_step: cur_seq_step + 28'd1,
                             left: cur_left - 7'd1, len: cur_len, started: 1'b1};

  assign segment_next[0] = outcome_take[0] ? segment_load : segment_hold;
  assign segment_next[1] = outcome_take[1] ? segment_load :
                           req_valid       ? segment_advance :
                                             segment_hold;

  always_ff @(posedge clk) begin
    {cur_conn, cur_bank, cur_row, cur_word, cur_seq, cur_seq_step, cur_left, cur_len, cur_started}
      <= grant ? segment_next[1] : segment_next[0];
  end

  // Drop and freed-page tests
  // A word is still held while it lies in [tail, head) around the ring. The
  // tail leaving a page is also taken as a free event, because the writer
  // can refill that page while a segment waits, and the held test would then
  // pass on new data. Both results are sticky until the next segment.
  logic [2:0]  held;
  logic [12:0] test_word [3];
  logic        free_event;
  logic [7:0]  free_page;
  logic        cur_free_hit;
  logic        slot_free_hit;
  logic        slot_stale;

  assign test_word[0] = cur_word;
  assign test_word[1] = next_word;
  assign test_word[2] = slot_word_q;

  for (genvar index = 0; index < 3; index++) begin : g_held
    logic above_tail;
    logic below_head;

    assign above_tail  = test_word[index] >= tail_q;
    assign below_head  = test_word[index] < head_q;
    assign held[index] = (tail_q > head_q) ? (above_tail | below_head) : (above_tail & below_head);
  end

  always_ff @(posedge clk) begin
    if (rst)
      free_event <= 1'b0;
    else
      free_event <= tail_word[12:5] != tail_q[12:5];
  end

  always_ff @(posedge clk) begin
    free_page <= tail_q[12:5];
  end

  assign cur_free_hit  = free_event & (cur_word[12:5] == free_page);
  assign slot_free_hit = free_event & (slot_word_q[12:5] == free_page);

  always_ff @(posedge clk) begin
    if (slot_load)
      slot_stale <= 1'b0;
    else
      slot_stale <= slot_stale | slot_free_hit | ~held[2];
  end

  always_ff @(posedge clk) begin
    cur_dropped_q <= cur_dropped_next;
    cur_freed_q   <= cur_freed_next;
  end

  // Resend reports
  // A segment cut for a freed page while its connection is live leaves the
  // send state past words that were never sent, so the scheduler is told to
  // restart the connection at una. The slot reports as soon as it is marked
  // stale, and a cut segment does not end before its report is taken.
  logic slot_reported;
  logic cur_reported;
  logic slot_cut;
  logic cur_cut;
  logic slot_report;
  logic cur_report;

  assign slot_cut    = slot_valid & slot_stale & ~slot_dropped & ~slot_reported;
  assign cur_cut     = cur_valid & cur_freed_q & ~cur_dropped_q & ~cur_reported;
  assign cur_report  = cur_cut & ~resend_valid;
  assign slot_report = slot_cut & ~resend_valid & ~cur_cut;
  assign resend_hold = cur_cut & resend_valid;

  always_ff @(posedge clk) begin
    if (rst)
      resend_valid <= 1'b0;
    else
      resend_valid <= (resend_valid & ~resend_take) | cur_report | slot_report;
  end

  always_ff @(posedge clk) begin
    if (cur_report)
      resend_conn <= cur_conn;
    else if (slot_report)
      resend_conn <= slot_conn_q;
  end

  always_ff @(posedge clk) begin
    if (slot_load)
      slot_reported <= 1'b0;
    else if (slot_report)
      slot_reported <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (slot_take)
      cur_reported <= slot_reported | slot_report;
    else if (cur_report)
      cur_reported <= 1'b1;
  end

  // Grant outcomes
  // The grant comes from the arbiter, which reads the other lanes' masks in
  // the same cycle. Every next-state term is built twice from this lane's own
  // flops, once for each grant value, so the grant only selects between two
  // finished results in front of the flops.
  logic [1:0]           outcome_valid;
  logic [1:0]           outcome_request;
  logic [1:0]           outcome_dropped;
  logic [1:0]           outcome_freed;
  logic [NUM_BANKS-1:0] outcome_mask [2];

  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
    logic issue;
    logic item;
    logic finish;
    logic credit_pop;
    logic credit_hold;
    logic credit_next;

    assign issue       = req_valid & 1'(outcome);
    assign item        = issue | abort_issue;
    assign finish      = (issue & (cur_left == 7'd1)) | abort_issue | silent;
    assign credit_pop  = (credit_used + 3'(item) - 3'd1) != 3'(FIFO_DEPTH);
    assign credit_hold = (credit_used + 3'(item)) != 3'(FIFO_DEPTH);
    assign credit_next = pop ? credit_pop : credit_hold;

    assign outcome_take[outcome]    = slot_ready & (~cur_valid | finish);
    assign outcome_valid[outcome]   = outcome_take[outcome] | (cur_valid & ~finish);
    assign outcome_dropped[outcome] = outcome_take[outcome] ? slot_dropped : cur_dropped;
    assign outcome_freed[outcome]   = outcome_take[outcome] ? slot_stale | slot_free_hit | ~held[2]
                                                            : cur_freed_q | cur_free_hit | (issue ? ~held[1] : ~held[0]);
    assign outcome_mask[outcome]    = outcome_take[outcome] ? slot_bank_mask :
                                      issue                 ? {cur_bank_mask[NUM_BANKS-2:0], cur_bank_mask[NUM_BANKS-1]} :
                                                              cur_bank_mask;
    assign outcome_request[outcome] = outcome_valid[outcome] & ~outcome_dropped[outcome] & ~outcome_freed[outcome] & credit_next;
  end

  assign cur_valid_next     = grant ? outcome_valid[1] : outcome_valid[0];
  assign cur_dropped_next   = grant ? outcome_dropped[1] : outcome_dropped[0];
  assign cur_freed_next     = grant ? outcome_freed[1] : outcome_freed[0];
  assign cur_bank_mask_next = grant ? outcome_mask[1] : outcome_mask[0];

  always_ff @(posedge clk) begin
    if (rst)
      cur_valid <= 1'b0;
    else
      cur_valid <= cur_valid_next;
  end

  // The request and bank mask leave flops, so the other lanes' grants see no
  // logic of this lane. The request equals cur_valid & ~kill & credit_ok in
  // every cycle.
  always_ff @(posedge clk) begin
    if (rst)
      req_valid <= 1'b0;
    else
      req_valid <= grant ? outcome_request[1] : outcome_request[0];
  end

  always_ff @(posedge clk) begin
    cur_bank_mask <= cur_bank_mask_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      req_mask <= '0;
    else if (grant)
      req_mask <= {NUM_BANKS{outcome_request[1]}} & outcome_mask[1];
    else
      req_mask <= {NUM_BANKS{outcome_request[0]}} & outcome_mask[0];
  end

  // Credits
  always_ff @(posedge clk) begin
    if (rst)
      credit_used <= 3'd0;
    else
      credit_used <= credit_used + 3'(item_issue) - 3'(pop);
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  logic [READ_DEPTH:1]       read_valid;
  logic [READ_DEPTH:1][7:0]  read_conn;
  logic [READ_DEPTH:1][31:0] read_seq;
  logic [READ_DEPTH:1][10:0] read_len;
  logic [READ_DEPTH:1]       read_last;
  logic [READ_DEPTH:1]       read_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= READ_DEPTH; stage++) begin
        read_valid[stage] <= 1'b0;
      end
    end else begin
      read_valid[1] <= item_issue;
      for (int stage = 2; stage <= READ_DEPTH; stage++) begin
        read_valid[stage] <= read_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_conn[1]  <= cur_conn;
    read_seq[1]   <= cur_seq;
    read_len[1]   <= cur_len;
    read_last[1]  <= abort_issue | (cur_left == 7'd1);
    read_abort[1] <= abort_issue;
    for (int stage = 2; stage <= READ_DEPTH; stage++) begin
      read_conn[stage]  <= read_conn[stage - 1];
      read_seq[stage]   <= read_seq[stage - 1];
      read_len[stage]   <= read_len[stage - 1];
      read_last[stage]  <= read_last[stage - 1];
      read_abort[stage] <= read_abort[stage - 1];
    end
  end

  // Collection register
  // An abort issues no read, so no bank drives this lane in its slot and the
  // abort beat collects zero data.
  logic         collect_clock;
  logic [127:0] collect_data;

  tfe_clkgate u_collect_gate (
    .clk         (clk),
    .enable      (read_valid[READ_DEPTH - 1]),
    .test_enable (scan_en),
    .gated_clk   (collect_clock)
  );

  always_ff @(posedge collect_clock) begin
    collect_data <= lane_data;
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [127:0] buffer_data  [BUFFER_DEPTH];
  logic [7:0]   buffer_conn  [BUFFER_DEPTH];
  logic [31:0]  buffer_seq   [BUFFER_DEPTH];
  logic [10:0]  buffer_len   [BUFFER_DEPTH];
  logic         buffer_last  [BUFFER_DEPTH];
  logic         buffer_abort [BUFFER_DEPTH];
  logic [2:0]   buffer_write;
  logic [2:0]   buffer_read;
  logic         buffer_filled;
  logic         head_open;
  logic         head_from_buffer;
  logic         head_from_read;
  logic         buffer_push;
  logic         head_valid;
  logic         port_open;

  assign pop              = head_valid & port_open & eg_ready;
  assign buffer_filled    = buffer_valid[buffer_read];
  assign head_open        = ~head_valid | pop;
  assign head_from_buffer = head_open & buffer_filled;
  assign head_from_read   = head_open & ~buffer_filled & read_valid[READ_DEPTH];
  assign buffer_push      = read_valid[READ_DEPTH] & ~head_from_read;

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= 3'd0;
      buffer_read  <= 3'd0;
    end else begin
      if (buffer_push)
        buffer_write <= (buffer_write == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_write + 3'd1;
      if (head_from_buffer)
        buffer_read <= (buffer_read == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_read + 3'd1;
    end
  end

  // Entries
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic         entry_write;
    logic         entry_clock;
    logic [127:0] entry_data;
    logic [7:0]   entry_conn;
    logic [31:0]  entry_seq;
    logic [10:0]  entry_len;
    logic         entry_last;
    logic         entry_abort;

    assign entry_write = buffer_push & (buffer_write == 3'(entry));

    always_ff @(posedge clk) begin
      if (rst)
        buffer_valid[entry] <= 1'b0;
      else if (entry_write)
        buffer_valid[entry] <= 1'b1;
      else if (head_from_buffer & (buffer_read == 3'(entry)))
        buffer_valid[entry] <= 1'b0;
    end

    tfe_clkgate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data  <= collect_data;
      entry_conn  <= read_conn[READ_DEPTH];
      entry_seq   <= read_seq[READ_DEPTH];
      entry_len   <= read_len[READ_DEPTH];
      entry_last  <= read_last[READ_DEPTH];
      entry_abort <= read_abort[READ_DEPTH];
    end

    assign buffer_data[entry]  = entry_data;
    assign buffer_conn[entry]  = entry_conn;
    assign buffer_seq[entry]   = entry_seq;
    assign buffer_len[entry]   = entry_len;
    assign buffer_last[entry]  = entry_last;
    assign buffer_abort[entry] = entry_abort;
  end

  // Registered head
  always_ff @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (head_open)
      head_valid <= buffer_filled | read_valid[READ_DEPTH];
  end

  // The port closes on the edge at which the lane enters reset, so no beat is
  // offered while the lane is in reset.
  always_ff @(posedge clk) begin
    port_open <= ~rst_ahead;
  end

  assign eg_valid = head_valid & port_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      eg_conn  <= 8'd0;
      eg_seq   <= 32'd0;
      eg_len   <= 11'd0;
      eg_last  <= 1'b0;
      eg_abort <= 1'b0;
    end else if (head_from_buffer) begin
      eg_conn  <= buffer_conn[buffer_read];
      eg_seq   <= buffer_seq[buffer_read];
      eg_len   <= buffer_len[buffer_read];
      eg_last  <= buffer_last[buffer_read];
      eg_abort <= buffer_abort[buffer_read];
    end else if (head_from_read) begin
      eg_conn  <= read_conn[READ_DEPTH];
      eg_seq   <= read_seq[READ_DEPTH];
      eg_len   <= read_len[READ_DEPTH];
      eg_last  <= read_last[READ_DEPTH];
      eg_abort <= read_abort[READ_DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_buffer)
      eg_data <= buffer_data[buffer_read];
    else if (head_from_read)
      eg_data <= collect_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      seg_done <= 1'b0;
    else
      seg_done <= pop & eg_last;
  end

  // ==========================================================================
  // Connection query
  // ==========================================================================
  logic [READ_DEPTH:1]     read_hit;
  logic [BUFFER_DEPTH-1:0] buffer_hit;

  for (genvar stage = 1; stage <= READ_DEPTH; stage++) begin : g_read_hit
    assign read_hit[stage] = read_valid[stage] & (read_conn[stage] == query_conn);
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer_hit
    assign buffer_hit[entry] = buffer_valid[entry] & (buffer_conn[entry] == query_conn);
  end

  assign query_hit = (cur_valid & (cur_conn == query_conn))
                   | (slot_valid & (slot_conn_q == query_conn))
                   | (resend_valid & (resend_conn == query_conn))
                   | |read_hit
                   | |buffer_hit
                   | (head_valid & (eg_conn == query_conn));

endmodule
