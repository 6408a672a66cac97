========================
Nosean-TFE Specification
========================

.. sectnum::
   :suffix: .

Design
======

Nosean-TFE is the multicast-to-TCP fanout engine of the market-data
distribution switch. It appends one normalized feed to a 64 KB message ring
and sends the whole feed to up to 256 TCP connections, each at its own pace,
over four egress streams toward the switch's TCP transmit engines. An
acknowledge processor follows the acknowledgments and window of every
connection, and reclamation frees each ring page that no connection still
holds. Configuration arrives over a daisy-chained register ring.

The block is one flat ASAP7 design at 1.0 GHz with about 48,000 cells and
20 SRAM macros. The switch carries eight instances, one for each normalized
feed. The outline is therefore fixed at RTL freeze and never grows. The top
module and the sign-off level are both named ``nosean_tfe``.

The ring is striped across ``NUM_BANKS`` single-port banks of 256 x 128 bits
(4 KB each). The planned count is 16. Trial synthesis sets it between 12 and
20, at the count whose cell total comes nearest 48,000, with egress
unchanged. The connection count (256) and the lane count (4) are fixed.

The block accepts one ingress beat and one acknowledgment in every cycle. It
delivers four egress beats per cycle when four connections with data and
open windows spread their reads across the banks, at segment sizes of 12
words or more. Every bank reaches the
egress port six cycles after a granted read issue when no other request
contends for it.

Interfaces
==========

The ports are grouped by interface in the following table. Every stream is
valid/ready, and a beat moves at a ``clk`` edge where both are high. The
Nosean-TFE Interface document gives every port, format and register, and the
outcome wherever two requests meet.

.. list-table::
   :header-rows: 1
   :widths: 18 44 8 10 12

   * - Interface
     - Ports
     - Pins
     - Edge
     - Budget
   * - Ingress
     - ``in_valid``, ``in_ready``, ``in_data[127:0]``, ``in_last``
     - 131
     - west
     - 400 ps
   * - Acknowledgments
     - ``ack_valid``, ``ack_ready``, ``ack_data[63:0]``
     - 66
     - south
     - 450 ps
   * - Egress lane N (0 to 3)
     - ``egN_valid``, ``egN_ready``, ``egN_data[127:0]``, ``egN_conn[7:0]``,
       ``egN_seq[31:0]``, ``egN_len[10:0]``, ``egN_last``, ``egN_abort``
     - 4 x 183
     - north
     - 500 ps
   * - Register ring
     - ``rr_clk``, ``rr_rst_n``, ``rr_in_valid``, ``rr_in_data[63:0]``,
       ``rr_out_valid``, ``rr_out_data[63:0]``
     - 131
     - west
     - 4 ns
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - south centre
     - none
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 36
     - east
     - 4 ns in ``shift``

Ingress messages are whole 16-byte beats, because the normalizer pads each
record to a beat. ``in_last`` marks the last beat of a message. Ingress never
stalls outside reset. A connection that falls a whole ring behind the writer
is dropped instead.

An acknowledgment event is one 64-bit beat holding a type, the connection,
its window shift, the receiver's 16-bit window and the acknowledgment number.
The shift travels with each event because every receiver negotiates its own
window scale.

Each egress beat carries its connection, the sequence number of its first
byte and the length of its segment. A segment is a run of whole 16-byte words
of at most the configured maximum segment size (91 words or 1,456 bytes at
reset). A segment cut short by a drop ends with ``egN_last`` and
``egN_abort`` together, and the transmit engine discards it.

The register ring carries one 64-bit beat for each request, so a reset can
lose a request but never split one. The node whose hop count reaches zero
serves the request and forwards the answer.

Clocks, resets and modes
========================

Clocks and modes
----------------

The block has the two clocks in the following table.

==========  ===========================  =========  ======================================
Clock       ``func``                     ``shift``  Domain
==========  ===========================  =========  ======================================
``clk``     1.0 ns                       10 ns      everything except the ring node
``rr_clk``  10 ns, asynchronous to clk   10 ns      ring node and its half of the crossing
==========  ===========================  =========  ======================================

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. The mode
``func`` holds ``scan_en`` and ``scan_mode`` at 0, and ``shift`` holds both
at 1. The block has no divided or generated clock, and every port is timed
against the clock of its own interface.

Reset scheme
------------

Each reset port is asserted asynchronously and passes through
``tfe_reset_sync`` in its own domain. The synchronizer is a pair of flops with
asynchronous clear and synchronous release, followed by two plain flops. Every
synchronous reset of the domain is driven from the last flop. In the core
domain the last flop has 16 copies, each loaded from the third flop and
driving the reset of one group of 16 connection table entries, so every
flop still leaves reset on the same edge. Assertion is
then a timed register-to-register path like release, and every flop of the
domain enters reset on the same edge, so no transfer leaves the block with
part of its bits cleared. A pulse shorter than a clock period is still caught
by the asynchronous pair. The third flop also drives ``rst_ahead``, one edge
ahead of the reset. The port flops ``in_ready`` and the port-open flop of
each lane load it, so ``in_ready`` and every ``egN_valid`` fall on the edge
at which the core enters reset, and no reset tree lies on a port path.

The logic of a domain enters reset at the second edge of its clock after the
reset port falls, so its flops take their reset values from the third edge
on, and it leaves reset at the fourth edge after the port rises. In
``shift`` mode ``scan_mode`` bypasses the synchronizer, so the reset follows
the port. Every register outside the synchronizers has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one, except the register
ring crossing's fields and the synchronizers of ``tfe_sync``, which have
none (Register ring crossing).

A reset of one domain alone has the effects in the following table. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - Core (``rst_n``)
     - ``in_ready``, ``ack_ready`` and every ``egN_valid`` are low. All
       connections are closed, the head, the tail, the page counts and the
       counters are cleared, and the configuration registers return to their
       reset values. The ring node answers every request for a core register
       with status ERROR.
   * - Ring (``rr_rst_n``)
     - ``rr_out_valid`` is low and ``rr_in_valid`` is ignored. The core keeps
       its configuration and its traffic.

