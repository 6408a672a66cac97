// ============================================================================
// tfe_ack.sv : acknowledge pipeline, configuration events and opens
// ============================================================================
module tfe_ack #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ahead,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [63:0]  ack_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_open,
  input  logic [7:0]   cmd_conn,
  input  logic [31:0]  cmd_open_seq,
  input  logic [12:0]  cmd_open_wnd,
  output logic         open_pending,
  output logic         status_open_valid,
  output logic         status_open_started,
  output logic [7:0]   status_open_conn,
  output logic [12:0]  status_open_word,
  output logic [12:0]  status_open_wnd,

  input  logic         msg_start,
  input  logic [12:0]  msg_start_word,
  output logic         probe_request,
  output logic [7:0]   probe_conn,
  input  logic         probe_clear,
  output logic         open_take,
  output logic [7:0]   open_conn,
  output logic [31:0]  open_seq,
  output logic [12:0]  open_word,

  input  logic         drop_valid,
  input  logic [7:0]   drop_conn,

  input  logic [12:0]  head,
  input  logic         lap_drop_dec_page,

  output logic [1:0]   a_rd_en,
  output logic [6:0]   a_rd_addr,
  input  logic [63:0]  a_rd_data_even,
  input  logic [63:0]  a_rd_data_odd,
  output logic [1:0]   a_wr_en,
  output logic [6:0]   a_wr_addr,
  output logic [63:0]  a_wr_data,

  output logic [7:0]   table_conn_next,
  output logic         table_write_ahead,
  input  logic         table_open,
  input  logic         table_dropped,
  output logic         table_wr,
  output logic [7:0]   table_wr_conn,
  output logic         table_wr_open,
  output logic         table_wr_dropped,
  output logic [7:0]   table_wr_page,
  output logic [255:0] table_wr_select,
  output logic [15:0]       group_force,
  output logic [15:0]       group_if_live,
  output logic [15:0]       group_open,
  output logic [15:0]       group_dropped,
  output logic [15:0]       group_rewind,
  output logic [15:0]       group_clear,
  output logic [15:0]       group_window,
  output logic [15:0][12:0] group_una_word,
  output logic [15:0][12:0] group_wnd_words,

  output logic         count_inc,
  output logic [7:0]   count_inc_page,
  output logic [8*NUM_BANKS-1:0] count_inc_select,
  output logic         count_dec,
  output logic [7:0]   count_dec_page,
  output logic [8*NUM_BANKS-1:0] count_dec_select,
  output logic [7:0]   next_inc_page,
  output logic [7:0]   next_dec_page,
  output logic         hold,
  output logic [7:0]   hold_page,

  output logic         count_ack_ignored,
  output logic         count_ack_beyond_head,
  output logic         count_ack_discarded,
  output logic         count_protocol_error
);

  localparam int RING_WORDS = 256 * NUM_BANKS;
  localparam int NUM_PAGES  = 8 * NUM_BANKS;

  // Event kinds
  localparam logic [2:0] KIND_ACK     = 3'd0;
  localparam logic [2:0] KIND_TIMEOUT = 3'd1;
  localparam logic [2:0] KIND_IGNORED = 3'd2;
  localparam logic [2:0] KIND_OPEN    = 3'd3;
  localparam logic [2:0] KIND_CLOSE   = 3'd4;
  localparam logic [2:0] KIND_DROP    = 3'd5;

  // Ack state word. The advertised window of the last acknowledgment that
  // set the window is kept as the receiver sent it, in the normalized form
  // of adv_norm. The window in words is not kept here, because the table
  // holds it and only events that set it write it there.
  typedef struct packed {
    logic [3:0]  adv_shift;
    logic [15:0] adv_field;
    logic [31:0] una_seq;
    logic [12:0] una_word;
    logic [1:0]  dup_count;
  } ack_state_t;

  // Stored form of the state word. una_word is below RING_WORDS, so only
  // its low UNA_BITS are stored (12 at 16 banks). A normalized field with
  // a shift above 0 has its top bit set, so the field's top bit and the
  // shift are kept as one code of 17 values (0 for a clear top bit, else
  // the shift plus 1). The duplicate count never reaches 3, so the code and
  // the count share 6 bits: the count above the low 4 bits of the code,
  // and code 16 as 11 in the count's place with the count below it. The
  // bits above the macro's 64 lie in flops.
  localparam int STATE_BITS = $bits(ack_state_t);
  localparam int UNA_BITS   = $clog2(RING_WORDS);
  localparam int STORE_BITS = 15 + 32 + UNA_BITS + 6;
  localparam int FLOP_BITS  = STORE_BITS - 64;

  function automatic logic [STORE_BITS-1:0] state_pack(input ack_state_t state);
    logic [4:0] code;
    logic [5:0] joint;
    code  = state.adv_field[15] ? 5'(state.adv_shift) + 5'd1 : 5'd0;
    joint = code[4] ? {4'b1100, state.dup_count} : {state.dup_count, code[3:0]};
    state_pack = {state.adv_field[14:0], state.una_seq, state.una_word[UNA_BITS-1:0], joint};
  endfunction

  function automatic ack_state_t state_unpack(input logic [STORE_BITS-1:0] stored);
    logic [5:0] joint;
    logic [4:0] code;
    joint = stored[5:0];
    code  = (joint[5:4] == 2'b11) ? 5'd16 : {1'b0, joint[3:0]};
    state_unpack.dup_count = (joint[5:4] == 2'b11) ? joint[1:0] : joint[5:4];
    state_unpack.una_word  = 13'(stored[UNA_BITS+5:6]);
    state_unpack.una_seq   = stored[UNA_BITS+37:UNA_BITS+6];
    state_unpack.adv_field = {code != 5'd0, stored[UNA_BITS+52:UNA_BITS+38]};
    state_unpack.adv_shift = (code == 5'd0) ? 4'd0 : 4'(code - 5'd1);
  endfunction

  // An advertised window, the field shifted left by the shift, in a form
  // that is the same for every field and shift of the same number of bytes:
  // the field is shifted up and the shift down until the field's top bit is
  // set or the shift is 0.
  function automatic logic [19:0] adv_norm(input logic [15:0] field, input logic [3:0] shift);
    logic [4:0] lead;
    logic [3:0] amount;
    lead = 5'd16;
    for (int i = 0; i < 16; i++)
      if (field[i])
        lead = 5'(15 - i);
    amount   = (lead < {1'b0, shift}) ? lead[3:0] : shift;
    adv_norm = {shift - amount, field << amount};
  endfunction

  // ==========================================================================
  // Pending open
  // ==========================================================================
  // An open first closes the connection and is accepted only after that
  // close has passed both pipelines and no lane holds the connection. It
  // then takes effect at the next message start. Commands wait meanwhile.
  logic        prep_valid;
  logic        prep_clear;
  logic        probe_seen;
  logic        probe_last;
  logic [2:0]  prep_wait;
  logic [7:0]  prep_conn;
  logic        prep_start;
  logic        pend_valid;
  logic [31:0] pend_seq;
  logic [12:0] pend_wnd;
  logic        cmd_take;
  logic        close_take;
  logic        drop_take;
  logic        config_slot;

  assign prep_start  = ~rst & cmd_valid & cmd_open & ~pend_valid & (~prep_valid | (prep_conn != cmd_conn));
  assign cmd_ready   = ~rst & ~pend_valid & (cmd_open ? prep_clear & (prep_conn == cmd_conn) : ~prep_valid);
  assign cmd_take    = cmd_valid & cmd_ready;
  assign close_take  = (cmd_take & ~cmd_open) | prep_start;
  assign open_take   = pend_valid & msg_start;
  assign drop_take   = drop_valid & ~open_take & ~close_take;
  assign config_slot = ~rst & (open_take | close_take | drop_take);

  // A configuration event waits one cycle in the slot register and enters
  // K0 in the next cycle, so ack_ready is known one cycle ahead and leaves
  // a flop.
  always_ff @(posedge clk) begin
    ack_ready <= ~rst_ahead & ~config_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
      prep_clear <= 1'b0;
      prep_wait  <= 3'd0;
    end else if (prep_start) begin
      prep_valid <= 1'b1;
      prep_clear <= 1'b0;
      prep_wait  <= 3'd7;
    end else if (cmd_take) begin
      prep_valid <= 1'b0;
      prep_clear <= 1'b0;
    end else begin
      if (prep_wait != 3'd0)
        prep_wait <= prep_wait - 3'd1;
      if (probe_request & probe_seen)
        prep_clear <= 1'b1;
    end
  end

  // The scheduler registers both the query connection and its answer, so
  // the answer seen here is that of the query two cycles back. It counts
  // only when the probe was already requested in that cycle, so no query
  // made before the wait ended, or for the connection before a restart, can
  // clear it. A clear answer stays true, because the connection was closed
  // in both pipelines before the probe began.
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_last <= 1'b0;
      probe_seen <= 1'b0;
    end else begin
      probe_last <= probe_request;
      probe_seen <= probe_request & probe_last & probe_clear;
    end
  end

  // The query port has its own copy, away from the loads of the open.
  (* keep *)
  always_ff @(posedge clk) begin
    if (prep_start)
      prep_conn <= cmd_conn;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (prep_start)
      probe_conn <= cmd_conn;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pend_valid <= 1'b0;
    else if (cmd_take & cmd_open)
      pend_valid <= 1'b1;
    else if (open_take)
      pend_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cmd_take & cmd_open) begin
      pend_seq <= cmd_open_seq;
      pend_wnd <= cmd_open_wnd;
    end
  end

  assign probe_request = prep_valid & ~prep_clear & (prep_wait == 3'd0);
  assign open_pending  = prep_valid | pend_valid;
  assign open_conn     = prep_conn;
  assign open_seq      = pend_seq;
  assign open_word     = msg_start_word;

  // ==========================================================================
  // K0 event register
  // ==========================================================================
  logic        k0_valid;
  logic [2:0]  k0_kind;
  logic [7:0]  k0_conn;
  logic [3:0]  k0_shift;
  logic [15:0] k0_field;
  logic [31:0] k0_number;
  logic [12:0] k0_word;
  logic [2:0]  ack_kind;

  always_comb begin
    case (ack_data[63:62])
      2'd0:    ack_kind = KIND_ACK;
      2'd1:    ack_kind = KIND_TIMEOUT;
      default: ack_kind = KIND_IGNORED;
    endcase
  end

  // Configuration slot
  logic        slot_valid;
  logic [2:0]  slot_kind;
  logic [7:0]  slot_conn;
  logic [31:0] slot_number;
  logic [15:0] slot_field;
  logic [12:0] slot_word;

  always_ff @(posedge clk) begin
    if (rst)
      slot_valid <= 1'b0;
    else
      slot_valid <= config_slot;
  end

  always_ff @(posedge clk) begin
    if (open_take) begin
      slot_kind   <= KIND_OPEN;
      slot_conn   <= prep_conn;
      slot_number <= pend_seq;
      slot_field  <= {3'd0, pend_wnd};
      slot_word   <= msg_start_word;
    end else if (close_take) begin
      slot_kind   <= KIND_CLOSE;
      slot_conn   <= cmd_conn;
    end else begin
      slot_kind   <= KIND_DROP;
      slot_conn   <= drop_conn;
    end
  end

  // Event register
  always_ff @(posedge clk) begin
    if (rst)
      k0_valid <= 1'b0;
    else
      k0_valid <= slot_valid | (ack_valid & ack_ready);
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      k0_kind   <= slot_kind;
      k0_conn   <= slot_conn;
      k0_number <= slot_number;
      k0_field  <= slot_field;
      k0_word   <= slot_word;
    end else begin
      k0_kind   <= ack_kind;
      k0_conn   <= ack_data[61:54];
      k0_shift  <= ack_data[51:48];
      k0_field  <= ack_data[47:32];
      k0_number <= ack_data[31:0];
    end
  end

  assign a_rd_en   = {k0_valid & k0_conn[0], k0_valid & ~k0_conn[0]};
  assign a_rd_addr = k0_conn[7:1];

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  logic        k1_valid;
  logic [2:0]  k1_kind;
  logic [7:0]  k1_conn;
  logic [3:0]  k1_shift;
  logic [15:0] k1_field;
  logic [31:0] k1_number;
  logic [12:0] k1_word;

  logic        k2_valid;
  logic [2:0]  k2_kind;
  logic [7:0]  k2_conn;
  logic [31:0] k2_number;
  logic [12:0] k2_word;
  ack_state_t  k2_read;
  logic [12:0] k2_window;
  logic [19:0] k2_adv;
  logic [27:0] k2_upper;
  logic [27:0] k2_upper_less;
  logic [14:0] k2_upper_high_less;
  logic [14:0] k2_upper_less_high_less;
  logic        k2_same_first;
  logic        k2_base_ahead;
  logic        k2_base_second;
  logic        k2_base_read;

  logic        k3_valid;
  logic [2:0]  k3_kind;
  logic [7:0]  k3_conn;
  ack_state_t  k3_base;
  logic [12:0] k3_window;
  logic [19:0] k3_adv;
  logic [27:0] k3_target_seq;
  logic [12:0] k3_target;
  logic [12:0] k3_delta_base;
  logic [12:0] k3_delta_ahead;
  logic        k3_beyond_base;
  logic        k3_beyond_ahead;
  logic        k3_at_una_base;
  logic        k3_at_una_ahead;
  logic        k3_same_wnd_base;
  logic        k3_same_wnd_ahead;
  logic        k3_same_first;

  logic        k4_valid;
  logic [2:0]  k4_kind;
  logic [7:0]  k4_conn;
  ack_state_t  k4_state;
  logic        k4_advance;
  logic        k4_window_written;
  logic        k4_beyond;
  logic        k4_moved;
  logic [7:0]  k4_old_page;
  logic        k4_open;
  logic        k4_dropped;
  logic        k4_same_ahead;
  logic [255:0] k4_select;
  logic [15:0] k4_advance_group;
  logic [NUM_PAGES-1:0] k4_inc_select;
  logic [NUM_PAGES-1:0] k4_dec_select;

  logic        k5_valid;
  logic [2:0]  k5_kind;
  logic [7:0]  k5_conn;
  ack_state_t  k5_state;

  // ==========================================================================
  // K1 state read and bypass
  // ==========================================================================
  // The macro read misses the writes of the events now in K4 and K5, which
  // are final, so they are taken from their registers. Events in K2 and K3
  // are handled in K2.
  ack_state_t  k1_array;
  ack_state_t  k1_state;
  logic [27:0] k1_upper_less;
  logic [30:0] window_bytes;
  logic [12:0] window_words;
  logic [19:0] k1_adv;
  logic [FLOP_BITS-1:0] state_store [256];

  always_ff @(posedge clk) begin
    if (rst)
      k1_valid <= 1'b0;
    else
      k1_valid <= k0_valid;
  end

  always_ff @(posedge clk) begin
    k1_kind   <= k0_kind;
    k1_conn   <= k0_conn;
    k1_shift  <= k0_shift;
    k1_field  <= k0_field;
    k1_number <= k0_number;
    k1_word   <= k0_word;
  end

  assign k1_array = state_unpack({state_store[k1_conn], k1_conn[0] ? a_rd_data_odd : a_rd_data_even});

  always_comb begin
    if (k4_valid & (k4_conn == k1_conn))
      k1_state = k4_state;
    else if (k5_valid & (k5_conn == k1_conn))
      k1_state = k5_state;
    else
      k1_state = k1_array;
  end

  // Event terms that need no state: window in words, word number and the
  // word number less one (for a number whose low bits lie below una's)
  assign window_bytes  = 31'(k1_field) << k1_shift;

  // An open's window is OPEN_WND as written, not clamped to the ring.
  assign window_words = (k1_kind == KIND_OPEN) ? k1_field[12:0]
                      : (window_bytes[30:4] > 27'(RING_WORDS)) ? 13'(RING_WORDS) : window_bytes[16:4];

  // An open's window is OPEN_WND words, 16 bytes each.
  assign k1_adv = (k1_kind == KIND_OPEN) ? adv_norm({k1_field[12:0], 3'd0}, 4'd1) : adv_norm(k1_field, k1_shift);
  assign k1_upper_less = k1_number[31:4] - 28'd1;

  always_ff @(posedge clk) begin
    if (rst)
      k2_valid <= 1'b0;
    else
      k2_valid <= k1_valid;
  end

  always_ff @(posedge clk) begin
    k2_kind                 <= k1_kind;
    k2_conn                 <= k1_conn;
    k2_number               <= k1_number;
    k2_word                 <= k1_word;
    k2_read                 <= k1_state;
    k2_window               <= window_words;
    k2_adv                  <= k1_adv;
    k2_upper                <= k1_number[31:4];
    k2_upper_less           <= k1_upper_less;
    k2_upper_high_less      <= k1_number[31:17] - 15'd1;
    k2_upper_less_high_less <= k1_upper_less[27:13] - 15'd1;
  end

  // Matches with the events one and two places ahead, for the K2 and K3
  // selects, are registered here to keep the compares off those stages. The
  // K2 base select is decoded here too, and the table has its own copy of
  // the second match.
  logic same_first;
  logic same_second;

  assign same_first  = k2_valid & (k2_conn == k1_conn);
  assign same_second = k3_valid & (k3_conn == k1_conn);

  always_ff @(posedge clk) begin
    k2_same_first  <= same_first;
    k2_base_ahead  <= same_first & ((k2_kind == KIND_OPEN) | ~same_second);
    k2_base_second <= same_second & ~(same_first & (k2_kind == KIND_OPEN));
    k2_base_read   <= ~same_first & ~same_second;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    table_write_ahead <= same_second;
  end

  // ==========================================================================
  // K2 compare with una
  // ==========================================================================
  // The event is compared with the state that the event ahead (now in K3)
  // found, and, when that event is an acknowledgment of the same
  // connection, also with the una it may move to. K3 then only selects.
  // The ring word of the acknowledged point is the same either way, because
  // una_seq and una_word move together. The event's window is compared in
  // the same way, with the window found and with the window of the event
  // ahead, which that event writes unless it is beyond the head. Windows
  // are compared as advertised, before the clamp to the ring.
  ack_state_t  base;
  logic        ahead_taken;
  logic [12:0] ahead_delta;
  logic        borrow_low;
  logic [27:0] target_seq;
  logic [12:0] delta_base;
  logic        upper_zero;
  logic [12:0] room;
  logic        beyond_base;
  logic [13:0] target_sum;
  logic [12:0] target_word;

  assign ahead_taken = k3_same_first & k4_advance;
  assign ahead_delta = ahead_taken ? k3_delta_ahead : k3_delta_base;

  // An open ahead carries its own state and wins over the event two ahead.
  assign base = ({STATE_BITS{k2_base_ahead}} & k3_base)
              | ({STATE_BITS{k2_base_second}} & k4_state)
              | ({STATE_BITS{k2_base_read}} & k2_read);

  // Both word numbers are compared at once, and the low bits of una pick
  // one of them afterwards.
  logic [13:0] delta_wide_even;
  logic [13:0] delta_wide_less;
  logic        upper_zero_even;
  logic        upper_zero_less;

  assign borrow_low      = k2_number[3:0] < base.una_seq[3:0];
  assign target_seq      = borrow_low ? k2_upper_less : k2_upper;
  assign delta_wide_even = {1'b0, k2_upper[12:0]} - {1'b0, base.una_seq[16:4]};
  assign delta_wide_less = {1'b0, k2_upper_less[12:0]} - {1'b0, base.una_seq[16:4]};
  assign upper_zero_even = delta_wide_even[13] ? (k2_upper_high_less == base.una_seq[31:17])
                                               : (k2_upper[27:13] == base.una_seq[31:17]);
  assign upper_zero_less = delta_wide_less[13] ? (k2_upper_less_high_less == base.una_seq[31:17])
                                               : (k2_upper_less[27:13] == base.una_seq[31:17]);
  assign delta_base      = borrow_low ? delta_wide_less[12:0] : delta_wide_even[12:0];
  assign upper_zero      = borrow_low ? upper_zero_less : upper_zero_even;
  assign room            = (head >= base.una_word) ? head - base.una_word
                                                   : head + 13'(RING_WORDS) - base.una_word;
  assign beyond_base     = ~upper_zero | (delta_base > room);
  assign target_sum      = {1'b0, base.una_word} + {1'b0, delta_base};
  assign target_word     = (target_sum >= 14'(RING_WORDS)) ? 13'(target_sum - 14'(RING_WORDS)) : target_sum[12:0];

  always_ff @(posedge clk) begin
    if (rst)
      k3_valid <= 1'b0;
    else
      k3_valid <= k2_valid;
  end

  // An open carries its own state from here on.
  always_ff @(posedge clk) begin
    k3_kind            <= k2_kind;
    k3_same_first      <= k2_same_first;
    k3_conn            <= k2_conn;
    k3_window          <= k2_window;
    k3_adv             <= k2_adv;
    k3_target_seq      <= target_seq;
    k3_target          <= target_word;
    k3_delta_base      <= delta_base;
    k3_delta_ahead     <= delta_base - ahead_delta;
    k3_beyond_base     <= beyond_base;
    k3_beyond_ahead    <= beyond_base | (delta_base < ahead_delta);
    k3_at_una_base     <= ~beyond_base & (delta_base == 13'd0);
    k3_at_una_ahead    <= ~beyond_base & (delta_base == ahead_delta);
    k3_same_wnd_base   <= (k2_adv == {base.adv_shift, base.adv_field});
    k3_same_wnd_ahead  <= (k2_adv == k3_adv);
    if (k2_kind == KIND_OPEN) begin
      k3_base.una_seq   <= k2_number;
      k3_base.una_word  <= k2_word;
      k3_base.dup_count <= 2'd0;
      {k3_base.adv_shift, k3_base.adv_field} <= k2_adv;
    end else begin
      k3_base <= base;
    end
  end

  // ==========================================================================
  // K3 update
  // ==========================================================================
  // The event ahead has its outcome in K4 now, which picks one of the two
  // comparisons. The connection's open and dropped flags are read here,
  // with any lap drop of this cycle.
  ack_state_t  state;
  ack_state_t  next;
  logic        taken;
  logic        beyond;
  logic        at_una;
  logic        same_wnd;
  logic        window_written;
  logic [7:0]  old_page;
  logic [1:0]  dup_step;
  logic        advance;
  logic        rewind;

  assign taken          = k3_same_first & k4_advance;
  assign beyond         = taken ? k3_beyond_ahead : k3_beyond_base;
  assign at_una         = taken ? k3_at_una_ahead : k3_at_una_base;
  assign same_wnd       = (k3_same_first & k4_window_written) ? k3_same_wnd_ahead : k3_same_wnd_base;
  assign state          = (k3_same_first & (k3_kind != KIND_OPEN)) ? k4_state : k3_base;
  assign old_page       = state.una_word[12:5];
  assign dup_step       = state.dup_count + 2'd1;
  assign window_written = (k3_kind == KIND_ACK) & ~beyond;

  // An event at una with another advertised window is a window update,
  // which leaves the duplicate count as it is.
  always_comb begin
    next    = state;
    advance = 1'b0;
    rewind  = 1'b0;
    case (k3_kind)
      KIND_ACK: begin
        if (~beyond) begin
          {next.adv_shift, next.adv_field} = k3_adv;
          if (~at_una) begin
            advance        = 1'b1;
            next.una_seq   = {k3_target_seq, state.una_seq[3:0]};
            next.una_word  = k3_target;
            next.dup_count = 2'd0;
          end else if (same_wnd) begin
            if (dup_step == 2'd3) begin
              rewind         = 1'b1;
              next.dup_count = 2'd0;
            end else begin
              next.dup_count = dup_step;
            end
          end
        end
      end
      KIND_TIMEOUT: begin
        rewind         = 1'b1;
        next.dup_count = 2'd0;
      end
      default: begin
      end
    endcase
  end

  assign table_conn_next = k1_conn;

  always_ff @(posedge clk) begin
    if (rst)
      k4_valid <= 1'b0;
    else
      k4_valid <= k3_valid;
  end

  // Kept apart from the table's copies of the write data
  (* keep *)
  always_ff @(posedge clk) begin
    k4_kind           <= k3_kind;
    k4_conn           <= k3_conn;
    k4_state          <= next;
    k4_advance        <= advance;
    k4_window_written <= window_written;
    k4_beyond         <= beyond;
    k4_moved          <= advance & (k3_target[12:5] != old_page);
    k4_old_page       <= old_page;
    k4_open           <= table_open;
    k4_dropped        <= table_dropped;
  end

  // The match with the event ahead and the one-hot table row are decoded
  // here, a cycle before the K4 write, to keep both off the write path.
  always_ff @(posedge clk) begin
    if (rst)
      k4_same_ahead <= 1'b0;
    else
      k4_same_ahead <= k4_valid & (k4_conn == k3_conn);
  end

  always_ff @(posedge clk) begin
    for (int conn = 0; conn < 256; conn++) begin
      k4_select[conn] <= (k3_conn == 8'(conn));
    end
  end

  // The page counts take one-hot page selects decoded here. A count is
  // raised only by an open, on its own start page, or by an advance, on the
  // target page, so the increment page needs no outcome of K3.
  logic [7:0] inc_page;

  assign inc_page = (k3_kind == KIND_OPEN) ? k3_base.una_word[12:5] : k3_target[12:5];

  // Reclamation compares the same pages with its tail a cycle ahead
  assign next_inc_page = inc_page;
  assign next_dec_page = old_page;

  always_ff @(posedge clk) begin
    for (int page = 0; page < NUM_PAGES; page++) begin
      k4_inc_select[page] <= (inc_page == 8'(page));
      k4_dec_select[page] <= (old_page == 8'(page));
    end
  end

  // The table write data is registered once for each group of 16 entries,
  // so that no register drives more than one group. Each entry adds its own
  // open, dropped and lap drop terms for the events that apply only to a
  // live connection.
  logic        write_force;
  logic        write_if_live;
  logic        advance_ahead;
  logic        advance_base;
  logic        window_ahead;
  logic        window_base;
  logic [12:0] una_ahead;
  logic [12:0] una_base;

  assign write_force   = k3_valid & ((k3_kind == KIND_OPEN) | (k3_kind == KIND_CLOSE));
  assign write_if_live = k3_valid & (((k3_kind == KIND_ACK) & ~beyond) | (k3_kind == KIND_TIMEOUT) | (k3_kind == KIND_DROP));

  // The una and window words are formed for both outcomes of the event
  // ahead, and each group selects with its own copy of k4_advance, so that
  // register drives one group's selects and not the update of K3.
  assign advance_ahead = (k3_kind == KIND_ACK) & ~k3_beyond_ahead & ~k3_at_una_ahead;
  assign advance_base  = (k3_kind == KIND_ACK) & ~k3_beyond_base & ~k3_at_una_base;
  assign window_ahead  = (k3_kind == KIND_ACK) & ~k3_beyond_ahead;
  assign window_base   = (k3_kind == KIND_ACK) & ~k3_beyond_base;
  assign una_ahead     = advance_ahead ? k3_target : state.una_word;
  assign una_base      = advance_base ? k3_target : state.una_word;

  for (genvar group = 0; group < 16; group++) begin : g_write
    (* keep *)
    always_ff @(posedge clk) begin
      k4_advance_group[group] <= advance;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      group_force[group]     <= write_force;
      group_if_live[group]   <= write_if_live;
      group_open[group]      <= k3_kind != KIND_CLOSE;
      group_dropped[group]   <= (k3_kind == KIND_CLOSE) | (k3_kind == KIND_DROP);
      group_rewind[group]    <= rewind;
      group_clear[group]     <= k3_kind == KIND_OPEN;
      group_window[group]    <= (k3_kind == KIND_OPEN) | ((k3_same_first & k4_advance_group[group]) ? window_ahead : window_base);
      group_una_word[group]  <= (k3_same_first & k4_advance_group[group]) ? una_ahead : una_base;
      group_wnd_words[group] <= k3_window;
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

  // Every group carries the K4 state's una and the window outcome.
  always_ff @(posedge clk) begin
    if (checks_on & ~rst & k4_valid) begin
      for (int group = 0; group < 16; group++) begin
        if ((group_una_word[group] != k4_state.una_word) | (group_window[group] != ((k4_kind == KIND_OPEN) | k4_window_written)))
          $error("tfe_ack: group %0d write differs from the K4 state", group);
      end
    end
  end
`endif

  // ==========================================================================
  // K4 write
  // ==========================================================================
  // The flags read in K3 miss the table write of the event now in K5, and a
  // lap drop of this cycle on the connection's una page still counts. A
  // dropped or closed connection changes neither una nor any page count.
  logic       same_ahead;
  logic       open_now;
  logic       dropped_now;
  logic       live;
  logic       apply;

  assign same_ahead  = k4_same_ahead;
  assign open_now    = (same_ahead & (k5_kind == KIND_OPEN)) | (k4_open & ~(same_ahead & (k5_kind == KIND_CLOSE)));
  assign dropped_now = ~(same_ahead & (k5_kind == KIND_OPEN))
                     & (k4_dropped | (same_ahead & ((k5_kind == KIND_CLOSE) | (k5_kind == KIND_DROP))));
  assign live        = open_now & ~dropped_now & ~lap_drop_dec_page;

  always_comb begin
    apply = 1'b0;
    case (k4_kind)
      KIND_ACK:     apply = live & ~k4_beyond;
      KIND_TIMEOUT: apply = live;
      KIND_OPEN:    apply = 1'b1;
      default:      apply = 1'b0;
    endcase
  end

  always_comb begin
    table_wr         = 1'b0;
    table_wr_open    = 1'b1;
    table_wr_dropped = 1'b0;
    count_inc        = 1'b0;
    count_inc_page   = k4_state.una_word[12:5];
    count_dec        = 1'b0;
    count_dec_page   = k4_old_page;
    if (k4_valid) begin
      case (k4_kind)
        KIND_ACK, KIND_TIMEOUT: begin
          table_wr  = apply;
          count_inc = apply & k4_moved;
          count_dec = apply & k4_moved;
        end
        KIND_OPEN: begin
          table_wr  = 1'b1;
          count_inc = 1'b1;
        end
        KIND_CLOSE: begin
          table_wr         = 1'b1;
          table_wr_open    = 1'b0;
          table_wr_dropped = 1'b1;
          count_dec        = live;
        end
        KIND_DROP: begin
          table_wr         = live;
          table_wr_dropped = 1'b1;
          count_dec        = live;
        end
        default: begin
        end
      endcase
    end
  end

  assign count_inc_select = k4_inc_select;
  assign count_dec_select = k4_dec_select;

`ifndef SYNTHESIS
  // A state that the block keeps is in range. Only an event that applies
  // writes the state macros, and an open always applies; the state of any
  // other event may be the macros' power-up contents, or what an event that
  // is discarded computed from them.
  always_ff @(posedge clk) begin
    if (checks_on & ~rst & k4_valid & apply) begin
      if (k4_state.una_word >= 13'(RING_WORDS))
        $error("tfe_ack: una_word %0d outside the ring", k4_state.una_word);
      if (k4_state.dup_count == 2'd3)
        $error("tfe_ack: duplicate count of 3 kept");
      if (~k4_state.adv_field[15] & (k4_state.adv_shift != 4'd0))
        $error("tfe_ack: advertised window kept unnormalized");
    end
  end
`endif

  assign table_wr_conn   = k4_conn;
  assign table_wr_page   = k4_state.una_word[12:5];
  assign table_wr_select = k4_select;

  logic [STORE_BITS-1:0] k4_stored;

  assign k4_stored = state_pack(k4_state);
  assign a_wr_en   = {2{k4_valid & apply}} & {k4_conn[0], ~k4_conn[0]};
  assign a_wr_addr = k4_conn[7:1];
  assign a_wr_data = k4_stored[63:0];

  // The upper bits of the state word. Every event writes its K4 state, which
  // is the connection's latest state whether or not the event applies: an
  // event that does not apply leaves these bits as they were, or meets a
  // connection that is not live, whose state only an open sets again.
  always_ff @(posedge clk) begin
    for (int conn = 0; conn < 256; conn++) begin
      if (k4_valid & k4_select[conn])
        state_store[conn] <= k4_stored[STORE_BITS-1:64];
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_ack_ignored     <= 1'b0;
      count_ack_beyond_head <= 1'b0;
      count_ack_discarded   <= 1'b0;
      count_protocol_error  <= 1'b0;
    end else begin
      count_ack_ignored     <= k4_valid & (k4_kind == KIND_IGNORED);
      count_ack_beyond_head <= k4_valid & (k4_kind == KIND_ACK) & live & k4_beyond;
      count_ack_discarded   <= k4_valid & ((k4_kind == KIND_ACK) | (k4_kind == KIND_TIMEOUT)) & ~live;
      count_protocol_error  <= k4_valid & (k4_kind == KIND_DROP) & live;
    end
  end

  // ==========================================================================
  // K5 write landing
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst)
      k5_valid <= 1'b0;
    else
      k5_valid <= k4_valid;
  end

  always_ff @(posedge clk) begin
    k5_kind     <= k4_kind;
    k5_conn     <= k4_conn;
    k5_state    <= k4_state;
  end

  // ==========================================================================
  // Open shown in the status
  // ==========================================================================
  // An answered open reads as open from its answer, which is the cycle its
  // command is handed over, until its table write lands at the end of K4.
  // Its una is the head until its message starts and the start word after
  // that. The command stays valid through its close and lane wait, twelve
  // cycles at the least, and sets the override in each of them. The open
  // taken before it writes the table six cycles after its take, while the
  // next command is still valid, so that write never ends the override of
  // the next open.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_open_valid   <= 1'b0;
      status_open_started <= 1'b0;
    end else if (cmd_valid & cmd_open) begin
      status_open_valid   <= 1'b1;
      status_open_started <= 1'b0;
    end else if (open_take) begin
      status_open_started <= 1'b1;
    end else if (k4_valid & (k4_kind == KIND_OPEN)) begin
      status_open_valid   <= 1'b0;
      status_open_started <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid & cmd_open) begin
      status_open_conn <= cmd_conn;
      status_open_wnd  <= cmd_open_wnd;
    end
    if (open_take)
      status_open_word <= msg_start_word;
  end

`ifndef SYNTHESIS
  // No open is in flight when the next open command is taken.
  always_ff @(posedge clk) begin
    if (checks_on & ~rst & cmd_take & cmd_open & hold)
      $error("tfe_ack: open command taken while an earlier open is in flight");
  end
`endif

  // ==========================================================================
  // Start page hold
  // ==========================================================================
  // The oldest open in flight holds its start page against the tail.
  always_comb begin
    hold      = 1'b0;
    hold_page = k0_word[12:5];
    if (k4_valid & (k4_kind == KIND_OPEN)) begin
      hold      = 1'b1;
      hold_page = k4_state.una_word[12:5];
    end else if (k3_valid & (k3_kind == KIND_OPEN)) begin
      hold      = 1'b1;
      hold_page = k3_base.una_word[12:5];
    end else if (k2_valid & (k2_kind == KIND_OPEN)) begin
      hold      = 1'b1;
      hold_page = k2_word[12:5];
    end else if (k1_valid & (k1_kind == KIND_OPEN)) begin
      hold      = 1'b1;
      hold_page = k1_word[12:5];
    end else if (k0_valid & (k0_kind == KIND_OPEN)) begin
      hold      = 1'b1;
      hold_page = k0_word[12:5];
    end else if (slot_valid & (slot_kind == KIND_OPEN)) begin
      hold      = 1'b1;
      hold_page = slot_word[12:5];
    end
  end

endmodule
