=====================================================================
R035 Detailed route with the aprons' rail stacks removed
=====================================================================

.. sectnum::
   :suffix: .

Run
===

Run R033's global-route database with the M2 to M5 rail stack vias under
the pin gaps and aprons removed by ``runs/r035_apron_vias.tcl`` (the code
that the grid hook of commit a1fd4f0 runs at the grid stage; 1,674 vias),
then detailed routing at 12 threads alone on the machine.

Result
======

The first iteration stopped at the same place as in runs R032 and R033::

   [ERROR DRT-0255] Maze Route cannot find path of net a_rd_data\[107\] in worker of routeBox ( 243390 7980 ) ( 247380 11970 ).
   [ERROR DRT-0255] Maze Route cannot find path of net a_wr_data\[55\] in worker of routeBox ( 243390 15960 ) ( 247380 19950 ).
   [ERROR DRT-0255] Maze Route cannot find path of net macro_clock_leaf_7 in worker of routeBox ( 243390 31920 ) ( 247380 35910 ).

The run was stopped there, 14 minutes into the iteration.

Reading
=======

The supply shapes left in a failing route box in front of an inner macro's
pins are the rows' M1 and M2 rails with their M1 to M2 via arrays (15 of
each in a 4 um box); in the same box in front of an outer macro's pins
there are none. The register file's 212 pins are 24 nm squares on M4 at
the very edge, 0.144 um apart, and its M1 to M3 obstruction covers the whole
macro, so every pin must leave on its own M4 track. Nothing on M4 was found
in the boxes, so the cause is not proved; what differs from the outer
macros, which route in every run, is the rows (rails and their pins' need
for M2 and M3) within 12 um, against a 19.64 um gap with no rows.

Fix
===

The apron is now as wide as the outer gaps (19.64 um) and the rows that
reach into it are cut back to its edge, so the inner macros' pins face what
the outer ones face, except that cells begin beyond it. This needs a new
floorplan, so the flow was run again from the floorplan (run R036).
