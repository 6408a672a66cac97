===========================================================
R032 Detailed route of R031: the inner state macros' pins
===========================================================

.. sectnum::
   :suffix: .

Run
===

Detailed routing of run R031's global route (commit 6d55579), 12 threads,
by the flow's ``do-5_2_route`` step. Pin access completed in 4.6 minutes;
the first iteration stopped at 60% after 17 minutes::

   [ERROR DRT-0255] Maze Route cannot find path of net a_rd_data\[3\] in worker of routeBox ( 163590 0 ) ( 167580 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net macro_clock_leaf_4 in worker of routeBox ( 163590 31920 ) ( 167580 35910 ).
   [ERROR DRT-0255] Maze Route cannot find path of net a_rd_data\[73\] in worker of routeBox ( 243390 0 ) ( 247380 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net macro_clock_leaf_7 in worker of routeBox ( 243390 31920 ) ( 247380 35910 ).
   Error: detail_route.tcl, 54 DRT-0255
   Elapsed time: 27:38.05[h:]min:sec. CPU time: user 17344.51 sys 589.56 (1081%). Peak memory: 47954804KB.

Diagnosis
=========

All eleven failing route boxes lie on the pin edges of the two inner state
macros: ``g_state[0].u_ack`` (MY, pins at x = 164.65 um facing east) and
``g_state[1].u_ack`` (R0, pins at x = 244.67 um facing west), from y = 0 to
36 um, the macros' height. Their M4 pins face the south strip's logic, which
placement packs up to the 1 um halo. The outer macros, whose pin gaps are
now blocked and empty (runs R027 and R029), routed. Run R026 failed the same
way on the outer macros when their 11.6 um gap was full of cells. The
register file has about 150 signal pins on a 33.6 um edge, and they need
free tracks in front of the edge to leave it.

Fix
===

The tap-stage hook gives each state macro whose pins face the logic an
apron: a hard placement blockage 12 um wide in front of its pin edge over
its height, with the taps and end caps under it removed (the placement
check fails on a cell under a hard blockage) and its rows kept.

For a route in this session, the aprons were added to R031's clock-stage
database by a side script (the hook's code, then ``detailed_placement``,
which moved the 2,337 cells under the aprons out of them) and global and
detailed routing were run again (run R033). A placement from scratch with
the new hook was started beside it to check the committed flow.

The peak memory of 45.7 GiB came with other sessions running beside the
router on the 47 GB machine; detailed routing at 12 threads has the machine
to itself from now on.
