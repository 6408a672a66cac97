=============================================
R046 Rebuild with the packed acknowledge state
=============================================

.. sectnum::
   :suffix: .

Run
===

A rebuild from synthesis of the RTL of commit 3c6cd7d, in a work tree and
build folder of its own, by ``make grt`` and then ``make route``. The RTL
keeps the behaviour of R045's (advertised windows compared as sent, design
review row H8) but stores each connection's acknowledge state in its macro
word and one flop bit, where R045 used 16 flop bits. The flow is that of
R045 (commits ef3963c, 0324c06, c62d9e4 and 0dae5b7). R045's build folder
did not survive to this session, so R046 is the layout of the current RTL.

Synthesis and placement
=======================

The acknowledge state word drops the window in words, which the connection
table keeps alone, stores only the bits of ``una_word`` that the ring
needs, and codes the window's shift with the duplicate count in 6 bits
(Nosean-TFE Specification, Memories). The table compares synthesis with
R045's and R044's.

===================================  ============  ============  ============
Synthesis                            R044          R045          R046
===================================  ============  ============  ============
cells                                155,368       179,171       158,839
acknowledge unit                     1,060 um2     3,997 um2     1,259 um2
connection table                     n/a           10,070 um2    10,259 um2
block                                43,015.5 um2  45,958.4 um2  43,418.4 um2
start utilization                    51.92%        55.43%        52.40%
===================================  ============  ============  ============

The table's window now has a write enable of its own, which adds 188 um2
to the table, most of it in buffers. The floorplan check passes every item
on the placed database, utilization among them::

   ok   utilization            52.40% at start (cells 20302.6 um2, macros 23595.3 um2), target 52% within 0.5

Placement ends at 46,572 um2 (56%), against 48,921 um2 (58%) in R045 and
45,479 um2 (54%) in R044. Global placement took 12.8 minutes and the whole
placement 23.6 minutes.

Clock stage
===========

The clock stage ran the same scripts as R045's. Its macro offsets and port
leaves are inside their windows::

   cts: 0 macro offsets outside 60.0 to 130.0 ps
   cts: clk    slow mean register latency  508.8 ps,   838 port registers within  20.0 ps (limit 30)
   cts: clk    fast mean register latency  308.6 ps,   838 port registers within  15.7 ps (limit 30)
   tns max -144.50
   wns max -20.99
   worst slack min 9.34

against -97.5 ps and -3,570 ps of TNS in R045 and -109.1 ps and -22,893 ps
in R044 at the same stage. The stage took 22.5 minutes.

Global-route stage
==================

The global-route stage ran the scripts of R045 and took 1 h 5 min (R045:
1 h 55 min). As in R045, the first balance round found the macro offsets
collapsed on the resistance-aware route (9.4 to 27.7 ps at slow), took 4
buffers out of the macro root chain and changed 12 macro leaves and 22 port
leaves, and the second round ended::

   grt: group means 402.6 to 433.2 ps at slow after the balance
   grt: macro offsets slow 104.3 to 126.9, fast 73.8 to 90.2 ps (window 60 to 130)
   grt: port register leaves within 19.8 ps of the mean
   grt: 0 register clock pins over 60.0 ps at SS
   grt: register mean 423.8 ps at slow, 253.6 ps at fast after the balance
   worst slack max -102.1
   worst slack min -12.3
   tns max -4660.9

The route has no overflow and uses 31.54% of the resources (M2 45.34%, M3
40.57%, M6 36.89%, M7 4.11%) for 169,946 nets. The table compares the
stage with R045's and R044's.

===================================  ===================  ===================  ===================
Figure at the global-route stage     R044                 R045                 R046
===================================  ===================  ===================  ===================
clock group means at slow            385.4 to 553.1 ps    418.6 to 451.4 ps    402.6 to 433.2 ps
setup (SS)                           -103.7 ps            -95.6 ps             -102.1 ps
hold                                 -96.9 ps             -18.8 ps             -12.3 ps
setup TNS                            -26,764.4 ps         -5,855.1 ps          -4,660.9 ps
routing resources used               30.70%               36.20%               31.54%
===================================  ===================  ===================  ===================

