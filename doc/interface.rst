====================
Nosean-TFE Interface
====================

.. sectnum::
   :suffix: .

Ports
=====

Nosean-TFE is seen by the switch through four streams on ``clk``, a register
ring on ``rr_clk`` and the scan ports. Every stream is valid/ready. A beat
moves at a ``clk`` edge where valid and ready are both high, and a beat that
the block offers stays on its port unchanged until it is taken. Inputs are
sampled and outputs launched on the rising edge of the clock named in the
tables.

The ingress ports are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Bits
     - In reset
     - Function
   * - ``in_valid``
     - in
     - 1
     - ignored
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - 0
     - high whenever the core is out of reset
   * - ``in_data``
     - in
     - 128
     - ignored
     - 16 bytes of a message, byte k in bits 8k+7 to 8k
   * - ``in_last``
     - in
     - 1
     - ignored
     - the beat is the last of its message

The acknowledgment ports are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Bits
     - In reset
     - Function
   * - ``ack_valid``
     - in
     - 1
     - ignored
     - an event is offered
   * - ``ack_ready``
     - out
     - 1
     - 0
     - high out of reset, except in a cycle in which a configuration or
       drop event takes the acknowledge pipeline's slot (section 4.3)
   * - ``ack_data``
     - in
     - 64
     - ignored
     - the event (section 4.1)

The ports of egress lane N, for N from 0 to 3, are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Bits
     - In reset
     - Function
   * - ``egN_valid``
     - out
     - 1
     - 0
     - a beat is offered
   * - ``egN_ready``
     - in
     - 1
     - ignored
     - the transmit engine takes the beat
   * - ``egN_data``
     - out
     - 128
     - any
     - one ring word, as it arrived on ``in_data``
   * - ``egN_conn``
     - out
     - 8
     - 0
     - connection of the segment
   * - ``egN_seq``
     - out
     - 32
     - 0
     - sequence number of the beat's first byte
   * - ``egN_len``
     - out
     - 11
     - 0
     - length of the whole segment in bytes, the same on all its beats
   * - ``egN_last``
     - out
     - 1
     - 0
     - last beat of the segment
   * - ``egN_abort``
     - out
     - 1
     - 0
     - with ``egN_last``, the segment was cut short and is discarded

The register ring ports are given in the following table. They are all on
``rr_clk`` except ``rr_rst_n``, which is asserted asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Bits
     - In reset
     - Function
   * - ``rr_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rr_rst_n``
     - in
     - 1
     -
     - ring reset, low active
   * - ``rr_in_valid``
     - in
     - 1
     - ignored
     - a beat arrives from the previous node
   * - ``rr_in_data``
     - in
     - 64
     - ignored
     - the arriving beat (section 6.1)
   * - ``rr_out_valid``
     - out
     - 1
     - 0
     - a beat leaves for the next node
   * - ``rr_out_data``
     - out
     - 64
     - 0
     - the leaving beat

The clock, reset and scan ports are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Bits
     - In reset
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, low active
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 17
     -
     - chain inputs, chains 0 to 15 on ``clk`` and chain 16 on ``rr_clk``
   * - ``scan_out``
     - out
     - 17
     -
     - chain outputs, low until the chains are stitched

Resets
======

Reset timing
------------

Each reset port is asserted asynchronously and released through a
synchronizer in its own domain. The logic of the domain enters reset at the
second edge of its clock after the port falls, so its flops take their reset
values from the third edge on, and it leaves reset at the fourth edge after
the port rises. When the port rises inside the setup window of the
synchronizer, release comes one edge later. A pulse of any width that the
synchronizer's asynchronous clear catches gives a full reset. No minimum
pulse width beyond that is needed.

The timing at the ports is given in the following table for the core reset.
The ring reset behaves the same on ``rr_clk``, except that ``rr_out_valid``
falls after the third edge, so a beat or answer loaded at the second edge
still leaves.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Edge of ``clk``
   * - ``rst_n`` falls
     - edge 1 is the first edge after it
   * - Last transfer accepted before the reset
     - edge 2
   * - ``in_ready`` and ``ack_ready`` low
     - after edge 2, so no transfer is accepted from edge 3 on
   * - every ``egN_valid`` low
     - after edge 2, together with ``in_ready``, so the last beat can be
       taken at edge 2
   * - ``rst_n`` rises
     - edge 1 is the first edge after it
   * - ``in_ready`` and ``ack_ready`` high
     - after edge 4
   * - First transfer accepted
     - edge 5, or edge 6 when ``rst_n`` rose within the setup window

