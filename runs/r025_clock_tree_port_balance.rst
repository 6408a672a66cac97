===============================================
R025 Clock tree with port-register balance
===============================================

.. sectnum::
   :suffix: .

Run
===

``make cts TNS_END_PERCENT=5 CTS_REPAIR_ARGS="-max_passes 5"`` on the
placed database of run R023 in a build folder of its own, commit 4fec429,
8 threads. The clock stage completed in 16 minutes.

Changes against run R024
========================

The following table lists the two faults of run R024 and their fixes.

=============================================  ==========================================================
Fault in run R024                              Fix
=============================================  ==========================================================
egress registers 35 to 97 ps behind the mean   each late port-register leaf is fed from the nearest tree
                                               net that arrives early enough, each early one is delayed
macro leaves at 334.6 ps of slew at SS         macro leaves are BUFx12 instead of BUFx4
=============================================  ==========================================================

Clock stage lines
=================

::

   cts: branch without delay, slow  125.0 to  140.7 ps, fast   94.4 to  107.0 ps
   cts: one delay buffer takes 18.4 ps at slow and 10.6 ps at fast
   cts: branch with 2 delay buffers, slow   89.1 to  104.9 ps, fast   74.0 to   86.6 ps
   cts: 135 port register leaves, worst 96.6 ps from the mean
   cts: port balance pass 0, worst 79.4 ps from the mean
   cts: port balance pass 1, worst 46.7 ps from the mean
   cts: port balance pass 2, worst 22.2 ps from the mean
   cts: 38 port register leaves moved to earlier nets, 27 delay buffers, worst now 22.2 ps from the mean
   cts: 0 macro offsets outside 60.0 to 130.0 ps
   cts: clk    slow mean register latency  447.2 ps,   838 port registers within  19.7 ps (limit 30)
   cts: clk    fast mean register latency  279.8 ps,   838 port registers within  22.2 ps (limit 30)
   cts: rr_clk slow mean register latency   94.5 ps,    65 port registers within   1.2 ps (limit 30)

With the stronger leaves the branch came early enough that its root took
two delay buffers instead of the register tree taking one. Repair inserted
13,044 hold buffers (8,394 and 4,650) and left setup met and hold at
+8.5 ps with the flow's constraints.

The following table compares the clock stages.

=====================================  ===================  ===================
Figure                                 R024                 R025
=====================================  ===================  ===================
macro branch ahead at SS (ps)          102.5 to 117.9       89.1 to 104.9
macro branch ahead at FF (ps)          85.5 to 97.9         74.0 to 86.6
port registers from the mean, SS (ps)  96.6                 19.7
port registers from the mean, FF (ps)  87.3                 22.2
macro leaf slew at SS (ps)             334.6                under 320
setup, flow constraints (ps)           met                  met
hold, flow constraints (ps)            +7.0                 +8.5
hold buffers                           10,264               13,044
=====================================  ===================  ===================

Remaining
=========

Twelve data pins of the lanes' tail copies (``tail_q``) still exceed the
slew limit (425 ps at SS against 320), left to the repair at global route.
No flop changed its clock gate in the port balance: a script that walks
every flop's clock up to its gate or the port found the same gate for all
25,751 flops in runs R024 and R025.

A global route of this tree with the stock repair after it was started and
stopped unfinished. A second one, which balanced every leaf again with
global-route parasitics, stopped in the balance on a name clash of its
delay buffers. On the R024 tree with global-route parasitics, that balance
took the worst leaf from 198.9 to 145.7 ps off the mean and the port leaves
from 154.3 to 95.2 ps, which showed that no tree net near the late leaves
is early enough at those parasitics. It was therefore left out, and run
R026 routes this tree as the clock stage left it.