Register ring crossing
----------------------

A request crosses from ``rr_clk`` to ``clk`` by a request toggle and returns
by an acknowledge toggle, each through ``tfe_sync``. Each half of the crossing
also sends its own reset state to the other half as a level through
``tfe_sync``. Neither half resets its toggle or the fields that the other
half samples without a synchronizer, so a reset of either domain never
changes them while the other half may be sampling them. A half clears its
toggle only once it sees the other half down, and the ring node ends an
open request with status ERROR when it leaves its up state. The node comes
up only when the core is out of reset and both toggles are clear. The ring node holds a request that it takes for one ``rr_clk``
cycle before it toggles it to the core. A ring reset that began before the
request arrived then shows on ``rst_ahead``, and the request is dropped
without effect. A handshake cut by a reset of either side therefore ends with
ERROR or is lost, and it never completes twice or completes without being
served. No minimum reset pulse width is needed.

Units and pipeline
==================

Units
-----

The RTL is one module per file. The SRAM macros, clock gates and
synchronizers sit behind the wrappers ``tfe_bank``, ``tfe_state_ram``,
``tfe_clkgate``, ``tfe_sync`` and ``tfe_reset_sync``. The units are listed in
the following table with their flops and cells estimated at ``NUM_BANKS`` =
16.

.. list-table::
   :header-rows: 1
   :widths: 16 22 42 10 10

   * - Unit
     - Module
     - Function
     - Flops
     - Cells
   * - Ingress writer
     - ``tfe_ingress``
     - accepts beats, one write register for each half of the bank row,
       head, guard page
     - 420
     - 900
   * - Ring bank
     - ``tfe_bank`` (x16)
     - wraps ``fakeram_256x128``, address register, read register gated by
       the grant
     - 2,210
     - 2,500
   * - Bank crossbar
     - ``tfe_xbar_arb``, ``tfe_xbar_slice`` (x8)
     - arbitration for each bank, AND-OR collection onto four lane buses
     - 620
     - 7,000
   * - Transmit scheduler
     - ``tfe_sched``
     - eligibility, pick, window and ring checks, segment hand-off, send
       state write
     - 1,100
     - 4,500
   * - Connection table
     - ``tfe_conn_table``
     - 256 x 31 flops of ``una_word``, ``wnd_words``, ``rewind_gen``,
       ``rewind_seen`` and ``dropped``
     - 7,940
     - 16,000
   * - Egress lane
     - ``tfe_lane`` (x4)
     - word issue, credits, lane binding, 7-entry output FIFO with
       registered head
     - 5,370
     - 9,000
   * - Acknowledge processor
     - ``tfe_ack``
     - events, una and window update, duplicate count, rewind
     - 300
     - 2,300
   * - Reclamation
     - ``tfe_reclaim``
     - page counts, tail, lap drops from the page tags
     - 1,200
     - 6,000
   * - Connection state
     - ``tfe_state_ram`` (x4)
     - wraps ``fakeregfile_128x64``
     - 0
     - 100
   * - Register ring
     - ``tfe_rr_node``, ``tfe_regs``
     - ring protocol, crossing, configuration and counters
     - 500
     - 2,000
   * - Wrappers
     - ``tfe_clkgate``, ``tfe_sync``, ``tfe_reset_sync``
     - clock gate, synchronizer, reset synchronizer
     - 0
     - 300
   * - Total
     -
     -
     - 19,660
     - 50,600

The cell count is an estimate until trial synthesis, and the bank count
moves it most.

Ring addressing
---------------

Ring word ``w`` lies in bank ``w mod NUM_BANKS``, row ``w div NUM_BANKS`` and
page ``w div 32``. A page is 512 bytes. The ring holds ``RING_WORDS`` = 256 x
``NUM_BANKS`` words and ``NUM_PAGES`` = 8 x ``NUM_BANKS`` pages. Pointers are
ring word indices that wrap at ``RING_WORDS`` by compare and subtract, because
``RING_WORDS`` is not a power of two at 12 or 20 banks. The distance from
``b`` to ``a`` is ``a - b``, plus ``RING_WORDS`` when that is negative. For a
bank count other than 16 the lane maps a word to bank and row once per
segment with a pipelined constant divider and then counts in mixed radix. The
latency from a slot load to the first issue is the same at every bank count.

Field widths
------------

The field widths follow from the largest legal sizes, as given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Field
     - Bits
     - Reason
   * - Ring word pointer (head, ``next_word``, ``max_word``, ``una_word``)
     - 13
     - ``RING_WORDS`` is at most 5,120 at 20 banks
   * - Page index (tail, page tag)
     - 8
     - ``NUM_PAGES`` is at most 160
   * - Bank, row
     - 5, 8
     - at most 20 banks of 256 rows
   * - Page count
     - 9
     - 0 to 256 holders
   * - Connection
     - 8
     - 256 connections
   * - Window in words (``wnd_words``)
     - 13
     - an acknowledgment's window is clamped to the ring, at most 5,120
       words, and ``OPEN_WND`` is taken as written, at most 8,191
   * - Segment length in words (``mss_words``)
     - 7
     - 91 words at reset, at most 127
   * - Segment length in bytes (``egN_len``)
     - 11
     - 127 words are 2,032 bytes
   * - Sequence and acknowledgment numbers
     - 32
     - TCP byte numbers
   * - Window shift
     - 4
     - TCP window scale of 0 to 14
   * - ``dup_count``
     - 2
     - cleared at the third duplicate and kept by a window update
   * - ``rewind_gen``, ``rewind_seen``
     - 2
     - they differ by at most one, because pending rewinds merge
   * - Lane
     - 2
     - four lanes

Egress read path
----------------

Each lane presents its request to the arbiters as a registered one-hot bank
mask, built from the next values of its segment, credits and drop tests.
The grant of a lane therefore depends on the other lanes' flops through the
priority logic of each bank only, and no bank number is compared in the
issue cycle. The writer's bank reaches the arbiters as a registered one-hot
mask too, which is zero in a cycle without a write.

