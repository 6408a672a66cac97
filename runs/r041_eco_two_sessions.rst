======================================================
R041 ECO on R040's route in two sessions, full reroute
======================================================

.. sectnum::
   :suffix: .

Run
===

The ECO stage on run R040's detailed route (``build/nosean_tfe/route.odb``
of commit c65c893), by ``make eco`` at commit f944841, alone on the machine.
The stage now runs in two sessions with a database between them, so that
the detailed router does not share the memory with the parasitics (R040's
single-session hold ECO was killed by memory in its router):

=========================  ==================================================
Session                    What it does
=========================  ==================================================
``flow/eco_repair.tcl``    reads R040's extraction for both corners, makes
                           the repairs named by ``ECO_REPAIR``, removes the
                           scan outputs' stale tie cells, applies the grid
                           fixes, legalizes the new and resized cells with
                           every other cell locked, and routes the touched
                           nets globally (8 threads)
``flow/eco.tcl``           detailed routing, fill (12 threads)
=========================  ==================================================

The repairs, in order:

=========  ================================================================
Repair     Action
=========  ================================================================
ports      a BUFx4 at each switching port that meets logic directly
design     ``repair_design`` (slew and capacitance)
slew       a BUFx6f beside the driver of each net still over the slew limit,
           or a buffer driver under x6 resized to BUFx6f
clock      a BUFx12 at the centre of the register clock pins over 60 ps of
           slew at SS on one leaf, or the leaf driver resized
setup      ``repair_timing -setup``
skew       delay buffers on the clock pin of a register still short of setup
           while the paths it launches keep 20 ps
hold       ``repair_timing -hold`` with the flow's 10 ps margin
=========  ================================================================

First attempt: incremental routing
==================================

The scripts of commit f944841 before its slew and skew steps and its full
reroute, with ``ECO_REPAIR = ports design clock setup hold`` and the router
in its incremental mode (only the touched nets routed again). The repair session, on the ECO's parasitics (wire-load
estimates on new nets, ``EST-0027``)::

   worst slack max -173.3          (before the edits)
   worst slack min -126.9
   eco: 3 ports buffered
   [INFO RSZ-0038] Inserted 175 buffers in 246 nets.
   eco: clock-pin slew: 0 drivers resized, 6 buffers added
   worst slack max -41.9           (after the setup repair)
   [INFO RSZ-0032] Inserted 1556 hold buffers.
   worst slack min 10.0
   eco: 17 stale tie cells on the scan outputs taken out
   pdn clear: 74 via stacks added on rails that had none
   eco: 2594 new cells, 5936 nets touched by the edits

The detailed placement moved only the 2,875 new and resized cells (at most
18.4 um). The router's iteration 0 ended at 17,486 violations (22 minutes,
46.9 GB with 7 GB of swap), iteration 1 at 1,248, and iteration 2 stopped
50 minutes in::

   [ERROR DRT-1231] Pin g_lane\[2\].u_lane/slot_row\[6\]$_DFF_P_/SI does not have access point

The flop was locked and unchanged; its SI pin's new net comes from a hold
buffer, and both the routed and the repaired database hold a preferred
access point for the pin. The cause inside the router was not found, so
the routing session now takes every signal wire off and routes the whole
block again from its guides (``ECO_ROUTE = all``); the guides of the
untouched nets are those of R040's global route.

Second attempt: repairs with slew and skew, full reroute
========================================================

``make eco`` at commit f944841 (default ``ECO_REPAIR``). The repair
session::

   eco: 3 ports buffered
   [INFO RSZ-0038] Inserted 175 buffers in 246 nets.
   eco: 176 pins over the slew limit
   eco: slew: 48 buffers resized, 33 buffers added
   eco: clock-pin slew: 0 drivers resized, 6 buffers added
   worst slack max 0.7             (after the setup repair)
   eco: 0 registers end setup misses
   [INFO RSZ-0046] Found 2555 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -21.2           (g_lane[2].u_lane/req_mask[2], TNS -160.8 ps)
   eco: 17 stale tie cells on the scan outputs taken out
   eco: 2618 new cells, 6131 nets touched by the edits

With the drivers of the slow nets strengthened first, the setup repair met
setup on the ECO's parasitics, where it had stopped at -41.9 ps before. The
hold repair then left a few endpoints whose setup slack is nil, the worst
on a lane's request mask, a port register whose clock arrives late (see
the clock check below). 69 pins stayed over the slew limit on the ECO's
parasitics, the worst the ingress write-data registers' D pins (542 ps),
where the long wire itself sets the slew.

Routing
-------

The routing session took every signal wire off (162,837 nets) and routed
the block again from its guides at 12 threads, in 1 h 46 min at a peak of
47.8 GB:

==========  ==========
Iteration   Violations
==========  ==========
0           76,776
1           13,281
2           9,892
3           302
4           26
5           7
6           7
7           0
==========  ==========

Clean by the router after iteration 7, no antenna violation (``ANT-0002
Found 0 net violations``). Fill, the final report and the GDS followed.
The flow's final report, on its own extraction, read::

   worst slack max -367.0
   worst slack min -44.3
   tns max -78950.0

