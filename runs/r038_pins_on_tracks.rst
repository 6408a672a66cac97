=====================================================================
R038 State macros on the M4 tracks, the flow from the floorplan
=====================================================================

.. sectnum::
   :suffix: .

Run
===

Commit b2866c7, from the synthesis of run R023 (the RTL is unchanged):
``make place``, ``make cts``, ``make grt`` at 8 threads and ``make route``
at 12 threads, with the trees by region (``CLOCK_REGIONS=1``) and the
clock stage's repair bounds now in ``flow/config.mk`` (5% of the failing
endpoints, five passes: the same bounds that run R036 took from the
command line).

Diagnosis of the stops in runs R032 to R037
===========================================

The detailed-route logs of runs R032 to R037 all open with 840 lines of
the router's own warning, one for each signal pin of the four state
macros, for example::

   [WARNING DRT-0418] Term g_state\[0\].u_ack/u_array/rdata_out[0] has no pins on routing grid

No bank pin had it. The positions were read from R036's global-route
database:

==========================================  =============================
Item                                        Value
==========================================  =============================
state macro origin y                        2.000 um (all four)
pin shapes                                  M4, 24 nm squares, 0.144 um apart
first pin (``rdata_out[0]``)                y 2.048 to 2.072 um
M4 tracks (horizontal)                      y = 0.012 + n x 0.048 um
tracks nearest the first pin                2.028 and 2.076 um
==========================================  =============================

So no M4 track crosses any of the 840 pins (the pin pitch is three track
pitches, so every pin sits the same 16 nm off). The router then reaches
each pin off its grid. Where the pins face a gap without rows (the outer
macros since run R029) that served; in front of the inner macros it did
not, and the route stopped with DRT-0255 at the pin edge in every run.
The aprons, the removed stacks and the moved tie cells of runs R033 to
R037 changed the surroundings but not the pins' grid, which is why none
of them helped.

Fix
===

``flow/floorplan.tcl`` now checks, for every macro that it places,
whether a track of the pin's layer crosses each signal pin, and raises a
macro whose pins miss by the smallest step that puts its first pin's
centre on a track. The banks' pins are already crossed, and they do not
move. The log of this run::

   floorplan: g_state\[0\].u_ack/u_array moved 0.016 um so that its 210 pins off the M4 tracks are on them
   floorplan: g_state\[0\].u_ack/u_array               MY    at  156.300    2.016

``scripts/check_floorplan.tcl`` gained the item ``macro_pins_on_tracks``.
It was seen to miss on R036's placement, the bad input that the layout
itself gave::

   MISS macro_pins_on_tracks   5112 macro signal pins, 4 macros with pins between their layer's tracks {g_state\[0\].u_ack/u_array:210} ...

and on the legal-macro selftest's database, where one state macro is now
also raised 16 nm (``tests/cases/make_bad_macro.tcl``); on this run's
placement it passes (0 macros with pins between tracks).

Placement
=========

.. image:: r038_placed.png
   :alt: Placement of run R038: the bank row, the state macros at the
         south edge with the pin gaps and aprons empty

=====================================  ==========  ==========
Figure                                 R036        R038
=====================================  ==========  ==========
standard cells, without taps           144,082     144,256
standard-cell area (um2)               21,344      21,358
setup at SS, ideal clocks (ps)         -36.2       -20.0
TNS (ps)                               -44.6       -159.8
worst hold, ideal clocks (ps)          -15.0       -15.2
=====================================  ==========  ==========

The worst endpoint is now a lane's own register
(``g_lane[1].u_lane/cur_conn[5]``, -20.0 ps); the probe round trip of
R034 and R036 is not among the worst. ``signoff run --early`` on the
placed database passed (lock, placement, exceptions, constrained, sdc),
and ``make check-floorplan`` passed every item.

Clock stage
===========

::

   cts: 0 macro offsets outside 60.0 to 130.0 ps
   cts: clk    slow mean register latency  570.2 ps,   838 port registers within  19.5 ps (limit 30)
   cts: clk    fast mean register latency  343.1 ps,   838 port registers within  20.3 ps (limit 30)
   cts: rr_clk slow mean register latency  112.6 ps,    65 port registers within   3.0 ps (limit 30)
   [INFO RSZ-0032] Inserted 8737 hold buffers.
   [INFO RSZ-0032] Inserted 7875 hold buffers.
   tns max -314.55
   wns max -213.59
   worst slack min 9.28

