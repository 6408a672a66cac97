=====================================================================
R039 Detailed route of R038 with the M5 straps clear of pin access
=====================================================================

.. sectnum::
   :suffix: .

Run
===

From run R038's global-route database (the RTL, the placement, the clock
trees and the global route are R038's): ``make route`` at 12 threads,
alone on the machine. The route stage sources ``flow/pdn_clear.tcl``
before detailed routing (``PRE_DETAIL_ROUTE_TCL``, set in the Makefile's
route recipe). The floorplan sources the same file after the grid is
built, so a flow from the floorplan gets the cut grid from the start; this
run gets it at the route stage only, which is the one difference from a
rebuild by ``make`` from committed files (placement and global route saw
the uncut straps).

Two attempts: the first (commit 4c8fa55) with the M5 straps cut and the
router's 64 iterations, stopped by hand in iteration 21; the second
(commit 74a2a23) with the M6 straps cut too and the router stopped after
ten iterations.

Diagnosis of R038's remaining violations
=========================================

The router writes a violation report every five iterations. R038's
second attempt left the one of iteration 5 (1,660 violations) before the
session ended. Read by position and by source:

==========================================  ===========
Where                                       Violations
==========================================  ===========
bank 14's pin edge, x 356.6 to 356.8 um     1,312
north and south ports (y > 200, y < 1 um)   101
other banks' pin edges, about 8 to 27 each  the rest
==========================================  ===========

At bank 14 they are M4 Rect Only (592), M5 shorts to VSS (267), M4 shorts
to the macro (148), V4 cut shorts (148) and M4 spacing (149)::

   violation type: Short
        srcs: net:net26219 net:VSS
        bbox = (356.6880, 129.5810) - (356.7120, 129.6650) on Layer M5

The grid was read from R038's floorplan database:

==========================================  =============================
Item                                        Value
==========================================  =============================
bank 14 (R180), pin edge                    east, pins x 356.676 to 356.700 um
VSS strap on M5 there                       x 356.652 to 356.772 um, over the bank's height
bank 12 (R180), pin edge                    east, pins x 313.236 to 313.260 um
VDD strap on M5 there                       starts at x 313.260 um, on the edge
strap pitch, width                          5.4 um, two straps of 0.12 um 0.072 um apart
==========================================  =============================

The M5 straps repeat every 5.4 um and the bank pairs every 43.44 um, so
the straps fall on each bank's pin edge at a different place. On bank 14
the VSS strap covers the pins: no M5 track is left over them for the V4
that each pin needs, and the M4 stubs that the router drew instead break
the Rect Only and spacing rules. On bank 12 a strap begins at the edge.
At the north and south edges the ports sit on M5, and a strap that ends
0.247 um inside the die shares the port's column (for example
``eg0_data[108]`` at x 97.728 to 97.752 um over the VDD strap at 97.632
to 97.752 um).

Fix
===

``flow/pdn_clear.tcl`` cuts each M5 supply shape that comes within 0.3 um
of a macro's signal pin edge, over the macro's height, or within 0.1 um of
a port on M5, within 1.5 um of the die edge. The shape is replaced by its
parts outside that stretch and the vias whose centre lies in the stretch
go with it; each piece keeps its other vias. On R038's grid::

   pdn clear: 820 zones, 105 M5 strap stretches and 918 vias removed

Run again on its own output it cuts nothing. ``scripts/check_floorplan.tcl``
gained the item ``pins_clear_of_straps``, which misses on R038's placement,
the bad input that the layout itself gave::

   MISS pins_clear_of_straps   111 M5 supply shapes in 820 pin-access zones {(389.232 203.160)} ...

and on the legal-macro selftest's database, where a VSS strap is laid
over the second bank's pin edge (``tests/cases/make_bad_macro.tcl``); on
the floorplan with the cut grid it passes, as does ``supply_connected``
(0 of 335,370 supply pins unconnected).

First attempt: M5 cut, 64 iterations
====================================

::

   pdn clear: 820 zones, 105 M5 strap stretches and 918 vias removed

=========  ==========  ===========  =========
Iteration  Violations  R038 (uncut)  Minutes
=========  ==========  ===========  =========
0          77,318      79,234       30.0
1          14,234      15,957       34.3
2          11,010      12,928       24.1
3          946         2,377        13.5
4          381         1,730        2.7
5          325         1,660        1.4
8          256         1,593        1.3
10         245                      1.8
16         234                      9.4
17         528                      1.4
20         327                      9.5
=========  ==========  ===========  =========

