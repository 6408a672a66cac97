===============================================
R027 Placement with free state-macro pin gaps
===============================================

.. sectnum::
   :suffix: .

Run
===

``make place`` on commit ea4ac99, 8 threads, from the synthesis of run
R023 (the RTL is unchanged). The state macros stand 28 um apart, and a
tap-stage hook puts a hard placement blockage over the gap in front of each
outer macro's pins and removes the taps and end caps inside it. A first
attempt on commit a355457, with the blockage made in the floorplan script
before the tap stage, stopped in detailed placement::

   [WARNING DPL-0004] Placed in rows check failed (538).
   [ERROR DPL-0033] detailed placement checks failed.

The 538 cells were the taps and end caps that the tap stage had put into
the blocked gaps.

Result
======

::

   pin gaps: 136.66 to 156.30 um, up to 37.60 um
   pin gaps: 253.02 to 272.66 um, up to 37.60 um
   pin gaps: 2 gaps, 519 taps and end caps removed from them
   check_floorplan: all targets met

Detailed placement legalized every cell. The gaps hold no cell.

The following table compares the placement with run R023.

=====================================  ==========  ==========
Figure                                 R023        R027
=====================================  ==========  ==========
standard cells, without taps           143,771     144,037
standard-cell area (um2)               21,309      21,351
setup at SS, ideal clocks (ps)         +6.6        -70.5
TNS (ps)                               0           -330
failing setup endpoints                0           18
worst hold, ideal clocks (ps)          -14.9       -16.2
=====================================  ==========  ==========

The timing figures were read in a timing session of their own (placement
parasitics, the placement stage's constraints). The worst path is the one
that was worst in run R023 at +6.6 ps, the scheduler's probe of the lanes:
``u_sched/p1_valid`` through the query compare of lane 3, in the north
strip, back to ``u_sched/probe_clear``::

   u_sched/probe_clear$_SDFF_PP0_/D            940.90 1011.41  -70.51 (VIOLATED)
   g_lane[3].u_lane/req_mask[4]$_SDFF_PP0_/D   940.77  957.60  -16.83 (VIOLATED)

The path crosses the bank row twice in one cycle, so it depends on where
placement puts lane 3's compare. In run R023 the clock stage's repair met
it; a register on the lanes' query answer would remove the crossing from
the cycle but moves the open by one cycle, which the interface's order of
open and pick has to allow first.

.. image:: r027_placed.png
   :alt: Placement of run R027: as R023, with the gaps between the two
         state macros of each pair empty

Checks
======

The scan shift simulation passes on this placement (17 chains whole,
25,747 flops). The early sign-off run fails one item::

   FAIL  placement    1 of 2 items passed, 22 s
           fail tapped_rows: 2.1743 % (at most 2), of the rows lie over 30 um from a tap, as a row at (137.7, 1.89)

The hook removed the taps in the gaps but left their row segments. It now
removes the segments too (commit after this record); on the floorplan with
taps, that version passed the early run's placement check (2 of 2 items),
but no placement has been made with it.

Not run
=======

The clock stage follows in run R028. The global route of this placement
was not run.
