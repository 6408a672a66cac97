-- ============================================================================
-- tfe_pipeline.m : pick and acknowledge pipelines, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Smallest size at which the pipelines collide. Left out: the window, head and
-- tail checks of P2 and the table read of P1 (the pick takes one word a
-- segment), duplicates and rewinds (an acknowledgment advances una by one),
-- lanes, drops and the register ring beyond its K0 event and P0 slot. The
-- liveness check of the mask is left out, its proof runs past five minutes.

const
  CONNS   : 2;
  NUMBERS : 3;     -- una and next count modulo this

  -- Deliberate faults for showing that the checker fails. They remove the K3
  -- bypass of the K1 read and release the mask at the first S write to land.
  -- Keep them false when committed.
  BUG_NO_K3_BYPASS : false;
  BUG_EARLY_UNMASK : false;

type
  Conn   : scalarset(CONNS);
  Number : 0..NUMBERS-1;
  Kind   : enum { NONE, ADVANCE, CONFIG };

  Stage : record
    kind  : Kind;
    conn  : Conn;
    value : Number;
  end;

var
  ack_state  : array [Conn] of Number;
  send_state : array [Conn] of Number;
  masked     : array [Conn] of boolean;
  k0         : Stage;
  k1         : Stage;
  k2         : Stage;
  k3         : Stage;
  p0         : Stage;
  p1         : Stage;
  p2         : Stage;
  p3         : Stage;
  una        : array [Conn] of Number;
  next       : array [Conn] of Number;

-- ============================================================================
-- Procedures
-- ============================================================================

procedure empty(var s : Stage);
begin
  s.kind := NONE;
  undefine s.conn;
  undefine s.value;
end;

function in_flight(c : Conn) : boolean;
begin
  return (p0.kind != NONE & p0.conn = c)
       | (p1.kind != NONE & p1.conn = c)
       | (p2.kind != NONE & p2.conn = c);
end;

function ack_read(c : Conn) : Number;
begin
  if k2.kind != NONE & k2.conn = c then
    if k2.kind = CONFIG then
      return 0;
    end;
    return (k2.value + 1) % NUMBERS;
  end;
  if !BUG_NO_K3_BYPASS & k3.kind != NONE & k3.conn = c then
    return k3.value;
  end;
  return ack_state[c];
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- Each cycle takes at most one acknowledgment event (an advance, or a ring write
-- to A as a K0 event) and at most one P0 slot (a pick, or a ring write to S).
ruleset event : Kind; event_conn : Conn; slot : Kind; slot_conn : Conn do
  rule "cycle"
    (event = NONE -> event_conn = slot_conn)
    & (slot = NONE -> slot_conn = event_conn)
    & (slot = ADVANCE -> !masked[slot_conn])
  ==>
  var written : Number; ack_value : Number; send_value : Number;
  begin

    -- Reads before any register moves
    if k1.kind != NONE then
      ack_value := ack_read(k1.conn);
    end;
    if p1.kind != NONE then
      send_value := send_state[p1.conn];
    end;

    -- K3 write lands in the ack state
    if k3.kind != NONE then
      ack_state[k3.conn] := k3.value;
    end;

    -- K2 update and reference check
    if k2.kind != NONE then
      if k2.kind = ADVANCE then
        if k2.value != una[k2.conn] then
          error "K1 read a stale una";
        end;
        written := (k2.value + 1) % NUMBERS;
      else
        written := 0;
      end;
      una[k2.conn] := written;
      k3.kind  := k2.kind;
      k3.conn  := k2.conn;
      k3.value := written;
    else
      empty(k3);
    end;

    -- K1 read with the K2 and K3 bypass
    if k1.kind != NONE then
      k2.kind  := k1.kind;
      k2.conn  := k1.conn;
      k2.value := ack_value;
    else
      empty(k2);
    end;

    k1 := k0;
    if event = NONE then
      empty(k0);
    else
      k0.kind := event;
      k0.conn := event_conn;
      undefine k0.value;
    end;

    -- S write lands and releases the mask
    -- A ring write to S can follow a pick of the same connection, so only the
    -- last write in flight releases the mask.
    if p3.kind != NONE then
      send_state[p3.conn] := p3.value;
      if BUG_EARLY_UNMASK | !in_flight(p3.conn) then
        masked[p3.conn] := false;
      end;
    end;

    -- P2 sizes the segment and writes S
    if p2.kind != NONE then
      if p2.kind = ADVANCE then
        if p2.value != next[p2.conn] then
          error "P1 read a stale next";
        end;
        written := (p2.value + 1) % NUMBERS;
      else
        written := 0;
      end;
      next[p2.conn] := written;
      p3.kind  := p2.kind;
      p3.conn  := p2.conn;
      p3.value := written;
    else
      empty(p3);
    end;

    -- P1 reads S, which has no bypass
    if p1.kind != NONE then
      p2.kind  := p1.kind;
      p2.conn  := p1.conn;
      p2.value := send_value;
    else
      empty(p2);
    end;

    p1 := p0;
    if slot = NONE then
      empty(p0);
    else
      p0.kind := slot;
      p0.conn := slot_conn;
      undefine p0.value;
      masked[slot_conn] := true;
    end;
  end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate
begin
  for c : Conn do
    ack_state[c]  := 0;
    send_state[c] := 0;
    masked[c]     := false;
    una[c]        := 0;
    next[c]       := 0;
  end;
  empty(k0);
  empty(k1);
  empty(k2);
  empty(k3);
  empty(p0);
  empty(p1);
  empty(p2);
  empty(p3);
end;

invariant "ack state settles to the reference"
  forall c : Conn do
    (k2.kind = NONE | k2.conn != c) & (k3.kind = NONE | k3.conn != c)
    -> ack_state[c] = una[c]
  end;

invariant "send state settles to the reference"
  forall c : Conn do
    (p2.kind = NONE | p2.conn != c) & (p3.kind = NONE | p3.conn != c)
    -> send_state[c] = next[c]
  end;
