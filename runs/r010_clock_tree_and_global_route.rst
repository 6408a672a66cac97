======================================================
R010 Clock tree and global route on the R008 placement
======================================================

.. sectnum::
   :suffix: .

Run
===

``make cts grt`` ran on the placed database of run R008 with the flow of
commit d5b5b6d, with 8 threads, and with these settings on the command line:
``CTS_REPAIR_ARGS="-max_passes 30" TNS_END_PERCENT=0
SKIP_INCREMENTAL_REPAIR=1 SKIP_REPORT_METRICS=1``. The bound on setup repair
is there because the placement misses by 366 ps (run R009 showed repair at
this stage to be too slow for such a miss), so the run does not close
timing; it was made to measure the clock tree, hold and routing demand. The
clock stage took 13.7 minutes. The global-route stage was stopped after 35
minutes, in its sixth overflow iteration of 30.

Three probes then ran in openroad sessions of their own on the clock-stage
database, with 2 to 4 threads: a hold-only repair, the gated-branch balance
of ``flow/clock_balance.tcl``, and a global route with the flow's settings
(layer adjustment 0.25, M2 to M7, M7 obstructions of the database) with
``-allow_congestion`` and one overflow iteration, 26 minutes.

Result
======

Clock tree
----------

The tree builder took the 47 RTL clock gates as macro sinks on a tree of
their own and built the register tree ``clk_regs`` for 15,734 ungated
sinks, and the ``rr_clk`` tree for 168. The project's branch took the 24
macro clock pins::

   cts: macro branch with 10 leaf buffers for 24 pins
   cts: 30 balance buffers bring the leaves within 9.0 ps of 336.7 ps at slow
   cts: branch with 0 delay buffers, slow   71.6 to   94.5 ps, fast   64.6 to   83.1 ps
   cts: 0 macro offsets outside 60.0 to 130.0 ps

The mean ``clk`` register latency was 414.6 ps at SS and 257.9 ps at FF.
The port-register skew line of the stage counted 23,141 port registers,
because its search followed ``scan_en`` to every flop; the report now counts
data pins only (commit 5c1ea5d), and its figure from this run is not used.

Setup and hold
--------------

============================  ==============  ===================
Figure (propagated clocks)    Before repair   After 30 passes
============================  ==============  ===================
Setup WNS (SS)                -407.7 ps       -208.9 ps
Setup TNS (SS)                -1,157 ns       -175 ns
Failing setup endpoints       9,718           2,958
Hold WNS (FF)                 -81.4 ps        -62.5 ps
Failing hold endpoints        6,165           1,579
============================  ==============  ===================

Repair swapped 1,367 cells to a faster flavour, resized 5 and added 11
buffers for setup, and added 6,195 hold buffers. Of the 1,579 hold misses
left, 1,482 are scan inputs (for example
``u_table/una_word[108][12]/SI`` from a lane entry register, -62.6 ps at
FF). A hold-only repair on the same database then closed hold (worst +10.0
ps, the margin) with 2,854 more buffers, and left setup unchanged::

   [INFO RSZ-0046] Found 2784 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2854 hold buffers.
   worst slack min 10.00
   worst slack max -208.77

The registers behind the clock gates stood -37.3 to +49.1 ps from the
ungated registers' mean of 417.0 ps at SS. The balance probe put 33 delay
buffers ahead of the early gates, which brought them to -37.3 to +10.3 ps,
and the worst hold slack from -62.6 to -51.6 ps before repair; setup did
not change.

Scan enable
-----------

Global routing warned ``Net scan_en has a large fanout of 23138 terminals``.
The flow read the functional constraints, whose case analysis holds
``scan_en`` at 0, so repair never buffered it; at placement it reads
28,875 fF against a limit of 184 fF.

Global route
------------

The probe's final congestion report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1433016        636052           44.39%             7 /  1 / 8059
   M3             1965108       1366744           69.55%             1 / 12 / 127250
   M4             1513727        651945           43.07%             8 /  2 / 24742
   M5             1703679       1253501           73.58%             1 / 11 / 148229
   M6             1360305        704619           51.80%             9 /  1 / 28016
   M7              943464        651936           69.10%             1 /  8 / 47964
   Total          8919299       5264797           59.03%            27 / 35 / 384260

.. image:: r010_congestion.png
   :width: 100%

The map (``scripts/congestion_map.py`` on the probe's congestion report)
shows vertical overflow above and horizontal below, north up. Vertical
overflow covers the bank row (y 33 to 116 um) from x 50 to 350 um, where the
macros leave only M5 and M7 for vertical wires; horizontal overflow stands
in the bank channels. In the overflowed gcells of the bank row, the nets
most often named are those of repair's long-wire buffers (62,364 mentions),
the connection table's own nets (14,518) and the banks' (10,542). A census
of the cells placed in the bank row found 3,632 um2, of which 964 um2 are
long-wire buffers and 786 um2 belong to the connection table, against about
220 um2 a channel that the specification plans for the banks' registers and
the crossbar slice.

Diagnosis
=========

- Timing: the placement's misses remain after the tree (the RTL changes of
  commit 76f23c9 address them; run R012).
- Hold: the combined repair stopped early, not at a limit of the design; a
  second hold-only pass closes it.
- Scan enable: the flow must time scan, as sign-off does in shift mode.
- Routing: the units that the specification places in the south strip take
  about three times the area it planned (pending row ``cell_count``), and at
  a target density of 0.50 the placer spread them over the bank channels and
  the north strip, so their own nets cross the bank row, where only M5 and
  M7 run vertically.

Fix
===

- ``flow/cts_post.tcl`` runs a hold-only pass when misses remain (commit
  2f808b5), and ``flow/clock_balance.tcl`` brings the gated branches to the
  ungated mean (commit a9445c4).
- ``constraints/flow.sdc`` leaves the scan controls free from global
  placement on, so that repair buffers ``scan_en`` and times the shift paths
  (commit a9445c4). Sign-off still reads ``func.sdc`` and ``shift.sdc``.
- A placement with target density 0.70 (run R013) tests whether compact
  units clear the bank row.

Not run
=======

Detailed routing, since global routing overflowed and setup misses by
209 ps. No database was written by the global-route stage.