The ring node ignores ``rr_in_valid`` from the third ``rr_clk`` edge after
``rr_rst_n`` falls to the fourth edge after it rises. A request that the node
takes at the first or second edge after the fall is dropped before it reaches
the core, so it has no effect and gets no answer. A beat passing the node at
those edges is still forwarded. The first beat taken after the reset is
the one present at the fifth edge after the rise, and requests up to the
ninth edge may be answered ERROR. From the tenth edge on every request is
served.

Reset of one domain
-------------------

A reset of one domain alone has the effects in the following table. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - Core
     - ``in_ready``, ``ack_ready`` and every ``egN_valid`` are low. Beats in
       the output FIFOs are lost, and a segment cut by the reset ends
       without a last or abort beat. All connections are closed, the head
       and the tail return to word 0 and page 0, the page counts and the
       counters are cleared, and every register returns to its reset value.
       The ring node keeps forwarding and answers every request that it
       serves with ERROR (section 6.3). The next ingress beat after the
       reset is written to word 0 and starts a message.
   * - Ring
     - ``rr_out_valid`` is low and ``rr_in_valid`` is ignored. A beat
       passing the node is lost. The core keeps its configuration, its
       connections and its traffic, and every stream runs on.

Ingress
=======

An ingress beat is one 16-byte word of a message. The k-th beat accepted
after a core reset is written to ring word k mod ``RING_WORDS``, where
``RING_WORDS`` is 256 x ``NUM_BANKS`` (4,096 at 16 banks). A message starts
with the first beat after a reset or after a beat with ``in_last``. The block
accepts a beat in every cycle and never stalls ingress outside reset. Words
are moved to egress unchanged.

The writer keeps one guard page of 32 words. When it accepts the first word
of page p, it frees page p+1 of the previous lap if a connection still holds
it, and it drops every connection whose acknowledged point lies on that page
(a lap drop). A connection is therefore dropped when the writer enters the
page just before its una page, and a live connection has at most
``RING_WORDS`` - 32 unacknowledged words.

Acknowledgments
===============

Event format
------------

An acknowledgment event is one 64-bit beat on ``ack_data`` in the format
given in the following table.

=======  ============  ====================================================
Bits     Field         Meaning
=======  ============  ====================================================
63:62    type          0 acknowledgment, 1 timeout, 2 and 3 ignored
61:54    connection    0 to 255
53:52    reserved      ignored
51:48    shift         the connection's window scale
47:32    window        the receiver's window field
31:0     number        acknowledgment number, a byte sequence number
=======  ============  ====================================================

The window in bytes is the window field shifted left by the event's own
shift, clamped to ``RING_WORDS`` x 16 bytes. The window in words is that
figure divided by 16, rounded down. The connection may send every whole word
below una plus the window in words.

Event processing
----------------

Events are processed one per cycle in the order they are accepted. The first
row of the following table that matches an event decides its outcome. In the
table, delta is the acknowledgment number less the connection's una sequence
number modulo 2^32, taken in whole words (its low 4 bits are ignored), and
ahead is the number of written words from una to the head, with the head as
it stands two cycles after the event is accepted.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Condition
     - Outcome
   * - type 2 or 3
     - nothing changes, ``ACK_IGNORED`` counts it
   * - the connection is closed or dropped, or its open has not taken
       effect
     - nothing changes, ``ACK_DISCARDED`` counts it
   * - type 1 (timeout)
     - rewind, duplicate count cleared, window unchanged
   * - type 0, delta of 0 words
     - A duplicate when the event's advertised window, its window field
       shifted left by its shift in bytes before any clamp, equals that of
       the last event that set the connection's window (``OPEN_WND`` x 16
       bytes when none has since the open). Windows are compared by value,
       whatever the fields and shifts that make them. The duplicate count
       then steps, and at the third duplicate the connection rewinds and the
       count is cleared. With any other advertised window the event is a
       window update, which sets the window and leaves the duplicate count
       unchanged (TCP Congestion Control, RFC 5681, section 2).
   * - type 0, delta beyond ahead, or the number behind una (delta of
       2^31 bytes or more)
     - nothing changes, ``ACK_BEYOND_HEAD`` counts it
   * - type 0, any other delta
     - una advances by delta words and its sequence number by 16 bytes a
       word, the window is updated, the duplicate count is cleared, and the
       connection's page hold moves to the page of the new una