Macro clock offsets were 92.2 to 104.4 ps at SS and 74.5 to 83.8 ps at FF.
The worst setup endpoint after the clock stage is the ring chain's scan
input: ``scan_in[16]`` at x = 330 um on the south edge drives, through one
BUFx16f, a 330 um net to ``u_rr_node/rr_out_data[23]``'s scan input at
x = 1 um (907 ps slew). Stitching by placement put the chain's first flop
at the far end of the die from its port. Global route's design repair
buffered the net (-1.7 ps there). Two findings for the next clock stage:

- The flow's slew report lists the middle tree's leaf buffers at up to
  385 ps against the 320 ps limit: ``clknet_4_1__leaf_clock_root_middle``
  runs 85 um from x = 89 um to leaf buffers at x = 4 to 23 um, across the
  west banks, with 18 loads.
- Hold buffers: 16,612 in two passes (R036: 15,743).

Global route
============

::

   Total          9380160       2874298           30.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2006049 um
   worst slack max -202.9
   worst slack min -94.9
   tns max -62330.7

No overflow. The worst setup path runs from ``g_lane[0].u_lane/req_mask[11]``
through the arbiter back to ``g_lane[0].u_lane/cur_conn[7]``: the launch
clock arrives at 649.6 ps and the capture clock at 555.7 ps, so 94 ps of
the 203 ps miss is skew inside one lane, and the data path has two long
wires (295 ps and 194 ps slew). The worst hold path is inside ingress
(``beat_data[16]`` to ``wr_data_right[16]``, 344 ps against 503 ps of clock
at FF). The means of the register groups (the three region roots and the
clock gates) read 570 to 650 ps at global route, against 553 to 576 ps
balanced at the clock stage. This is the same drift as in R031 and R036;
the tree, not the logic, sets the figure.

Detailed route
==============

First attempt, stopped by the machine
-------------------------------------

The router's start printed no DRT-0418 line (840 in R036). Iteration 0
passed the point where R032 to R037 stopped (about 60%) without a DRT-0255
and reached 90%::

   Completing 60% with 33140 violations.
   Completing 90% with 46998 violations.
       elapsed time = 00:24:06, memory = 44770.75 (MB).
   Command terminated by signal 9
   Elapsed time: 30:42.70[h:]min:sec. CPU time: user 19606.66 sys 711.03 (1102%). Peak memory: 49006944KB.

The kernel stopped it: the machine has 47 GB, and a timing session of
about 4 GB was run beside it (the group means above). The router alone
used 44.8 GB at 12 threads.

Second attempt
--------------

Started again alone at 12 threads, with 16 GB of swap added to the machine
(outside the project). Iteration 0 completed, every worker with a path, so
no pin of the block is without access any more::

   [INFO DRT-0199]   Number of violations = 79234.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    670      0    408      0    267      0      8      0
   EOL                  0      0   4988      0    818      0    468      0     76      0      6      0      0
   Metal Spacing      405      0   1936      0   3483      0   1570      0    202      0     30      0      2
   Recheck             51      0   9870      0   6246      0   1802      0    513      0    164      0     11
   Rect Only            0      0      0      0      0      0   1844      0      0      0      0      0      0
   Short                0      3   7693    251   1655     23   1663    529    567     47    471     10      0
   eolKeepOut           0      0  24858      0   2825      0   2374      0    391      0     33      0      0
   [INFO DRT-0267] cpu time = 06:01:18, elapsed time = 00:32:41, memory = 43722.39 (MB), peak = 47791.32 (MB)
   Total wire length = 1674745 um.

Most of them are on M2 (end-of-line keep-out, shorts, spacing), as is
usual for the router's first pass on this kit; 1,844 "Rect Only" marks on
M4 were not located in this session. The later iterations, read from the
same log while the run went on::

   [INFO DRT-0199]   Number of violations = 15957.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 12928.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 2377.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 1593.     (iteration 8)

Iterations 4 to 8 gave 1,730, 1,660, 1,617, 1,610 and 1,593, about two
minutes each. The run was still in iteration 9 when the session ended, so
the route did not finish and no routed database was written; whether the
last 1,600 violations clear is not known. The peak, 47.8 GB, went past the
machine's memory into the swap.
