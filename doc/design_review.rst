========================
Nosean-TFE Design Review
========================

.. sectnum::
   :suffix: .

Reviews
=======

The plan of Nosean-TFE was reviewed twice before design work. Each review was
made from the requirements and the plan alone and worked concrete cases
through them by reading and arithmetic. Nothing was run. The first review
gave findings R1 to R13 and the second gave C1 to C6. Every case held for the
plan, and each fix is now a rule of the Nosean-TFE Specification. Section
numbers in the table refer to that document.

A third review covered the changes that split the pick and acknowledge
pipelines, added the group stage E in front of P0 and registered the status
read. It was made from the requirements and the changed specification, and
its reviewer also ran the bench and copies of it with added runs. It gave
G1 to G3. G1 and G2 are fixed, and G3 is settled by a least segment size.

A fourth review covered the change that fits each connection's
acknowledge state into its macro word with one flop bit (commit 3c6cd7d,
Nosean-TFE Specification, Memories). Its reviewer had no part in the change
and got the requirements, the specification and the change. It tested the
packing of the state word against every normalized window, duplicate count
and ring word at 12, 16 and 20 banks, proved it with a SAT check, and ran
the acknowledge processor and connection table before and after the change
side by side on random events, opens, closes, drops and resets (42 runs of
0.2 to 1 million cycles, every output and table entry compared in every
cycle). It showed no fault. Its harnesses were scratch files and are not
kept in the repository.

Findings
========