A rewind makes a segment of the connection start again at una with una's
sequence number, a restart. The restart is pending from the rewind until its
first beat leaves. A rewind accepted while a restart is pending, up to the
cycle of that first beat, either merges into a restart or causes one more
restart at una after it. Either outcome is correct, and every further rewind
does the same, so a burst of rewinds never gives more restarts than rewinds.
A rewind accepted when no restart is pending always causes one, and no
rewind is lost. A restart whose segment is discarded for a freed page before
its first beat is still pending, and the resend after the cut serves it
(section 5.3). When una has passed the end of the highest segment picked
for the connection, its next pick drops it and ``PROTOCOL_ERRORS`` counts
it. When una is ahead of the next word to send, as after a late
acknowledgment that follows a rewind, sending resumes at una.

Acknowledgment slot
-------------------

A close takes one cycle of the acknowledge pipeline, an open two (its close
when the command is served and its start when it takes effect), and a
protocol-error drop one or two. ``ack_ready`` is low in each of those
cycles. Outside them and reset, ``ack_ready`` stays high and one event is
taken in every cycle.

Egress
======

Beats and segments
------------------

A segment is a run of consecutive words of one connection on one lane, one
beat for each word. Its beats carry the sideband in the following table.

=============  ==========================================================
Port           Value on every beat of a segment
=============  ==========================================================
``egN_conn``   the connection
``egN_seq``    the sequence number of the beat's first byte, the
               segment's first number plus 16 for each earlier beat
``egN_len``    the segment's length in bytes, 16 times its word count
``egN_last``   1 on the last beat only
``egN_abort``  0 except on an abort beat
=============  ==========================================================

Byte k of a beat (bits 8k+7 to 8k) has sequence number ``egN_seq`` + k. The
data of a beat is the ring word at the connection's start word plus
(``egN_seq`` - ``OPEN_SEQ``) / 16, modulo ``RING_WORDS``, where the start
word and ``OPEN_SEQ`` are those of the connection's open.

Segment size
------------

A segment starts at the connection's next word, which is una after a rewind
or after a cut for a freed page (section 5.3). Its length in words is the
smallest of the maximum segment size in ``CTRL``, the words left in the
window and the written words left before the head. A segment that starts
below the end of the highest segment the connection has sent, as after a
rewind, also ends at that end at most, so a resent segment never carries
words that were never sent. A connection with no whole
word in its window or no written word to send gets no segment until an
acknowledgment of it, a head advance or a cut of one of its segments for a
freed page. A segment never starts on a freed
page.

Aborts and discards
-------------------

A segment is cut short when the lane finds its connection dropped or the
word's page freed at a word issue. A page counts as freed for a segment once
the tail has left it while the segment waited in the lane or its slot, even
when the writer has since refilled the page. The beats of the words issued before the
cut are sent as usual with ``egN_last`` low, and one abort beat follows in
the format given in the following table.

=============  ============================================================
Port           Value on an abort beat
=============  ============================================================
``egN_data``   0
``egN_conn``   the connection
``egN_seq``    the sequence number of the first word that was not sent
``egN_len``    the segment's length as on its other beats
``egN_last``   1
``egN_abort``  1
=============  ============================================================

A segment found cut before any of its words was issued is discarded without
any beat. A segment whose words were all issued before the cut completes
normally. A cut for a freed page leaves the connection live, and the
connection then sends again from una. Its segments that were handed to a
lane before the cut was found still leave first, continuing from the end of
the cut segment, and its next segment after them is a restart at una, which
also serves a rewind pending at its pick. A cut for a drop leaves the
connection dropped until it is opened again.

Lanes and order
---------------

While any word or beat of a connection is in a lane, the connection's next
segment goes only to that lane. Otherwise it goes to any lane with a free
slot, and the choice of lane is free. The segments of one connection leave in
the order they were picked. After a rewind that order is not the order of
sequence numbers. The order of segments of different connections, within a
lane or across lanes, is free.

Register ring
=============

Beat format
-----------

