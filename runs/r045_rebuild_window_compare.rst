==================================================================
R045 Rebuild with the advertised-window compare and scan-input hold
==================================================================

.. sectnum::
   :suffix: .

Run
===

A rebuild from synthesis of the RTL that compares advertised windows as
sent (design review row H8), in a work tree of its own and a build folder
of its own, by ``make route``. It was started at commit ef3963c, and the
work tree was moved to commit c62d9e4 before the global-route stage's
repair session began. Only flow files that the later stages read changed
in between, so every stage ran with the files of c62d9e4. It is the one
layout of these changes.

=========================================  ====================================
Change                                     Commit
=========================================  ====================================
advertised window kept as sent (row H8)    59243ba
resistance-aware global routes in every    ef3963c
stage, the clock balance included
hold on scan inputs alone                  0324c06, c62d9e4
ECO extraction in a session of its own     0dae5b7 (for the ECO stage)
=========================================  ====================================

Synthesis and placement
=======================

Synthesis gives 179,171 cells and a chip area of 45,958.4 um2 (19.1% in
sequential elements), against 155,368 cells and 43,015.5 um2 in R044. The
acknowledge processor alone grew from 7,914 cells and 1,060 um2 to 31,664
cells and 4,000 um2: 256 words of 16 flops hold the upper bits of each
connection's advertised window, and their write enables and 256-to-1 read
multiplexers are built of gates. The floorplan holds the frozen outline,
now at 55.43% at the start against the 52% target (R044 51.92%)::

   outline: cells 22842.5 um2, macros 23595.3 um2, core 409.320 x 204.660 um, 55.43%

The floorplan check passes every other item on the placed database, and
lists the utilization as a known miss (row ``floorplan:utilization``).
Placement ends at 48,921 um2 (58%), against 45,479 um2 (54%) in R044.

Clock stage
===========

The clock stage ran the same scripts as R044's. Its macro offsets and
port leaves are inside their windows::

   cts: 0 macro offsets outside 60.0 to 130.0 ps
   cts: clk    slow mean register latency  531.3 ps,   838 port registers within  12.9 ps (limit 30)
   cts: clk    fast mean register latency  323.8 ps,   838 port registers within  13.9 ps (limit 30)
   tns max -3570.02
   wns max -97.48
   worst slack min 9.48

against -109.1 ps and -22,893 ps of TNS in R044 at the same stage.

Global-route stage
==================

Every global route of the stage is now resistance-aware, the clock
balance's own routes included. The stage took 1 h 55 min, of which 25 to
32 minutes for each of its three complete routes, whose extra iterations
removed an overflow each time. Its first balance round found the macro
offsets collapsed on the new routes (1.2 to 19.2 ps at slow), took 5
buffers out of the macro root chain and changed 8 macro leaves and 4 port
leaves, and the second round ended::

   grt: group means 418.6 to 451.4 ps at slow after the balance
   grt: macro offsets slow 111.8 to 122.6, fast 81.6 to 90.4 ps (window 60 to 130)
   grt: port register leaves within 15.4 ps of the mean
   grt: 0 register clock pins over 60.0 ps at SS
   grt: register mean 432.6 ps at slow, 260.8 ps at fast after the balance
   worst slack max -95.6
   worst slack min -18.8
   tns max -5855.1

The route has no overflow and uses 36.20% of the resources (M2 50.86%, M3
48.27%, M5 17.84%, M7 6.02%) for 195,555 nets, against 30.70% for 173,114
nets in R044. The table compares the stage with R044's, whose clock was
balanced on plain routes and which read its figures on the repair
session's first resistance-aware route.

===================================  ===================  ===================
Figure at the global-route stage     R044                 R045
===================================  ===================  ===================
clock group means at slow            385.4 to 553.1 ps    418.6 to 451.4 ps
register mean at slow                526.8 ps             432.6 ps
setup (SS)                           -103.7 ps            -95.6 ps
hold                                 -96.9 ps             -18.8 ps
setup TNS                            -26,764.4 ps         -5,855.1 ps
===================================  ===================  ===================

The picture (``runs/r045_grt.png``) shows the placed cells of the
stage's database, drawn from its DEF by ``scripts/layout_picture.py``.

Repair session
==============

The repair session (commit c62d9e4) routed the block again from its pin
access, read the route's parasitics back from SPEF and repaired on them,
with the scan-input hold step after the bounded hold repair::

   grt: group means 404.7 to 444.7 ps at slow on this route
   grt: after the clock balance, before the repairs
   worst slack max -33.0
   worst slack min -22.4
   tns max -1015.6
   grt: 414 slew and load violations
   grt: on the global-route parasitics read back
   worst slack max -25.6
   worst slack min -23.3
   grt: setup repair: worst setup 10.1 ps before legalization
   [INFO RSZ-0032] Inserted 900 hold buffers.
   scan hold: 16 SI pins under a hold margin of 10 ps
   scan hold: 16 buffers added, 0 SI pins still under the margin
   grt: after the repairs, before legalization
   worst slack max 10.1
   worst slack min 8.9
   tns max 0.0
   grt: 0 slew and load violations
   max displacement           20.1 u
   grt: after the complete route
   worst slack max -27.0
   worst slack min -11.3
   tns max -218.6
   grt: 308 slew and load violations
   grt: group means 419.3 to 452.0 ps at slow after the complete route

The repairs met setup and hold at their margins on the read-back
parasitics, with 900 hold buffers against R044's 3,585, but the complete
route after legalization took 37 ps of setup and 20 ps of hold back. Its
worst setup path lies inside the scheduler (``u_sched/p1_valid`` to
``u_sched/probe_clear``) with 58.9 ps of clock skew against it (launch
463.7 ps, capture 404.8 ps). The route has no overflow (36.32% of the
resources). The table compares the session's end with R044's.

===================================  ===================  ===================
After the complete route             R044                 R045
===================================  ===================  ===================
setup (SS)                           -17.0 ps             -27.0 ps
hold                                 -76.1 ps             -11.3 ps
setup TNS                            -874.1 ps            -218.6 ps
slew and load violations             169                  308
hold buffers of the repair           3,585                900 and 16
routing resources used               30.74%               36.32%
===================================  ===================  ===================

Detailed routing (``make route``, 12 threads) started at about 11:23 UTC
from this database. Its iteration 0 ended at about 12:15 with 83,109
violations (R044: 56,291), and the run was stopped in iteration 1 when the
session ended. Its build folder did not survive to the next session, so
R045 ends at the global-route stage, and nothing of it has been through a
sign-off run. Run R046 lays out the RTL of commit 3c6cd7d, which keeps the
same behaviour in a smaller acknowledge state store, with the flow of R045.
