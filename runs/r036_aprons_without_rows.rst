=====================================================================
R036 The flow from the floorplan with aprons without rows
=====================================================================

.. sectnum::
   :suffix: .

Run
===

Commit fa37bdb, from the synthesis of run R023 (the RTL is unchanged):
``make place``, ``make cts TNS_END_PERCENT=5 CTS_REPAIR_ARGS="-max_passes 5"``,
``make grt`` and ``make route`` in one chain, 12 threads, with the trees by
region (``CLOCK_REGIONS=1``, the default).

Floorplan and placement
=======================

::

   pin gaps: 2 gaps, 250 row segments and 500 taps and end caps removed from them
   pin gaps: apron 164.66 to 184.30 um, up to 35.60 um
   pin gaps: apron 225.02 to 244.66 um, up to 35.60 um
   pin gaps: 2 aprons, 500 row segments cut and 812 taps and end caps removed in gaps and aprons
   pdn: 0 M2 to M5 stack vias removed under placement blockages

(The row count of the second line also counts the gaps' 250.) With the
aprons' rows cut back, no rail and so no stack lies under them.
``signoff run --early`` on the floorplan database passed its placement
items, tapped rows included.

.. image:: r036_placed.png
   :alt: Placement of run R036: the pin gap between each pair of state
         macros and the apron in front of each inner macro's pins are
         empty

=====================================  ==========  ==========
Figure                                 R034        R036
=====================================  ==========  ==========
standard cells, without taps           144,138     144,082
standard-cell area (um2)               21,349      21,344
setup at SS, ideal clocks (ps)         -33.7       -36.2
TNS (ps)                               -33.7       -44.6
worst hold, ideal clocks (ps)          -15.5       -15.0
=====================================  ==========  ==========

::

   u_sched/probe_clear$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  946.82  982.98  -36.16 (VIOLATED)
   u_reclaim/tail_count[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  940.98  948.77   -7.79 (VIOLATED)
   u_sched/p2_hit[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  929.12  929.80   -0.67 (VIOLATED)

The probe round trip misses as in R034; reclamation's tail count, the
one-cycle tail loop, misses by 7.8 ps with the larger aprons.

Clock stage
===========

::

   cts: region and gate means 515.1 to 540.6 ps at slow after balance
   cts: branch with 6 delay buffers, slow   88.5 to  101.3 ps, fast   72.3 to   81.5 ps
   cts: 122 port register leaves, worst 22.1 ps from the mean
   cts: 0 macro offsets outside 60.0 to 130.0 ps
   cts: clk    slow mean register latency  526.9 ps,   838 port registers within  22.2 ps (limit 30)
   cts: clk    fast mean register latency  318.5 ps,   838 port registers within  21.4 ps (limit 30)
   tns max -47.54
   wns max -23.54
   worst slack min 8.98

The clock stage's repair (bounded to five passes and 5% of the failing
endpoints) left setup at -23.5 ps with the flow's constraints; it put in
15,743 hold buffers (R031: 6,899).

Global route
============

::

   Total          9380304       2866882           30.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1999313 um
   worst slack max -184.1
   worst slack min -91.9
   tns max -38937.4

No overflow. Timing with global-route parasitics is worse than R031's on
the same trees (-124.0 ps, TNS -4,591, hold -59.9 ps); the paths were not
read in this session, since detailed routing followed at once and had the
machine to itself.

Detailed route
==============

Detailed routing at 12 threads stopped in its first iteration at the inner
macros' pins again, 17 minutes in, and was stopped there::

   [ERROR DRT-0255] Maze Route cannot find path of net a_rd_data\[107\] in worker of routeBox ( 243390 7980 ) ( 247380 11970 ).
   [ERROR DRT-0255] Maze Route cannot find path of net a_wr_data\[38\] in worker of routeBox ( 243390 15960 ) ( 247380 19950 ).
   [ERROR DRT-0255] Maze Route cannot find path of net net196 in worker of routeBox ( 243390 23940 ) ( 247380 27930 ).
   [ERROR DRT-0255] Maze Route cannot find path of net macro_clock_leaf_7 in worker of routeBox ( 243390 31920 ) ( 247380 35910 ).

So the rows, rails and stacks in front of the pins were not the cause.

Reading of the global route
===========================

The global-route guides of the failing nets were read from this run's
database. ``net196`` joins ``g_state[1].u_ack``'s ``wmask_in[28]`` at
(244.67, 27.88) um to a TIEHI cell at (245.98, 37.10), north of the macro
at its pin-side corner. Its guide leaves the pin on M4 and runs north on
M5 to M7 inside one gcell column, x 244.53 to 245.10 um, which straddles
the pin edge, down to the cell above the macro. The clock leaf of the pair,
``macro_clock_leaf_7``, stands at (245.30, 36.86), in the same corner, and
its guide uses the same column.

Each state macro has 68 pins driven by tie cells (the write mask and four
more). Placement puts those tie cells around the macro, and for the inner
macros some of them north of the macro beside its pin edge (``u_ack`` of
state pair 1: tie cells from x = 210.5 to 246.7 um, y up to 38.1 um). This
is the one difference found between the inner and the outer macros' nets;
it is a reading of guides, not a proof. The next attempt is to keep tie
cells and the pair's clock leaf out of the macros' pin-side corners (or
to feed the tied pins from a few shared tie cells in the apron's reach),
and to read the guides of the pin nets at global route before starting
detailed routing.

Run R037 moved those tie cells and clock leaves off the corners, and the
route stopped in the same place, so this reading is refuted.