Each request and each answer is one 64-bit beat in the format given in the
following table.

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
63:62    operation    0 none, 1 read, 2 write, 3 reserved
61:56    hop count    nodes still to pass before the serving node
55:54    status       0 not yet served, 1 OK, 2 ERROR, 3 BAD_ADDRESS
53:32    address      register address, 22 bits
31:0     data         write data, or read data on an answer
=======  ===========  =========================================================

Node actions
------------

The node takes a beat at every ``rr_clk`` edge with ``rr_in_valid`` high and
acts on it as given in the following table. A forwarded beat leaves on
``rr_out_*`` one ``rr_clk`` cycle after it arrived, with ``rr_out_valid``
high for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Arriving beat
     - Action
   * - status not 0 (an answer)
     - forwarded unchanged
   * - status 0, hop count not 0
     - forwarded with the hop count less one
   * - status 0, hop count 0, operation 0
     - forwarded unchanged
   * - status 0, hop count 0, operation 3
     - answered ERROR one cycle later, data unchanged
   * - status 0, hop count 0, operation 1 or 2
     - served. The answer leaves with the same operation, hop count and
       address. A read answered OK carries the register's value, and a read
       answered otherwise carries 0. A write answer carries the written data.

The request crosses to ``clk`` and its answer leaves the node at most 8
``rr_clk`` cycles after the request arrived, plus one cycle for each passing
beat that leaves before it. A write to ``CONN_CMD`` made while an open is
pending is the one exception, and its answer waits until that open takes
effect (section 8). The ring master keeps one request
outstanding and times out a lost one. If a passing beat and an answer are
ready to leave in the same cycle, the passing beat goes first and the answer
leaves in the next cycle without one.

Resets and the ring
-------------------

The outcome of a request met by a reset is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - core in reset when the request is served
     - answered ERROR, no effect
   * - core reset begins while the request is served
     - answered ERROR, or as served when the core finished the request
       before the reset reached it. Any effect that the request had is
       undone by the reset, because the reset returns every register and
       connection to its reset state.
   * - request served up to 8 ``rr_clk`` cycles after ``rst_n`` rises
     - answered ERROR or served, while the core's release crosses to
       ``rr_clk``
   * - ring reset begins while the beat passes the node
     - lost, the master times out
   * - ring reset begins while the request is served
     - the answer is lost and the master times out, unless the node loaded
       it on ``rr_out_data`` by the second edge after the fall. A write
       that the core had already taken takes effect.
   * - beat arrives before the fifth ``rr_clk`` edge after ``rr_rst_n``
       rises
     - ignored and lost, no effect
   * - request taken from the fifth to the ninth ``rr_clk`` edge after
       ``rr_rst_n`` rises
     - answered ERROR or served. An ERROR leaves no effect.

An answer with status OK means the request took effect exactly once. An
answer with ERROR means it left no lasting effect.

Registers
=========

Register map
------------

The registers are 32 bits wide and are listed in the following table. Bits
not named read 0 and ignore writes. A write to a read-only register is
answered OK and changes nothing. Any address not listed is answered
BAD_ADDRESS. The counters are 32-bit, wrap, and are cleared by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x7FE0, [15:8] ``NUM_BANKS``, [7:0] 0x01
   * - 0x001
     - ``CTRL``
     - RW
     - [6:0] maximum segment size in words, reset 91. A value of 0 reads
       back as written and acts as 1. Values above 91 are taken as
       written.
   * - 0x002
     - ``OPEN_SEQ``
     - RW
     - initial sequence number for the next open, reset 0
   * - 0x003
     - ``OPEN_WND``
     - RW
     - [12:0] initial window in words for the next open, taken as
       written, not clamped to the ring, reset 0
   * - 0x004
     - ``CONN_CMD``
     - WO
     - [8] 1 open, 0 close. [7:0] connection. Reads 0.
   * - 0x005
     - ``HEAD``
     - RO
     - [12:0] the next word the writer writes
   * - 0x006
     - ``TAIL``
     - RO
     - [7:0] the oldest page not yet freed. With no page held it follows
       the head's page.
   * - 0x007
     - ``PENDING``
     - RO
     - [0] an open is waiting to take effect
   * - 0x010
     - ``ACK_IGNORED``
     - RO
     - events of type 2 or 3
   * - 0x011
     - ``ACK_BEYOND_HEAD``
     - RO
     - acknowledgments beyond the head or behind una
   * - 0x012
     - ``ACK_DISCARDED``
     - RO
     - events for a closed or dropped connection
   * - 0x013
     - ``LAP_DROPS``
     - RO
     - connections dropped by the writer, one count for each connection
   * - 0x014
     - ``PROTOCOL_ERRORS``
     - RO
     - connections dropped for an acknowledgment of data never sent
   * - 0x015
     - ``MESSAGES_IN``
     - RO
     - messages started on ingress
   * - 0x016
     - ``SEGMENTS_OUT``
     - RO
     - segments ended on an egress stream, aborted ones included
   * - 0x100 + c
     - ``CONN_STATUS[c]``
     - RO
     - [31] open, [30] dropped, [29:28] ``rewind_gen``, [25:13] window in
       words, [12:0] una word of connection c. A connection that is not
       open reads 0.

