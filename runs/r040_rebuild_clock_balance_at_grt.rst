=====================================================================
R040 Rebuild from the floorplan with the clock trees balanced at global route
=====================================================================

.. sectnum::
   :suffix: .

Run
===

A flow from the floorplan on the RTL of run R039 (RTL last changed in
commit 62193b1), in a new build folder, each stage by ``make`` at 8 threads
(detailed routing at 12), alone on the machine except where a scratch run is
named. It takes together the fixes that run R039's sign-off run called for:

========================================  ==================================  ======
Fix                                       Where                               Commit
========================================  ==================================  ======
VDD M6 to M8 via stacks                   ``flow/pdn_edits.tcl``, ``pdn.tcl``  461208e
buffers' nets named apart from them       clock scripts (``*_out`` nets)      1248754
bench ring monitor after ``rr_rst_n``     ``tb/``                             6c27c12
strap pieces under 2 um beside cuts       ``flow/pdn_clear.tcl``              f6d168a
delay chains spread 2 um apart            ``clock_regions.tcl``,              f6d168a
                                          ``cts_post.tcl``, ``port_balance``
clock balance at global route             ``flow/clock_rebalance.tcl``,       f6d168a to
                                          ``flow/grt_post.tcl``               c65c893
chain 16's scan ports on ``rr_clk``       ``constraints/func.sdc``,           66e4c3d
                                          ``shift.sdc``
removal at the reset synchronizers        ``constraints/shift.sdc``           66e4c3d
stray supply pin shapes removed           ``flow/pdn_clear.tcl``              da956ec
                                          (route stage only in this run)
========================================  ==================================  ======

Stages: floorplan and placement (commit f6d168a), clock stage (66e4c3d),
global route (its clock balance from c65c893's ``clock_rebalance.tcl``,
identical to 75bfa32's, and ``grt_post.tcl`` of 7103cc8), detailed route
(c65c893, whose ``pdn_clear.tcl`` removes the stray pin shapes before
detailed routing).

Floorplan and placement
=======================

``pdn clear: 840 zones, 281 M5 and M6 strap stretches, 0 short pieces beside
them, 1066 vias and 298 pads removed``; the grid edits give VDD 836 and VSS
1,140 M6 to M8 via stacks. ``check_power_grid`` on the placed database
(scratch run, read only):

========================================  ======  ======
Entry                                     VDD     VSS
========================================  ======  ======
M6 pin shapes at the die edges, 32 nm     22      22
row 0 cells and rail (y 0)                0       40
========================================  ======  ======

The M6 shapes are pieces of the grid's one supply pin, left where the grid
edits remove the M6 straps over the bank row; with ``pdn_clear.tcl`` of
commit da956ec they go (44 shapes), after which VDD passes
``check_power_grid`` and VSS keeps only row 0. Row 0's VSS rail (y -0.009
to 0.009 um, on the die edge) has no via stack to the M5 straps, where every
other rail has one at each strap; its 40 cells reach VSS through nothing
else. This stays open: a fix needs a stack at the die edge or a core inset
from the die, both floorplan changes (section Open).

Placement took 16 minutes, the clock stage 17, the global-route stage 46.

Clock stage
===========

Placement estimates, after repair::

   cts: region and gate means 531.2 to 555.4 ps at slow after balance
   cts: branch with 6 delay buffers, slow   85.1 to  102.8 ps, fast   74.0 to   81.6 ps
   cts: 0 macro offsets outside 60.0 to 130.0 ps
   cts: clk    slow mean register latency  545.9 ps,   838 port registers within  16.9 ps (limit 30)
   cts: clk    fast mean register latency  331.2 ps,   838 port registers within  19.3 ps (limit 30)
   [INFO RSZ-0032] Inserted 9001 hold buffers.
   [INFO RSZ-0032] Inserted 7474 hold buffers.
   worst slack min 9.44

Clock balance at global route
=============================

Diagnosis
---------

Run R039's extracted timing missed by -192.8 ps setup and -148.0 ps hold,
both set by the trees: the clock stage balances on placement estimates,
which read R039's register trees about 100 ps early and unevenly (bank 14's
read registers 334 ps behind their macro's clock pin, against a window of
60 to 130 ps). On R038's global route, global-route parasitics had read the
worst setup within 10 ps of the extraction.

