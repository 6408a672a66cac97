==================================================
R018 Placement of the third timing round, stopped
==================================================

.. sectnum::
   :suffix: .

Run
===

``make place SKIP_REPORT_METRICS=1`` on commit 62193b1 (the third timing
round of the RTL, with the floorplan of run R016: 64 um south strip, target
density 0.55), 8 threads. Synthesis, floorplan, global placement and
resizing completed; the run stopped in detailed placement after 36 minutes.

Result
======

The stage's own lines::

   Total cells:                  166051
   Diamond Move Success:         166035 ( 99.99%)
   Rip-up and replace Failure:       15
   Total Placement Failures:         49
   [ERROR DPL-0036] Detailed placement failed.

All 49 cells are ``BUFx6f`` repeaters that resizing put on long nets, at x
93.2 to 98.4 um and y 96.4 to 120.7 um, which is inside the 8 um channel
between banks 2 and 3. Their nets run from the south strip to connection
table flops north of the bank row, for example ``u_table/una_word[174][9]``,
``u_table/dropped[122]`` and ``u_table/wnd_words[168][1]``.

Diagnosis
=========

The same cause as in run R014: connection table entries placed north of
the bank row are reached from the south strip through the channels, and
the channels fill with repeaters. Run R019 measures the cause on the R016
placement, and run R020 moves the bank row north so that the whole table
fits in the south strip.