A read returns the register as it stood in one ``clk`` cycle. All fields of
one ``CONN_STATUS`` read come from the same cycle.

Opening and closing connections
===============================

Software opens connection c by writing ``OPEN_SEQ`` and ``OPEN_WND`` and
then ``CONN_CMD`` with bit 8 set. The open captures ``OPEN_SEQ`` and
``OPEN_WND`` when the ``CONN_CMD`` write is served, and ``PENDING`` reads 1
until the open takes effect. The write is answered when it is served, so the
wait below shows only on ``PENDING``. It takes effect when both of the following
hold:

* no lane slot, current segment, issued read or output FIFO entry belongs to
  connection c, and
* the first beat of a message is accepted on ingress.

The connection then starts at that beat's word with una and next sequence
numbers of ``OPEN_SEQ``, a window of ``OPEN_WND`` words, no pending rewind,
``dropped`` clear and a hold on the start word's page. Its first segment
begins with that message. The ring is asynchronous to ``clk``, so a testbench
takes the start word from the connection's first segment, whose ``egN_seq``
is ``OPEN_SEQ``.

From the answer on, ``CONN_STATUS[c]`` reads the connection as open and
not dropped, with ``rewind_gen`` 0, a window of ``OPEN_WND`` words and una
at the head until the open takes effect, and at its start word from then
on.

Only one open can be pending. A ``CONN_CMD`` write made while one is pending
is answered after the pending open takes effect, and software reads
``PENDING`` before it writes the next command. While ingress is idle an open
stays pending.

A close takes effect when its write is served. The connection is marked
closed and dropped at once, so its segments in the lanes end with an abort
beat or are discarded. Its page hold is released, and its later events are
discarded. Opening a connection that is open closes it at once and then opens
it by the rules above.

Latency and throughput
======================

Fixed depth from acknowledgment to issue
----------------------------------------

The bank latency is measured at the ports from an acknowledgment that opens a
blocked connection's window. The conditions are the following:

* the connection is open, stopped by its window, and has at least one
  written word beyond the window,
* the acknowledgment advances una by one word and grants a window of one word
  (shift 0, window field 16),
* ingress is idle, every lane is empty, every ``egN_ready`` is high, no other
  connection is eligible and no register-ring request is in service.

Let the acknowledgment be accepted at ``clk`` edge a. The lane then issues
the segment's first read in the cycle that begins at edge a +
``ACK_TO_ISSUE_CYCLES``, and the first beat of the segment is taken at edge
a + ``ACK_TO_ISSUE_CYCLES`` + L. L is the bank latency, 6 for every bank.
The fixed depth is given in the following table, and it is the same at every
bank count.

.. |ACK_TO_ISSUE_CYCLES| replace:: 15

=========================  =========================
Constant                   Value (``clk`` edges)
=========================  =========================
``ACK_TO_ISSUE_CYCLES``    |ACK_TO_ISSUE_CYCLES|
=========================  =========================

Throughput
----------

The block accepts one ingress beat in every cycle and one acknowledgment in
every cycle except the slot cycles of section 4.3.

Four egress beats per cycle need four backlogged connections, one for each
lane, each with written data and an open window, and every ``egN_ready``
high, and a maximum segment size of at least 12 words. A connection is bound
to one lane while it has anything in it, so fewer connections keep fewer lanes
busy. Below 12 words a lane can wait for its next segment. Two lanes that read the same bank in one
cycle, or a lane that meets the writer, lose a cycle, so the sustained rate
is a little under four.