The grant returns to the lane late in the cycle. The lane builds every
next-state term twice from its own flops, once for a granted issue and once
without, and the grant selects between the two results in front of the
flops. The segment registers (connection, bank, row, word, sequence
numbers, words left, length) are built the same way, so the grant drives
one select in front of each of them and no enable. The bank-conflict and
priority rules and the six-cycle latency are those of an arbiter without
this split.

A lane reads the ``dropped`` flag of its connections from flops of the
connection table, and never through a 256-way select of the table. In
every cycle the table registers, for each lane, the flag of the lane's
current connection and of its slot connection, and once for all lanes the
flag of the connection being loaded into a slot. Each flag is read as the
entry will stand after that cycle, with the table write, the lap drop and
the group reset of that cycle applied. The lane selects between them with
its own registered slot take and slot load, so the flag that the lane sees
equals the entry in every cycle, and a drop stops the lane's issue in the
same cycle as a direct read would. A simulation check in the top level
compares both flags of every lane with the entry in every cycle.

The egress read path sets the fixed latency. Its stages are given in the
following table. A word issued in cycle 0 is presented on ``egN_*`` in cycle
5 and is taken at the edge that ends that cycle, so issue to egress beat is
six cycles for every bank without contention.

=====  ================================================  ===================================
Cycle  Stage                                             Place
=====  ================================================  ===================================
0      lane issues a word read, the arbiter grants       south centre
1      bank address register                             the bank's channel
2      SRAM read (218 ps clock to output, typical view)  bank
3      bank read register, clock-gated by the grant      the bank's channel
4      lane collection register, AND-OR across the row   north centre
5      egress output register, the FIFO head             north strip below the pins
=====  ================================================  ===================================

Pick and acknowledge pipelines
------------------------------

The scheduler owns the send state S and reads nothing of the acknowledgment
state A. The acknowledge processor owns A. Both read the connection table,
whose flops give each reader its own port. The stages of both pipelines are
given in the following table.

=====  ===================================================================
Stage  Work
=====  ===================================================================
E      register the first eligible, unmasked connection of each group
       of 16 by round robin
P0     choose a group by round robin, read S, register the table entry
       of each group's candidate
P1     S arrives, select the group's table entry
P2     place una, next and max against the head, decide a restart, limit
       a segment that starts below ``max_word``
P3     check the window and the tail, size the segment
P4     end word and new max, bind a lane, decode the connection into
       group and member selects
P5     load the lane slot, write S, set ``blocked`` and the
       ``rewind_seen`` mirror from the selects, or for a resend write only
       the resend bit of S and clear ``blocked``
K0     register the event, or a configuration or drop event from its
       slot register
K1     A and its flop bits arrive, with a bypass from K4 and K5; the
       event's advertised window is normalized and its window in words
       formed
K2     compare the acknowledgment number with una and the event's window
       with the connection's, each as found and as the event ahead may
       leave it, window, page and ring word of the new una,
       register the table entries of the connection's column in each group
       of 16 and the one-hot group
K3     select the comparisons, detect duplicates and window updates,
       advance una, window and
       dup count, select ``open`` and ``dropped`` from the group, register
       the table write data once for each group of 16
K4     test ``dropped`` again, with any drop of this cycle, write A, the
       page counts and the table, where each entry decides its own write
       and bumps its own rewind generation
K5     the A write lands, source of the K1 bypass
=====  ===================================================================

The acknowledge pipeline keeps one update per cycle for one connection
without a stall. Every term that does not depend on una is computed in K1,
and K2 compares the event with both states that the event ahead can leave,
so the one-cycle loop from K3 to K3 of the next event holds only a select.

A connection is eligible when it is open, not dropped, not masked and not
blocked. A blocked connection is one that P3 found stopped by its window or
by the head. With a single eligible connection, E registers it in the
cycle after it becomes eligible and P0 picks it in the cycle after that. A
group that P0 picked from, or that took an open or a resend, in one cycle is left out of
the next cycle's pick, because its registered choice predates the new mask
bit.

The group stage of P0 keeps its round-robin start as a registered mask of
the groups at or above the start, and it chooses the group as a one-hot
vector. The mask bit of the pick and the S read address are then formed
from that vector and the registered member choices, without an encode and
decode of the group number. The group and member of the pick are formed for
both a start at the mask and a wrap to group 0, and the test for a request
at or above the start selects between them last, ahead of the S read
enable. P2 places una, next and max against a copy of
the head register that is placed beside the scheduler. The copy steps with
the head and equals it in every cycle.

The pick read of the table is split like the acknowledge read. In P0 each
group of 16 registers the entry of its own registered candidate as it will
stand at the end of the cycle, with the table write and lap drop landing
then, and P1 selects the group of the pick. P1 thus sees the table as it
stands in P1. From that read the scheduler follows the connection's
``open`` and ``dropped`` flags and una page through every table write and
lap drop of P1 to P4, and each lane's slot load comes from its own flop
set in P4. A connection closed or dropped after P1 therefore loads no
slot. P4 decodes its connection into a one-hot group select and member
select of 16 bits each, and the table's ``blocked`` and ``rewind_seen``
flops load from them in P5. The group request that P0 reads is
registered with the group exclusion already applied.

Reclamation registers ``lap_drop`` and its page once more for each group of
16 table entries, on the same edge as the flops that the acknowledge
processor and the scheduler read. Each copy drives only the lap compare of
its own group, in the entries, the pick read and the acknowledge read, so a
lap drop acts in the same cycle as before. The connections that a lap drop
takes from the live set are counted into ``LAP_DROPS`` one a cycle, lowest
first. The lowest one left is found in two levels, the group first and then
the entry within it, so no borrow chain runs across all 256 entries. Each
group's bit for connections left is a flop, loaded from the group's next
state: a connection taken in that cycle, or more than one left when the
group is chosen, or any left when it is not. The group choice thus starts
at flops and is found by a prefix OR tree. The count is the same as with
the bit formed from the entries, and a simulation check compares the two in
every cycle.

