===================================================
R009 Clock tree on the R006 placement, repair cut
===================================================

.. sectnum::
   :suffix: .

Run
===

``make cts TNS_END_PERCENT=0`` ran on the placed database of run R006 with
the clock scripts of commit 3e69d7e and the supply connection of commit
4074cab, with 8 threads. The command-line setting limits setup repair to the
worst path, since a run with the full repair (and one with 5% of the
endpoints) repaired about ten endpoints a minute against 10,928 failing
ones. Repair was stopped after 230 passes, so the stage wrote no database.

Result
======

The stock builder made the register tree of 14,917 sinks through the RTL's
clock gates and the ``rr_clk`` tree. The project's branch took the 24 macro
clock pins (two on each state macro) with 10 leaf buffers and 30 balance
buffers::

   cts: 24 macro clock pins taken off the register tree
   cts: macro branch with 10 leaf buffers for 24 pins
   cts: 30 balance buffers bring the leaves within 9.0 ps of 318.2 ps at slow
   cts: branch with 0 delay buffers, slow   85.7 to  108.6 ps, fast   68.0 to   87.3 ps

Every macro is clocked 85.7 to 108.6 ps ahead of the mean register at SS and
68.0 to 87.3 ps at FF, inside the window of 60 to 130 ps. The offsets are
from placement estimates and against the mean register, not each macro's
own read register.

============================  =========  ==========
Figure                        Start      After 230
============================  =========  ==========
Setup WNS (SS), propagated    -473 ps    -293 ps
Setup TNS (SS)                -1,844 ns  -1,563 ns
Failing endpoints             10,928     10,928
============================  =========  ==========

Diagnosis
=========

The design that this tree was built on misses by too much for repair at the
clock stage, which touches one path at a time on 160,000 cells. The port
register skew and clock-pin slew reports at the end of the stage were not
reached.

Not run
=======

The skew at the port registers, the clock-pin slew, hold repair, global
routing and everything after it. The stage is to be run again on a
placement that is within about 50 ps.
