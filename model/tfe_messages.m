-- ============================================================================
-- tfe_messages.m : ring, connection and acknowledgment message model
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Cut to finish within five minutes with the liveness check. Left out:
--   segment loss (the receiver holds every word sent, timeouts are spurious)
--   window updates (the window stays WINDOW words)
--   more than one event in flight, and the slot behind a lane's segment
--   the third-duplicate count (every duplicate rewinds)
--   sequence numbers apart from ring positions (OPEN_SEQ equals the start word)
--   rewind generations beyond one bit
-- The rewinds from timeouts and duplicates, the lap drops, close and reopen,
-- and the stale marking of a refilled page stay in.

const
  CONNS      : 2;
  LANES      : 2;
  PAGES      : 3;
  PAGE_WORDS : 1;
  WORDS      : 3;     -- PAGES * PAGE_WORDS
  SPAN       : 6;     -- sequence and stream positions count modulo twice the ring
  MSS        : 2;
  WINDOW     : 2;     -- fixed, in words
  ACK_SLOTS  : 1;
  QUEUE      : 1;     -- segments a lane holds

  -- Deliberate fault for showing that the checker fails. It skips the test of
  -- the dropped flag in the acknowledge processor. Keep it false when committed.
  BUG_ACK_IGNORES_DROPPED : false;

type
  Conn     : scalarset(CONNS);
  Lane     : scalarset(LANES);
  Word     : 0..WORDS-1;
  Page     : 0..PAGES-1;
  Position : 0..SPAN-1;
  Holders  : 0..CONNS;
  Gen      : 0..1;
  Length   : 1..MSS;
  Depth    : 0..QUEUE;
  Slot     : 0..ACK_SLOTS-1;

  Connection : record
    open        : boolean;
    dropped     : boolean;
    next_seq    : Position;
    max_seq     : Position;
    rewind_seen : Gen;
    una_seq     : Position;
    rewind_gen  : Gen;
    sent_high   : Position;
  end;

  Segment : record
    conn   : Conn;
    seq    : Position;
    length : Length;
    issued : 0..MSS;
    stale  : boolean;
  end;

  LaneQueue : record
    depth   : Depth;
    entry   : array [0..QUEUE-1] of Segment;
  end;

  EventKind : enum { ACKNOWLEDGE, TIMEOUT };

  Event : record
    valid  : boolean;
    kind   : EventKind;
    conn   : Conn;
    number : Position;
  end;

var
  head         : Position;
  ring         : array [Word] of Position;
  tail         : Page;
  count        : array [Page] of Holders;
  freed        : array [Page] of boolean;
  conn         : array [Conn] of Connection;
  lane         : array [Lane] of LaneQueue;
  events       : array [Slot] of Event;
  open_pending : boolean;
  open_conn    : Conn;

-- ============================================================================
-- Pointer arithmetic
-- ============================================================================

function distance(a : Position; b : Position) : Position;
begin
  return (a + SPAN - b) % SPAN;
end;

function later(a : Position; b : Position) : boolean;
begin
  return distance(a, b) != 0 & distance(a, b) < WORDS;
end;

function page_of(p : Position) : Page;
begin
  return (p % WORDS) / PAGE_WORDS;
end;

function head_page() : Page;
begin
  return page_of((head + SPAN - 1) % SPAN);
end;

-- Tail compare as the pick and the lanes make it
function page_live(p : Page) : boolean;
begin
  return (p + PAGES - tail) % PAGES <= (head_page() + PAGES - tail) % PAGES;
end;

function holds(c : Conn) : boolean;
begin
  return conn[c].open & !conn[c].dropped;
end;

function holders_of(p : Page) : Holders;
var n : Holders;
begin
  n := 0;
  for c : Conn do
    if holds(c) & page_of(conn[c].una_seq) = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function lane_holds(c : Conn) : boolean;
begin
  for l : Lane do
    for i := 0 to QUEUE-1 do
      if i < lane[l].depth & lane[l].entry[i].conn = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Connection changes
-- ============================================================================

procedure release(c : Conn);
begin
  count[page_of(conn[c].una_seq)] := count[page_of(conn[c].una_seq)] - 1;
end;

procedure idle_fields(c : Conn);
begin
  undefine conn[c].next_seq;
  undefine conn[c].max_seq;
  undefine conn[c].rewind_seen;
  undefine conn[c].una_seq;
  undefine conn[c].rewind_gen;
  undefine conn[c].sent_high;
end;

procedure drop(c : Conn);
begin
  release(c);
  conn[c].dropped := true;
end;

procedure rewind(c : Conn);
begin
  if conn[c].rewind_gen = conn[c].rewind_seen then
    conn[c].rewind_gen := (conn[c].rewind_gen + 1) % 2;
  end;
end;

