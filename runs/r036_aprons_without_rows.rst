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