The findings are listed in the following table with the failing case, its
severity, the fix and the test or run that covers it. The bench runs named
in the last column exist, and a bench case or layout check marked planned
has no run yet. A case that names a patch in tests/cases was also run on the
RTL with that patch applied, and it failed there. The findings of the
protocol models follow the review rows, rows E1 to E3 come from the bench
runs on the RTL, G1 to G3 from the third review, and H1 to H9 from cases
worked through the RTL after its first layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Connections 0 and 2 are backlogged and acknowledged in alternate
       cycles. The acknowledge side reads A0 in every cycle, the pick may
       take only odd connections, and egress stays at zero.
     - high
     - The scheduler reads no acknowledgment macro. The connection table in
       flops gives it una, window and rewind generation (4.6, rule 2).
     - workload with four even connections acknowledged in every cycle
       (planned)
   * - R2
     - Connection 7 issues the last word of segment k on lane 0, then
       ``eg0_ready`` falls for 300 cycles. Segments k+1 to k+3 leave on
       lanes 1 to 3 first, and the receiver's duplicate acknowledgments
       cause a false rewind.
     - high
     - A connection with anything in a lane queues its next segment only in
       that lane's slot (4.6, rule 4).
     - order, with sequence order checked for each connection on all
       four streams (planned)
   * - R3
     - With the mask held until the last word issued, each lane idles three
       cycles per 91-word segment, which gives 3.87 beats per cycle with
       four connections.
     - medium
     - The mask is released when the S write lands, and the next segment
       waits in the lane slot (4.6, rule 4). Four beats per cycle are
       specified for four backlogged connections.
     - workload, ``egress_beats_per_cycle`` with exactly four connections
       (planned)
   * - R4
     - Receivers with window shifts 7 and 9 share one global shift, which
       oversends to one or throttles the other.
     - medium
     - Each event carries its connection's shift in bits 51:48 (2).
     - order, two connections checked against their own windows
       (planned)
   * - R5
     - Page p+1 is freed while connection c is in P2. Connection c passes
       the tail compare, waits in a lane slot behind 200 cycles of
       backpressure, and sends overwritten data without abort.
     - high
     - A sticky ``dropped`` flag is tested in P2, at slot load and at every
       issue, and a cut segment ends with ``egN_abort`` (4.6, rule 6).
     - lap, with a connection in P1, P2 and a lane slot when its page
       is freed under backpressure (planned)
   * - R6
     - P1 reads S[c] open, a ring write closes c a cycle later, and P2
       writes S[c] open again. The acknowledge side fails the same way.
     - high
     - Configuration writes enter the pick pipeline as a P0 slot and the
       acknowledge pipeline as a K0 event (4.6, rule 10).
     - config, close and open racing a pick and an acknowledgment
       (planned)
   * - R7
     - A 2 ns core reset clears the acknowledge toggle while the ring's
       request toggle stays set, so the core serves the request twice.
     - high
     - Each half of the crossing stays in reset until it has seen the other
       clear its toggle, extended by C3 (3.3).
     - resets, pulses of 1 to 3 ns of each reset alone in mid-request and
       an access in the first cycle after each reset ends (planned)
   * - R8
     - A ring reset between the header and the data beat of a two-beat
       request leaves every later request misframed.
     - high
     - One 64-bit beat for each request (2).
     - resets, a ring reset while a request passes the node and a request
       in the first cycle after it (planned)
   * - R9
     - After a timeout rewind to word 191, the original acknowledgment of
       word 282 moves una past next. The window distance reads 4,005 words
       and the connection stalls for good.
     - medium
     - ``max_word`` in S. The pick moves next up to una, drops the
       connection when una is beyond ``max_word``, and an acknowledgment
       beyond the head is dropped and counted (4.6, rule 3).
     - rewind, late and out-of-range acknowledgments after a timeout
       (planned)
   * - R10
     - Channels of 6 um hold two banks' read, write and address registers
       and the slice at 61 to 182% of their sites. Read pins at the bottom
       of each bank leave 429 derated M6 tracks for 512 lane-bus wires.
     - high
     - Write data from one register for each half of the row, 8 um
       channels and a 10 um spine, banks at R180 and MX with read pins
       toward the egress, lane buses over the read-data band and in the
       north strip (6.2).
     - channel utilization and global-route congestion at the first
       placement (planned)
   * - R11
     - At 12 banks a 50 um south strip, the 84 um row and a 30 um north
       strip miss the core height by 16 um.
     - medium
     - South strip sized to the state macros (40 um), north strip taking
       the rest (at least 20 um), pin pitch from the edge length, an odd
       bank in its own channel (6.2 to 6.4).
     - floorplan script run at the bank count that trial synthesis sets
       (planned)
   * - R12
     - The early macro clock has no upper bound. A stock tree spreads the
       SRAM clocks over 165 ps, beyond what the read register's hold
       allows at SS.
     - medium
     - The macro clock pins hang on a branch held 60 to 130 ps ahead of
       their registers at SS and FF (7.1).
     - clock script report of each macro's offset at SS and FF after the
       tree (planned)
   * - R13
     - The logic area is smaller than its own registers, 13,600 flops
       taking 3,966 um2 of the 6,600 um2 estimate.
     - medium
     - The estimate is rebuilt from flop counts, and the outline is
       recomputed from the trial synthesis area (4.1, 6.1).
     - trial synthesis run record of cells, flops and area by unit
       (planned)
   * - C1
     - Connection A is lapped and ``count[10]`` becomes 0. A late
       acknowledgment then moves A's una to page 12 and takes the count to
       -1. Page 10 refilled and held by B and C reads 1, is freed while C
       holds it, and C stalls until it is lapped.
     - high
     - K3 reads ``dropped`` with the lap drops of its cycle, and K4 tests
       it again with the close or drop of the event ahead and a lap drop
       of its own cycle on the una page. A dropped connection's event
       changes neither una nor any page count (4.6, rule 7).
     - lap, late acknowledgments of 16 lapped connections, one a cycle
       across the cycle of their drop, then a refilled page shared by a
       connection that moves on and one that stays and retransmits from
       it. Fails with the drop of the same cycle left out of K3 and K4
       (patch ``ack_lap_drop_same_cycle``).
   * - C2
     - The reset is asserted asynchronously into synchronous-reset logic.
       Some ``rr_out_data`` flops clear while ``rr_out_valid`` still
       samples 1, and the next node executes a write with altered bits.
       RTL simulation and timing both miss it.
     - high
     - Two plain flops follow the reset synchronizer's asynchronous pair,
       and every synchronous reset comes from the last one, so assertion is
       a timed path (3.2).
     - reset_pulses, pulses of 1 to 3 ns of each reset in mid-traffic with
       an answer or a passing beat on ``rr_out``, each answer and egress beat
       checked exactly. Fails when the reset comes from the asynchronous
       pair and ``rr_out_data`` clears on it ahead of ``rr_out_valid``
       (patch ``reset_ring_output_early``), which stands in for the path
       delays that a simulation without delays lacks. The reset assertion
       paths timed in both modes (planned).
   * - C3
     - After one access both toggles are 1, a core reset alone clears only
       the core toggle, and the core half waits for ever. With the other
       parity a 2 ns core reset makes the toggles match, and a write that
       never happened is answered OK.
     - high
     - Each half sends its reset state across as a level. A half clears
       its toggle once it sees the other half down, the node ends a request
       cut by either reset with ERROR, and the node restarts only when the
       core is up and both toggles are clear (3.3).
     - reset_pulses, each reset alone after an odd and an even number of
       served requests, with pulses of 1 to 3 ns, cutting a write in
       service and meeting a write in the first cycle after the reset.
       Fails when the core keeps its toggle while the ring is in reset
       (patch ``regs_toggle_kept``).
   * - C4
     - Lane 0 stalls with 71 words of connection 5 left. The writer laps
       connection 5, software reopens it, which clears ``dropped``, and
       the lane sends the old words without abort under the new
       connection.
     - high
     - An open is held until no lane slot, segment, issued read or FIFO
       entry belongs to the connection (4.6, rule 11).
     - config, a reopen after a lap while the old segment is stalled, and a
       reopen of a live connection whose pages an older connection holds.
       The second fails when the open does not wait for the lanes (patch
       ``open_without_lane_wait``). The first still passes then, because
       the freed-page test of rule 8 also cuts the old segment.
   * - C5
     - A rewind queues a segment from page 10 behind a stalled lane. A late
       acknowledgment moves una to page 20 and page 10 is freed, and the
       lane reads the overwritten words without abort.
     - medium
     - Every issue compares its word with the current tail and ends the
       segment with ``egN_abort`` on a freed page, without dropping the
       connection (4.6, rule 8).
     - rewind and lap, a late acknowledgment while a retransmission waits
       in a stalled lane, then the writer refills the freed pages. Fails
       when the lane issues without a page test (patch
       ``lane_no_page_test``). With only the tail compare taken out it
       still passes, because the stale mark of F4 also cuts the segment.
   * - C6
     - Four timeouts between two picks step ``rewind_gen`` round to
       ``rewind_seen``, and the next pick does not restart at una.
     - medium
     - ``rewind_seen`` is mirrored in the table, and ``rewind_gen`` steps
       only when the two are equal, so pending rewinds merge (4.6, rule 3).
     - rewind, four and five timeouts between picks with the lane stalled,
       and the restart at una within the first segment picked after them.
       Four fail when ``rewind_gen`` steps on every rewind (patch
       ``rewind_gen_unmerged``).
   * - F2
     - After a timeout a rewound segment also carries words never sent. A
       late acknowledgment frees its first page, the segment is aborted
       without a drop, and the next segment leaves with a hole.
     - medium
     - P2 ends a segment that starts below ``max_word`` at ``max_word``
       (4.6, rule 3).
     - message model (passes with the rule, fails without it), rewind, a
       window of 20 words sent as 8, 8 and 4, then a window update and a
       timeout. The resent segment from word 16 must end at word 20. Fails
       without the rule (patch ``restart_past_max_word``).
   * - F3
     - An acknowledgment of a closed connection's old life moves the new
       life's una over data queued but never sent.
     - medium
     - Software chooses ``OPEN_SEQ`` so that every old acknowledgment
       number lies beyond the new head, where it is dropped and counted.
     - config (planned case)
   * - F4
     - A rewound segment waits in a stalled lane, a late acknowledgment
       frees its pages, the writer refills one, and the page compare at
       issue passes again on overwritten data.
     - high
     - When the tail frees a page, each lane marks a segment whose current
       word or slot lies in it as stale, and a stale segment ends with
       ``egN_abort`` at its next issue. The page compare at issue is also
       sticky for the segment.
     - message model (passes with the rule, fails without it), lap and
       rewind, whose last cases read overwritten data with a compare that
       is not sticky
   * - F5
     - A pick's S write lands while a register-ring write to S for the same
       connection is in P0. The mask clears, a new pick reads S in P1
       before the ring write lands, and the ring write is lost.
     - high
     - The mask is a register set by the pick or the ring write in P0 and
       released by an S write only when no other stage holds the
       connection (4.6, rule 4).
     - pipeline model (fails with the fault planted), a scheduler
       assertion that no pick reads S with a write in flight. Every bench
       run fires it with the mask released from P3 (patch
       ``sched_mask_release``).
   * - E1
     - A core reset falls in mid-traffic. ``in_ready`` drops after edge 2,
       but ``egN_valid`` stays high one more cycle, and a beat is taken from
       a lane whose logic is already in reset.
     - high
     - ``in_ready`` and a port-open flop in each lane load ``rst_ahead``, so
       all of them fall on the edge at which the core enters reset (3.2).
     - resets
   * - E2
     - A 1 ns ring reset falls just before a request arrives. The node takes
       the request at the next edge, the core writes ``CTRL``, and the
       answer is lost to the reset.
     - medium
     - The node holds a taken request one cycle and drops it when
       ``rst_ahead`` shows the reset (3.3).
     - resets, an access in the first cycle after each short ring pulse
   * - E3
     - An open of a connection with a stalled segment holds its ``CONN_CMD``
       answer until the lane drains. The master times out and reports a
       write that later takes effect.
     - medium
     - The command is answered when it is handed over, with the open values
       captured then, and ``PENDING`` shows the wait.
     - config, reopen cases
   * - G1
     - An open of connection 70 is answered and waits for the first message.
       The message starts, the wait ends, and the open then takes six
       cycles through the slot register and K0 to K4. A ``CONN_STATUS`` read
       registered in that window returns 0, so the open reads as closed
       while ``PENDING`` also reads 0. Six of sixty read offsets showed it.
     - medium
     - The acknowledge processor holds the status override from the answer
       of the open until its table write lands at the end of K4, with the
       start word as una once the message has started. The table samples
       the override and the entry in the same cycle (4.5).
     - config, an answered open read once for each of 80 offsets of its
       message start from the read, which sweep the read from before the
       message to after the table write. Fails at six consecutive offsets
       when the override ends as the open is taken (patch
       ``open_status_early_end``).
   * - G2
     - A timeout accepted while a restart of the same connection is between
       P1 and P5 (four cycles), or waits in a lane slot, merges into that
       restart or causes a second one, depending on a pick that the ports
       do not show. The reference model and the RTL decide it differently.
     - medium
     - The Nosean-TFE Interface (4.2) allows either outcome for a rewind
       accepted up to the first beat of a pending restart, and the
       reference model accepts one optional restart after it.
     - rewind, a second timeout 0 to 30 cycles after the first and twice
       with the restart in the slot of a stalled lane. Fails with the
       model's former single restart.
   * - G3
     - Four backlogged connections with a segment size of 8 or 9 words give
       3.62 to 3.83 egress beats per cycle, against 4.00 before the split.
       At 12 words and more, and at the reset value of 91, they give 4.00.
     - low
     - The four-beat figure holds from a segment size of 12 words, as the
       specification now states (1 and 4.6). A pick that finds its lane's
       slot full is retried seven cycles later, which shorter segments do
       not cover. The loop is left as it is.
     - sweep, four backlogged connections of one group at 8 to 91 words,
       3.73 to 3.92 beats per cycle at 9 to 11 words and 4.00 from 12; at 8
       words the sweep's own arrangement gives 4.00, where the review's gave
       3.62, so the figure below 12 words depends on timing
   * - H1
     - A restart is picked while an acknowledgment moves una to the next
       page. The pick's send-state write has already moved ``next_word``
       past the restart and marked its rewind served, and the lane discards
       the restart for its freed page, so the words from the new una to the
       restart's end are never sent again.
     - high
     - A lane reports every segment of a live connection that it cuts for a
       freed page, discarded or aborted. The report enters the pick pipeline
       as a P0 slot, sets the connection's resend bit in its send state and
       clears its block, and the next pick restarts at una.
     - rewind, a second rewind whose restart is discarded from the slot,
       discarded before its first word or aborted after one, and a restart
       that is partly needed later, with windows of 28 and 5 words (patches
       ``sched_resend_ignored`` and ``sched_resend_keeps_block``)
   * - H2
     - A core reset begins while the ring node samples the register answer,
       and the reset rewrites ``ack_status`` and ``ack_data``, so the node
       can take a mixed answer: status 0, wrong data with OK, or
       BAD_ADDRESS.
     - high
     - The crossing's fields have no reset and change only with their
       toggle, a half clears its toggle only once it sees the other half
       down, and the node ends a request cut by a core reset with ERROR
       itself (Register ring crossing).
     - reset_pulses, a 2 ns core pulse at four offsets after a read's
       toggle for both toggle values, with a simulation check that the
       answer fields hold from the toggle to the node's capture (patch
       ``regs_answer_reset``)
   * - H3
     - An answer passing a node has its hop count decremented.
     - medium
     - Only a request (status 0) takes the decrement.
     - resets, passing answers of every hop count (patch
       ``rr_node_answer_hop``)
   * - H4
     - A write to a read-only register is answered BAD_ADDRESS.
     - low
     - Every listed address is answered OK, and a read-only one keeps its
       value.
     - config, writes to ID, HEAD, TAIL, PENDING, the counters and
       ``CONN_STATUS`` (patch ``regs_read_only_write``)
   * - H5
     - A segment size of 92 to 127 words in ``CTRL`` acts as 91.
     - medium
     - The scheduler takes the written size up to 127 words.
     - config, ``CTRL`` of 92, 100, 120 and 127 (patch
       ``sched_mss_capped``)
   * - H6
     - A reopen of a connection with a segment stalled in a lane reads 0 in
       ``CONN_STATUS`` from its answer until the lane drains.
     - medium
     - The status override holds from the open's answer through its close
       and lane wait to its table write.
     - config, a reopen with a stalled lane on three paths (patch
       ``open_status_after_drain``)
   * - H7
     - Three window updates at una, each with a new window, rewind the
       connection as duplicate acknowledgments.
     - medium
     - An event at una is a duplicate only when its advertised window
       equals that of the connection's last acknowledgment. Otherwise it
       sets the window and leaves the count (Interface 4.2).
     - rewind, window updates back to back and 2 to 6 cycles apart (patch
       ``window_update_duplicate``)
   * - H8
     - Window updates at una whose advertised windows are at or above the
       ring rewind the connection as duplicate acknowledgments, because
       both windows are compared after the clamp to the ring.
     - medium
     - Each connection keeps its last advertised window as sent,
       normalized, and a duplicate needs that window to be equal
       (Interface 4.2).
     - rewind, four windows above the ring and then three equal windows
       written with different shifts, back to back and 3 to 7 cycles apart
       (patch ``window_above_ring_clamped``)
   * - H9
     - A connection's first open stops the simulation: the close that
       begins the open reads the acknowledge state word as it powered up,
       and the simulation check of the K4 state finds a duplicate count of
       3 (or, at 20 banks, una_word outside the ring). Before the reset
       has acted, the checks of every unit also read power-up contents.
     - low (simulation checks only; synthesis builds none of this)
     - The K4 range checks judge only states that the block keeps, those
       of events that apply, opens among them. Every unit's checks start
       once its reset has acted.
     - powerup, started with every variable and memory at all ones
       (patches ``ack_powerup_state_checked`` and
       ``checks_before_reset``)