procedure start(c : Conn; p : Position);
begin
  conn[c].open        := true;
  conn[c].dropped     := false;
  conn[c].next_seq    := p;
  conn[c].max_seq     := p;
  conn[c].rewind_seen := 0;
  conn[c].una_seq     := p;
  conn[c].rewind_gen  := 0;
  conn[c].sent_high   := p;
  count[page_of(p)]   := count[page_of(p)] + 1;
end;

-- Lanes watch every page the tail frees, because a page-index compare at issue
-- passes again once the writer has refilled the page.
procedure mark_stale(f : Page);
var e : Segment;
begin
  for l : Lane do
    for i := 0 to QUEUE-1 do
      if i < lane[l].depth then
        e := lane[l].entry[i];
        if holds(e.conn) then
          if page_of((e.seq + e.issued) % SPAN) = f then
            lane[l].entry[i].stale := true;
          end;
        end;
      end;
    end;
  end;
end;

procedure pop_segment(l : Lane);
var i : 0..QUEUE;
begin
  i := 1;
  while i < QUEUE do
    lane[l].entry[i-1] := lane[l].entry[i];
    i := i + 1;
  end;
  undefine lane[l].entry[QUEUE-1];
  lane[l].depth := lane[l].depth - 1;
end;

procedure post(kind : EventKind; c : Conn; number : Position);
var placed : boolean;
begin
  placed := false;
  for s : Slot do
    if !placed & !events[s].valid then
      events[s].valid  := true;
      events[s].kind   := kind;
      events[s].conn   := c;
      events[s].number := number;
      placed := true;
    end;
  end;
  assert placed "acknowledgment slot overrun";
end;

procedure clear_event(s : Slot);
begin
  events[s].valid := false;
  undefine events[s].kind;
  undefine events[s].conn;
  undefine events[s].number;
end;

function events_full() : boolean;
begin
  for s : Slot do
    if !events[s].valid then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Ingress writer, guard page and lap drops
-- ============================================================================

rule "ingress write"
  true
==>
var w : Word; p : Page; q : Page; written : Position;
begin
  written := head;
  w := head % WORDS;
  p := w / PAGE_WORDS;

  if w % PAGE_WORDS = 0 then
    if !freed[p] then
      error "writer enters a held page";
    end;
    q := (p + 1) % PAGES;
    if !freed[q] then
      for c : Conn do
        if holds(c) & page_of(conn[c].una_seq) = q then
          conn[c].dropped := true;
        end;
      end;
      count[q] := 0;
      freed[q] := true;
      mark_stale(q);
      tail     := (q + 1) % PAGES;
    end;
    freed[p] := false;
  end;

  ring[w] := written;
  head    := (head + 1) % SPAN;

  -- every beat starts a message here
  if open_pending & !lane_holds(open_conn) then
    start(open_conn, written);
    open_pending := false;
    undefine open_conn;
  end;
end;

rule "tail frees a page"
  tail != head_page() & count[tail] = 0
==>
begin
  if freed[tail] then
    error "tail already free";
  end;
  freed[tail] := true;
  mark_stale(tail);
  tail := (tail + 1) % PAGES;
end;

-- ============================================================================
-- Open and close
-- ============================================================================

ruleset c : Conn do

  rule "open request"
    !conn[c].open & !open_pending
  ==>
  begin
    open_pending := true;
    open_conn    := c;
  end;

  rule "close"
    conn[c].open
  ==>
  begin
    if !conn[c].dropped then
      release(c);
    end;
    conn[c].open    := false;
    conn[c].dropped := true;
    idle_fields(c);

    -- Old events must never reach a new incarnation, so the sender removes them here.
    for s : Slot do
      if events[s].valid & events[s].conn = c then
        clear_event(s);
      end;
    end;
  end;

end;

-- ============================================================================
-- Pick, window and ring checks, segment hand-off
-- ============================================================================

ruleset c : Conn; l : Lane do
  rule "pick"
    holds(c)
    & lane[l].depth < QUEUE
    & (lane_holds(c) -> (lane[l].depth = 1 & lane[l].entry[0].conn = c))
  ==>
  var first : Position; limit : Position; room : Position; length : Length; una : Position;
  begin
    una := conn[c].una_seq;

    -- Only the difference of the generations matters, so both return to 0
    if conn[c].rewind_gen != conn[c].rewind_seen then
      conn[c].next_seq    := una;
      conn[c].rewind_seen := 0;
      conn[c].rewind_gen  := 0;
    end;

    if later(una, conn[c].max_seq) then
      drop(c);
    else
      if later(una, conn[c].next_seq) then
        conn[c].next_seq := una;
      end;

      first := conn[c].next_seq;
      limit := distance((una + WINDOW) % SPAN, first);
      room  := distance(head, first);
      if later((una + WINDOW) % SPAN, first) & room != 0 & room < WORDS
         & page_live(page_of(first)) then
        length := MSS;
        if limit < length then length := limit; end;
        if room < length then length := room; end;

        -- A retransmission ends at max_seq so that an abort never cuts unsent words
        if later(conn[c].max_seq, first) & distance(conn[c].max_seq, first) < length then
          length := distance(conn[c].max_seq, first);
        end;
        lane[l].entry[lane[l].depth].conn   := c;
        lane[l].entry[lane[l].depth].seq    := first;
        lane[l].entry[lane[l].depth].length := length;
        lane[l].entry[lane[l].depth].issued := 0;
        lane[l].entry[lane[l].depth].stale  := false;
        lane[l].depth := lane[l].depth + 1;
        conn[c].next_seq := (first + length) % SPAN;
        if later(conn[c].next_seq, conn[c].max_seq) then
          conn[c].max_seq := conn[c].next_seq;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Lane issue, egress beats and the receiver