The picture (``runs/r046_grt.png``) shows the placed cells of the repair
session's database, drawn from its DEF by ``scripts/layout_picture.py``.

Repair session
==============

The repair session ran the script of R045 (flow/grt_repair.tcl with the
scan-input hold step) and took 40 minutes::

   grt: after the clock balance, before the repairs
   worst slack max -29.1
   worst slack min -12.0
   tns max -334.5
   grt: 311 slew and load violations
   grt: on the global-route parasitics read back
   worst slack max -24.6
   worst slack min -12.5
   grt: setup repair: worst setup 10.5 ps before legalization
   [INFO RSZ-0032] Inserted 925 hold buffers.
   scan hold: 2 SI pins under a hold margin of 10 ps
   grt: after the repairs, before legalization
   worst slack max 10.5
   worst slack min 3.4
   max displacement           18.9 u
   grt: after the complete route
   worst slack max -8.7
   worst slack min 6.4
   tns max -19.4
   grt: 295 slew and load violations
   grt: group means 402.9 to 433.2 ps at slow after the complete route

The complete route after legalization took 19 ps of setup back, against
37 ps in R045, and hold stays met. The route has no overflow (31.69% of the
resources). The table compares the session's end with R045's and R044's.

===================================  ============  ============  ============
After the complete route             R044          R045          R046
===================================  ============  ============  ============
setup (SS)                           -17.0 ps      -27.0 ps      -8.7 ps
hold                                 -76.1 ps      -11.3 ps      +6.4 ps
setup TNS                            -874.1 ps     -218.6 ps     -19.4 ps
slew and load violations             169           308           295
hold buffers of the repair           3,585         900 and 16    925 and 2
routing resources used               30.74%        36.32%        31.69%
===================================  ============  ============  ============

Detailed route
==============

Detailed routing (``make route``, 12 threads, at commit 3c3ff55) started
at 17:27 UTC from this database. Its pre-route hook now adds the second
strap pair in the bank-row channels (flow/channel_straps.tcl)::

   channel straps: 33 M5 strap copies in 9 bank-row channels, with 20856 vias and pads

The stage took 1 h 42 min at a peak of 48.9 GB (with up to 11 GB of swap)
and ended clean by the router after iteration 9, with 1,724,192 um of
wire and 2,214,551 vias. The table gives the router's violations after
each iteration beside R044's.

==========  ==========  ==========
Iteration   R044        R046
==========  ==========  ==========
0           56,291      82,055
1           13,444      16,733
2           11,221      13,477
3           711         612
4           92          78
5           16          8
6           14          8
7           14          1
8           0           1
9                       0
==========  ==========  ==========

The picture (``runs/r046_routed.png``) is drawn from the routed
database's DEF by ``scripts/layout_picture.py``.

The floorplan of R046 ran before that script existed, so the copies are
made here. On the clock-stage database an own estimate (analyze_power_grid
with an input activity of 0.1 and propagated clocks, not the sign-off
check) put the worst VDD drop at 12.6 mV (2.00%), at a BUFx12 of the
middle clock root at the west end of the channel between banks 2 and 3,
4.6 um from the channel's strap. With the copies it read 11.2 mV (1.77%),
the worst node moving to the output buffers of the north edge. The same
estimate put the worst VSS node, 13.4 mV (2.13%), at the north edge's
output buffers near x 156 um, where the top three rails reach a via stack
only every 21.6 um because the M5 straps are cut clear of the egress ports;
the copies do not change it. Commit 4697fdb gives each cut strap an M3
link from its last stack over the edge rails beyond it (flow/edge_links.tcl,
100 links with 300 VIA23 on that database); the estimate then reads 6.2 mV
(0.99%) on VSS and 8.1 mV (1.28%) on VDD. The detailed route of R046
started before that commit, so its ECO stage adds the links with the
other grid fixes.