Change
------

``flow/clock_rebalance.tcl``, sourced by ``flow/grt_post.tcl``, measures
each tree again on global-route parasitics and adds delay buffers to early
groups or takes out chain buffers of late ones: region trees and clock-gate
groups to a common mean, each macro leaf into the window, the port
registers' leaves to the register mean, and a buffer for each far cluster
of a leaf whose registers see more than 60 ps of clock slew at SS. Each
round takes all its measurements before its edits and ends with a complete
global route.

Scratch runs on R038's global-route database found:

- With incremental global routes between rounds (commit f6d168a), one
  round at 4 threads took the group means from 570-655 to 452-477 ps, the
  macro offsets to 78-117 ps at SS and 52-92 ps at FF, and the worst setup
  and hold from -202.9 and -94.9 to -163.6 and -68.8 ps. At 8 threads the
  same rounds stopped on ``GRT-0116`` (overflow) and once on ``GRT-0183``
  (heap underflow in maze routing), so the rounds now route completely.
- A timing report after the leaf buffers stopped with ``ORD-2018`` in one
  scratch run that had loaded R038's written constraints before the new
  ones; with those lines left out it did not recur.
- The repair that followed the balance stopped with ``EST-0104``
  (inconsistent parasitics state). A further scratch run on the placed
  database stopped the same way after one buffer was added by odb and the
  parasitics estimated again. The global-route stage therefore repairs
  nothing; setup and hold are left to the ECO stage on extracted
  parasitics.

Result in this run
------------------

From the stage log (global-route parasitics, SS unless named)::

   grt: 12 clock leaves with 58 register clock pins over 60.0 ps at SS
   grt: 20 leaf buffers added
   grt: group means 556.0 to 644.4 ps at slow, target 521.7
   grt: group means 490.8 to 570.0 ps at slow, target 545.0
   grt: group means 432.1 to 569.7 ps at slow after the balance
   grt: macro offsets slow 99.4 to 132.1, fast 70.2 to 106.1 ps (window 60 to 130)
   grt: port register leaves within 46.2 ps of the mean
   grt: 25 register clock pins over 60.0 ps at SS
   grt: register mean 548.0 ps at slow, 335.8 ps at fast after the balance
   worst slack max -149.4
   worst slack min -115.6

Global route: 0 overflow, 30.78% of the resources after the last complete
route. A read-only timing session on the stage's database: 714 setup and
1,027 hold endpoints failing. The worst hold endpoints are the ingress
write-data registers (``u_ingress/wr_data_right[33]``, -115.6 ps) and bank
read-lane registers; the worst setup endpoints are lane registers
(``g_lane[3].u_lane/collect_data[121]``, -149.4 ps). The bank read groups
ended 50 to 113 ps earlier than the other groups (432 to 497 ps against 527
to 570 ps); three macro leaves ended up to 2.1 ps past the window's upper
bound at SS.

A third round, run on the stage's database by a scratch script (the same
procedure with one more measurement, edits and complete route), made it
worse: group means 494.6 to 677.1 ps, port leaves within 70.1 ps, setup
-239.3 ps, hold -135.9 ps, TNS -67,794 ps, 1,068 setup and 2,640 hold
endpoints failing. Each complete global route moves the clock nets by tens
of ps, so the rounds do not converge; the flow keeps two rounds and detailed
routing started from the stage's own database.

Detailed route
==============

``make route`` at 12 threads (commit c65c893), alone on the machine. Before
detailed routing ``pdn_clear.tcl`` removed the 44 stray M6 pin shapes::

   pdn clear: 44 supply pin shapes on M5 to M8 that no strap reaches removed

