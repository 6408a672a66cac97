=================================
R002 First floorplan at 16 banks
=================================

.. sectnum::
   :suffix: .

Run
===

``make floorplan`` ran on the netlist of run R001 with the project's outline,
pin, macro, reserved-track, tap, power-grid and scan-swap scripts. The
floorplan-target check and ``signoff run --early`` on the synthesized
netlist followed. Placement was started after it and had not finished when
this record was written.

Result
======

The floorplan gives the figures in the following table.

=======================================  ==========================
Figure                                   Value
=======================================  ==========================
Core                                     396.900 x 198.450 um (2:1)
Bank row                                 16 banks, R180 and MX pairs
North strip height                       74.45 um
Reserved M7 tracks obstructed            2,068 of 6,202
M6 to M8 via stacks                      803
Flops swapped to SDFH                    21,351
Setup WNS at floorplan repair (SS)       -1,168 ps
Setup TNS at floorplan repair (SS)       -200,735 ps
Failing endpoints                        3,509
SLVT share at synthesis                  29.3% of cells
=======================================  ==========================

The worst endpoint is ``u_sched/s_wr_data[27]``, in the scheduler's S write.
``make check-floorplan`` met 15 of 16 targets and missed utilization at the
start, which it reads as 51.36% against 52%. ``signoff run --early`` on the
synthesized netlist ended PARTIAL with lock, sdc, constrained and exceptions
passing over 49,380 timed endpoints.

Diagnosis
=========

The utilization miss comes from two definitions of cell area. The outline
script sizes the core from the cells' LEF footprints (17,340 um2 and 51.97%),
while the check reads the Liberty area of the synthesis report (16,860 um2).
One definition must serve both.

The setup miss of 1.17 ns lies in the pick pipeline. The scheduler's P2 stage
and the acknowledge processor's K2 stage each hold more logic than one cycle
at 1 GHz, so both must be split in the RTL before placement timing means
anything. The SLVT share of 29.3% is over the specification's 28% and follows
from the same paths.