against +0.1 and -21.2 ps estimated by the repair session. Every one of the
five worst setup paths in the sign-off report runs through an HB1xp67
delay cell, the worst through ``u_table/wire49240``, which drives 44.9 fF
at 753 ps of slew::

   u_table/wire49240/Y (HB1xp67_ASAP7_75t_SL)   44.89 fF  753.10  237.66
   u_table/place23131/A (BUFx3_ASAP7_75t_L)              865.69  159.20

The ECO script set none of the platform's barred cells (``set_dont_use``,
which each stage script of the flow sets for itself), so ``repair_design``
took delay cells as wire repeaters: the layout holds 106 HB1xp67 and 3
NOR2x1p5 cells that R040 did not, and the hold repair's 2,396 buffers are
HB4xp67. The repair session estimates new nets by wire-load models
(``EST-0027``), which hid the repeaters' weakness. ``flow/eco_repair.tcl``
now sets the barred cells first. Its repair session, run again on R040's
route after this run (not routed in this session), estimated setup +0.1 ps
and hold +10.0 ps with 3,986 new cells, 2,923 of them hold buffers.

.. image:: r041_routed.png
   :alt: Routed layout of run R041: the same floorplan as R040, cell
         outlines in brown, the sixteen ring banks in one row in the
         northern half and the four state macros in the south strip

Sign-off run
============

``signoff run signoff/nosean_tfe.toml --out build/signoff/full --record -j
12`` on the ECO stage's database (``runs/signoff.csv`` updated), alone on
the machine, 59 minutes::

   SIGNOFF FAIL nosean_tfe (not signed off): 19 passed; failed: gatesim,
   equiv, structure, grid; open: rtl, ir, slack, clocks, electrical

Gate simulation, equivalence, structure and grid failed only on their
pending rows, under which nothing failed any more (``nothing fails under
the pending row ... remove the row``); the rows are removed. The table
compares the two sign-off runs.

=====================  ===================================  ===================================
Check                  R040 (no ECO edit)                   R041
=====================  ===================================  ===================================
setup, SS              -173.3 ps, 751 endpoints             -367.0 ps, 778 endpoints
setup, TT              +68.3 ps                             -24.3 ps, 4 endpoints
hold, SS / TT / FF     -126.9 / -124.9 / -124.9 ps          -28.2 / -27.2 / -44.3 ps
                       (486 endpoints at SS)                (1, 1 and 14 endpoints)
slew over, SS          578 pins                             369 pins, worst 1.267 ns
capacitance over       0                                    66 pins, worst 56.2 fF
port buffers           3 ports without one                  pass
clock-pin slew, TT     21 pins over 60 ps                   pass
port skew, SS/TT/FF    59.0 / 65.8 / 69.4 ps                59.4 / 66.1 / 69.7 ps
IR drop VDD / VSS      18.5% / not judged (VSS cut off)     18.7% / 4.2%
grid                   VSS: 444 pins cut off (row 0)        pass
equivalence            10 registers differ                  pass
structure              17 scan outputs double-driven        pass
gate simulation        fails from some starts               pass (every netlist, every start)
RTL check              killed by memory                     killed by memory; alone: 5,605
                                                            registers, 10 macro inputs differ
DRC sample, LVS        pass                                 pass
=====================  ===================================  ===================================

The hold misses that remain are a bank read register into a lane's scan
input at SS and TT, and 14 endpoints at FF, the worst an ingress write-data
register's scan input. The setup and slew misses follow from the barred
delay cells (section Routing). The port skew is unchanged: the ECO does not
move the port registers' clocks, and the worst register,
``g_lane[2].u_lane/req_mask[2]``, is the one whose hold the repair session
could not fix. The RTL check's ``read_slang`` was killed (exit -9) again
while the run's own parallel checks held the memory. Run alone afterwards
(``--only rtl``, 2,310 s)::

   fail registers: 5605 of 24606 registers' next states differ from the RTL:
        u_sched.member_pick[1][0], u_sched.member_pick[1][1], ...
   fail macros: 10 of 2808 macro inputs differ from the RTL:
        g_state[1].u_send.u_array/raddr_in[0], ...
   note: 1434 registers of the RTL have no partner: u_sched.member_pick[8][2], ...
   note: 1330 registers of the final netlist have no partner: ...

The figures equal R040's (5,610 and 10), so the scan outputs' double
drivers were not their cause; the layout netlist equals the synthesized one
(equivalence passes), so the differences lie between the RTL and
synthesis. The registers without a partner leave their fan-out free, which
can make a register differ that does not; this has not been settled.

The project's checks (``make checks`` on the same database): scan shift
(17 chains, 25,747 flops, 0 mismatches), four-state reset (0 unknown in
1,843 control samples), reserved M7 tracks (0 nets and 0 special shapes)
and crossbar path (bank 15 to lane 0's collection, 48,765.5 um of route over
1,069 nets, setup slack 284 ps at SS on placement estimates) pass; SLVT
share 16.0% of 168,045 cells passes; the cell count, 168,045 cells, 3.50
times the estimate, misses.

