==================================================
R043 Rebuild of the packed RTL with repairs at global route
==================================================

.. sectnum::
   :suffix: .

Run
===

A rebuild from synthesis of the RTL with the flop arrays declared packed
(commit 296336e), by ``make synth`` and then ``make cts``, ``make grt`` and
``make route`` in a build folder of its own, at these commits:

=========================  ==================================================
Change                     Commit
=========================  ==================================================
packed flop arrays (RTL)   296336e (merged in bd23e5c)
second M5 strap pair over  bcc0824
each state macro
repairs at global route    9f2bd0c
frozen outline held by     fa3fadc
the flow
=========================  ==================================================

Synthesis ran at commit d9913aa (the RTL has not changed since), floorplan,
placement and the clock stage at fa3fadc, the global-route stage at
fa3fadc.

First floorplan: the outline followed the synthesis
====================================================

The first floorplan of this netlist read::

   outline: cells 19828.3 um2, macros 23595.3 um2, core 408.780 x 204.390 um, 51.97%

The outline script sizes the core from the synthesized area unless
``OUTLINE_FROZEN`` gives the frozen width and height, and the flow's
configuration never set it: R040's netlist happened to give the frozen
figure (409.32 x 204.66 um, specification, Outline). The packed arrays'
netlist is 0.4% smaller (chip area 42,944 against 43,135 um2), so the core
shrank. The global-route stage of that attempt was stopped after its pin
access when the M7 track count (6,387 against 6,396) showed it. Commit
fa3fadc sets ``OUTLINE_FROZEN = 409.32 204.66`` in the flow's
configuration; the second floorplan reads::

   outline: cells 19828.3 um2, macros 23595.3 um2, core 409.320 x 204.660 um, 51.84%

Synthesis
=========

154,597 cells and a chip area of 42,944.2 um2 (17.5% in sequential
elements), against 159,283 cells in R012's synthesis of the unpacked RTL.

Grid over the state macros
==========================

R042's sign-off put the worst static drop (3.18% on VDD) at the node of
the state macro ``g_state[1].u_send`` itself, against 2.1% at the cells
beside it (``ir/VDD.voltage.csv`` of that run). A state macro is 8.36 um
wide, and the core's M5 straps at a 5.4 um pitch crossed that one once
(44 M4 to M5 vias on each net), where ``g_state[0].u_send``, crossed
twice, read 2.5%. Commit bcc0824 adds to ``flow/pdn_edits.tcl`` a copy of
each core strap pair on a state macro, half a pitch to either side, where
it lies at least 1 um clear of the macro's pin edge and 0.2 um clear of
every other M5 power shape, with copies of the strap's M4 to M5 and M5 to
M6 vias on the macro. The floorplan reads::

   pdn: 10 M5 strap copies over 4 state macros, with 500 vias

so every state macro is now crossed by two or three pairs (88 or 132 vias
a net).

RTL check on the clock stage's database
=======================================

With the clock stage's database in place of the layout,
``signoff run signoff/nosean_tfe.toml --only rtl`` (a work tree of commit
fa3fadc, its own output folder) took 158 s and proved every item::

   ports      the same port bits as the RTL
   outputs    795 of 795 outputs proved equal to the RTL
   registers  26031 of 26031 registers' next states proved equal to the RTL
   clocks     25790 of 25790 registers' clocks and edges proved equal to the RTL
   resets     25790 of 25790 registers' resets and sets proved equal to the RTL
   macros     2808 of 2808 macro inputs proved equal to the RTL

