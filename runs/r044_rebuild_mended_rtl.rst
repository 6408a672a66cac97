==================================================
R044 Rebuild of the mended RTL with the new grid
==================================================

.. sectnum::
   :suffix: .

Run
===

A rebuild from synthesis of the RTL with the seven mends of design review
rows H1 to H7, in a work tree of its own and the build folder of its own,
by ``make cts`` at commit 26cf3de, the global-route stage at commit
2c51e28 and its repair session at commit a6e545b (the RTL is the same at
all three). It is the one layout of these changes, and it
also carries the changes below.

=========================================  ====================================
Change                                     Commit
=========================================  ====================================
mended RTL (rows H1 to H7)                 cd03ec9, 26cf3de, e8d21da
grid for the block's 2% drop share         eff840f (merged in 0895026)
repairs at global route without a         03171d5, a6e545b
complete route after an overflow
clock balance, second round only for       d767d71, 2c51e28
macro or port leaves that miss
=========================================  ====================================

Synthesis and placement
=======================

Synthesis gives 155,368 cells and a chip area of 43,015.5 um2 (17.5% in
sequential elements), against 154,597 cells and 42,944.2 um2 in R043. The
floorplan holds the frozen outline::

   outline: cells 19899.7 um2, macros 23595.3 um2, core 409.320 x 204.660 um, 51.92%
   pdn: 15 M6 straps removed over the bank row
   pdn: 9120 M6 to M8 via stacks of VDD on free M7 tracks
   pdn: 9424 M6 to M8 via stacks of VSS on free M7 tracks
   pdn: 10 M5 strap copies over 4 state macros, with 500 vias

Placement ends at 54% (45,479 um2). The clock stage (17.4 minutes in its
own hook) put every macro clock pin 60 to 130 ps ahead of its registers
and the port registers within 15.1 ps of the mean at SS (18.9 ps at FF),
with 15,470 hold buffers in two passes (9,082 and 6,388). On placement
estimates setup read -109.1 ps and hold +9.7 ps.

Grid
====

The two nets' M6 straps now stand half a pitch apart, each under an M8
strap of its own net (1.6 um wide at 5.4 um a net), and every M6 to M8
stack has three cuts in a column on its free M7 track. A static-drop
estimate of the flow's own (``analyze_power_grid`` on the placement of
R043's RTL, M9 pins as sources, 171 mW at SS spread by cell area, the
macros at 3.0 and 1.5 mW) read 2.07% on VDD and 1.84% on VSS on the old
grid and 1.26% and 1.13% on the new one. The estimate cannot see the
state macros' own nodes, where R042's sign-off found its worst drop, and
the new vias have not yet been through a DRC.

Checks on the clock-stage database
==================================