Iteration 0 still has 984 M4 Rect Only marks (1,844 in R038) and iteration
1 has 44. From iteration 10 to 16 the count stood at 245 to 234 while each
iteration took longer (1.8 to 9.4 minutes); iteration 17 began the router's
next rip-up scheme at 528, and iterations 18 to 20 took 5 to 9.5 minutes
each for 386 to 327. With 43 iterations left at that pace the route would
not have ended in the session, so it was stopped in iteration 21 and
started again with a bound of ten iterations (``ROUTE_END_ITERATION`` in
the Makefile), at which this attempt stood at 245.

Diagnosis of the remaining 235
------------------------------

The report of iteration 15 (235 violations), read by position:

==========================================  ===========
Where                                       Violations
==========================================  ===========
within 0.5 um of a bank's pin edge          192
north ports, at the die edge                43
elsewhere                                   0
==========================================  ===========

The 192 at the banks stand in four bands of y, about 92.0 to 93.2,
113.7 to 114.7, 135.1 to 136.3 and 156.8 to 157.8 um, on every bank. These
are the M6 strap pairs that ``flow/pdn_edits.tcl`` keeps over the bank row,
one in four, 21.6 um apart (VSS at y 92.169 to 92.457 um and VDD at 92.553
to 92.841 um, crossing the whole row). Under them the pins have no M6 to
turn onto, and the M5 stubs of neighbouring pins on the edge track short
each other (M4 shorts to the macro 57, M5 shorts 44, M5 end-of-line 55, M6
spacing 25). The 43 at the north ports are end-of-line marks between a
port and a 23 nm piece of the VSS strap left beyond the die edge (y 204.660
to 204.683 um), since the port zones ended at the edge.

Second attempt: M5 and M6 cut, ten iterations
=============================================

``flow/pdn_clear.tcl`` now also cuts each M6 strap within 1 um of a macro's
signal pin edge, removes the via-stack pads left wholly inside a removed
stretch, and carries the port zones 1.5 um past the die edge::

   pdn clear: 840 zones, 281 M5 and M6 strap stretches, 1066 vias and 298 pads removed

``check_power_grid`` reports unconnected supply pins of the state macros
both on R038's uncut floorplan and on the cut one (the message limit of
1,000 is reached in both, so the counts were not compared); the sign-off
grid check judges the routed layout.

=========  ==========  ==================  =========
Iteration  Violations  First attempt       Minutes
=========  ==========  ==================  =========
0          76,722      77,318              31.6
1          13,704      14,234              32.6
2          10,806      11,010              26.3
3          539         946                 14.0
4          55          381                 3.1
5 (guides tiles)    17                     0.9
6 (guides tiles)    17                     0.4
7 (stubborn tiles)  0                      4.4
=========  ==========  ==================  =========

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:52:46, elapsed time = 01:53:30, memory = 39065.58 (MB), peak = 47772.81 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Elapsed time: 2:01:15[h:]min:sec. CPU time: user 72779.05 sys 2474.28 (1034%). Peak memory: 48919356KB.

The router ended at iteration 7 with no violation, inside the bound of ten,
and the router's antenna check found none. Total wire length 1,668,648 um
(M2 321,961, M3 499,660, M4 397,201, M5 136,786, M6 299,435, M7 13,603),
2,075,598 vias. This is the block's first completed detailed route.

.. image:: r039_routed.png
   :alt: Routed layout of run R039 with fill cells: the core is covered by
         cell outlines, the sixteen banks in one row and the four state
         macros in the south strip in grey

The picture is drawn by ``scripts/layout_picture.py`` from a DEF of the
routed database; it shows cell and macro outlines, not wires.

Not run in this record
======================

The fill, GDS and sign-off of this route are run by the ECO stage (with
``ECO_REPAIR=none``, no edit) and the full ``signoff run``; their figures
go in the record that follows them.

Extracted timing of the route
=============================

The ECO stage, run without edits (``make eco ECO_REPAIR=none``), extracted
the routed database with the kit's rules (1,819,957 wires) and read the
flow's constraints at both corners in one session::

   worst slack max -192.8
   worst slack min -148.0
   tns max -54057.1
   failing endpoints max 697 min 2511