and failed only its pending item ("nothing fails under the pending row
nosean_tfe:rtl: remove the row"). On R041's layout of the unpacked RTL the
same check had left 5,605 of 24,606 registers and 10 macro inputs
unproved after 2,310 s. An earlier run on the clock stage of the first
floorplan gave the same figures in 142 s. The row stays until a full
sign-off run of this layout passes the check.

Clock stage
===========

.. image:: r043_cts.png
   :alt: Clock-stage database of run R043: cell outlines in brown, the sixteen ring banks in one row in the northern half and the four state macros in the south strip

The picture is the clock stage's database, made by
``scripts/layout_picture.py`` from its DEF.

Placement at 54% (45,391 um2 of cells, timing-driven global placement at
-450 ps with ideal clocks). The clock stage (17.6 minutes) put every
macro clock pin 60 to 130 ps ahead of its registers, and the port
registers within 26.6 ps of the mean at SS (26.5 ps at FF). Setup read
-90.0 ps and hold +9.3 ps on placement estimates, with 17,093 hold buffers
(9,269 and 7,824 in two passes).

Global route, first attempt: EST-0104 after the clock balance
==============================================================

Commit 9f2bd0c put the repairs into the global-route stage's own session,
after the clock balance (``flow/clock_rebalance.tcl``). Pin access took
354 s and the global route 341 s, without overflow. The balance added 24
leaf buffers for 113 register clock pins over 60 ps at SS and then read::

   grt: group means 516.7 to 664.2 ps at slow after the balance
   grt: macro offsets slow 113.9 to 133.0, fast 92.4 to 107.7 ps (window 60 to 130)
   grt: port register leaves within 86.0 ps of the mean
   grt: 48 register clock pins over 60.0 ps at SS
   grt: register mean 583.6 ps at slow, 359.5 ps at fast after the balance

and on global-route parasitics::

   grt: after the clock balance, before the repairs
   worst slack max -208.2
   worst slack min -119.7
   tns max -64214.5
   grt: 400 slew and load violations

The first repair stopped the stage::

   repair_design -verbose
   [ERROR EST-0104] inconsistent parasitics state

as in a scratch run on R038's global route, although a complete
``estimate_parasitics -global_routing`` came between the balance and the
repair. The resizer raises it when its set of nets with stale parasitics
is not empty as a repair starts; the balance's edits leave it so. A
scratch run of the same repairs on R040's clock-stage database without
the balance (``-199.8`` ps before them) ran without it. Commit ab32c2f
moves the repairs into a session of their own (``flow/grt_repair.tcl``,
part of ``make grt``): it reads the global-route stage's database, runs
pin access and a complete global route again, and then the repairs.

That scratch run also gave the reason for the repair rounds: its setup
repair ended at +10.1 ps, and once its 343 moved cells were legalized and
their nets routed the worst setup read -254.9 ps. Its hold repair on
placement parasitics, tried there, found 8,156 endpoints with hold misses
(65 ps at worst on global-route parasitics), since the clock nets lose
their routes in that estimate; it was stopped, and the hold step runs on
global-route parasitics with a bound on its iterations.

Global-route stage and the first repair session
===============================================

The global-route stage of commit ab32c2f repeated the first attempt's
figures exactly (pin access 354 s, global route 341 s without overflow, the
same balance, -208.2 and -119.7 ps after it; 20 minutes in
``flow/grt_post.tcl``). The balance's two rounds did not converge: the
group means went from 581.7 to 663.0 ps (target 551.1) to 520.8 to 605.8
ps (target 580.8) and then to 516.7 to 664.2 ps, and the port register
leaves, 36.3 ps from the mean before the second round's edits, stood 86.0
ps from it after them. Each round's complete global route moves the clock
nets again, so a round's measurement no longer holds after its edits.

The repair session (``flow/grt_repair.tcl``) then ran pin access and a
complete global route again (no overflow) and read, before any repair::

   grt: after the clock balance, before the repairs
   worst slack max -190.4
   worst slack min -131.3
   tns max -104414.4
   grt: 437 slew and load violations

``repair_design`` took 224 s (294 buffers on 199 nets, 9 cells resized),
the slew step added 2 buffers and 14 repeaters in 4 chains on 2 long nets.
The setup rounds::

   grt: setup repair round 1: worst setup -58.3 ps before legalization
   grt: setup repair round 1: worst setup -136.8 ps after the route (-190.4 before the round)
   grt: setup repair round 2: worst setup -121.2 ps before legalization
   grt: setup repair round 2: worst setup -121.5 ps after the route (-136.8 before the round)

The worst path after round 1 runs from bank 14's read-valid register
(clock at 629.6 ps) through the crossbar slice and a 42.4 fF wire after
a BUFx16f repeater (264.1 ps to the OR5x1 input) into lane 1's collection
register (clock at 529.0 ps): 100.6 ps of the miss is clock skew between
the two groups. The worst after round 2 is the input port ``eg3_ready``
into lane 3's request mask, with the port's budget counted from a clock
latency of 684.7 ps against the capture register's 533.5 ps. The session
had read the flow's constraints before its global route, so their port
budgets took the register mean before any parasitics were estimated
(684.7 ps, against 583.6 ps on the stage's routes), about 100 ps too late
for every input.
The session was stopped during its hold step; commit 5d2c933 reads the
constraints only after the global route.

The sentence of commit 5d2c933's comment in ``flow/grt_repair.tcl`` that
gave the 684.7 ps as a mean "without wires" is wrong: it was measured
before any parasitics were estimated, and why it came out later than on
the routes is not known. Commit a99872c corrects the comment.

Second repair session: setup met before the hold step, then GRT-0116
=====================================================================

With the constraints read after the route (commit 5d2c933), the session's
own global route (no overflow) read::

   grt: group means 539.6 to 653.1 ps at slow on this route
   grt: register mean 582.1 ps at slow, 358.0 ps at fast on this route
   grt: after the clock balance, before the repairs
   worst slack max -205.5
   worst slack min -118.4
   tns max -53820.7
   grt: 420 slew and load violations

against -190.4 ps and -104,414 ps of TNS in the first session: the late
port budgets had doubled the TNS. ``repair_design`` took 200 s. The setup
rounds::

   grt: setup repair round 1: worst setup -4.8 ps before legalization
   grt: setup repair round 1: worst setup -110.2 ps after the route (-205.5 before the round)
   grt: setup repair round 2: worst setup -13.9 ps before legalization
   grt: setup repair round 2: worst setup -13.9 ps after the route (-110.2 before the round)
   grt: setup repair round 3: worst setup 7.3 ps before legalization

Round 1 (with ``repair_design`` and the slew step before its setup repair)
lost 105 ps between its repair and its route; round 2 lost nothing. The
worst path after round 1 is again a bank read-valid register (bank 13,
clock at 666.0 ps) through the crossbar into lane 3's collection register
(clock at 536.9 ps): 129.1 ps of clock skew and a 24.9 fF wire after a
BUFx16f repeater (192.3 ps). After round 2 every setup endpoint but one
path of -13.9 ps was met, with 3 slew and load violations and TNS -13.9
ps; hold stood at -118.4 ps, not yet repaired.

The incremental route after round 3 (31 cells moved, at most 1.7 um)
stopped the session::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route does not iterate on congestion. Commit a99872c
routes the block again completely when an incremental route ends with
overflow, and the next measurement follows that route. Its session
(started at 02:25 UTC) repeated the figures above to the third round and
then read::

   grt: setup repair round 3: worst setup 7.3 ps before legalization
   grt: setup repair round 3: the incremental route ended with overflow (GRT-0116); the block is routed again
   grt: after the setup repair round 3, legalized and routed
   worst slack max -87.8
   worst slack min -103.4
   tns max -1001.6
   grt: 175 slew and load violations

so the complete route, moving every clock and signal net again, took back
74 ps of setup and brought 172 slew and load violations, with no edit
between. Its hold step then found 3,159 endpoints with hold misses. The
session had not ended when this record was written; its result belongs
to the next record. A fallback that routes only the overflowing nets
again, or clock nets held on their routes, is needed before these
repairs can end on a complete route.

State and next steps
====================

- No database of this run has reached detailed routing: the rule of
  starting it only with timing nearly met holds it back until a repair
  session ends with setup and hold near zero and no overflow.
- A complete global route moves the clock nets enough to shift setup by
  70 to 100 ps (R043: -13.9 to -87.8 ps with no edit between), so the
  repairs at global route hold only across incremental routes.
- The clock balance at global route does not converge (two rounds, each
  measured on a complete route that moves the clock nets again), and
  100 to 130 ps of the worst crossbar paths is skew between the bank read
  groups and the lane collection groups. The setup repair covers it with
  faster logic and repeaters, which holds on global-route parasitics
  (round 2) but depends on the clock nets keeping their routes.
- The RTL check of this netlist passes; the state macros' new straps are
  in the floorplan; both wait for a routed layout to be signed off.
