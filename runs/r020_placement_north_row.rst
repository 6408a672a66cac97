=================================================
R020 Placement with the bank row moved north
=================================================

.. sectnum::
   :suffix: .

Run
===

``make place SKIP_REPORT_METRICS=1`` on commit 3cfc6f6 (the third timing
round of the RTL, an 88 um south strip, the bank row at 88 to 172 um, a
32.66 um north strip, target density 0.50), 8 threads. Synthesis,
floorplan, global placement and resizing completed in 51 minutes; detailed
placement stopped.

Result
======

Cell area by band on the global placement (south strip below 88 um, bank
row 88 to 172 um, north strip above), in um2:

=====================  ========  ========  ========
Unit                   South     Bank row  North
=====================  ========  ========  ========
Connection table       9,907     231       0
Reclamation            1,251     244       0
Acknowledge processor  1,165     23        0
Scheduler              1,025     9         5
Lanes                  62        139       4,066
All cells              15,198    3,787     5,281
=====================  ========  ========  ========

The table now stands in one piece south of the row (R016: 65% south, 11% in
the row, 24% north). Counted on the same database, 11,635 signal nets still
have pins both north and south of the row's middle (y = 130 um), against
12,711 on R016. Traced back through buffers to their first driver, about
4,000 start in the lanes and 3,400 in the table: the lanes' connection
numbers that address the table's drop-flag selects, and the table's answers
and write data toward the lanes, are buffered as trees whose branches cross
the row one by one, since placement's buffering clusters the loads before it
reaches them.

Detailed placement, the stage's own lines::

   [INFO DPL-0034] Detailed placement failed on the following 12 instances:
   [ERROR DPL-0036] Detailed placement failed.

All 12 are ``BUFx6f`` repeaters at x 93.7 to 97.8 um and y 130.9 to 138.2
um, in the channel between banks 2 and 3, the same channel as in run R018.
Their nets run to lane registers (``g_lane[1].u_lane/slot_seq_q[2]``,
``g_lane[0].u_lane/g_entry[4].entry_data[108]``) and to table flops
(``u_table/una_word[169][4]``).

Diagnosis
=========

Moving the row north kept the table together, but the nets between the
lanes and the south strip still cross the row as many buffered branches,
and the repeaters of the long ones gather in the channel nearest the
west lanes. Not yet tried: a placement blockage over the channels outside
the banks' pin band, so that repeaters stand over the strips only, and
buffering the lanes' table addresses once at the south edge of the row.
The global route of this placement was not reached.
