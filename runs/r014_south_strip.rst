=====================================================
R014 Placement with a 64 um south strip, density 0.70
=====================================================

.. sectnum::
   :suffix: .

Run
===

``make place NUM_CORES=4 NETLIST=...`` ran on commit 6516ceb (the RTL of
commit 76f23c9, from the netlist that run R012 synthesized), with 4 threads.
Against run R012 it changes two settings, both from the census of the R008
placement in run R010: the south strip is 64 um high instead of 40, and the
placement target density is 0.70 instead of 0.50. Run R013 (density alone)
was stopped in synthesis when the census showed that a 40 um strip could not
hold the control units at any density. The run took 63 minutes and stopped
in detailed placement.

Result
======

Global placement and resizing completed. Cell area by region on the resized
database (south strip below 60 um, bank row 60 to 146 um, north strip
above):

=====================  ========  ========  ========
Unit (um2)             South     Bank row  North
=====================  ========  ========  ========
Connection table       7,664     650       1,847
Scheduler              693       288       28
Acknowledge processor  846       33        49
Reclamation            1,348     68        0
Lanes                  1         64        4,184
Top-level repeaters    821       2,118     646
=====================  ========  ========  ========

In run R008 (40 um strip, density 0.50) the table stood 8% south, 8% in the
bank row and 84% north; here 75% of it is south, beside the acknowledge
processor and reclamation.

Detailed placement then failed::

   [INFO DPL-0034] Detailed placement failed on the following 18 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 18 instances (17 long-wire buffers ``wire*`` and one table register)
stand at x 125 to 136 um, y 90 to 97 um, in one bank channel, where resizing
had put the repeaters of nets that cross the channel, and no legal site was
left within the displacement limit.

Diagnosis
=========

The taller strip keeps the table with its neighbours, as intended. The
density of 0.70 also let the placer fill a 6 um channel beyond what
legalization can seat once repeaters are added.

Fix
===

The south strip of 64 um is kept (commit 327159d), with a target density of
0.55, the strip's own fill (commit fd92575), for the next placement.

Not run
=======

Detailed placement, the clock stage and global route on this floorplan; no
placed database was written.
