=========================================================
R016 Placement after the second timing round, 64 um strip
=========================================================

.. sectnum::
   :suffix: .

Run
===

``make place`` ran from a clean build folder on commit 307e34d, with 8
threads, next to other runs. Against run R012 it has the second round of
RTL timing changes (one-hot page-count selects, K4 advance per group, a
registered open-wait probe, lap drop and page copied per group of table
entries, a two-level lap count, a one-hot status select, the table reset
per group, lane next states chosen by the grant, a one-hot writer bank
mask, the scheduler's own head copy, a one-hot group pick), the floorplan
with a 64 um south strip and a target density of 0.55, and the scan enable
buffered in the global-placement hook. The run took 77 minutes (synthesis
12, floorplan 8, global placement 34 with the hook's repair of 5.5,
resizing 11, detailed placement 12). Timing was read from the placed
database with ``placed.sdc``, SS, ideal clocks, placement parasitics.

Result
======

========================================  ==============  ==============
Figure                                    R012            R016
========================================  ==============  ==============
Core                                      408.78 x 204.39 408.78 x 204.39
Start utilization                         52.01%          51.95%
Setup WNS at detailed placement           -186 ps         -127 ps
Setup TNS at detailed placement           -252 ns         -31.6 ns
Failing endpoints                         4,161           939
Hold WNS, ideal clocks (FF)               +14.1 ps        +10.9 ps
Design area, placed                       47,787 um2      48,076 um2
Scan enable                               unbuffered      buffered
========================================  ==============  ==============

``make check-floorplan`` on the placed database: ``check_floorplan: all
targets met`` (outline, macros, legality, keep-outs, pin sides, routing
layers, supply connections, reserved M7 tracks).

Cell area by region (south strip below 60 um, bank row 60 to 146 um, north
strip above): south 10,494 um2, bank row 5,392 um2, north 8,213 um2. The
connection table stands 65% south (6,285 of 9,681 um2; R012's floorplan had
it 8% south), with 1,322 um2 in the bank row and 2,075 um2 north.

The worst endpoint of each start group:

===================================  =========  ==========  ==========================================
Start                                Endpoints  Worst (ps)  Path
===================================  =========  ==========  ==========================================
``u_ack/k4_same_ahead``              60         -127        K4 into the tail page count
``u_ack/slot_kind``                  34         -100        into the count of the page after the tail
``u_reclaim/lap_page``               702        -96         the lap page into the tail counts
``u_table/lap_left``                 12         -67         the two-level lap count
``u_table/dropped``                  68         -61         a lane's slot connection's drop flag into
                                                            its request step
``u_ingress/msg_start_word``         7          -54         the guard page into the lap drop copies
``u_ingress/wr_bank_mask``           21         -41         the writer's bank into a lane's step
``g_lane[*]/req_mask``               28         -20         another lane's mask into a lane's step
``u_sched/group_above``              1          -20         the group pick into the send state read
===================================  =========  ==========  ==========================================

.. image:: r016_placed.png
   :width: 100%

Diagnosis
=========

The paths that R012 named are gone but for the lap count, which is shorter.
What remains is the tail-count update of reclamation (796 endpoints), which
takes the K4 events and the lap drop with their page compares in one cycle,
and the table's drop flag read by the lanes.

Fix
===

A third RTL round on reclamation's tail counts and the lanes' drop read.

Not run
=======

The clock stage and global route on this placement are run R017.
