==================================================
R012 Placement after the first timing round of RTL
==================================================

.. sectnum::
   :suffix: .

Run
===

``make place`` ran from a clean build folder on commit 76f23c9 in a checkout
of its own, with 8 threads, next to other runs. Against run R008 the RTL
splits the status read and the K2 read of the table into group stages,
registers the table's write data once for each group of 16 entries, has
each entry decide the acknowledge write from its own flags, registers a
one-hot bank mask in each lane, a one-hot P4 select for the table, a grouped
pick read, and a slot-load flop for each lane. The run took 78 minutes
(synthesis 11, floorplan 8, global placement 31, resizing 12, detailed
placement and the rest 16). Timing was read from the placed database with
``placed.sdc``, SS, ideal clocks, placement parasitics.

Result
======

========================================  ==============  ==============
Figure                                    R008            R012
========================================  ==============  ==============
Cells at synthesis                        149,814         159,283
Core                                      401.76 x 200.88 408.78 x 204.39
Start utilization                         52%             52.01%
Setup WNS at detailed placement           -366 ps         -186 ps
Setup TNS at detailed placement           -620 ns         -252 ns
Failing endpoints                         8,188           4,161
Hold WNS, ideal clocks (FF)               -11.4 ps        +14.1 ps
Design area, placed                       45,139 um2      47,787 um2
========================================  ==============  ==============

The outline is derived from the synthesized area at 52%, so it grew with
the added registers. The worst endpoint of each start group:

=================================  =========  ==========  =============================================
Start                              Endpoints  Worst (ps)  Path
=================================  =========  ==========  =============================================
``u_ack/count_dec_page``           1,170      -186        page index through the decrement decode into
                                                          the 128 page counts
``g_lane[*]/req_mask``             ~560       -181        one lane's bank mask through the grant into
                                                          another lane's next mask
``u_table/lap_left``               158        -153        the 256-bit borrow chain that clears the
                                                          lowest counted lap drop
``u_sched/p1_valid``               1          -147        P1 into the acknowledge processor's lane query
``u_ingress/wr_bank``              106        -129        the writer's bank into every lane's request
``u_ingress/head``                 49         -115        the head into the scheduler's room check
``u_reclaim/lap_page``             1,849      -106        the lap page into every entry's lap compare
                                                          and on into the pick-read columns
``u_sched/group_start``            203        -93         the group decode into the pick mask and the
                                                          send state address
``u_ack/k4_advance``               52         -78         K4 into the group una copies
``u_table/status_low``             23         -53         the status group stage
``u_core_reset/release_final``     73         -26         the synchronous reset of the table entries
=================================  =========  ==========  =============================================

Every path that run R008 named is gone from the list. At global placement
only 45 functional endpoints failed (worst -19.7 ps, from ``rst_n``).

.. image:: r012_placed.png
   :width: 100%

The placed database still has ``scan_en`` unbuffered: every placement stage
reads the floorplan's constraints, which hold it at 0, so the hook that
freed it after global placement (commit a9445c4) changed nothing that a
later stage read. The max-slew report shows the scan enable pins at 418 ns.

Diagnosis
=========

The first round removed the die-crossing muxes and fan-outs; what remains
is a second set of single-register fan-outs (page index, lap page, writer
bank, head) and two same-cycle loops between units (lane grants, the lane
query of an open).

Fix
===

A second RTL round on those paths, and the scan enable buffered in the
global-placement hook with the scan controls free (commit b1ed62a).

Not run
=======

The clock stage and global route on this placement are run R015.