A configuration or drop event is decided one cycle before its K0 slot and
waits in a slot register, so ``ack_ready`` is driven from a flop and is low
in the slot cycle. K2 registers the connection's entry from each group of 16
with the lap drops of its cycle, and beside them the table write of the
event two places ahead when that write is for the same connection. K3 takes
that write over the group's entry, as the entry itself would, so it sees the
table as it stands in K3. Each group has its own register of the low
connection bits, loaded in K1, and the group is decoded one-hot in K2, so
no address register of the acknowledge processor drives the whole table.

The table write of K4 is spread over the table without a long wire after
its last decision. K3 registers the write data and the kind of write once
for each group of 16 entries. An open or a close writes the entry
unconditionally. An acknowledgment, a timeout or a drop writes it only when
the entry itself is open, not dropped and not hit by a lap drop in that
cycle. The entry holds the write of the event ahead, which landed at the
end of the previous cycle, so this test equals the one that the
acknowledge processor makes in K4 for A, the page counts and the counters.
A rewind steps the entry's own ``rewind_gen`` when it equals the entry's
``rewind_seen`` with the scheduler's write of that cycle (rule 3). A check in
the table's simulation model compares, in every cycle, the entries written
with the write that the acknowledge processor decides, and any bench run
fails on a difference.

K3 also forms the una and window words of the write for both outcomes of
the event ahead, and each group of 16 selects between them with its own
copy of the K4 advance flag. That flag thus drives one group's selects and
not the whole write. The page counts take their increment and decrement as
one-hot page selects of ``NUM_PAGES`` bits, decoded in K3 and registered
with the K4 event, and only the late enables of K4 reach every count. An
increment falls only on an open's start page or an advance's target page,
so its page needs no outcome of K3. The lap drop clears its count through a
one-hot select registered beside its page. Events of consecutive cycles on
one page each update the registered count, so no merge or bypass is
needed, and simulation checks every select against its page index.

The registered counts of the tail page, the page after it and the page two
ahead take the same events without a page compare in K4. In K3, reclamation
compares the increment and decrement pages with the tail and the three pages
after it and registers one flag for each. The tail moves at most one page a
cycle, so in K4 a registered advance of the tail shifts the flags by one
page, and each count then needs only its flag and the late enable. A lap
drop is decided only while the tail count is not zero, which also stops the
advance, so it always clears the tail page it was decided on and never the
two pages after it. Simulation checks every update of the three counts
against the full page compare, and the lap page against the tail.

The guard page compare of the writer tests the entered page against a
register that holds the page before the tail, so the page step lies outside
the lap drop path. Reclamation also registers, with the lap drop, whether
its page is the decrement page of the K4 event, from the same K3 page.
The acknowledge processor takes that flag for its lap drop test in K4, in
place of a compare of the lap page with the old una page.

A ``CONN_STATUS`` read takes three ``clk`` cycles in the connection table.
The first registers the connection, with a one-hot decode of its low four
bits for each group of 16. The second registers the entry of every group,
selected by an AND-OR on that decode, and the open override, and the third
selects the group into the status word. The
register unit waits a cycle for each stage, and its service stays well
inside the 8 ``rr_clk`` cycles that the interface allows. The override
makes an answered open read as open from the answer of its ``CONN_CMD``
write until its table write lands at the end of K4. Until its message
starts the override shows the head as una, and from then on the start
word. The override and the entry are sampled in the same cycle, so a read
never finds the open between the two.

Hazards and rules
-----------------

The following rules fix the hazards of the two pipelines, the lanes and
reclamation.

1. The tail loop runs in one cycle. It goes from the registered count of the
   tail page through its zero detect and the tail advance to the tail compare
   of the next pick, which sits beside the window compare. The count of the
   next page is prefetched into a register, so no page multiplexer lies on
   the loop. No pick reads a freed page.

2. Each state macro and each field of the connection table has one writer.
   The scheduler writes S and the ``rewind_seen`` mirror in the table. The
   acknowledge processor writes A and every other table field.
   Acknowledgments therefore never shut out a pick.

3. A rewind increments ``rewind_gen`` only when it equals ``rewind_seen``.
   A rewind that arrives while another is pending merges with it, so the
   2-bit generation never wraps onto an older value. The next pick that
   finds ``rewind_gen`` and ``rewind_seen`` different restarts at
   ``una_word`` and copies the generation into ``rewind_seen``. A pick also
   restarts at ``una_word`` when the resend bit of S is set (rule 8), and
   clears the bit. When una is
   ahead of ``next_word`` (a late acknowledgment after a rewind), the pick
   moves ``next_word`` up to una. When una is beyond ``max_word`` (an
   acknowledgment of data never sent), the pick drops the connection and
   counts a protocol error. The drop enters the acknowledge pipeline as a K0
   event. A segment that starts below ``max_word`` ends at ``max_word`` at
   most, so a rewound segment never carries words that were never sent.

4. A connection is masked from P0 from its pick, or the P0 slot of a
   register-ring write or of a resend of its S, until its S write lands. With several S
   writes of one connection in flight, only the last one releases the mask.
   While any of
   its words or beats are in a lane, its next segment may go only to that
   lane's next-segment slot. Its segments therefore leave in the order they
   were picked, and a lane with a queued segment never idles between
   segments.

5. On a bank the writer wins over the lanes, and the lanes rotate priority.
   A loser retries in the next cycle, and the latency counts from the
   granted issue.

6. The writer keeps one guard page. On entering page p it frees page p+1 if
   that page is still held, and the page tags in the table give the
   connections it drops in that cycle. Each sets its sticky ``dropped`` flag,
   which only an open clears. The flag is read in P1, when a lane slot is
   loaded, at every lane issue and in K3 and K4. A lane that finds it set closes the
   segment with ``egN_abort``, or discards it when none of its words was
   issued. Reads already issued finish at least 26 cycles before the writer
   reaches the freed page, because the writer needs 32 cycles to fill page p.

7. K3 reads ``dropped`` with the lap drops of its own cycle, and K4 tests it
   again against the table write of the event ahead and a lap drop of the
   K4 cycle itself on the connection's una page. Both test whether the
   connection is open. An event for a dropped or closed
   connection is discarded without changing una, the window or any page
   count, and ``ACK_DISCARDED`` counts it. A connection holds exactly one
   page count, the count of its una page, while it is open and not dropped.
   A lap drop, a protocol-error drop and a close each release that count
   once.

