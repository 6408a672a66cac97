=================================================
R021 Placement with 10 um bank channels
=================================================

.. sectnum::
   :suffix: .

Run
===

``make place SKIP_REPORT_METRICS=1`` on commit 05cd316 with the bank
channels widened from 8 to 10 um in the working tree (the change landed in
the next commit), 8 threads: the third timing round of the RTL, the bank
row north of an 88 um south strip, target density 0.50. Synthesis to
detailed placement took 52 minutes, and every stage completed.

Result
======

Floorplan lines::

   floorplan: core 409.32 x 204.66 um
   floorplan: row 357.52 um, south strip 88.00 um, north strip 32.66 um

Detailed placement legalized every cell (design area 45,859 um2 with the
macros). Setup at SS on the placed database, read in a timing session of
its own with ideal clocks, placement parasitics and the placement stage's
constraints::

   wns max -67.52
   tns max -6899.77
   failing endpoints: 255
   worst slack min 7.69

The worst endpoints::

   u_table/column_open[3]$_DFF_P_/D            946.5 1014.0  -67.5 (VIOLATED)
   u_table/column_dropped[3]$_DFF_P_/D         928.8  988.5  -59.7 (VIOLATED)
   g_lane[0].u_lane/cur_conn[7]$_DFFE_PP_/D    941.0 1000.1  -59.2 (VIOLATED)
   g_lane[0].u_lane/cur_word[2]$_DFFE_PP_/D    941.5  999.3  -57.8 (VIOLATED)

Against run R016 (second round, 64 um strip, 8 um channels: -127 ps,
-31.6 ns, 939 endpoints), the third RTL round and the floorplan take the
worst slack to -67.5 ps and the failing endpoints to 255. The target of
-50 ps is not yet met; what remains is the table's column status and the
lanes' connection and word registers.

.. image:: r021_placed.png
   :alt: Placement of run R021: the bank row near the north edge, the
         connection table and control units filling the south strip

Not run
=======

The clock stage and the global route of this placement had started when
this record was written and are not part of it.