(global route of R038: -202.9, -94.9 and -62,331 ps). A second session on
the same parasitics with ``constraints/func.sdc`` gave the same worst
slacks; its paths:

- Setup, -192.8 ps at SS: from ``g_lane[0].u_lane/req_mask[10]`` through
  the arbiter to ``g_lane[1].u_lane/cur_seq_step[1]``. The launch clock,
  on the middle region's tree, arrives at 617.4 ps and the capture clock,
  on the north tree, at 520.8 ps, so 96.6 ps of the miss is skew between
  two region trees; the data path takes 1,042 ps, with two placement
  buffers (52 ps each) and an inverter of 126 ps before the arbiter.
- Hold, -148.0 ps at SS: bank 14's read data, from the macro (clock at
  333.1 ps through the macro branch, 196.2 ps clock to output) to
  ``g_bank[14].u_bank/rd_data[63]``, whose clock arrives through the bank's
  read clock gate at 666.8 ps. The branch is meant to run 60 to 130 ps
  ahead of the registers; here it runs 334 ps ahead, since the register
  trees came out about 100 ps later with routed parasitics than with the
  clock stage's estimates (570.2 ps mean at SS there), and the branch did
  not. The gate's group also carries six delay buffers from the clock
  stage's balance, the first of them 161.7 ps on its long input wire.

Both misses are set by the clock trees, not by the logic: the clock stage
balances its groups and places the macro branch with an estimate of the
clock wires (M5 resistance) that the routed trees do not follow. This is
the next work: balance the groups and the branch on global-route
parasitics, or on an estimate calibrated against this extraction, before
the ECO repairs what remains.

The stock final report of the ECO stage stopped on its own drop analysis::

   [ERROR PSM-0069] Check connectivity failed on VDD.

Its connectivity check lists the M1 and M2 rails and the state macros'
supply pins as unconnected from the M9 pins. Run to its limit of 20,000
entries, the check gives on the filled routed database 10,000 instances and
5,782 M3, 2,109 M1 and 2,109 M2 shapes; on R038's floorplan before any
strap was cut, and on the same floorplan after the cut, it gives the same
kinds with identical counts in the two (10,000, 5,720, 2,171 and 2,109).
So it is not caused by the cut; it has not been explained. The ECO stage's report now leaves out the stock drop analysis,
and the sign-off run judges the grid.

Sign-off run, partial at the time of this record
================================================

``signoff run signoff/nosean_tfe.toml`` (all checks, 8 cores) on the ECO
stage's database without edits was still running when this was written.
Its first results::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  bench        13 of 13 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  placement    4 of 4 items passed, 197 s
   FAIL  grid         5 of 7 items passed, 225 s
           fail connected/VDD: 2000 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_758/VDD, ... and 1995 more
           fail connected/VSS: 457 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_758/VSS, FILLER_0_2/VSS, ... and 452 more
   FAIL  gatesim      0 of 10 items passed, 315 s
           fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL, after: ERROR 7.000 ns cycle 7 [workload]: register ring beat 0d9664c8821c8842 with no request outstanding

The grid check confirms the connectivity failure of the stock report: the
west end caps of the rows and cells near the west edge and along the south
rail are cut off from the supply pins. The gate simulation fails in every
run at the first ``rr_clk`` edge, before the ring's reset: the bench judges
``rr_out_valid`` from time 0, and the sign-off's gate simulation starts the
flops random or all ones, so the ring node's output register is high until
the reset reaches it. That is a weakness of the bench's ring monitor, not a
finding about the netlist; the rest of each run was not judged.

Cause of the cut-off supplies
-----------------------------

Counting the special wires of the routed database: VSS has 1,092 M6 to M8
via stacks (VIA67 and VIA78), VDD none. ``flow/pdn_edits.tcl`` looked for
the M6 and M8 straps only in each net's first special wire, which for VDD
held neither; and the M8 VDD straps (y 9.857 to 11.457 um and every
10.8 um) lay over VSS M6 straps (11.169 to 11.457 um) and ended below the
VDD ones (11.553 to 11.841 um), so even a full search found none. VDD below
M8 therefore had no path to its M9 pins. The M8 straps now sit at an offset
of 6.105 um, over a whole M6 pair, and every special wire is searched, with
an error when a net gets no stack. Run on R038's tapcell database with the
grid built again::

   pdn: 836 M6 to M8 via stacks of VDD on free M7 tracks
   pdn: 1140 M6 to M8 via stacks of VSS on free M7 tracks

