=======================================
R028 Clock tree of the R027 placement
=======================================

.. sectnum::
   :suffix: .

Run
===

``make cts TNS_END_PERCENT=5 CTS_REPAIR_ARGS="-max_passes 5"`` on the
placed database of run R027, commit e74fbd5, 8 threads. The clock stage
completed in 16 minutes.

Clock stage lines
=================

::

   cts: branch with 1 delay buffers, slow  100.1 to  114.1 ps, fast   82.4 to   92.1 ps
   cts: 143 port register leaves, worst 74.9 ps from the mean
   cts: port balance pass 0, worst 52.4 ps from the mean
   cts: port balance pass 1, worst 63.7 ps from the mean
   cts: port balance pass 2, worst 71.4 ps from the mean
   cts: 134 port register leaves moved to earlier nets, 52 delay buffers, worst now 71.4 ps from the mean
   cts: 0 macro offsets outside 60.0 to 130.0 ps
   cts: clk    slow mean register latency  444.4 ps,   838 port registers within  69.5 ps (limit 30)
   cts: clk    fast mean register latency  276.8 ps,   838 port registers within  71.5 ps (limit 30)

The macro branch stands inside its window at both corners. After repair,
with the flow's constraints, setup is -26.0 ps (TNS -641 ps) and hold
+7.9 ps, with 12,462 hold buffers.

The port balance did not converge on this tree. Its first pass took the
worst port-register leaf from 74.9 to 52.4 ps, and the next two made it
worse again (63.7 and 71.4 ps), while moving 134 leaves against 38 in run
R025. A pass moves every leaf outside the limit at once and judges the
result only afterwards, so moves that load the same tree nets undo each
other. The balance needs to keep a move only where it brings that leaf
nearer the mean, and to stop at the best pass; this has not been done.

Twelve slew violations of R025 on the lanes' tail copies are down to three
(346 ps at SS against 320).

Not run
=======

The global route and later stages of this tree.