With the clock stage's database and the synthesis netlist in place of the
layout, ``signoff run signoff/nosean_tfe.toml --only rtl,structure,crossings``
(a work tree of commit 2c51e28 with those two paths changed, its own output
folder) read::

   PASS  structure    7 of 7 items passed, 51 s
   PASS  crossings    7 of 7 items passed, 122 s
   FAIL  rtl          6 of 7 items passed, 371 s
           fail pending/*: nothing fails under the pending row nosean_tfe:rtl: remove the row

Every item of the RTL check is proved (795 of 795 outputs, 25,881 of 25,881
registers' next states, 25,821 registers' clocks and resets, 2,808 of 2,808
macro inputs), compared with ``scan_en`` and ``scan_mode`` at 0. The
crossings check passes with the new waiver reasons of the register ring.

Repairs at global route
=======================

In R043 the complete global route after an overflowing incremental one
moved the clock nets and took setup from -13.9 to -87.8 ps with no edit
between. Commit 03171d5 took that fallback out: an incremental route's
overflow is counted and kept, later rounds may clear it, and only overflow
left at the end of the session routes the block again.

The same commit also took the session's parasitics from the guides stored
in the database, in place of a new pin access and complete route, so that
the clock nets would keep the routes on which they were balanced. On
R043's clock stage (a scratch session) the stored guides gave the balance's
own figures exactly (group means 516.7 to 664.2 ps, register mean 583.6 ps,
setup -208.2 ps, hold -119.7 ps), and the whole session ran::

   grt: after the clock balance, before the repairs
   worst slack max -208.2
   grt: setup repair round 1: worst setup -24.7 ps after the route (-208.2 before the round)
   grt: setup repair round 2: worst setup -8.1 ps after the route (-24.7 before the round)
   grt: hold repair: 0 overflow markers after the incremental route
   grt: at the end of the repair session
   worst slack max -8.1
   worst slack min -79.7

Its hold step found 3,099 endpoints (-119.7 ps, TNS -10,300 ps) and left
-79.7 ps (TNS -1,293 ps) after its 600 iterations. The worst endpoints are
a bank's read-data registers, whose capture clocks stand up to 144 ps
later than their launch clocks after the balance.

On R044's own database the first setup round on the stored guides stopped
the session after 332 iterations of the setup repair::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (393, 322) usage=65534 limit=3300

An edge usage of 65534 is a count below zero, so the routes loaded from the
guides and the router's usage disagree somewhere. Commit a6e545b routes the
block again from its pin access in the session, as before, and keeps the
handling of overflow.

Clock balance at global route
=============================

With the incremental routes of the repair session working, the balance's
rounds were tried with incremental routes too (scratch run on R043's clock
stage). They did not converge either: round 1 took the group means from
581.7-663.0 ps (target 551.1) to 460.8-563.4 ps, and round 2 to 493.4-655.4
ps with the port leaves from 85.3 to 124.2 ps. In R043 with complete routes
round 2 had made every figure worse as well. The balance therefore keeps
its first round and makes the second only for macro leaves outside the
60 to 130 ps window or port leaves past 50 ps. Why the chain steps
mispredict a group's change was not found.

Global-route stage
==================

Pin access took 374 s and the global route 500 s, without overflow (30.46%
of the resources; M6 36.6%, M7 2.0%). The balance's one round added 19
leaf buffers for 59 register clock pins over 60 ps at SS and changed 27
groups::

   grt: group means 548.8 to 684.3 ps at slow, target 565.2
   grt: macro offsets 117.3 to 129.7 ps and port leaves within 44.5 ps; no second round
   grt: group means 519.9 to 611.5 ps at slow after the balance
   grt: macro offsets slow 117.3 to 129.7, fast 94.3 to 102.4 ps (window 60 to 130)
   grt: port register leaves within 44.5 ps of the mean
   grt: 9 register clock pins over 60.0 ps at SS
   grt: register mean 568.3 ps at slow, 348.4 ps at fast after the balance

and on global-route parasitics, before any repair::

   worst slack max -231.6
   worst slack min -114.4
   tns max -84417.1

Repair session
==============

The session of commit a6e545b ran pin access and a complete global route
again (no overflow), whose clock routes came near the stage's::

   grt: group means 486.5 to 616.2 ps at slow on this route
   grt: register mean 570.9 ps at slow, 350.5 ps at fast on this route
   grt: after the clock balance, before the repairs
   worst slack max -246.0
   worst slack min -105.4
   tns max -94153.5
   grt: 348 slew and load violations

``repair_design`` took 186 s. The first setup round stood at -69.4 ps
before legalization, on the input paths into the lanes' request masks
(``g_lane[1].u_lane/req_mask[5]``), and after it::

   grt: setup repair round 1: worst setup -69.4 ps before legalization
   legalize: 167501 cells locked for the detailed placement
   max displacement            3.6 u
   grt: setup repair round 1: 0 overflow markers after the incremental route
   worst slack max -202.8
   worst slack min -201.8
   grt: setup repair round 1: worst setup -202.8 ps after the route (-246.0 before the round)

The worst path after the round runs from lane 2's request mask through the
crossbar arbiter into lane 1's sequence step. Its step of 417.3 ps ends at
the output of a new repair buffer (``rebuffer49669``, BUFx6f, 8.5 fF of
load), and since the report lists output pins only, that step also holds
the wire from the BUFx12 ahead of it, which drives 59.1 fF. The
legalization moved no cell more than 3.6 um. A likely cause, not checked:
during the round the resizer times its new and changed nets on placement
estimates, and the incremental route then takes them round the crowded
cells of the bank channels, since it rips up no other net.

The second setup round then stopped this session as well, after 440
iterations of its setup repair (-74.9 ps before legalization)::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (272, 355) usage=65533 limit=3400

So the usage below zero does not come from the stored guides: it follows
an incremental route ended with ``-allow_congestion`` (commit 03171d5),
which both of R044's sessions ran before their stop, while R043's sessions,
whose incremental routes ended without it, never met it. The scratch session
on R043's clock stage ran the whole session with it, so this is a
likelihood, not a finding. R044 was stopped there, at global route, at the
landing of this session: no repaired database exists, and the detailed
route has not started. The overflow count of 0 is read from the congestion
report of the incremental route, and whether that route writes one when
``-allow_congestion`` lets it end with overflow was not checked.

A scratch repair session on R044's global-route database with the
incremental routes ended without ``-allow_congestion`` (an overflow then
routes the block again completely, as before commit 03171d5) repeated the
first round exactly: the incremental route ended without overflow, and
setup read -202.8 ps and hold -201.8 ps after it. So the first round's loss
does not depend on that option. Its second round had not ended at the
landing of this record, so whether the option leads to GRT-0229 is still
open.

Repair sessions on resistance-aware routes
==========================================

Four more scratch sessions on R044's global-route database settled the
questions above. Each ran at 6 threads in a flow variant of its own.

- With the incremental routes ended without ``-allow_congestion``, the
  second setup round stopped with the same error at the same place
  (GRT-0229 at (272, 355), usage 65533), inside the resizer's route
  updates after 440 iterations. The option is therefore not the cause,
  and the likelihood stated above does not hold.
- The clock group means after the first round were those before it
  (486.5 to 616.2 ps at slow), so no clock cell was changed. The round's
  losses are wires that the incremental route took far round. The worst
  setup path carries 295.3 ps of wire from the BUFx12 ``place22812`` to the
  new ``rebuffer49669`` (887.6 ps of slew at its input). The worst hold path
  (-201.8 ps at FF, ``u_ingress/wr_data_left[120]`` to the scan input of
  ``u_table/column_wnd_words[179]``) has its capture clock at 587.8 ps
  against 308.5 ps at its launch, so one clock leaf net was routed again
  the long way too.
- Holding the clock network dont_touch (3,068 nets and 30,495 cells) stopped
  ``repair_design`` at once with RSZ-3006, since it could not put a buffer
  ahead of a held register's D pin (``u_table/dropped[82]``). The trial was
  dropped.
- The complete route of the session with ``-resistance_aware`` took 14 min
  38 s, without overflow, at 30.41% of the resources (M5 12.67%, M7 4.25%,
  against 13.69% and 1.92% without it), and read before any repair::

     grt: group means 385.4 to 553.1 ps at slow on this route
     grt: register mean 526.8 ps at slow, 313.5 ps at fast on this route
     worst slack max -103.7
     worst slack min -96.9
     tns max -26764.4
     grt: 243 slew and load violations

  against -246.0 ps, -105.4 ps and -94,153.5 ps on the plain route. Its
  ``repair_design`` inserted 176 buffers on 122 nets in 239 s, and the first
  ``repair_timing`` then stopped with GRT-0228 at (201, 344), usage 65535,
  before its first reported iteration. So the resizer's incremental route
  updates on R044 meet a usage below zero on every kind of route tried;
  R043's sessions never did. The cause inside the router was not found.

The table gives the sessions.

The repairs were therefore taken away from the router. The session of
commit 852af1e writes the resistance-aware route's parasitics to SPEF (one
file a corner) and reads them back with placement estimates as the
source, so that each net that the resizer edits gets a placement estimate
and the router is not called until the repairs end. The repairs (slew
and load, setup, hold bounded to 600 iterations, setup again) are then
legalized and the block is routed again completely::

   grt: on the global-route parasitics read back
   worst slack max -97.2
   worst slack min -96.7
   grt: setup repair: worst setup -30.7 ps before legalization
   [INFO RSZ-0032] Inserted 3585 hold buffers.
   grt: after the repairs, before legalization
   worst slack max -28.9
   worst slack min -75.2
   grt: 4 slew and load violations
   max displacement           20.2 u
   grt: after the complete route
   worst slack max -17.0
   worst slack min -76.1
   tns max -874.1
   grt: 169 slew and load violations
   grt: group means 384.9 to 553.4 ps at slow after the complete route

The complete route has no overflow (30.74%, M7 4.45%), and antenna repair
found no violation. The read-back parasitics differ from the estimate that
wrote them by up to 6.5 ps of setup, which was not traced. This database
is R044's detailed-routing input. It was written by a scratch copy of the
script whose commands are those of commit 852af1e (only the comments
differ), through the flow's own ``run`` target, and copied in as the
stage's result; ``make route`` at that commit then found every earlier
stage's inputs unchanged.

The clock was balanced on plain routes and is now timed on
resistance-aware ones: the group means moved from 486.5-616.2 ps to
384.9-553.4 ps at slow, and the macro offsets and port leaves were not
measured on these routes. A global-route stage with resistance-aware
routes is the next step for the clock (not yet run).

The table gives the sessions.

=======================================  ===============  ===============  ====================
Session                                  Before repairs   After repairs    End
=======================================  ===============  ===============  ====================
plain route, rounds, allow_congestion    -246.0 / -105.4  -202.8 / -201.8  GRT-0229 in round 2
plain route, rounds, no allow_congestion -246.0 / -105.4  -202.8 / -201.8  GRT-0229 in round 2
clock network dont_touch                 -246.0 / -105.4  none             RSZ-3006
resistance-aware route, rounds           -103.7 / -96.9   none             GRT-0228 in round 1
resistance-aware route, read-back SPEF   -97.2 / -96.7    -17.0 / -76.1    written (852af1e)
=======================================  ===============  ===============  ====================

Setup and hold are in ps, setup at SS and hold at FF, on global-route
parasitics; after repairs means after the route that follows them (round 1
for the sessions in rounds).

Detailed route
==============

``make route`` at commit 852af1e routed the repaired database at 12
threads in 2 h 21 min, at a peak of 47.8 GB with up to 7 GB of swap, and
ended clean by the router:

==========  ==========
Iteration   Violations
==========  ==========
0           56,291
1           13,444
2           11,221
3           711
4           92
5           16
6 and 7     14
8           0
==========  ==========

The picture shows the routed layout, drawn by ``scripts/layout_picture.py``
from its DEF.

.. image:: r044_routed.png

The ECO stage then ran with no edit (``make eco ECO_REPAIR=none
ECO_GRID_FIX=0 ECO_ROUTE=touched`` at commit ab49f64, whose flow is that of
852af1e). Its repair session extracted the routed block (172,764 nets) and
read, before any edit::

   eco: before the edits
   worst slack max -73.7
   worst slack min -77.2
   tns max -3506.7

with 360 pins over the 320 ps slew limit at SS, the worst the ingress
write-data registers' D pins (``u_ingress/wr_data_right[88]``, 511.6 ps)
and the read-side gates of banks 1 and 3 (483 ps). Setup on the extracted
parasitics is 56.7 ps worse than on the last global route (-17.0 ps). The
flow's final report of the ECO stage gives the worst path, from lane 0's
request mask (``g_lane[0].u_lane/req_mask[7]``) to lane 2's
``cur_conn[7]``, with its launch clock at 548.3 ps and its capture clock at
445.0 ps, so 103 ps of the path's loss is clock skew between the two
regions' branches. The clock was balanced on plain global routes and runs
on resistance-aware ones, whose group means spread 384.9 to 553.4 ps, and
the final report's setup skew for ``clk`` is 305.5 ps. Only this path was
read. Hold stands where the bounded hold repair left it. No ECO repair has
been run on this layout.

Sign-off run
============

``signoff run signoff/nosean_tfe.toml`` on the ECO stage's database (a work
tree of commit ab49f64 with ``build`` linked to R044's build folder) read,
in the order the checks ended::

   PASS  lock, design, size, structure, equiv, grid, placement, crossings,
         bench, macros, coverage, gatesim, rtl, mutants, power, parasitics,
         corners
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 26 wires, vias or pins of the database are missing
           from the GDS: on M2 at 194.376 15.237 um, on M2 at 286.134
           20.637 um, on M2 at 190.374 32.823 um ... and 21 more
   FAIL  drc          2 of 9 items passed (173 of 861 windows)
           fail gds/wires: the same 26 shapes
           fail rule/M2.S.2: 1      fail rule/M2.S.6: 1,017
           fail rule/M3.S.6: 5,157  fail rule/M4.S.2: 6
           fail rule/V1.M2.EN.2: 44,731  fail rule/V1.S.3: 48
   OPEN  electrical   7 of 13 items passed
           slew: 347 pins over at SS, 135 at TT, 149 at FF (both modes),
           worst u_ingress/wr_data_right[88] D at 511.6 ps
   FAIL  slack        35 of 42 items passed
           setup/func/SS: -73.7 ps, 214 of 54,259 endpoints, 3.24 ns in all
           hold at SS -77.2 ps (27 endpoints), TT -66.8 ps (39),
           FF -57.7 ps (58), both modes, worst g_bank[7].u_bank/rd_data[54]
           to the scan input of g_lane[1].u_lane/collect_data[124]

The RTL check passes on the routed layout (every item), so pending row
``nosean_tfe:rtl`` was rightly removed. Setup and the slew misses stand on
their pending rows. Hold now misses at SS and TT as well as at FF, which
the pending row did not cover, on scan-input paths from bank read
registers into lane collection registers that the bounded hold repair
left. The DRC rules that fail are corner-to-corner spacing on M2 and M3,
V1 enclosure by M2 and V1 corner spacing, which the sign-off's judgement
says stock blocks do not break. R040's routed layout passed the drc check
of an earlier sign-off version, with 3 items against the 9 now. The 26
shapes missing from the GDS lie on M2 beside the state macros' east edges.
Their cause is given below.

The checks ir, clocks, routing, sdc, constrained, exceptions, goals and
record had not ended when that run was stopped. ``signoff run --only
ir,clocks,routing,sdc,constrained,exceptions,goals,record`` on the same
database (commit ab49f64) then read::

   PASS  exceptions, constrained, sdc
   OPEN  clocks       15 of 16 items passed
           port_skew/func/SS/clk: 69.4 ps (at most 50), g_lane[1].u_lane/req_mask[6]
           at 449.1 ps against a mean of 518.6 ps; 59 of 1,116 port registers over
   OPEN  ir           0 of 2 items passed
           drop/VDD: 2.329 % (at most 2), 14.7 mV at clkbuf_1_0_1_clock_root_middle_out
           drop/VSS: 2.031 % (at most 2), 12.8 mV at the same buffer
   FAIL  routing      5 of 25 items passed
   ERROR goals        0 of 4 items passed
   FAIL  record       5 of 6 items passed

Its routing check failed 20 of 25 items, the router's own rule checks on
the ECO database: corner spacing on M2 to M7 (16,526 on M3), minimum area
on M2 to M6, metal spacing on M2 to M4 and end-of-line rules on M2 to M4.
Minimum-area and end-of-line misses are what wires without their patches
give, so these are most likely the same cause as the DRC misses below, but
the routing check was not run on the fixed copy. goals stopped with an
error because ``--only`` left out the bench that measures its figures, and
record failed on ``excepted_endpoints`` (388 against 392 recorded). The new grid takes the worst drop from the state macros (R042:
3.18% and 3.01%) to the middle clock root buffer. The port skew is early lane
request-mask registers again, on a clock balanced on plain routes.

DRC and LVS cause
=================

The DRC and LVS misses were traced afterwards on copies of the route and
ECO databases. The ECO's repair session extracted the routed database and
then wrote that same block, and ``extract_parasitics`` rewrites every
net's wire and drops the detailed router's patch rectangles::

   route.odb:                    172748 routed nets, 331783 RECT patches
   after extract_parasitics:     172748 routed nets, 0 RECT patches

With ``ECO_ROUTE=touched`` and no edit no net was routed again, so neither
the ECO database nor its GDS had a patch. Every judged DRC marker lies
within 25 nm of a patch that the route database has and the ECO database
lacks (89 of the V1.M2.EN.2 markers were not traced), and the shapes at
each sampled marker are the router's via pads and paths, not the grid,
the macros or fill. The busiest cluster (150 to 160 um, 177 to 186 um) is
where the patches are densest. The 26 M2 shapes come from the same
rewrite: a segment and the router's 3 nm end stub became one DEF path,
whose zero end extension KLayout's DEF reader applied to the whole path
(31 warnings ``Joining path ... short-edged`` in the merge log). R042's
ECO routed every net again after its extraction, which probably explains
why it passed. No R042 database was left to check.

Commit 0dae5b7 extracts in a session of its own that writes no database.
The ECO stage with no edit, run by hand in that way on a copy of R044's
route with the same SPEF, kept 331,787 RECT lines in its DEF (against 9)
and the same flow timing (-73.7 ps setup, -77.2 ps hold), and ``signoff run
--only drc,lvs`` on that copy passed every drc and lvs item, failing only
the pending rows of these misses as matching nothing. ``make eco`` itself
was not run with that commit.

Views and project checks
========================

``make views`` (with the ECO settings of the run, so that the ECO stage is
not run again) wrote the LEF, netlist, a SPEF for each corner, and an SDC
and a Liberty model for each mode and corner. ``make checks`` then read::

   scan_shift: PASS, 17 chains, 25794 flops, 1858 shift cycles, 0 mismatches
   reset_xprop: PASS, 0 unknown in 1843 control samples
   m7_reserved: PASS, 0 signal nets and 0 special shapes on 2132 reserved M7 tracks
   xbar_path: PASS, g_bank[0].u_bank/u_array to lane 3 collection, 349.5 um apart,
              route 50061.5 um over 976 nets, 0 unrouted, setup slack 228 ps at SS,
              parasitics read from nosean_tfe_slow.spef
   slvt_share: PASS, 17.7% of 171804 cells are SLVT, limit 28%
   cell_count: FAIL, 171804 cells at 16 banks, 3.58 times the estimate of 48000
   views_sdc: PASS for func and shift at SS and FF

The cell count stands on its pending row.