============================================  =========  =========
Own drop estimate, clock-stage database       VDD        VSS
============================================  =========  =========
grid of the floorplan                         12.6 mV    13.4 mV
with the channel straps                       11.2 mV    13.4 mV
with the channel straps and the edge links    8.1 mV     6.2 mV
============================================  =========  =========

These are not sign-off figures: the sign-off check takes the power of the
bench's workload, and R044's sign-off read 14.7 mV on VDD and 12.8 mV on
VSS.

ECO stage with no edit
======================

``make eco ECO_REPAIR=none ECO_GRID_FIX=0 ECO_ROUTE=touched`` (commit
f0a4dc9, whose route inputs are those of 3c3ff55) extracted the routed
block in a session of its own and timed it on the extraction with the
flow constraints, with no edit and no grid fix::

   eco: before the edits
   worst slack max -69.4
   worst slack min -0.1
   tns max -1705.5
   eco: repaired nothing

Its final report (corner slow) names two path groups at the worst:

- ``rst_n`` to ``u_reclaim/lap_drop_group[2]`` (path delay group, the
  1.0 ns bound on the reset input), -69.35 ps: the core reset's
  asynchronous assertion through ``u_core_reset`` and a buffer chain of
  the placement repair to the reclamation unit's group registers, 1,031 ps
  of arrival, 341 ps of slew at one repeater input. At the clock stage the
  placement estimate read +37.4 ps on the same path.
- ``u_sched/p1_valid`` to ``u_sched/probe_clear`` (clk), -59.13 ps, the
  scheduler path that was also R045's worst at global route.

At SS 514 pins are over the 320 ps slew limit (the worst the read-side
gates of bank 0, 666 ps) and one over its capacitance limit
(``u_table/_098573_/Y``, 26.0 fF against 23.0 fF). The table compares the
extracted figures with R044's at the same stage.

===================================  ============  ============
ECO stage with no edit (extracted)   R044          R046
===================================  ============  ============
setup (SS, flow constraints)         -73.7 ps      -69.4 ps
hold                                 -77.2 ps      -0.1 ps
setup TNS                            -3,506.7 ps   -1,705.5 ps
slew violations at SS                360           514
===================================  ============  ============

The extraction is kept beside the routed database's copy, so the ECO with
repairs reuses it. Not run in this record: the ECO stage with repairs and
the grid fixes (the edge links of 4697fdb among them), the views, make
checks and a sign-off run. The resistance-aware global route again read
setup far easier than the extraction (-8.7 ps against -69.4 ps), as in
R044 (-17.0 against -73.7 ps).

ECO stage with repairs, stopped
===============================

``make eco`` with the default repairs and the grid fixes (commit f0a4dc9)
started at 19:38 UTC on the cached extraction. Its repair session read,
on the extracted parasitics and before legalization and any routing::

   eco: before the edits
   worst slack max -69.4
   worst slack min -0.1
   tns max -1705.5
   [INFO RSZ-0032] Inserted 357 hold buffers.
   eco: after the hold repair
   worst slack max 0.5
   worst slack min 10.0
   tns max 0.0

with a few of its own slew repeaters still over the limit (the worst
341.6 ps against 320 ps). The channel straps found nothing to add, as
expected on a database that had them before routing. The stage was
stopped with the session during its grid fixes, before legalization and
routing, so none of these figures holds for a routed database and nothing
of this stage is kept.

ECO stage with repairs
======================

``make eco`` with the default repairs, the grid fixes and every signal net
routed again (ECO_ROUTE=all) ran in the next session on the cached
extraction. Two starts stopped in the grid fixes and were mended before
the third:

- With the flow of f0a4dc9 (commit d304443), the edge links read the
  signal wires with a method that dbWire lacks in OpenROAD's Tcl binding
  (``getShapes``); commit fbe0b5b walks them with dbWirePathItr.
