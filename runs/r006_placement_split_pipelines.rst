=====================================================
R006 Placement with split pipelines and adder mapping
=====================================================

.. sectnum::
   :suffix: .

Run
===

``make place`` ran from a clean build folder on commit ea9f97a, with 8
threads. Against run R003 it has the six-stage pick and acknowledge pipelines
of run R004, the lane, reset and register-ring fixes, the empty adder map,
the project's pins kept through placement, and the scan swap of every flop
flavour. It took 59 minutes (synthesis 9, floorplan 5, global placement 25,
resizing 8, detailed placement 9). Run R005, the same flow on the RTL of
run R003, was stopped in global placement once this RTL had passed the bench;
its floorplan repair had reached -153 ps against -1,168 ps in run R002.

Timing was read from the placed database at the slow corner with the placed
SDC and parasitics estimated from placement, with ideal clocks.

Result
======

The run gives the figures in the following table, with run R003 beside it.

========================================  ==============  ==============
Figure                                    R003            R006
========================================  ==============  ==============
Cells at synthesis                        141,107         141,118
Setup WNS at floorplan repair             -1,168 ps       +26 ps
Setup WNS at global placement             -1,537 ps       -296 ps
Setup WNS at detailed placement           -1,455 ps       -353 ps
Setup TNS at detailed placement           -7,171,668 ps   -1,536,000 ps
Failing endpoints                         10,984          9,979
Hold WNS, ideal clocks (FF)               -14.7 ps        -13.2 ps
Standard cells after resizing             162,600         160,140
Floorplan-target check                    14 of 16        16 of 16
========================================  ==============  ==============

The failing endpoints by unit are given in the following table.

=============  =========  ===========  ==================================================
Unit           Endpoints  Worst (ps)   Worst path
=============  =========  ===========  ==================================================
u_sched        357        -353         P0 eligibility from the table's open flags
g_state        16         -340         S read enable from the same P0 tree
u_regs         30         -331         status read, ring address through a 256-way mux
g_lane         632        -295         credit state of lane 2 into lane 3's segment load
u_table        8,160      -281         table write decode from the acknowledge processor
u_ack          7          -204         lap page into the K4 drop test
u_reclaim      769        -116         page counts from the table write connection
ack_ready      1          -48          register-ring command to the port
g_bank         7          -44          lane credit state to the far bank's row address
=============  =========  ===========  ==================================================

The layout picture shows the cell outlines (brown) and the macros (grey).

.. image:: r006_placed.png
   :width: 100%

Diagnosis
=========

The adder map and the pipeline split removed the deep logic. What remains is
distance and fan-out: the 256-way trees of the table (eligibility, write
decode, status read) span the south strip, the lanes lie about 300 um apart
in the north strip and share credit and binding state, and the register ring
reaches the table from the west end.

Fix
===

The next RTL change registers each of these paths near its source or its
load: a registered two-level eligibility tree, write enables decoded a cycle
ahead, a registered status read, lane state registered at the lane that owns
it, and ``ack_ready`` from a register. It is judged at placement.

Not run
=======

Clock tree synthesis and routing were not run on this database. Hold is with
ideal clocks.