``check_power_grid`` then lists 374 VDD and 394 VSS entries instead of
reaching its limit of 20,000: the state macros' own M1 supply shapes, 22 M6
pieces per net left between cuts, and M1 shapes at the west edge. These are
open. No layout with this grid has been built.

Sign-off run, later results
---------------------------

Read from the same run's log while it went on (the run had not ended when
this was written)::

   PASS  lvs          7 of 7 items passed, 1163 s
   PASS  macros       11 of 11 items passed, 1189 s
   FAIL  electrical   6 of 13 items passed, 1474 s
           fail slew/func/SS: 148 pins over; worst g_bank[3].u_bank/_219_/A 0.5927 ns (at most 0.32), ...
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[15]
   FAIL  parasitics   0 of 3 items passed, 1481 s
           fail SS: 406 of 166815 loaded nets have no or partial parasitics (unrouted or open?): clock_region_delay_1_66_1, ...
   FAIL  slack        29 of 45 items passed, 1486 s
           fail setup/func/SS: -0.19282 ns ... 683 of 54037 endpoints miss, by 53.97 ns in all
           fail hold/func/SS: -0.14802 ns, g_bank[14].u_bank/u_array/rd_out[63] to g_bank[14].u_bank/rd_data[63]$_DFF_P_/D; 2151 of 54034 endpoints miss
           fail hold/func/FF: -0.11812 ns, u_ingress/beat_data[16]$_DFF_P_/QN to u_ingress/wr_data_right[16]$_DFF_P_/D; 1234 of 54034 endpoints miss
           fail setup/shift/SS: -3.8824 ns (at least 0), scan_in[16] to u_rr_node/rr_out_data[23]$_SDFFE_PP0P_/SI
           fail removal/shift/SS: -0.050809 ns (at least 0), rst_n to u_core_reset/release_meta$_DFF_PN0_/RESETN
   PASS  corners      11 of 11 items passed, 1486 s
   FAIL  drc          3 of 4 items passed, 1686 s
           fail rule/M6.W.5: 4 of 'Min. horizontal width of M6 : 44nm' at (409.29, 108.51) in nosean_tfe, ...
           note: the deck ran on 173 of the die's 861 windows; --seed draws others

LVS passes on the first routed layout. The sign-off slack agrees with the
flow's extracted figures (setup -192.8 ps, hold -148.0 ps at SS). The DRC
sample has four M6 width marks at the east die edge, not yet located. The
406 nets without parasitics are the clock stage's delay-buffer chains,
whose buffers are all placed at one point (``::clock_regions::delay_ahead``)
so that the nets between them may have no wire; not yet confirmed. The
ring chain's scan input (-3.88 ns in shift mode) is the 330 um link of
R038's record.

Verdict and the project's checks
--------------------------------

The run ended::

   SIGNOFF FAIL nosean_tfe (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, grid, power, ir, drc, parasitics, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, constraints, sdc, exceptions, mutants and goals pass as well. The
checks rtl, structure, crossings, equiv, power and ir, and the final gate
simulation, stopped in the sign-off's Yosys on the layout's netlist::

   ERROR: Cannot add cell `\clock_region_delay_0_0_0' because a signal with the same name was already created

The clock scripts named each buffer they add and its output net alike.
They now name the net apart (``name_out``, commit 1248754); no clock
stage has run with that yet. The clock check fails on port-register skew
(82 ps at SS against 50, 43 of 1,124 registers) and on clock-pin slew at TT
(269 ps against 60, 70 pins). The record check asks for a run with
``--record``; this run was not one.

``make checks`` on the same database:

============================  ======  =============================================
Check                         Result  Figure
============================  ======  =============================================
scan shift                    FAIL    Verilator refused the netlist: an instance and a variable share the name ``clock_region_delay_0_0_0``
four-state reset              PASS    0 unknown in 1,843 control samples (synthesized netlist)
reserved M7 tracks            PASS    0 signal nets and 0 special shapes on 2,132 reserved tracks; 0 of 166,815 signal nets unrouted
crossbar path                 FAIL    the script stopped: ``dbWire getLength`` returns an unconverted 64-bit value in Tcl, so the route length is not read
SLVT share                    PASS    16.1% of 165,878 cells
cell count                    FAIL    165,878 cells, 3.46 times the estimate of 48,000
============================  ======  =============================================