The bottom rail's via stacks (commit 85ff528) came after this stage started
and are applied by the ECO stage. Since ``flow/pdn_clear.tcl`` is an input
of the route stage, ``make eco`` then started the detailed route again; it
was stopped in its first minute, and the route stage's input record was
left at the new content (with the database's date after it) so that the ECO
stage ran on this route. A rebuild by ``make`` from committed files gets the
stacks before detailed routing instead, so its route differs from this one
there.

==========  ==========
Iteration   Violations
==========  ==========
0           77,015
1           13,791
2           11,262
3           445
4           33
5           10
6           6
7           6
8           0
==========  ==========

Clean by the router after iteration 8, with no antenna violation
(``ANT-0002 Found 0 net violations``). Detailed routing took 2 h 07 min at
a peak of 48.97 GB (4 GB of swap in use).

.. image:: r040_routed.png
   :alt: Routed layout of run R040: cell outlines in brown, the sixteen ring
         banks in one row in the northern half and the four state macros in
         the south strip

ECO stage
=========

First attempt, ``make eco ECO_REPAIR=hold`` (commit 3bd9db7) at 12
threads. The ECO extracts the routed database (166,400 nets) and reads the
result for both corners; with the flow's constraints::

   worst slack max -173.3
   worst slack min -126.9
   [INFO RSZ-0046] Found 2562 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 636 hold buffers.
   (final row: hold WNS +10.0 ps, the flow's 10 ps margin, TNS 0)
   eco: 10682 nets touched by the edits

Detailed placement moved enough cells to touch 10,682 nets, and the ECO's
router was killed in its first iteration (exit 137) with the extraction and
both corners' parasitics still loaded in the session. Nothing of this
attempt is in the layout.

Second attempt, ``make eco ECO_REPAIR=none ECO_GRID_FIX=0``: the route
written again with fill and GDS, without the hold buffers and without the
bottom rail's via stacks, for the sign-off run. The ECO's repair and its
router are to run in separate sessions (open).

Sign-off run
============

``signoff run signoff/nosean_tfe.toml --record -j 12`` on the ECO stage's
database without edits (configuration of commit 3e9b870; ``make views`` and
the bench ran beside it for part of the run). The last line::

   SIGNOFF FAIL nosean_tfe (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, grid, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Checks::

   N/A    antenna      the kit has no antenna rules
   N/A    faults       no [[fault]] is listed for this run
   N/A    frozen       the configuration freezes nothing
   N/A    levels       no macro is a hardened block with a gds and no netlist
   N/A    rebuilt      no [[rebuilt]] view is listed
   N/A    record       25 figures were written to runs/signoff.csv, not compared
   PASS   bench        13 of 13 items passed, 69 s
   FAIL   clocks       11 of 16 items passed, 2237 s
   PASS   constrained  19 of 19 items passed, 2237 s
   PASS   corners      11 of 11 items passed, 1409 s
   PASS   coverage     3 of 3 items passed, 236 s
   FAIL   crossings    1 of 2 items passed, 602 s
   PASS   design       14 of 14 items passed, 3 s
   PASS   drc          3 of 3 items passed, 1354 s
   FAIL   electrical   6 of 13 items passed, 1398 s
   FAIL   equiv        5 of 6 items passed, 493 s
   PASS   exceptions   3 of 3 items passed, 2236 s
   FAIL   gatesim      0 of 18 items passed, 574 s
   PASS   goals        4 of 4 items passed, 0 s
   FAIL   grid         6 of 7 items passed, 204 s
   FAIL   ir           0 of 2 items passed, 1515 s
   PASS   lock         2 of 2 items passed, 0 s
   PASS   lvs          7 of 7 items passed, 1454 s
   PASS   macros       11 of 11 items passed, 2189 s
   PASS   mutants      2 of 2 items passed, 1405 s
   PASS   parasitics   3 of 3 items passed, 1405 s
   PASS   placement    4 of 4 items passed, 168 s
   PASS   power        4 of 4 items passed, 1346 s
   PASS   routing      6 of 6 items passed, 3216 s
   PASS   sdc          23 of 23 items passed, 2237 s
   PASS   size         2 of 2 items passed, 72 s
   FAIL   slack        35 of 42 items passed, 1409 s
   FAIL   structure    3 of 6 items passed, 81 s
   ERROR  rtl          0 of 1 items passed, 494 s

The failing items, from the run's own lines:

- slack: ``setup/func/SS: -0.17334 ns``, u_sched/p1_valid to
  u_sched/probe_clear, 751 endpoints; ``hold/func/SS: -0.12694 ns``,
  u_ingress/beat_data[32] to wr_data_right[32]; shift-mode setup and the
  reset removal, which missed on R039, pass.
- clocks: ``port_skew/func/SS/clk: 0.058997 ns (at most 0.05)`` (TT 0.0658,
  FF 0.0694); ``slew/func/TT: 217.24 ps (at most 60)``, 21 of 25,751 pins.
- electrical: ``slew/func/SS: 578 pins over``, worst
  u_ingress/wr_data_right[73]/D at 0.6546 ns; ``port_buffers``: scan_in[12],
  scan_in[13], scan_out[15].
- ir: ``drop/VDD: 18.533 % (at most 3), 117 mV at place26683 (87.399,
  122.85)``; ``drop/VSS``: not in one piece.
- grid: ``connected/VSS: 444 pins and shapes are cut off`` (row 0).
- equiv: ``10 of 25751 registers' next states differ``, u_reclaim
  count[17][4:8] and follow_count[4:8].
- structure: 16 constant outputs (the egress lengths' low bits), 2 unread
  inputs (reserved acknowledgment bits), 17 scan outputs with drivers that
  can fight (the RTL's tie cells left by the scan stitch).
- gatesim: every run fails at 7 ns on the bench's ring monitor.
- crossings: 162 crossings with no ``[[crossing]]`` entry.
- rtl: ``read_slang: yosys exited with -9`` (killed while the machine's
  memory was short).

Passes that R039 did not have: parasitics (every net annotated, with the
delay chains spread), DRC on the sampled windows (the M6 width marks gone),
structure and equivalence now read the netlist (the names apart), and
crossings, power and IR ran.

Project checks (``make checks``): scan shift PASS (17 chains, 25,747 flops,
1,855 shift cycles, 0 mismatches), four-state reset PASS, reserved M7
tracks PASS (0 signal nets, 0 special shapes on 2,132 tracks), crossbar path
PASS (bank 15 to lane 0, 342.9 um apart, 48,909.9 um of route over 1,057
nets, setup slack 325 ps at SS, parasitics estimated from placement), SLVT
16.1% PASS, cell count 165,444 FAIL (3.45 times the estimate).

A run of crossings, rtl, gatesim and structure alone on the same layout
(``--only``, so no sign-off) with the fixes of commits f4f3756 and 96707b5:
crossings pass with the new entries; the others are given in section Later
checks.

Later checks
============

Runs with ``--only`` on R040's layout (no sign-off), after the full run:

- crossings (configuration of f4f3756): pass, 7 of 8 items; the eighth is
  the pending row that no longer had a miss under it, since removed.
- structure (96707b5): the egress lengths' low bits and the reserved
  acknowledgment bits pass as listed under ``[[allow]]``; the 17 scan
  outputs with two drivers remain in this layout (fixed in
  ``flow/scan.tcl``, commit 894a4a8; a global placement of the current
  flow, made by a local run of the CI's placement steps, has one driver
  on each scan output net).
- rtl, run alone (2,135 s, no memory shortage): 4 of 6 items pass;
  ``registers: 5610 of 24608 registers' next states differ from the RTL``,
  u_reclaim count[17][4:8] first, with 1,434 RTL and 1,328 netlist
  registers without a partner; ``macros: 10 of 2808 macro inputs differ``
  (g_state[1].u_send's read address, read enable and write data bits).
  Not analysed further.
- gatesim (bench of f4f3756): the synthesized netlist passes the ring
  monitor's start from the random starting states and fails from all ones
  at 17 ns (``register ring beat 80ffffffffffffff with no request
  outstanding``); the layout netlist fails from all ones and from some
  random starts. A bench start with falling resets (commit ce6026e) gave
  the same results and was reverted.

The local run of the CI's placement steps (``make ci-place``, current
commit, 4 threads): flow to global placement 1,421 s, early sign-off,
floorplan check and the three floorplan selftests all passed; its floorplan
log shows the 74 bottom-rail stacks and the 44 stray pin shapes removed.

Open
====

- The hold ECO: repair and routing in separate sessions, so that the
  router does not share the memory with the parasitics.

- Row 0's VSS rail has no via stack to the straps (40 cells); the grid
  check fails on it.
- The global-route balance does not converge with complete routes between
  rounds; the clock nets need routes that the later rounds keep
  (incremental routing once its failures are understood, or the trees'
  nets routed first and held).
- Setup and hold at global route (-149.4 and -115.6 ps) are left to the ECO
  stage.
