=====================================================
R008 Placement with the die-crossing paths registered
=====================================================

.. sectnum::
   :suffix: .

Run
===

``make place`` ran from a clean build folder on commit 5c2bdec, with 8
threads, in a checkout of its own. Against run R006 the RTL registers the
paths that crossed the die there: the status read of the table, the table
write decode, the table read of the acknowledge pipeline, ``ack_ready``, the
lane's request to the arbiter, and a group stage E in front of P0. The run
took 69 minutes (synthesis 9, floorplan 5, global placement 29, resizing 11,
detailed placement 11) on a machine shared with other runs. Timing was read
from the placed database as for run R006.

Result
======

The run gives the figures in the following table, with run R006 beside it.

========================================  ==============  ==============
Figure                                    R006            R008
========================================  ==============  ==============
Cells at synthesis                        141,118         149,814
Setup WNS at floorplan repair             +26 ps          no violation
Setup WNS at global placement             -296 ps         -338 ps
Setup TNS at global placement             -692 ns         -190 ns
Setup WNS at detailed placement           -353 ps         -366 ps
Setup TNS at detailed placement           -1,536 ns       -620 ns
Failing endpoints                         9,979           8,188
Hold WNS, ideal clocks (FF)               -13.2 ps        -11.4 ps
Standard cells after resizing             160,140         162,413
SLVT share, placed                        16.7%           13.5%
========================================  ==============  ==============

The failing endpoints by unit are given in the following table.

=============  =========  ===========  ===================================================
Unit           Endpoints  Worst (ps)   Worst path
=============  =========  ===========  ===================================================
u_table        7,342      -366         status address register through the 256-way mux
g_lane         724        -281         lane 0 bank request into lane 2's sequence step
u_ack          8          -237         open connection into the open-wait clear
u_sched        30         -193         picked connection through the table read in P1
u_reclaim      81         -40          K4 open flag into the page counts
g_state        3          -15          group choice into the S read address
=============  =========  ===========  ===================================================

Of the table's endpoints, 6,846 start at the one ``k4_open`` register of the
acknowledge processor, which drives the write data of all 256 entries.

.. image:: r008_placed.png
   :width: 100%

The floorplan-target check met every target but one on the placed database:
25,598 supply pins of buffers added by resizing were open. They are
connected at the clock stage, and a hook after detailed placement now
connects them there too (not yet run).

Diagnosis
=========

Total negative slack fell by 60%, but the worst slack did not move. The
status read still selects among 256 entries spread over the south strip in
one cycle, the K4 write data leaves one register for 7,400 flops, and lanes
still read each other's bank requests across the north strip.

Fix
===

Not made yet. The next RTL change splits the status mux into registered
groups of 16 as the K-stage read already is, replicates the K4 write data by
group of 16 entries, and registers the lane's bank request before other
lanes read it.

Not run
=======

Clock tree, routing and sign-off timing were not run on this database.
