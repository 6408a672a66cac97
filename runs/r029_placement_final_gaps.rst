===================================================
R029 Placement with the pin gaps' rows removed
===================================================

.. sectnum::
   :suffix: .

Run
===

``make place`` on commit 7a03ed0, 8 threads, from the synthesis of run
R023 (the RTL is unchanged). The tap-stage hook now removes the row
segments inside each state-macro pin gap as well as the taps and end caps
there, so no row is left without a tap.

Result
======

Detailed placement legalized every cell, and the gaps hold no cell.

::

   check_floorplan: all targets met
   PASS  placement    2 of 2 items passed, 28 s
   PASS  constrained  19 of 19 items passed, 181 s
   PASS  sdc          23 of 23 items passed, 182 s

The early sign-off run (``signoff run --early`` on the placed database)
passed every item that it runs, tapped rows included (run R027 failed it at
2.17% against 2%). The scan shift simulation passes on this placement.

=====================================  ==========  ==========  ==========
Figure                                 R023        R027        R029
=====================================  ==========  ==========  ==========
standard cells, without taps           143,771     144,037     143,982
standard-cell area (um2)               21,309      21,351      21,339
setup at SS, ideal clocks (ps)         +6.6        -70.5       +5.4
TNS (ps)                               0           -330        0
worst hold, ideal clocks (ps)          -14.9       -16.2       -14.9
=====================================  ==========  ==========  ==========

The timing figures were read in a timing session of their own (placement
parasitics, the placement stage's constraints, both corners loaded). The
worst endpoints are lane 1's connection register; the scheduler's probe
round trip through lane 3, worst in run R027, now meets with 19.1 ps::

   g_lane[1].u_lane/cur_conn[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  940.72  935.30    5.42 (MET)
   u_sched/probe_clear$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  947.24  928.12   19.12 (MET)

The probe round trip crosses the bank row twice in one cycle, so its slack
moves with where placement puts lane 3's compare (R023 +6.6 ps on it, R027
-70.5, R029 +19.1). It stays listed as a weak path.
