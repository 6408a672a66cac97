=====================================
R004 Pick and acknowledge pipelines
=====================================

.. sectnum::
   :suffix: .

Run
===

``make synth NUM_CORES=2`` was run at 16 banks on commit a6860fb and again
on the commit that splits the pick and acknowledge pipelines. OpenSTA then
timed each netlist with the SS Liberty of the LVT, RVT and SLVT cells, the
macro views and ``constraints/func.sdc`` (30 ps uncertainty, 5% derate), and
reported the worst setup path into the flops of each unit. The netlist has
no buffering yet, so its high-fanout nets are slow and the figures are
pessimistic for the logic and optimistic for the wires.

Diagnosis
=========

Before the split the scheduler's P2 held the window, head and tail checks,
segment sizing, lane binding and the S write data in one cycle, with two
32-bit adders and five 13-bit ring subtractions in series. The worst path
ran from the head register to ``u_sched/s_wr_data[27]``. The acknowledge
processor's K2 result was bypassed into the next event's K2 register through
a 32-bit subtraction, the window and head compare and the una adders, so the
loop from one acknowledgment to the next held all of them.

The scheduler now spreads that work over P2 to P4 and writes S in P5. The
acknowledge processor compares each event in K2 with both states that the
event ahead can leave, which is possible because una_seq and una_word move
together, and K3 only selects. The depth from acknowledgment to issue grows
from 11 to 14 cycles.

Result
======

The worst path into each unit is given in the following table, in ps of
arrival at SS with the 5% derate.

====================  =====================================  ======  ======
Unit                  Worst endpoint after the split         Before  After
====================  =====================================  ======  ======
``u_sched``           ``member_start`` (P0 round robin)      2,895   1,092
``u_ack``             ``k3_duplicate_ahead`` (K2)            1,512   1,119
``u_table``           ``dropped`` (lap drop)                 1,028     960
``u_reclaim``         ``count`` (lap drop and K4 update)     1,312   1,244
State macro inputs    S read address (P0)                    1,022     886
Block WNS                                                    -1,933    -290
Block TNS                                                  -508,575 -113,432
Cells                                                      141,107 138,558
====================  =====================================  ======  ======

The testbench runs workload (4.0 egress beats per cycle, 1.0 acknowledgment
per cycle) and bank_latency (6 cycles) pass after the split. No unit meets
the aim of 750 ps yet. The remaining paths are the P0 round robin from the
table's eligible flags, the K2 compare from its base select, and the lap
drop fanning out to every page count and table entry. Placement timing was
not run.