Bench change in this run
------------------------

The gate simulation's failures from all-ones and some random starts (R040)
came from the bench: the ring node takes its reset values only at the
third ``rr_clk`` edge after ``rr_rst_n`` falls, as the interface allows,
so a power-up answer can still leave at the second, where the monitor
began to judge. The trace of the synthesized netlist from all ones::

   edge 7 ns:   release_delay 1, release_final 1, rr_rst 0, answer_ready 1
   edge 17 ns:  release_delay 0, release_final 1, rr_rst 0, rr_out_valid 1,
                rr_out_data 80ffffffffffffff (the power-up answer)
   edge 27 ns:  rr_rst 1, rr_out_valid 0

The monitor now judges from the fourth edge (commit 727cdc7); ``make test``
passes all nine runs, and the sign-off gate simulation passes on both
netlists from every start.

Static drop on R040
===================

The drop map of R040's sign-off run (``scripts/drop_map.py`` on its VDD
voltage file, 2 um bins, white none, yellow 3%, red 6% and more):

.. image:: r040_drop.png
   :alt: VDD drop map of run R040: red bands in the channels between the
         bank pairs across the bank row, yellow around the row

The drop is confined to the bank row (y 75 to 175 um): worst drop by 50 x
25 um tile::

   y 150-175    4.1   12.4   12.1    9.0    8.9    7.4    6.6    3.8    3.7
   y 125-150    5.1   18.4   17.9   13.8   12.7   10.2    9.3    5.3    5.2
   y 100-125    5.1   18.5   17.8   13.4   12.7    9.8    9.7    5.4    5.3
   y  75-100    3.8    9.7   10.4    8.4    7.9    6.4    6.7    4.0    3.7

Outside the row no tile exceeds 4.4%. The worst points lie in the channels
between bank pairs, whose cells sit farthest from the M6 straps above and
below the row. The cause and the fix are in section Grid experiments after
the run.

Grid experiments after the run
==============================

The drop map above and a count of R041's supply shapes show the cause of
the VDD drop: over the bank row VDD has no M6 to M8 via stack at all (VSS
has 256 there, VDD 0 of its 836). The M8 straps alternate between VDD and
VSS at the M6 pair pitch of 5.4 um, so keeping one M6 pair in four over the
row (``flow/pdn_edits.tcl``) kept only pairs that lie under VSS straps, and
the row's VDD was fed along the 0.12 um M5 straps from the M6 straps above
and below it.

Scratch runs on R040's placement rebuilt the grid (``pdngen -ripup``, the
grid script, ``pdn_edits.tcl`` with the change) and ran the flow's own
static analysis (``analyze_power_grid`` at the slow corner, all M9 shapes
as sources, the flow's default activity). With the current grid it read
18.35% on VDD and 3.60% on VSS, against 18.7% and 4.2% at sign-off, so the
variants below can be compared with the sign-off's limit of 3%:

=========================================  ==========  ==========  =========
M6 pairs kept over the row, stack spacing  VDD stacks  VDD drop    VSS drop
=========================================  ==========  ==========  =========
one in four (now), every 28th free track   836         18.35%      3.60%
one in four, alternating nets, 28th        988         5.82%       7.96%
one in four, alternating nets, 7th         3,952       4.29%       6.10%
one in three, 28th                         988         5.44%       5.48%
one in three, 7th                          3,952       3.74%       3.99%
one in three, 4th                          6,916       3.59%       3.83%
two neighbouring in four, 7th              4,560       2.79%       2.44%
two neighbouring in four, 4th              7,980       2.71%       not run
=========================================  ==========  ==========  =========

``flow/pdn_edits.tcl`` now keeps two neighbouring pairs in four and puts a
stack on every seventh free M7 track. This doubles the M6 supply metal over
the banks, from about 2.7% to 5.3% of the layer there. The change is a
floorplan change, so it enters a layout only with the next rebuild from the
floorplan. Its routing cost over the banks has not been measured. With it,
the worst VDD drop moves to the north edge (2.8% in the flow's analysis).

Open
====

- Route the repaired database of ``flow/eco_repair.tcl`` with the barred
  cells set (estimated +0.1 ps setup, +10.0 ps hold), then sign off.
- Slew on long nets: the ECO's driver buffers leave the wire's own
  resistance, so repeaters along the route (repair_design with the barred
  cells set) are needed on the ingress write-data nets.
- Port skew 59 to 70 ps against 50, set by late lane request-mask
  registers; the ECO does not yet move port registers' clocks.
- IR drop in the bank row (18.7% VDD) and at the state macros (4.2% VSS):
  the grid change above, in the next rebuild from the floorplan, with its
  routing judged at global route.
- The RTL check: 5,605 registers and 10 state-macro inputs differ from the
  RTL, with 1,434 RTL registers unpartnered; the cause is not found. In the
  full run ``read_slang`` is killed by memory beside the other checks.
- The incremental ECO router's ``DRT-1231`` is not understood; every ECO
  now costs a complete detailed route (1 h 46 min).
