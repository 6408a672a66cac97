================================
R003 First placement at 16 banks
================================

.. sectnum::
   :suffix: .

Run
===

``make place`` ran from a clean build folder on commit a6860fb, with 8
threads: synthesis, the floorplan of run R002, the scan swap, global
placement with the scan stitch, timing-driven resizing and detailed
placement. The whole run took 61 minutes (synthesis 9, floorplan 8, global
placement 22, resizing 10, detailed placement 9). Timing was read afterwards
from the placed database in OpenROAD at the slow corner with the placed SDC
and parasitics estimated from placement.

Result
======

The run gives the figures in the following table.

========================================  =========================
Figure                                    Value
========================================  =========================
Cells after resizing                      162,600 (and 20 macros)
Standard-cell area                        21,187 um2
Utilization after resizing                56.9%
Scan chains                               16 of 1,311 to 1,325 flops (clk), 1 of 165 (rr_clk)
Setup WNS at detailed placement (SS)      -1,455 ps
Setup TNS at detailed placement (SS)      -7,171,668 ps
Failing endpoints                         10,984
Hold WNS, ideal clocks (FF)               -14.7 ps (bank address to SRAM)
========================================  =========================

The failing endpoints by unit are given in the following table, with the
worst slack of each.

=============  =========  ===========  ==========================================
Unit           Endpoints  Worst (ps)   Worst path
=============  =========  ===========  ==========================================
u_sched        221        -1,455       S write data through 13 full and half adders
u_table        8,192      -852         K2 table write, decode from u_ack
u_reclaim      1,170      -811         page count update from u_ack
g_state        18         -742         state macro read address from the pick
u_ack          119        -628         K2 A write data
u_regs         163        -622         event counter increment
g_lane         1,045      -524         lane slot load from the scheduler
ack_ready      1          -173         register-ring command into ack_ready
g_bank         51         -131         bank row address from the lane
=============  =========  ===========  ==========================================

The layout picture shows the cell outlines (brown) and the macros (grey).

.. image:: r003_placed.png
   :width: 100%

Diagnosis
=========

The worst path is the scheduler's S write data, which runs through a ripple
chain of thirteen FAx1 and HAxp5 cells. The platform's adder map turns every
adder into such a chain, so the same structure appears in the acknowledge
processor, the event counters and the reclamation counts. The K2 stage of
the acknowledge processor then drives the write decode of all 256 table
entries and the reclamation counts in the same cycle, which gives the 8,192
failing table endpoints.

Fix
===

The adder map is left empty (``ADDER_MAP_FILE``), so that ABC builds the
adders for speed. The scheduler's P2 and the acknowledge processor's K2 are
split in the RTL, with the table write and the reclamation count update in a
stage of their own. Both changes are judged at placement in the next run.

Not run
=======

Clock tree synthesis, routing, and sign-off timing were not run on this
database. The hold figure is with ideal clocks.
