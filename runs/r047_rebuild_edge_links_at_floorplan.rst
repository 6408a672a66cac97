=================================================
R047 Rebuild with the edge links at the floorplan
=================================================

.. sectnum::
   :suffix: .

Run
===

A rebuild from synthesis by ``make route`` at commit 5f3917b, in a work
tree and build folder of its own. The build folder of R046 did not survive
into this session, so its routed and ECO-stage databases are gone; R047
lays the same RTL out again with the current flow. The RTL of 5f3917b
differs from R046's (3c6cd7d) in simulation checks alone, and synthesis
gives the same block: 43,418.37 um2, the acknowledge unit 1,259 um2. The
flow differs from R046's in the floorplan's grid script, which now adds the
edge links of flow/edge_links.tcl (commit 975e7cb) at the floorplan, where
R046 had them only from its ECO stage::

   channel straps: 33 M5 strap copies in 9 bank-row channels, with 20856 vias and pads
   edge links: 100 M3 links with 300 VIA23 on the edge rails

The stages ran at their pinned thread counts (8, and 12 for detailed
routing). Every stage took longer than on R046's machine: synthesis about
10 minutes, the floorplan 12.8, placement 39.0 (global placement 22.6),
the clock stage 36.5 and the global-route stage 1 h 53 min, against 23.6,
22.5 and 1 h 5 min for R046's placement, clock and global-route stages.

Placement and clock stage
=========================

Placement ends at 46,569 um2 (56%), as R046's (46,572 um2). The clock
stage's macro offsets and port leaves are inside their windows::

   cts: 0 macro offsets outside 60.0 to 130.0 ps
   cts: clk    slow mean register latency  510.3 ps,   838 port registers within  20.1 ps (limit 30)
   cts: clk    fast mean register latency  309.1 ps,   838 port registers within  21.7 ps (limit 30)
   tns max -39.58
   wns max -13.81
   worst slack min 9.26

against -21.0 ps and -144.5 ps of TNS in R046 at the same stage.

Global-route stage
==================

As in R045 and R046, the first balance round found the macro offsets
collapsed on the resistance-aware route (9.8 to 26.1 ps at slow), took 4
buffers out of the macro root chain and changed 12 macro leaves and 41
port leaves; the second round ended::

   grt: group means 402.1 to 431.3 ps at slow after the balance
   grt: macro offsets slow 104.2 to 127.2, fast 73.6 to 90.3 ps (window 60 to 130)
   grt: port register leaves within 23.2 ps of the mean
   grt: 0 register clock pins over 60.0 ps at SS
   grt: register mean 423.9 ps at slow, 253.6 ps at fast after the balance
   worst slack max -71.9
   worst slack min -9.7
   tns max -7816.0

The route has no overflow and uses 31.58% of the resources (M2 45.30%, M3
40.61%, M6 36.85%, M7 4.06%) for 169,928 nets.

===================================  ===================  ===================
Figure at the global-route stage     R046                 R047
===================================  ===================  ===================
clock group means at slow            402.6 to 433.2 ps    402.1 to 431.3 ps
macro offsets at slow                104.3 to 126.9 ps    104.2 to 127.2 ps
port register leaves                 within 19.8 ps       within 23.2 ps
setup (SS)                           -102.1 ps            -71.9 ps
hold                                 -12.3 ps             -9.7 ps
setup TNS                            -4,660.9 ps          -7,816.0 ps
routing resources used               31.54%               31.58%
===================================  ===================  ===================

Repair session
==============

The repair session (flow/grt_repair.tcl, as in R046) took about 1 h 27
min::

   grt: after the clock balance, before the repairs
   worst slack max -22.4
   worst slack min -9.8
   tns max -827.8
   grt: 364 slew and load violations
   grt: on the global-route parasitics read back
   worst slack max -15.0
   worst slack min -10.3
   tns max -309.4
   grt: setup repair: worst setup 9.4 ps before legalization
   [INFO RSZ-0032] Inserted 852 hold buffers.
   scan hold: 8 SI pins under a hold margin of 10 ps
   scan hold: 8 buffers added, 0 SI pins still under the margin
   grt: after the repairs, before legalization
   worst slack max 10.1
   worst slack min 8.5
   max displacement           18.9 u
   grt: after the complete route
   worst slack max -14.1
   worst slack min 8.2
   tns max -298.1
   grt: 228 slew and load violations
   grt: group means 402.0 to 431.3 ps at slow after the complete route

The route has no overflow (31.77% of the resources).

===================================  ============  ============
After the complete route             R046          R047
===================================  ============  ============
setup (SS)                           -8.7 ps       -14.1 ps
hold                                 +6.4 ps       +8.2 ps
setup TNS                            -19.4 ps      -298.1 ps
slew and load violations             295           228
hold buffers of the repair           925 and 2     852 and 8
routing resources used               31.69%        31.77%
===================================  ============  ============

The picture (``runs/r047_grt.png``) shows the placed cells of the repair
session's database, drawn from its DEF by ``scripts/layout_picture.py``.

Detailed route, not finished
============================

Detailed routing (``make route``, 12 threads) started at 08:23 UTC from
this database. Its pre-route hook found the channel straps and the rail
stacks already in place::

   channel straps: 0 M5 strap copies in 9 bank-row channels, with 0 vias and pads
   pdn clear: 0 via stacks added on rails that had none

R046's route took 1 h 42 min on a machine on which the earlier stages ran
about 1.6 times faster than here, so this route cannot end before the
session does; it is stopped with the session. The databases up to the
repair session's are kept in the build folder, and ``make route`` in a
work tree on that folder starts again at detailed routing.

Not run in this record: the detailed route to its end, the ECO stage (with
the clock-pin slew repair of commit 847ad54, which clones a strong driver
instead of adding a level, and the clock-delay step that leaves port
registers alone), the views, make checks and a sign-off run. Since the
edge links are in the floorplan, the ECO's grid fixes should find nothing
to add, so the ECO can route only the nets that its edits touch
(``ECO_ROUTE=touched``).