- Legalization then stopped on the detailed placer's blocked layers check
  (DPL-0010, four lane flops): the links put rail vias beside cells with
  M1 pins and ran their M3 wire into the cell below the last stack. From
  commit 975e7cb a link is made only where no placed cell with signal pins
  touches one of its vias or lies under its wire; on this database 13
  links with 39 VIA23 remain, against 100 at floorplan.

The third start (flow of 975e7cb) read, on the extracted parasitics::

   eco: before the edits
   worst slack max -69.4
   worst slack min -0.1
   tns max -1705.5
   eco: 3 ports buffered
   eco: after repair_design
   worst slack max -69.4
   worst slack min -15.3
   eco: 222 pins over the slew limit
   eco: slew: 65 buffers resized, 54 buffers added
   eco: slew: 44 repeaters in 23 chains on 22 long nets
   eco: 2 clock pins over 60 ps at the slow corner
   eco: clock-pin slew: 0 drivers resized, 1 buffers added
   eco: after the setup repair
   worst slack max 0.5
   worst slack min -15.3
   [INFO RSZ-0032] Inserted 357 hold buffers.
   eco: after the hold repair
   worst slack max 0.5
   worst slack min 10.0
   tns max 0.0
   edge links: 13 M3 links with 39 VIA23 on the edge rails
   eco: 632 new cells, 1480 nets touched by the edits
   eco: wires of 170185 nets taken off

Legalization moved 751 new and resized cells by at most 17.3 um. The
router (12 threads) took 2 h 3 min at a peak of 47.8 GB and ended clean
after iteration 10, with 1,715,723 um of wire and 2,200,985 vias.

==========  ==========  =============
Iteration   R046 route  R046 ECO
==========  ==========  =============
0           82,055      80,689
1           16,733      15,720
2           13,477      12,476
3           612         549
4           78          72
5           8           9
6           8           7
7           1           7
8           1           2
9           0           2
10                      0
==========  ==========  =============

The stage's final report (flow constraints, its own extraction, slow
corner for setup) reads setup -38.4 ps (``u_sched/p1_valid`` to
``u_sched/probe_clear`` again), hold -49.0 ps and TNS -99.2 ps. The worst
hold path runs from ``u_ack/group_wnd_words[191]`` to the scan input of
``u_ingress/beat_data[57]``, whose clock passes the ingress beat gate: the
round's clock-pin slew repair put a BUFx12 before that gate's clock pin
(102.9 ps of slew there), which its hold repair saw only with an estimated
wire, and the routed wire to it adds 34 ps. About 65 pins remain over the
320 ps slew limit, the worst the input of a repeater in crossbar slice 1
(524.6 ps). These are the flow's figures; the sign-off run below gives
the sign-off ones.

Sign-off run
============

