=====================================================
R019 Clock stage and global-route probe on R016
=====================================================

.. sectnum::
   :suffix: .

Run
===

``make cts TNS_END_PERCENT=5 SKIP_REPORT_METRICS=1`` with
``CTS_REPAIR_ARGS="-max_passes 20"`` on the placed database of run R016,
with the clock stage of commit b06aec0 (the repeated macro branch, and the
tree written to ``4_cts_tree.odb`` before repair), 8 threads. The tree
before repair was then read in a timing session of its own, at SS with
estimated parasitics and the flow's constraints, and the setup repair,
which was working on the paths that this reading explained, was stopped.
``flow/grt_probe.tcl`` then routed the tree database globally with
overflow allowed (4 threads), and ``scripts/congestion_map.py`` drew the
map below.

Macro branch
============

The stage's own lines::

   cts: 62 delay buffers ahead of 47 clock gates
   cts: macro branch with 10 leaf buffers for 24 pins, 22 buffers in all
   cts: 22 balance buffers bring the leaves within 9.0 ps of 347.5 ps at slow
   cts: branch without delay, slow   69.8 to   82.9 ps, fast   65.5 to   78.3 ps

Every macro clock pin is inside the window of 60 to 130 ps ahead of the
mean register at both corners. In run R017 the branch had one trunk buffer
for each half of the core driving leaves up to 200 um away; its delay was
mostly wire, which does not speed up at FF as the buffered register tree
does, and it stood 54.5 to 61.1 ps ahead at FF. The branch now runs as a
repeated trunk along the south edge of the bank row with a repeated tap to
each pin group, no net longer than 50 um, and the FF offsets rose by 11 to
17 ps.

Setup after the tree
====================

Read on the tree before repair, with the constraints of commit 62193b1::

   wns max -412.68
   tns max -896605.00

Of the 9,866 failing endpoints, 8,530 had their worst path from ``rst_n``.
The path's launch counts 465.3 ps of clock tree, since the reset's input
delay was given from the mean register arrival (``-reference_pin``) like the
data ports, while its bound, ``set_max_delay 1000 -ignore_clock_latency``,
allows no capture latency::

   465.3 ^ g_bank[3].u_bank/row[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  465.3 ^ input external delay
   ...
         1367.8   data arrival time
   1000.0 1000.0   max_delay
         -412.7   slack (VIOLATED)

With ideal clocks the reference pin had no latency, so placement never
showed it. The resets are asynchronous inputs, and their input delay is now
zero on the bare clock (commit b06aec0). Read again on the same tree::

   wns max -154.65
   tns max -65728.14

The worst paths left are those of the RTL at placement (reclamation's tail
and follow counts from ``u_ack/k4_same_ahead``, ``u_ack/slot_kind`` and
``u_reclaim/lap_page``, the lanes' request masks) and a new one into the
send state macro S1's read enable from ``u_sched/group_above`` (-155 ps),
which loses the macro branch's offset.

Global-route probe
==================

The probe's own lines::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1500132        695031           46.33%            10 /  2 / 28939
   M3             2064168       1822526           88.29%             1 / 18 / 512540
   M4             1592142        740571           46.51%            11 /  2 / 47761
   M5             1776349       1553432           87.45%             1 / 17 / 384976
   M6             1415532        840101           59.35%            13 /  2 / 60172
   M7              976015        682019           69.88%             1 / 10 / 89377
   Total          9324338       6333680           67.93%            37 / 51 / 1123765

.. image:: r019_congestion.png
   :alt: Overflow map of run R019, vertical above and horizontal below,
         nearly all of it vertical over the bank row

The vertical layers carry the overflow, and the map puts it over the bank
row (103,795 of 140,806 in the map's vertical and horizontal totals).
Counted on the R016 placement, 12,711 signal nets have pins both south and
north of the row's middle (y = 106 um), against about 5,000 vertical tracks
there after the global router's adjustment: M3 only in the channels and the
row's ends, since the banks block M1 to M4, M5 over the whole width, and M7
less the reserved third. Traced back through buffers to their first driver,
about 5,200 of those nets start in the connection table and 2,900 in the
lanes. The table stood 65% south, 11% in the row and 24% north of it (cell
area on the R016 placement), so its broadcasts, write data and read
selects cross the row once for each half.

Decision
========

The table must stand on one side of the row, with its partners. The bank
row moves north (run R020): the south strip becomes 88 um high and holds
the control units and the whole table at about 45%, and the north strip
keeps 32 um for the lanes, slices and arbiter at about 44%. The target
density falls to 0.50, just above the north strip's fill, so that the strip
has no room for table cells.

Not run
=======

Setup and hold repair after the tree, the port-register skew report, and the
global route stage itself.