8. At every issue the lane also compares the word with the current tail. When
   the word's page has been freed, the lane closes the segment with
   ``egN_abort`` as in rule 6 but leaves the connection live. It then
   reports the connection to the scheduler, a slot segment as soon as it is
   marked stale and the current segment before its abort or discard, which
   waits until the report is taken. The report takes a P0 slot like an open,
   masks the connection, and in P5 writes only the resend bit of S through
   the macro's write mask, after the writes of picks already in flight, and
   clears ``blocked``. The next pick therefore restarts at una. A report
   waiting in a lane counts as the connection being in that lane (rule 11).
   This covers a
   retransmission queued behind a stalled lane whose pages a late
   acknowledgment has since released. The compare uses the tail and head
   registered in the lane, one cycle old, and its result is sticky for the
   segment. The lane also registers each page that the tail leaves and
   marks the current segment or the next-segment slot stale when its word
   lies on that page. A page refilled by the writer while a segment waits
   therefore never passes the compare again. The writer needs at least 26
   cycles to reach a freed page, so the cycle of delay is safe.

9. A lane issues only against a credit, and the output FIFO covers the issue
   to FIFO latency, so ``egN_ready`` low never loses a beat (section 4.7).

10. A register-ring write to S enters the pick pipeline as a P0 slot, and a
    write to A or the table enters the acknowledge pipeline as a K0 event
    under its bypass. No pipeline writes back a value that it read before
    the configuration change. ``ack_ready`` is low in the cycle in which
    such an event takes the K0 slot.

11. An open, with its clearing of ``dropped``, is held until no lane slot,
    current segment, issued read or output FIFO entry belongs to that
    connection. A segment of the old connection can then never run on under
    the new one. The lane query crosses the die between the acknowledge
    processor and the scheduler, so the scheduler registers the probe's
    connection on arrival and its answer before it leaves. The acknowledge
    processor takes an answer only when the probe was also requested in the
    cycle of its query, so no query from before the wait ended or for a
    connection before a restart is used. This is safe because no new word
    of the closed connection can enter a lane.

12. P5 sets ``blocked`` for a connection that the window or the head stops.
    A K4 table write of the connection or a resend clears it, and any head advance
    clears every flag. A clear in the same cycle wins over a set, and P5
    sets no flag for a connection whose table entry K4 wrote, or after a
    head advance, while the connection was in P1 to P5. An acknowledgment that opens a window is therefore
    always followed by a pick.

Four egress beats per cycle need at least four connections with data and
open windows, one for each lane, because rule 4 binds a busy connection to
its lane. They also need a segment size of at least 12 words. A pick that
finds its lane's slot still full fails at P4, and the connection is picked
again seven cycles later. The slot is ready three cycles after P4, so a
lane whose segments are shorter than about 12 words can wait for its next
one. The sweep run measures four backlogged connections of one group at
each size, with the results in the following table.

=============  =======  =======  =======  ========  ========  ========
Segment words  9        10       11       12        16        91
=============  =======  =======  =======  ========  ========  ========
Beats/cycle    3.726    3.749    3.919    4.000     4.000     4.000
=============  =======  =======  =======  ========  ========  ========

At 8 words the run gives 4.000, because the phase of the retries suits that
size, and the design review measured 3.62 there with other connections.

Output FIFO depth
-----------------

The lane issues a word only while its FIFO entries and its reads in flight
number fewer than seven. A credit comes back in the cycle after its beat
leaves, so that ``egN_ready`` stays off the issue path. At full rate the
lane then counts the five words issued in the last five cycles, the word in
the FIFO head and the word whose credit is still on its way. The depth of 7
is the smallest that lets a lane issue a word in every cycle while
``egN_ready`` stays high. When ``egN_ready`` falls, every word in flight
still finds an entry.

Memories
========

The block holds the memories in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 14 22

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Contents
   * - Ring bank
     - ``fakeram_256x128``, 1RW
     - 16 (12 to 20)
     - 16.72 x 84.0
     - 256 words of 16 bytes
   * - Send state
     - ``fakeregfile_128x64``, 1R1W
     - 2 (S0 even, S1 odd connections)
     - 8.36 x 33.6
     - 64 bits per connection
   * - Acknowledgment state
     - ``fakeregfile_128x64``, 1R1W
     - 2 (A0 even, A1 odd connections)
     - 8.36 x 33.6
     - 64 bits per connection

The fields of the two state words are given in the following table.

=================  ======  ==========================  ======
Send state S       Bits    Ack state A                 Bits
=================  ======  ==========================  ======
``next_seq``       32      ``una_seq``                 32
``next_word``      13      ``una_word``                12
``max_word``       13      ``dup_count`` and shift     6
``rewind_seen``    2       ``adv_field`` low           14
``resend``         1
spare              3
=================  ======  ==========================  ======

``adv_field`` and ``adv_shift`` hold the advertised window of the last event
that set the connection's window, normalized so that equal windows have equal
fields: the field is shifted up and the shift down until the field's top bit
is set or the shift is 0. A holds ``una_word`` in the bits that
``RING_WORDS`` needs (12 at 16 banks, 13 at 20). Because a normalized field
with a shift above 0 has its top bit set, that bit and the shift form one
code of 17 values (0 when the bit is clear, else the shift plus 1). The
duplicate count is at most 2, so the count and the code share 6 bits: the
count over the code's low 4 bits, or, for code 16, the pattern 11 over the
count. Of the field's other 15 bits, the top one (the top two at 20 banks)
lies in flops in the acknowledge unit, one (two) for each connection, which
every event in K4 writes with its connection's state.

The connection's window in words (``wnd_words``) is kept in the connection
table alone, which only an open or an acknowledgment that sets the window
writes. The table also mirrors ``una_word`` of A and ``rewind_seen`` of S,
and it holds ``rewind_gen`` and the ``dropped`` flag. The upper 8 bits of
``una_word`` in the table are the connection's page tag. Reclamation
keeps the page count of every page in flops, ``NUM_PAGES`` counts of 9 bits.