``signoff run signoff/nosean_tfe.toml -j 10 --record`` (signoff 1.6d) on
commit a7b1d35, whose RTL differs from 3c6cd7d's in simulation checks
alone, judged the ECO stage's database and GDS. The picture
(``runs/r046_eco.png``) is drawn from that stage's DEF by
``scripts/layout_picture.py``. Excerpts of the report::

   PASS  lock, design, size, structure, equiv, placement, coverage,
         bench, grid, gatesim (20 of 20), rtl, power, macros, crossings,
         mutants, parasitics, corners, constrained, sdc, exceptions
   FAIL  lvs          7 of 8 items passed
           fail pending/gds/wires: nothing fails under the pending row
   FAIL  drc          3 of 10 items passed
           fail pending/rule/...: nothing fails under the pending rows
           note: the deck ran on 173 of the die's 861 windows
   FAIL  ir           2 of 3 items passed
           fail pending/drop/*: nothing fails under the pending row
           VDD: worst-case IR drop 7.22e-03 V, 1.15 %
           VSS: worst-case IR drop 6.56e-03 V, 1.04 %
   OPEN  slack        35 of 42 items passed
           fail setup/func/SS: -0.038438 ns, u_sched/p1_valid to
                u_sched/probe_clear; 12 of 54921 endpoints miss
           fail hold/func/SS: -0.048996 ns, u_ack/group_wnd_words[191]
                to u_ingress/beat_data[57] SI; 143 endpoints miss
           fail hold/func/TT: -0.037782 ns; 174 endpoints miss
           fail hold/func/FF: -0.039789 ns, in_data[125] to
                u_ingress/beat_data[125]; 204 endpoints miss
           (and the same hold items in mode shift)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 69 pins over; worst
                g_slice[1].u_slice/eco_wire_3450539/A 0.5246 ns
           fail slew/func/TT: 35 pins over; slew/func/FF: 27 pins over
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.074518 ns, u_ingress/beat_data[119]
           fail port_skew/func/TT/clk: 0.062369 ns (not then listed)
           fail port_skew/func/FF/clk: 0.056407 ns (not then listed)

The DRC, LVS and drop misses are only R044's pending rows, under which
nothing fails now; commit 64ebb5f removes them. The
hold and port-skew misses come from one edit: the clock-pin slew repair
put a BUFx12 (``u_ingress/eco_clock_slew_050549``) between the gates'
clock buffer and the ingress beat gate, which delays the beat registers'
branch; the hold repair that followed saw the wire to it only as an
estimate, and the routed wire adds 34 ps. The setup miss is the
scheduler path that was the worst before the ECO.

``make views`` built the views of both modes and corners on this
database; ``make checks`` passes the scan shift (17 chains, 26,121 flops,
1,879 shift cycles, 0 mismatches), the reset X check, the reserved M7
tracks, the crossbar path (bank 15 to lane 0's collection, 330.5 um
apart, 48,500.0 um of route over 1,218 nets, 187 ps of setup slack at SS
on the views' SPEF), the SLVT share (16.6% of 170,741 cells) and the
views' SDC, and misses the cell count (3.56 times the estimate).

Second ECO round, stopped
=========================

``make eco ECO_FROM=eco ECO_REPAIR="design slew setup hold"
ECO_ROUTE=touched`` (commit 442af77's Makefile, ``eco2``) ran on the ECO
stage's database while the sign-off run was under way. Its repair session
read, on its own extraction::

   eco: before the edits
   worst slack max -38.4
   worst slack min -49.0
   tns max -99.2
   eco: 40 pins over the slew limit
   eco: slew: 10 buffers resized, 8 buffers added
   eco: after the setup repair
   worst slack max 0.4
   worst slack min -49.0
   [INFO RSZ-0032] Inserted 1144 hold buffers.
   eco: after the hold repair
   worst slack max 0.4
   worst slack min 10.0
   tns max 0.0
   eco: 1178 new cells, 2366 nets touched by the edits

Legalization moved the new cells by at most 17.5 um. The router,
rerouting only the touched nets, stopped in its first iteration with
DRT-1231 on the scan enable pin of ``g_lane[0].u_lane/read_seq[115]``, a
cell that the edits did not move. With commit 5face18 the route reads
that pin back from its log, takes off its net's wire and routes again;
the second start met the same error, cleared the one net and began its
next route, which was stopped by hand after 30 minutes because the
machine had run out of memory and swap beside the sign-off run. This
round does not move the port skew, since it leaves the clock-pin slew
buffer in place. Nothing of it is kept.

Run of drc, lvs, ir and clocks with the new pending list, stopped
=================================================================

``signoff run signoff/nosean_tfe.toml --only drc,lvs,ir,clocks -j 4`` on
commit 64ebb5f, with the pending list that drops R044's DRC, LVS and drop
rows and lists the port skew at every corner, judged the same ECO-stage
database. Its console showed lvs PASS (7 of 7 items) and clocks OPEN (13
of 16 items, the three port-skew misses under their pending row). The
session ended while drc and ir were still running, so the run wrote no
report, and the build folder with R046's databases did not survive into
the next session. The verdict of a full run under the new list was not
measured on R046.
