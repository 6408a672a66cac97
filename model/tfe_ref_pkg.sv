// ============================================================================
// tfe_ref_pkg.sv : transaction-level reference model of Nosean-TFE
// ============================================================================

package tfe_ref_pkg;

  // ==========================================================================
  // Sizes and formats
  // ==========================================================================

  localparam int NUM_CONNS     = 256;
  localparam int NUM_LANES     = 4;
  localparam int PAGE_WORDS    = 32;
  localparam int MAX_MSS_WORDS = 91;
  localparam int FIFO_DEPTH    = 7;

  localparam bit [1:0] EVENT_ACK     = 2'd0;
  localparam bit [1:0] EVENT_TIMEOUT = 2'd1;
  localparam bit [1:0] EVENT_OTHER   = 2'd2;

  localparam bit [1:0] RR_IDLE  = 2'd0;
  localparam bit [1:0] RR_READ  = 2'd1;
  localparam bit [1:0] RR_WRITE = 2'd2;

  localparam bit [1:0] RR_PENDING     = 2'd0;
  localparam bit [1:0] RR_OK          = 2'd1;
  localparam bit [1:0] RR_ERROR       = 2'd2;
  localparam bit [1:0] RR_BAD_ADDRESS = 2'd3;

  // Register map
  localparam bit [21:0] REG_ID              = 22'h000;
  localparam bit [21:0] REG_CTRL            = 22'h001;
  localparam bit [21:0] REG_OPEN_SEQ        = 22'h002;
  localparam bit [21:0] REG_OPEN_WND        = 22'h003;
  localparam bit [21:0] REG_CONN_CMD        = 22'h004;
  localparam bit [21:0] REG_HEAD            = 22'h005;
  localparam bit [21:0] REG_TAIL            = 22'h006;
  localparam bit [21:0] REG_PENDING         = 22'h007;
  localparam bit [21:0] REG_ACK_IGNORED     = 22'h010;
  localparam bit [21:0] REG_ACK_BEYOND_HEAD = 22'h011;
  localparam bit [21:0] REG_ACK_DISCARDED   = 22'h012;
  localparam bit [21:0] REG_LAP_DROPS       = 22'h013;
  localparam bit [21:0] REG_PROTOCOL_ERRORS = 22'h014;
  localparam bit [21:0] REG_MESSAGES_IN     = 22'h015;
  localparam bit [21:0] REG_SEGMENTS_OUT    = 22'h016;
  localparam bit [21:0] REG_CONN_STATUS     = 22'h100;

  // Timing allowances, in clk cycles
  localparam int DROP_SLACK = 24;
  localparam int FREE_SLACK = 8;
  localparam int OPEN_SLACK = 4;

  // ==========================================================================
  // Word contents and event formats
  // ==========================================================================

  // Every ring word carries its global write index and a check pattern, so a
  // beat read from a stale or overwritten word is recognized.
  function automatic logic [127:0] word_data(int abs_word, int unsigned seed);
    logic [31:0] index;
    logic [31:0] mix;
    index = abs_word;
    mix   = index * 32'h9E37_79B1 ^ seed;
    return {index, ~index ^ seed, mix, {mix[15:0], mix[31:16]} ^ 32'h5A5A_C3C3};
  endfunction

  function automatic bit word_decode(logic [127:0] data, int unsigned seed, output int abs_word);
    abs_word = int'(data[127:96]);
    return data == word_data(abs_word, seed);
  endfunction

  function automatic logic [63:0] ack_event(bit [1:0] kind, int conn, int shift, int field, logic [31:0] number);
    logic [63:0] event_word;
    event_word        = '0;
    event_word[63:62] = kind;
    event_word[61:54] = conn[7:0];
    event_word[51:48] = shift[3:0];
    event_word[47:32] = field[15:0];
    event_word[31:0]  = number;
    return event_word;
  endfunction

  function automatic logic [63:0] rr_beat(bit [1:0] op, int hop, bit [1:0] status, bit [21:0] address, logic [31:0] data);
    return {op, hop[5:0], status, address, data};
  endfunction

  // ==========================================================================
  // Connection incarnation
  // ==========================================================================

  // One open of one connection; a reopen makes a new object, and segments of
  // the old one may still be finishing in a lane.
  class tfe_conn;
    int          id;
    int          incarnation;
    logic [31:0] iss;
    longint      open_cycle;
    longint      answer_cycle;
    bit          relaxed_start;

    // start word, known exactly or learned from the first beat
    int          base_abs;
    int          start_low;

    // acknowledge side
    int          una;
    int          wnd;
    longint      adv;
    int          limit;
    int          dup_count;
    bit          rewind_pending;
    int          rewind_una;
    bit          rewind_extra;
    int          extra_una;
    bit          rewind_optional;
    int          optional_una;
    int          rewinds;
    bit          beyond_sent;

    // restart owed after a cut for a freed page
    bit          cut_due;
    bit          cut_optional;
    int          cut_floor;

    // send side, as seen at the egress
    int          prev_end;
    int          max_end;
    int          delivered;
    int          restarts;
    longint      restart_cycle;
    int          segments;
    int          aborts;
    int          beats;
    int          ack_sent;

    // an incarnation replaced by a reopen holds its pages until the command
    // is answered, because the close takes effect only when it is served
    bit          holding;

    // drop
    bit          dropped;
    longint      drop_cycle;
    string       drop_reason;

    function new(int id, int incarnation, logic [31:0] iss, int wnd, int start_low, longint cycle);
      this.id             = id;
      this.incarnation    = incarnation;
      this.iss            = iss;
      this.open_cycle     = cycle;
      this.answer_cycle   = -1;
      this.relaxed_start  = 0;
      this.base_abs       = -1;
      this.start_low      = start_low;
      this.una            = 0;
      this.wnd            = wnd;
      this.adv            = 16 * longint'(wnd);
      this.limit          = wnd;
      this.dup_count      = 0;
      this.rewind_pending  = 0;
      this.rewind_una      = 0;
      this.rewind_extra    = 0;
      this.extra_una       = 0;
      this.rewind_optional = 0;
      this.optional_una    = 0;
      this.rewinds         = 0;
      this.beyond_sent    = 0;
      this.cut_due        = 0;
      this.cut_optional   = 0;
      this.cut_floor      = 0;
      this.prev_end       = 0;
      this.max_end        = 0;
      this.delivered      = 0;
      this.restarts       = 0;
      this.restart_cycle  = -1;
      this.segments       = 0;
      this.aborts         = 0;
      this.beats          = 0;
      this.ack_sent       = 0;
      this.holding        = 0;
      this.dropped        = 0;
      this.drop_cycle     = -1;
      this.drop_reason    = "";
    endfunction

    function int word_of(logic [31:0] seq);
      logic [31:0] offset;
      offset = seq - iss;
      return int'(offset >> 4);
    endfunction

    function logic [31:0] seq_of(int word);
      return iss + 32'(word) * 32'd16;
    endfunction

    function bit holds(logic [31:0] seq);
      logic [31:0] offset;
      offset = seq - iss;
      return offset < 32'h0100_0000;
    endfunction
  endclass

  // ==========================================================================
  // Egress lane, as seen at its port
  // ==========================================================================

  class tfe_lane_view;
    bit          in_segment;
    tfe_conn     conn;
    logic [31:0] start_seq;
    int          length;
    int          count;
    longint      accepts[$];

    function new();
      in_segment = 0;
      conn       = null;
    endfunction

    // A beat is issued no earlier than the credit that the beat seven places
    // ahead of it returned.
    function longint issue_floor();
      if (accepts.size() < FIFO_DEPTH)
        return 0;
      return accepts[accepts.size() - FIFO_DEPTH] - 2;
    endfunction
  endclass

  // ==========================================================================
  // Block model
  // ==========================================================================

  class tfe_ref_model;
    int          num_banks;
    int          ring_words;
    int          num_pages;
    int unsigned seed;

    // ingress
    int          next_abs;
    int          epoch_base;
    bit          epoch_open;
    bit          message_open;
    bit          message_start[int];
    longint      accept_cycle[int];
    int          accepted_beats;
    int          messages;

    // connections and lanes
    tfe_conn      conns[NUM_CONNS];
    tfe_conn      retired[$];
    int           incarnations;
    tfe_lane_view lanes[NUM_LANES];

    // pages
    int          tail_page;
    longint      page_free_cycle[int];

    // configuration
    int          mss_words;
    int          mss_limit;
    logic [31:0] open_seq;
    int          open_wnd;

    // counters the block must show
    int          ack_ignored;
    int          ack_beyond_head;
    int          ack_discarded;
    int          lap_drops;
    int          protocol_errors;
    int          segments_out;
    int          ack_uncertain;

    // results
    longint      now;
    longint      egress_beats;
    longint      abort_beats;
    string       errors[$];

    function new(int num_banks, int unsigned seed);
      this.num_banks  = num_banks;
      this.ring_words = 256 * num_banks;
      this.num_pages  = 8 * num_banks;
      this.seed       = seed;
      this.next_abs   = 0;
      this.incarnations = 0;
      this.egress_beats = 0;
      this.abort_beats  = 0;
      foreach (lanes[l])
        lanes[l] = new();
      core_reset(0);
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void core_reset(longint cycle);
      foreach (conns[c])
        if (conns[c] != null) begin
          retire(conns[c], cycle, "core reset");
          conns[c] = null;
        end
      retired.delete();
      foreach (lanes[l]) begin
        lanes[l].in_segment = 0;
        lanes[l].conn       = null;
        lanes[l].accepts.delete();
      end
      epoch_open      = 0;
      message_open    = 0;
      epoch_base      = next_abs;
      tail_page       = 0;
      page_free_cycle.delete();
      mss_words       = MAX_MSS_WORDS;
      mss_limit       = MAX_MSS_WORDS;
      open_seq        = 0;
      open_wnd        = 0;
      ack_ignored     = 0;
      ack_beyond_head = 0;
      ack_discarded   = 0;
      lap_drops       = 0;
      protocol_errors = 0;
      segments_out    = 0;
      ack_uncertain   = 0;
      accepted_beats  = 0;
      messages        = 0;
    endfunction

    function void retire(tfe_conn conn, longint cycle, string reason);
      retire_now(conn, cycle, reason);
      retired.push_back(conn);
    endfunction

    function void retire_now(tfe_conn conn, longint cycle, string reason);
      if (!conn.dropped) begin
        conn.dropped     = 1;
        conn.drop_cycle  = cycle;
        conn.drop_reason = reason;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Ring positions
    // ------------------------------------------------------------------------

    function int head_words();
      return next_abs - epoch_base;
    endfunction

    function int ring_word(int abs_word);
      return (abs_word - epoch_base) % ring_words;
    endfunction

    function int epoch_page(int abs_word);
      return (abs_word - epoch_base) / PAGE_WORDS;
    endfunction

    function int una_abs(tfe_conn conn);
      if (conn.base_abs >= 0)
        return conn.base_abs + conn.una;
      return conn.start_low;
    endfunction

    function bit live(tfe_conn conn);
      return conn != null && !conn.dropped;
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    function logic [127:0] next_data();
      return word_data(next_abs, seed);
    endfunction

    function void ingress(bit last, longint cycle, bit in_reset);
      int abs_word;
      abs_word = next_abs;
      next_abs++;
      if (in_reset)
        return;
      if (!epoch_open) begin
        epoch_open   = 1;
        epoch_base   = abs_word;
        message_open = 0;
      end
      accept_cycle[abs_word] = cycle;
      accepted_beats++;
      if (!message_open)
        message_start[abs_word] = 1;
      message_open = !last;
      if (last)
        messages++;
      if ((abs_word - epoch_base) % PAGE_WORDS == 0)
        enter_page(epoch_page(abs_word), cycle);
    endfunction

    // The writer entering page p frees page p+1 of the previous lap and drops
    // every connection still holding it.
    function void enter_page(int page, longint cycle);
      int freed;
      freed = page + 1 - num_pages;
      if (freed < 0)
        return;
      foreach (conns[c])
        if (live(conns[c]) && conns[c].base_abs >= 0 && epoch_page(una_abs(conns[c])) <= freed) begin
          conns[c].dropped     = 1;
          conns[c].drop_cycle  = cycle;
          conns[c].drop_reason = $sformatf("lapped at page %0d", freed);
          lap_drops++;
        end
      if (!page_free_cycle.exists(freed))
        page_free_cycle[freed] = cycle;
      update_tail(cycle);
    endfunction

    // Tail: the oldest page any live connection holds, never past the head
    function void update_tail(longint cycle);
      int oldest;
      oldest = epoch_page(next_abs);
      foreach (conns[c])
        if (live(conns[c]) && epoch_page(una_abs(conns[c])) < oldest)
          oldest = epoch_page(una_abs(conns[c]));
      foreach (retired[i])
        if (retired[i].holding && epoch_page(una_abs(retired[i])) < oldest)
          oldest = epoch_page(una_abs(retired[i]));
      for (int page = tail_page; page < oldest; page++)
        if (!page_free_cycle.exists(page))
          page_free_cycle[page] = cycle + (page - tail_page);
      if (oldest > tail_page)
        tail_page = oldest;
    endfunction

    function bit page_freed(int abs_word, longint cycle);
      int page;
      page = epoch_page(abs_word);
      return page_free_cycle.exists(page) && page_free_cycle[page] + FREE_SLACK < cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function void set_mss(int value);
      mss_words = (value == 0) ? 1 : value;
      if (mss_words > mss_limit)
        mss_limit = mss_words;
    endfunction

    function void settle_mss();
      mss_limit = mss_words;
    endfunction

    function tfe_conn open(int id, longint cycle);
      tfe_conn conn;
      if (live(conns[id]) && conns[id].base_abs >= 0) begin
        conns[id].holding = 1;
        retired.push_back(conns[id]);
      end
      else if (conns[id] != null)
        retire(conns[id], cycle, "reopened");
      incarnations++;
      conn = new(id, incarnations, open_seq, open_wnd, next_abs, cycle);
      conns[id] = conn;
      update_tail(cycle);
      return conn;
    endfunction

    function void release_holds(int id, longint cycle);
      foreach (retired[i])
        if (retired[i].id == id && retired[i].holding) begin
          retired[i].holding = 0;
          retire_now(retired[i], cycle, "reopened");
        end
      update_tail(cycle);
    endfunction

    function void close(int id, longint cycle);
      if (conns[id] == null)
        return;
      retire(conns[id], cycle, "closed");
      conns[id] = null;
      update_tail(cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Acknowledgments
    // ------------------------------------------------------------------------

    function void ack(logic [63:0] event_word, longint cycle);
      bit [1:0]    kind;
      int          id;
      int          shift;
      longint      bytes;
      longint      advertised;
      int          window;
      logic [31:0] number;
      logic [31:0] delta;
      int          delta_words;
      int          ahead;
      tfe_conn     conn;

      kind   = event_word[63:62];
      id     = int'(event_word[61:54]);
      shift  = int'(event_word[51:48]);
      bytes  = longint'(event_word[47:32]) << shift;
      number = event_word[31:0];
      advertised = bytes;
      if (bytes > 16 * ring_words)
        bytes = 16 * ring_words;
      window = int'(bytes >> 4);

      if (kind > EVENT_TIMEOUT) begin
        ack_ignored++;
        return;
      end
      conn = conns[id];
      if (!live(conn)) begin
        ack_discarded++;
        return;
      end

      // timeout
      if (kind == EVENT_TIMEOUT) begin
        conn.dup_count = 0;
        rewind(conn);
        return;
      end

      // duplicate, or a window update when the advertised window, before
      // the clamp, differs from that of the last acknowledgment
      delta       = number - conn.seq_of(conn.una);
      delta_words = (delta >= 32'h8000_0000) ? 32'h0800_0000 : int'(delta >> 4);
      if (delta_words == 0) begin
        if (advertised != conn.adv) begin
          conn.adv = advertised;
          conn.wnd = window;
          if (conn.una + window > conn.limit)
            conn.limit = conn.una + window;
          return;
        end
        conn.dup_count++;
        if (conn.dup_count == 3) begin
          conn.dup_count = 0;
          rewind(conn);
        end
        return;
      end

      // beyond the head
      ahead = head_words() - (una_abs(conn) - epoch_base);
      if (delta_words > ahead) begin
        ack_beyond_head++;
        return;
      end
      if (conn.base_abs < 0)
        ack_uncertain++;

      // advance
      conn.una       += delta_words;
      conn.dup_count  = 0;
      conn.wnd        = window;
      conn.adv        = advertised;
      if (conn.una + window > conn.limit)
        conn.limit = conn.una + window;
      if (conn.una > conn.max_end && !conn.beyond_sent) begin
        conn.beyond_sent = 1;
        protocol_errors++;
        conn.dropped     = 1;
        conn.drop_cycle  = cycle;
        conn.drop_reason = "acknowledged data never sent";
      end
      update_tail(cycle);
    endfunction

    // A restart is pending from its rewind until its first beat. A rewind
    // accepted meanwhile merges into it or causes one more restart at una,
    // and the block may do either, so that one is optional. A rewind that
    // meets an optional restart makes a restart due and may itself be
    // followed by one more.
    function void rewind(tfe_conn conn);
      if (conn.rewind_pending) begin
        if (!conn.rewind_extra) begin
          conn.rewind_extra = 1;
          conn.extra_una    = conn.una;
        end
      end
      else if (conn.rewind_optional) begin
        conn.rewind_pending  = 1;
        conn.rewind_una      = conn.optional_una;
        conn.rewind_optional = 0;
        conn.rewind_extra    = 1;
        conn.extra_una       = conn.una;
      end
      else begin
        conn.rewind_pending = 1;
        conn.rewind_una     = conn.una;
      end
      conn.rewinds++;
    endfunction

    // ------------------------------------------------------------------------
    // Egress beat
    // ------------------------------------------------------------------------

    function tfe_conn owner(int id, logic [31:0] seq);
      if (conns[id] != null && conns[id].holds(seq))
        return conns[id];
      for (int i = retired.size() - 1; i >= 0; i--)
        if (retired[i].id == id && retired[i].holds(seq))
          return retired[i];
      return conns[id];
    endfunction

    function void beat(int lane, logic [127:0] data, int id, logic [31:0] seq, int length, bit last, bit abort,
                       longint cycle);
      tfe_lane_view view;
      tfe_conn      conn;
      string        where;
      longint       floor;
      int           word;
      int           expected;
      int           seen;
      bit           decoded;

      view  = lanes[lane];
      floor = view.issue_floor();
      where = $sformatf("lane %0d conn %0d seq %08h", lane, id, seq);
      egress_beats++;
      if (abort)
        abort_beats++;

      // segment start
      if (!view.in_segment) begin
        conn = owner(id, seq);
        if (conn == null) begin
          error($sformatf("%s: beat for a connection that is not open", where));
          view.accepts.push_back(cycle);
          if (!last) begin
            view.in_segment = 1;
            view.conn       = null;
            view.start_seq  = seq;
            view.length     = length;
            view.count      = 1;
          end
          return;
        end
        if (length < 16 || length % 16 != 0 || length > 16 * mss_limit)
          error($sformatf("%s: segment length %0d outside 16..%0d or not whole words", where, length, 16 * mss_limit));
        foreach (lanes[other])
          if (other != lane && lanes[other].in_segment && lanes[other].conn == conn)
            error($sformatf("%s: segment starts while lane %0d still holds one of the same connection", where, other));
        start_segment(conn, seq, length, floor, abort, where);
        view.in_segment = 1;
        view.conn       = conn;
        view.start_seq  = seq;
        view.length     = length;
        view.count      = 0;
      end
      else begin
        conn = view.conn;
        if (conn != null && id != conn.id)
          error($sformatf("%s: connection changed inside a segment of connection %0d", where, conn.id));
        if (length != view.length)
          error($sformatf("%s: length %0d changed inside a segment of length %0d", where, length, view.length));
        if (seq != view.start_seq + 32'(16 * view.count))
          error($sformatf("%s: expected seq %08h inside the segment", where, view.start_seq + 32'(16 * view.count)));
      end
      view.accepts.push_back(cycle);
      if (view.accepts.size() > 16)
        void'(view.accepts.pop_front());

      if (conn == null) begin
        view.count++;
        if (last)
          view.in_segment = 0;
        return;
      end
      conn.beats++;
      word = conn.word_of(seq);

      // abort
      if (abort) begin
        if (!last)
          error($sformatf("%s: abort without last", where));
        if (data != '0)
          error($sformatf("%s: abort beat carries data", where));
        conn.aborts++;
        if (!conn.dropped)
          owe_cut(conn, word + 1);
        view.in_segment = 0;
        view.count++;
        segments_out++;
        return;
      end

      // data
      decoded = word_decode(data, seed, seen);
      if (!decoded)
        error($sformatf("%s: data %032h is no ring word", where, data));
      else begin
        if (conn.base_abs < 0) begin
          learn_base(conn, seen - word, where);
        end
        expected = conn.base_abs + word;
        if (seen != expected) begin
          if ((seen - expected) % ring_words == 0)
            error($sformatf("%s: data of ring word %0d from %0d writes later (overwritten), expected write %0d",
                            where, ring_word(expected), (seen - expected) / ring_words, expected));
          else
            error($sformatf("%s: data of write %0d, expected write %0d (ring word %0d)", where, seen, expected,
                            ring_word(expected)));
        end
        else begin
          if (expected >= next_abs)
            error($sformatf("%s: word %0d read before it was written", where, expected));
          if (page_freed(expected, floor))
            error($sformatf("%s: ring word %0d of page %0d read after the page was freed at cycle %0d (issue >= %0d)",
                            where, ring_word(expected), epoch_page(expected) % num_pages,
                            page_free_cycle[epoch_page(expected)], floor));
        end
      end

      // window, drop and order
      if (word >= conn.limit)
        error($sformatf("%s: word %0d of the connection beyond its window limit %0d", where, word, conn.limit));
      if (conn.dropped && floor > conn.drop_cycle + DROP_SLACK)
        error($sformatf("%s: data beat after the connection was dropped at cycle %0d (%s)", where, conn.drop_cycle,
                        conn.drop_reason));
      if (word == conn.delivered)
        conn.delivered = word + 1;
      view.count++;
      if (last != (view.count == view.length / 16))
        error($sformatf("%s: last is %0b on beat %0d of a %0d-byte segment", where, last, view.count, view.length));
      if (last || view.count >= view.length / 16) begin
        view.in_segment = 0;
        segments_out++;
      end
    endfunction

    // The base of a connection is the first message start after its open
    // took effect.
    function void learn_base(tfe_conn conn, int base, string where);
      conn.base_abs = base;
      if (!message_start.exists(base))
        error($sformatf("%s: connection starts at write %0d, which begins no message", where, base));
      if (base < conn.start_low)
        error($sformatf("%s: connection starts at write %0d, before its open (write %0d)", where, base,
                        conn.start_low));
      if (!conn.relaxed_start && conn.answer_cycle >= 0)
        for (int abs_word = conn.start_low; abs_word < base; abs_word++)
          if (message_start.exists(abs_word) && accept_cycle.exists(abs_word) &&
              accept_cycle[abs_word] > conn.answer_cycle + OPEN_SLACK) begin
            error($sformatf("%s: connection starts at write %0d, but message start %0d came after the open", where,
                            base, abs_word));
            break;
          end
      update_tail(now);
    endfunction

    function void start_segment(tfe_conn conn, logic [31:0] seq, int length, longint floor, bit abort, string where);
      int word;
      int words;
      word  = conn.word_of(seq);
      words = length / 16;
      if (seq[3:0] != conn.iss[3:0] || !conn.holds(seq)) begin
        error($sformatf("%s: seq not on a word of the connection (iss %08h)", where, conn.iss));
        return;
      end
      if (!abort && conn.dropped && floor > conn.drop_cycle + DROP_SLACK)
        error($sformatf("%s: segment after the connection was dropped at cycle %0d (%s)", where, conn.drop_cycle,
                        conn.drop_reason));
      if (word + words > conn.limit)
        error($sformatf("%s: segment words %0d..%0d beyond the window limit %0d", where, word, word + words - 1,
                        conn.limit));

      // A segment that starts below the highest word sent ends there at most.
      if (word < conn.max_end && word + words > conn.max_end)
        error($sformatf("%s: segment words %0d..%0d start below the highest word sent, %0d, and run past it", where,
                        word, word + words - 1, conn.max_end));

      // continuation, rewind to una, or move up to una
      if (word == conn.prev_end) begin
        serve_cut(conn, word, 0);
      end
      else if (conn.rewind_pending && word >= conn.rewind_una && word <= conn.una && word < conn.prev_end) begin
        conn.rewind_pending = 0;
        if (conn.rewind_extra) begin
          conn.rewind_extra    = 0;
          conn.rewind_optional = 1;
          conn.optional_una    = conn.extra_una;
        end
        conn.restarts++;
        conn.restart_cycle = floor;
        serve_cut(conn, word, 1);
      end
      else if (conn.rewind_optional && word >= conn.optional_una && word <= conn.una && word < conn.prev_end) begin
        conn.rewind_optional = 0;
        conn.restarts++;
        conn.restart_cycle = floor;
        serve_cut(conn, word, 1);
      end
      else if ((conn.cut_due || conn.cut_optional) && word >= conn.cut_floor && word <= conn.una &&
               word < conn.prev_end) begin
        conn.restarts++;
        conn.restart_cycle = floor;
        serve_cut(conn, word, 1);
      end
      else if (word > conn.prev_end && word <= conn.una) begin
        serve_cut(conn, word, 0);
      end
      else if (!discarded_before(conn, word))
        error($sformatf("%s: segment starts at word %0d, expected %0d (una %0d, rewind %0b)", where, word,
                        conn.prev_end, conn.una, conn.rewind_pending));
      conn.prev_end = word + words;
      if (conn.prev_end > conn.max_end)
        conn.max_end = conn.prev_end;
      conn.segments++;
    endfunction

    // A segment cut for a freed page while its connection is live owes a
    // restart at una. Segments picked before the cut still leave first, and
    // a restart picked before the cut may serve it, so one more restart at
    // una stays allowed after the one that serves it.
    function void owe_cut(tfe_conn conn, int floor_word);
      conn.cut_due      = 1;
      conn.cut_optional = 0;
      conn.cut_floor    = floor_word;
    endfunction

    function void serve_cut(tfe_conn conn, int word, bit restart);
      if (word < conn.cut_floor || word > conn.una)
        return;
      if (conn.cut_due) begin
        conn.cut_due      = 0;
        conn.cut_optional = 1;
      end
      else if (restart)
        conn.cut_optional = 0;
    endfunction

    // A segment discarded without any beat is not seen. A start that follows
    // no rule is taken as the end of such a segment when that segment could
    // have started on a freed page, at the previous end, at a pending
    // restart or at an owed one, within one maximum segment size.
    function bit discarded_before(tfe_conn conn, int word);
      if (!live(conn) || conn.base_abs < 0)
        return 0;
      for (int start = word - 1; start >= 0 && start >= word - mss_limit; start--) begin
        if (start == conn.prev_end ||
            (conn.rewind_pending && start >= conn.rewind_una && start <= conn.una) ||
            (conn.rewind_optional && start >= conn.optional_una && start <= conn.una) ||
            ((conn.cut_due || conn.cut_optional) && start >= conn.cut_floor && start <= conn.una))
          if (page_free_cycle.exists(epoch_page(conn.base_abs + start))) begin
            owe_cut(conn, start + 1);
            return 1;
          end
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the tests
    // ------------------------------------------------------------------------

    // Words a connection can still send: up to the head and its window
    function int backlog(tfe_conn conn);
      int reach;
      if (!live(conn) || conn.base_abs < 0)
        return 0;
      reach = head_words() - (conn.base_abs - epoch_base);
      if (conn.limit < reach)
        reach = conn.limit;
      return reach - conn.delivered;
    endfunction

    // CONN_STATUS without rewind_gen, which merges pending rewinds
    function logic [31:0] status_word(int id);
      tfe_conn conn;
      conn = conns[id];
      if (conn == null)
        return 32'd0;
      return {1'b1, conn.dropped, 4'b0000, 13'(conn.wnd), 13'(ring_word(una_abs(conn)))};
    endfunction
  endclass

endpackage