The kit's behavioural model of ``fakeregfile_128x64`` has other ports than
its LEF and Liberty views. The project writes its own model with the real
ports (``rclk``, ``wclk``, ``ren_in``, ``wen_in``, ``raddr_in``,
``waddr_in``, ``wdata_in``, ``wmask_in``, ``rdata_out``), with the read
registered on ``rclk``. The kit's ``fakeram_256x128`` model is used as a
plain single-port RAM.

Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle whose core holds the synthesized cell area and
the macro area at 52% utilization. The core fills the outline, with no
margin, because the block has no power ring and its pins sit on the edge. It is recomputed from the measured area of
the trial synthesis and frozen at RTL freeze. It never grows afterwards, and
the frozen figure joins the specification's limits.

The outline is frozen with the RTL (RTL as of commit 62193b1):

===================================================  ==================
Item                                                 Frozen figure
===================================================  ==================
Die and core width                                   409.32 um
Die and core height                                  204.66 um
Die and core area                                    83,771.4 um2
Aspect ratio                                         2.0 : 1
===================================================  ==================

It is larger than the planned 62,490 um2 because the synthesized logic came
out larger than the plan's estimate (the cell count stands at about three
times the estimate, see the README's targets); runs R040 and later place
the same netlist in it at 54% utilization.

The planned figure is derived in the following table at ``NUM_BANKS`` = 16.

===================================================  ==============
Item                                                 Area (um2)
===================================================  ==============
Ring banks, 16 x 16.72 x 84.0                        22,472
State macros, 4 x 8.36 x 33.6                        1,124
Logic at synthesis, estimated from 19,660 flops      8,900
Total at synthesis                                   32,496
Core at 52%                                          62,490
===================================================  ==============

A 2:1 core of 62,490 um2 is about 354 x 177 um. The floorplan rounds it to
the row height (0.27 um) and to three M7 pitches (0.192 um). The swap to scan
flops after synthesis adds about 0.073 um2 for each flop, about 1,400 um2, so
placement starts near 54%.

Bank row
--------

For 12 to 16 banks the banks stand in one row across the middle of the core,
in mirrored pairs. The left bank of a pair is placed at R180 and the right
bank at MX. Both pin edges then face a shared channel, and every bank has its
read-data pins in the upper 37 um of the row (toward the egress) and its
address and control pins at the bottom (toward the arbiter). Pairs abut back
to back. An odd bank count gives the last bank a channel of its own. Half the
pairs stand on each side of a central spine.

Each channel holds its two banks' address and read registers and the
crossbar slice. The sixteen 128-bit read buses never leave their channels.
The write data comes from one register for each half of the row. Only the
four 128-bit lane buses run along the row, on M6 over the banks' read-data
band and in the north strip, and they meet at the spine.

The channel width follows from its contents, given in the following table
after the scan swap.

=================================================  =====  ==========
Channel contents                                   Count  Area (um2)
=================================================  =====  ==========
Read registers with lane tags, two banks           262    96
Address and control registers, two banks           20     7
AND-OR cells of the slice (4 lanes x 128 bits)     512    90
Repeaters, clock gates and decode                  300    30
Total                                                     223
=================================================  =====  ==========

An 8 um channel along the 84 um bank leaves 6 um for cells after a 1 um
keep-out at each macro edge for the M4 pin access of the 267 pins of each
bank, and its 504 um2 would be about 44% full. Placement, however, also
puts repeaters of the nets that cross the row into the channels, and with
8 um channels detailed placement stopped on repeaters in one channel (runs
R018 and R020). The channels are therefore 10 um wide, which offers 672 um2
for cells and widens the row to 357.5 um (run R021 placed legally).

The spine is 10 um wide. It holds the 512 OR gates that join the west and
east halves of the lane buses with their repeaters (about 100 um2), and it
carries the clock trunk, the resets and the sideband of the four lanes from
the issue logic to the north strip (about 230 wires). Its 10 um offer about
200 M5 tracks and about 100 unreserved M7 tracks.

The row width is 43.44 um for each pair (two banks and a channel) plus the
spine, 357.5 um at 16 banks. This fits the 409.3 um core of the synthesized
netlist (run R021) with about 26 um at each end; the plan's core of 354 um
came from the estimated area. At 18 banks the row would need 383 um against a core of about
370 um, so a single row fits at 52% only up to 16 banks. If trial synthesis
sets ``NUM_BANKS`` above 16, the banks go into two rows along the north and
south edges with wide pair channels that hold the logic, and that floorplan
is reviewed before placement.

Strips
------

The south strip holds the scheduler, the connection table, the acknowledge
processor, reclamation, the arbiter and the lane issue logic at the centre.
The state macros stand in it beside them with their pin edges facing the
logic, S0 and S1 to the west at MY and A0 and A1 to the east at R0. The
ingress writer and the ring node sit at the west end of the south strip,
next to their pins.

Every macro signal pin is crossed by a track of its layer. The state
macros' pins are 24 nm M4 squares 0.144 um apart, and the M4 tracks run
every 0.048 um from 0.012 um, so a state macro's y is a multiple of
0.048 um: the floorplan places them at 2.016 um above the core's edge
(at 2.000 um no track crossed any pin, and detailed routing found no path
from the inner macros' pins, runs R032 to R037; run R038 records the
diagnosis).

The strip's height follows from the measured area of those units. The plan
gave them about 6,600 um2 and the strip 40 um. On the placement of run R008
they took 12,800 um2 (the connection table alone 8,800 um2), which a 40 um
strip (about 12,700 um2 outside the macros and their keep-outs) could not
hold: 84% of the table went north of the bank row, and its nets to the
acknowledge processor crossed the row, where only M5 and M7 run vertically
over the banks (run R010). A 64 um strip (run R016) still left 35% of the
table in the row's channels and north of it: 12,711 nets then spanned the
row's middle against about 5,000 vertical tracks there, and the global
route overflowed by 1,123,765 over the row (run R019).