Requests that meet
==================

The outcome wherever two requests can meet on one address or resource is
given in the following table. Where the order is free, either outcome is
correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Writer and lane on one bank in one cycle
     - The writer is granted. The lane retries in the next cycle, and its
       six cycles count from the granted issue. A lane never reads a word
       that is being written, because a word enters the head only after its
       write.
   * - Two or more lanes on one bank in one cycle
     - One lane is granted by a priority that rotates for each bank, and
       the others retry in the next cycle. Which lane goes first is free.
       Each lane's own words leave in order.
   * - Acknowledgment and pick on one connection
     - The pick uses the connection table as it stood when the pick read
       it. An update written in the same cycle or later applies from the
       connection's next pick. The pick never leaves the connection blocked
       after an update that opened its window. A pick reads the table no
       earlier than 2 cycles before the segment two ahead of it on the same
       lane has issued its last word, and an event accepted fewer than 19
       cycles before a segment's first beat is never seen by the pick of
       that segment.
   * - Two acknowledgments on one connection in consecutive cycles
     - Both are processed in arrival order without a stall, and the second
       sees the result of the first.
   * - Configuration write and pick pipeline on one connection
     - The write of the send state takes a slot of the pick pipeline. A
       pick already in the pipeline writes first, and the configuration
       write lands after it and stands. A close sets ``dropped`` at once, so
       the segment of that pick is discarded or aborted.
   * - Configuration write and acknowledge pipeline on one connection
     - The write takes the acknowledge pipeline's slot (``ack_ready`` low
       for that cycle). Events accepted before it are processed first, and
       events after it see the new state. After a close, events are
       discarded.
   * - ``CONN_CMD`` while an open is pending
     - answered after the pending open takes effect (section 8)
   * - Open and an old segment of the same connection
     - The open waits until no word or beat of the connection is in any
       lane.
   * - ``CTRL`` write and a segment being sized
     - A segment uses the maximum segment size either before or after the
       write, and the order within that cycle is free. Segments already
       sized keep their length.
   * - Register read and an update of the register
     - The read returns the value before or after the update, and the order
       within that cycle is free.
   * - Lap drop and a pick of the connection
     - A pick that finds the connection dropped sends nothing. A segment
       handed to a lane in the cycle of the drop is discarded or aborted by
       the lane.
   * - Lap drop and a segment in a lane slot
     - The segment is discarded without any beat when the slot is loaded.
   * - Lap drop and a lane issue
     - The next issue finds the drop, and the segment ends with an abort
       beat after the beats already issued. A segment with all its words
       already issued completes normally. Data read before the drop is
       correct, because the writer reaches the freed page at least 26
       cycles after the drop.
   * - Lap drop and an acknowledgment of the connection
     - The event is discarded, including when the drop is made in the
       cycle the event is processed. Page counts do not change.
   * - Acknowledgment that frees the page of a queued segment
     - The lane finds the page freed at its next issue and ends the segment
       with an abort beat, or discards it when no word was issued. The
       connection stays live, and its next segment after those already in a
       lane starts at una (section 5.3).
   * - Cut for a freed page and a rewind of the connection
     - One restart at una serves both when its pick follows both. A restart
       picked before the cut was found is followed by one more. The choice
       is free.
   * - Tail leaves a page under a waiting segment, and the writer refills it
     - The segment is still cut at its next issue as for a freed page. The
       refilled data is never sent under the old sequence numbers.
   * - Rewind and a segment in flight
     - Segments already in a slot or a lane complete. The connection's next
       pick starts at una and follows them on the same lane.
   * - Rewind and a pick of the connection
     - A rewind processed in the cycle of a pick or later is served by a
       later pick of the connection. A rewind is never lost.
   * - Rewind and a pending restart of the connection
     - A rewind accepted before or in the cycle of the restart's first beat
       merges into that restart or causes one more restart at una. The
       choice is free (section 4.2).
   * - Several rewinds while a restart is pending
     - They give that restart and at most one more at una for each later
       rewind.
   * - Register-ring request and core reset
     - answered ERROR, or as served when the core finished the request
       before the reset, and no effect outlasts the reset (section 6.3)
   * - Register-ring request and ring reset
     - lost, and the master times out (section 6.3)