-- ============================================================================

ruleset l : Lane do
  rule "lane issues a word"
    lane[l].depth > 0
  ==>
  var c : Conn; q : Position; p : Position; cut : boolean; s : Segment;
  begin
    s := lane[l].entry[0];
    c := s.conn;
    q := (s.seq + s.issued) % SPAN;

    -- The lane may only ever see a connection it holds.
    if !conn[c].open & !conn[c].dropped then
      error "lane holds a closed connection that is not dropped";
    end;

    cut := conn[c].dropped | s.stale;
    if !cut then
      p := q;
      cut := !page_live(page_of(p));
    end;

    if cut then
      pop_segment(l);
    else
      if freed[page_of(p)] then
        error "read of a freed page";
      end;
      if ring[p % WORDS] != p then
        error "beat carries a word other than the one written at its position";
      end;
      lane[l].entry[0].issued := s.issued + 1;

      if s.issued + 1 = s.length then
        -- Segment complete at the transmit engine
        if later(s.seq, conn[c].sent_high) then
          error "segment leaves ahead of its connection's stream";
        end;
        if later((s.seq + s.length) % SPAN, conn[c].sent_high) then
          conn[c].sent_high := (s.seq + s.length) % SPAN;
        end;
        pop_segment(l);
      end;
    end;
  end;
end;

ruleset c : Conn do
  rule "receiver acknowledges"
    conn[c].open & !events_full()
  ==>
  begin
    post(ACKNOWLEDGE, c, conn[c].sent_high);
  end;

  rule "transmit engine times out"
    conn[c].open & !events_full() & conn[c].sent_high != conn[c].una_seq
  ==>
  begin
    post(TIMEOUT, c, 0);
  end;
end;

-- ============================================================================
-- Acknowledge processor
-- ============================================================================

ruleset s : Slot do
  rule "acknowledgment event"
    events[s].valid
  ==>
  var c : Conn; e : Event; delta : Position; una : Position; old_page : Page; new_page : Page;
  begin
    e := events[s];
    c := e.conn;
    clear_event(s);

    if !conn[c].open then
      -- discarded
    elsif conn[c].dropped & !BUG_ACK_IGNORES_DROPPED then
      -- discarded
    else
      una := conn[c].una_seq;
      switch e.kind
      case TIMEOUT:
        rewind(c);
      case ACKNOWLEDGE:
        delta := distance(e.number, una);
        if delta > distance(head, una) then
          -- beyond the head, dropped
        elsif delta = 0 then
          rewind(c);
        else
          old_page := page_of(una);
          new_page := page_of(e.number);
          conn[c].una_seq   := e.number;
          count[old_page] := count[old_page] - 1;
          count[new_page] := count[new_page] + 1;
        end;
      else
        error "unexpected event kind";
      end;
    end;
  end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate
begin
  head := 1;
  ring[0] := 0;
  tail := 0;
  for p : Page do
    count[p] := 0;
    freed[p] := (p != 0);
  end;
  for c : Conn do
    conn[c].open    := false;
    conn[c].dropped := false;
    idle_fields(c);
  end;
  for l : Lane do
    lane[l].depth := 0;
    undefine lane[l].entry;
  end;
  for s : Slot do
    clear_event(s);
  end;
  open_pending := false;
  undefine open_conn;
end;

invariant "page counts equal holders"
  forall p : Page do
    count[p] = holders_of(p)
  end;

-- A connection acknowledged up to the head holds the page the writer enters next
invariant "held pages are live"
  forall c : Conn do
    holds(c) -> (!freed[page_of(conn[c].una_seq)] | conn[c].una_seq = head)
  end;

invariant "tail compare matches the freed pages"
  forall p : Page do
    page_live(p) = !freed[p]
  end;

invariant "una within the head"
  forall c : Conn do
    holds(c) -> distance(head, conn[c].una_seq) < WORDS
  end;

liveness "every connection can catch up"
  !open_pending
  & (forall l : Lane do lane[l].depth = 0 end)
  & (forall c : Conn do
       holds(c) -> (conn[c].una_seq = head)
     end);