Those crossing counts included the scan links, which jumped between the
strips at nearly every flop while the chains were ordered by x rather than
by row: about 4,500 links with 18,414 repeaters on the R021 placement. With
the chains ordered by row, 1,766 nets cross the row's middle and the global
route has no overflow at 30% of the resources (runs R023 and R024).

The strip is 88 um high, and the bank row stands 32 um below the
north edge. At the R016 placement's areas (connection table 9,700 um2, the
other control units 4,200 um2, their repeaters about 1,500 um2) the strip
offers about 35,000 um2 beside the state macros and is about 45% full. The
placement target density is 0.50, just above the north strip's fill, so
that the table stays in one piece south of the row and only its ports to
the lanes cross it.

The north strip takes the rest of the height, 32 um at 16 banks, and never
less than 20 um. It holds the lane collection registers and the four
output FIFOs under their pins, lane 0 to lane 3 from west to east, with the
slices' share and the arbiter: about 5,800 um2 of the strip's 13,200 um2
(44%) on the R016 placement. The floorplan script stops when the north
strip would be under 20 um. At 12 banks the core derived at 52% would be
near 318 x 159 um, which cannot hold an 88 um south strip, the 84 um bank
row and a north strip; the strip heights are sized for 16 banks only, and a
12-bank floorplan has not been made.

Pins
----

The egress lanes put 732 pins on the north edge, 183 for each lane. They are
placed on M5, whose tracks have a 0.048 um pitch, over the edge less 2 um at
each corner. The pin pitch is the largest whole number of M5 tracks that
fits, 11 tracks or 0.528 um on the 405.32 um usable in the frozen outline
(409.32 um wide). The pins then span 386 um, and each lane's group spans
96 um above its FIFO. At 12 banks the same rule gives 8 tracks or 0.384 um.
The floorplan script computes the pitch from the edge length by this rule.

The register ring and ingress (262 pins) are spread along the west edge on
M4, the register ring at the south end next to the ring node and ingress
above it. The acknowledgment pins are placed on the south edge on M5 at a
pitch of four tracks, ending just west of the centre, where the core clock
and ``rst_n`` enter. The scan pins are placed on the east edge within 20 um
of its middle. The order within each side is given in the Nosean-TFE
Integration Notes, section 3.

Layers and reserved tracks
--------------------------

Signals route on M2 to M7. M8 and M9 carry only power. The chip top reserves
every third M7 track for the feed buses that cross all eight engines. These
are the tracks of index 0 mod 3 on the block's M7 grid (offset 0.016 um,
pitch 0.064 um), at x = 0.016 + 0.192k um from the block origin. Each is
modelled as an M7 routing obstruction of the wire width over the full height
of the block, from the floorplan on. M7 thus keeps two thirds of its
capacity, and no block metal or via landing lies on those tracks.

Clock, power and test
=====================

Clock trees
-----------

The ``clk`` tree is built from the south centre, with the clock gates from
the RTL. The 20 macro clock pins are taken off the register tree before clock
tree synthesis and hung on a branch that the project's clock script builds.
The branch holds every macro 60 to 130 ps ahead of its registers at both SS
and FF. ``rr_clk`` has its own small tree at the west end. Skew at the port
registers stays within 30 ps.

The macro clock window is derived in the following table. The macro views
are typical only, the same at both corners, so the figures are estimates. The
macro output is derated 10% early and late, which gives 196 ps and 240 ps
from the 218 ps of the view.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Bound
     - Check
     - Result
   * - Lower, 60 ps
     - hold at the macro inputs at FF. The macro captures its address and
       write data at its own edge, which is the early amount ahead of the
       launching register. The 50 ps macro hold and 8 ps hold uncertainty
       need 58 ps with no credit for the register's clock to output.
     - met without buffer chains
   * - Upper, 130 ps
     - hold at the read register at SS. The macro output may change 196 ps
       after the macro clock, which is 66 ps after the register's own edge
       at the upper bound. That leaves 58 ps after the 8 ps uncertainty for
       the read register's hold and the variation of the two clock paths.
     - met without buffer chains
   * - Setup at the read register
     - the output settles 240 ps after the macro clock and at most 180 ps
       after the register edge.
     - about 820 ps left for wire, setup and uncertainty
   * - Setup at the macro inputs
     - the address register launches 60 to 130 ps after the macro's edge.
     - at least 790 ps after the 50 ps macro setup and 30 ps uncertainty

Power grid
----------

The grid has M1 and M2 followpin rails, M5 vertical and M6 horizontal straps,
and M8 horizontal and M9 vertical straps. The M9 straps are the block's
supply pins. The straps are given in the following table (pitch is that of
one net).

=====  =========  =======  ==================================================
Layer  Width      Pitch    Placement
=====  =========  =======  ==================================================
M5     0.12 um    5.4 um   the two nets 0.072 um apart
M6     0.288 um   5.4 um   the two nets half a pitch apart
M8     1.6 um     5.4 um   one strap centred over each M6 strap of its net
M9     1.6 um     21.6 um  the two nets 4.0 um apart
=====  =========  =======  ==================================================

M7 has no straps. Each M6 strap is joined to the M8 strap above it by via
stacks on every seventh free M7 track, never on a reserved one. A stack has
three cuts in a column along its track, 80 nm apart, so it takes one track
and has a third of the resistance of a single cut. M6 straps are sparse over
the bank row to leave tracks for the lane buses: the straps of two 5.4 um
steps in every four are kept there, and each kept strap keeps its stacks.
Over each state macro the core's M5 strap pairs get a copy half a pitch to
either side where it fits on the macro, with its vias to the macro's M4
pins and to M6. The rows between two bank pairs are 7.9 um wide and one
core strap pair crosses them, so each such channel gets a copy of that pair
half a pitch to the side, at least 1 um from the banks' pin edges, with its
via stacks from the M2 rails to M6. Without it a clock buffer at a
channel's end fed its rails over up to 5 um of M1 and M2.

