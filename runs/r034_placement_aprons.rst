==============================================
R034 Placement with the state macros' aprons
==============================================

.. sectnum::
   :suffix: .

Run
===

``make place`` on commit 8444356, 8 threads, from the synthesis of run
R023 (the RTL is unchanged): the committed flow with the pin aprons made
at the tap stage, to check it from scratch beside the side path of run
R033.

Result
======

::

   pin gaps: 2 gaps, 250 row segments and 500 taps and end caps removed from them
   pin gaps: apron 164.66 to 176.66 um, up to 35.60 um
   pin gaps: apron 232.66 to 244.66 um, up to 35.60 um
   pin gaps: 2 aprons, 812 taps and end caps removed from gaps and aprons
   check_floorplan: all targets met

``signoff run --early`` on its floorplan database (taps and aprons in
place) passed every item it runs, tapped rows included::

   PASS  placement    2 of 2 items passed, 17 s
   PASS  sdc          23 of 23 items passed, 126 s

=====================================  ==========  ==========
Figure                                 R029        R034
=====================================  ==========  ==========
standard cells, without taps           143,982     144,138
standard-cell area (um2)               21,339      21,349
setup at SS, ideal clocks (ps)         +5.4        -33.7
TNS (ps)                               0           -33.7
worst hold, ideal clocks (ps)          -14.9       -15.5
=====================================  ==========  ==========

One endpoint misses, the scheduler's probe round trip through the lanes'
query compare, again::

   u_sched/probe_clear$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  947.25  980.91  -33.66 (VIOLATED)
   u_sched/p2_hit[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  923.89  917.61    6.27 (MET)

This path has now been worst or near it in every placement since R023
(+6.6, -70.5, +19.1, -33.7 ps) and in R031's global route (-102.3 ps). It
is a round trip in one cycle: the scheduler's P1 connection register, the
query multiplexer, about 480 comparator inputs in four lanes spread along
the north strip, and each lane's answer back to the scheduler. The RTL
change it calls for is to register the query connection in each lane, so
that one cycle carries the connection out and the next brings the one-bit
answers back; the connection for the next cycle is known at the end of P0
(the pick or the open) and of the probe's own register. That change has
not been made, and the RTL is not frozen until it is.

Not run
=======

The clock stage and later stages of this placement.