No M5 strap lies within 0.3 um of a macro's signal pin edge over the macro's
height, nor within 0.1 um of a port on M5 within 1.5 um of the die edge, and
no M6 strap within 1 um of a macro's signal pin edge: the straps are cut
there, with their vias, and each piece stays joined to the grid through its
other vias. A strap over a pin edge leaves the pins no M5
track for their vias and no room for an M4 stub; in run R038 one over bank
14's pin edge held most of the detailed-route violations. Along the ports
the rails nearest the die edge would then reach a via stack only where a
strap was left whole, every 21.6 um on the north edge, so each cut strap is
linked to the rails beyond its end by an M3 wire under it, from its last
stack, with a VIA23 on each of those rails.

Static drop stays within 3% of 0.63 V, which is 18.9 mV, on each rail at SS.
The analysis takes 3 mW for each bank and 1.5 mW for each state macro at full
rate, 54 mW for the 20 macros, and the logic at the activity of the workload
run. The sign-off power of run R042 on that activity at SS is 171 mW, about
271 mA on each rail at 0.63 V. Drops at the block and at the chip top add,
so the 18.9 mV is shared out as given in the following table.

============================================  ========  ======
Share                                         Drop      Share
============================================  ========  ======
Block, from its M9 pins to the cells          12.6 mV   2%
Chip top, from the bumps to the M9 pins       6.3 mV    1%
Total on each rail                            18.9 mV   3%
============================================  ========  ======

Test
----

Scan is full. Plain flops are swapped for ``SDFH`` flops after synthesis.
Placement stitches 16 chains in the ``clk`` domain (about 1,230 flops each)
and one in the ``rr_clk`` domain. No chain ends on the first stage of a
synchronizer. Clock gates take ``scan_en`` as their test enable, and
``scan_mode`` bypasses the reset synchronizers. The scan ports exist in the
RTL from the first synthesis, with ``scan_out`` tied low until the chains are
stitched.

Budgets
=======

The timing budgets at SS with 5% derate and 30 ps uncertainty are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Path
     - Budget
   * - Tail loop, register to register
     - 600 ps, placed within 30 um
   * - SRAM clock to read register (macro derated 10%)
     - 240 ps, then 100 ps of wire and setup
   * - AND-OR collection from the row's end to the spine and the
       collection register (about 180 um)
     - 600 ps
   * - Egress output register to pin
     - 500 ps output delay, register beside the pin
   * - Ingress and acknowledgment ports to the first register
     - 600 ps and 550 ps after the input delay, no logic before the
       register
   * - Register ring ports
     - 4 ns of the 10 ns ``rr_clk`` period

Over the read-data band of the row (its upper 37 um), M6 offers about 570
tracks after its sparse straps, and the north strip about 300 more, for the
512 lane-bus wires. The 128 write-data wires run over the middle band and the
address and control wires over the bottom band.

SLVT cells are at most 28% of all cells, for the switch's leakage budget.
LVT is the primary flavour, and SLVT is used only where timing repair needs
it.

Protocol models
===============

The ordering and replay rules of connections, pages and segments are a main
job of the block, so they are model-checked in Murphi before the scheduler,
acknowledge and reclamation RTL is written. The models are in ``model/`` and
``make model`` runs them outside CI.

The message model covers ingress writes, picks, segments, acknowledgments,
duplicate acknowledgments, timeouts, page frees, lap drops, open and close,
and a message that a state does not expect is an error. The pipeline model
follows the pick and acknowledge pipelines cycle by cycle with S, A, the
connection table, the page counts and the lane slots, and it has only the
stalls and bypasses that section 4 states. Both run at the smallest size at
which requests collide and check ownership (no read of a freed page, counts
equal to holders), data, order within each connection and deadlock.

The message model runs with 2 connections, 2 lanes, 3 pages of one word,
positions modulo 6 and a segment size of 2 words. To finish within five
minutes it has no segment loss, a fixed window of 2 words, one event in
flight, one segment for each lane and no next-segment slot, a rewind on every
duplicate acknowledgment, sequence numbers equal to ring positions and 1-bit
rewind generations. Lane binding with a queued segment, the slot-load test
of ``dropped`` and window updates are therefore not checked by it.

The pipeline model follows the three-stage pick and four-stage acknowledge
pipelines that preceded the present six-stage ones, with the mask and the
K2 bypass. It leaves out the P1 table read and the P2 window, head and tail
checks, duplicates, rewinds, lanes and drops, and it checks safety only,
since its liveness proof of the mask did not finish in five minutes.

Both models leave out the data width, the bank crossbar, timed egress
backpressure, the register ring and the resets. Each carries a fault that
``model/run_models.sh --bug`` switches on, and each model fails with it.
Their findings are listed in the Nosean-TFE Design Review.

Sign-off
========

The sign-off level is ``nosean_tfe``, configured in
``signoff/nosean_tfe.toml``, which includes the locked
``signoff/nosean_tfe.limits.toml``. The modes are ``func`` and ``shift``, and
the clocks are ``clk`` and ``rr_clk``.

The testbench prints the figures in the following table.

==================================  ============  ====================
Figure                              Run           Target
==================================  ============  ====================
``egress_beats_per_cycle``          workload      3.9 min
``egress_beats_per_cycle_mss_N``    sweep         3.99 min from N = 12
``ingress_beats_per_cycle``         workload      0.999 min
``acks_per_cycle``                  workload      0.999 min
``bank_latency_cycles``             bank_latency  6 max
==================================  ============  ====================

The workload run measures its figures over its steady window with four
backlogged connections, ingress offered in every cycle and an acknowledgment
in every cycle, and it gives the activity for power. Issue is not visible at
the ports, so the bank latency run measures from the acknowledgment that
opens a blocked connection's window to its first egress beat, less the fixed
depth that the Nosean-TFE Interface states (section 9). It takes every bank
in turn and prints the worst. The sweep run prints the egress rate of four
backlogged connections at segment sizes of 8 to 91 words.

The project's own scripts measure utilization, pin sides, macro orientation,
keep-outs, scan chains, routing layers, the reserved M7 tracks, the SLVT
share, the cell count against the estimate, scan shift through every chain,
the four-state reset simulation and the route length and slack of the
crossbar path to the farthest bank.
