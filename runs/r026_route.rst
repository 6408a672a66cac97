================================================
R026 Global and detailed route of the R025 tree
================================================

.. sectnum::
   :suffix: .

Run
===

The ORFS targets ``do-5_1_grt`` and then ``do-5_2_route do-5_3_fillcell
do-5_route`` on the clock-stage database of run R025, commit b7c69df, in
the build folder of run R025. The global route ran at 8 threads and the
detailed route at 12. The global-route stage repairs only slew, load and
fan-out after routing (``flow/grt_post.tcl``), and then repairs antennas.
A first attempt of the stage stopped after 20 minutes on a slack report
that this OpenROAD refuses (``report_worst_slack -corner``, STA-0562); the
report was changed and the stage run again.

Global route
============

::

   M2             1504899        661068           43.93%             0 /  0 /  0
   M3             2078425        833690           40.11%             0 /  0 /  0
   M5             1785538        254126           14.23%             0 /  0 /  0
   Total          9361584       2826764           30.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1976236 um
   [INFO RSZ-0038] Inserted 209 buffers in 140 nets.
   [INFO ANT-0002] Found 0 net violations.

The route has no overflow. Repair fixed 140 slew violations with 209
buffers, and no antenna violation was found.

Read in a timing session of its own with the functional constraints and
global-route parasitics, setup stood at -186.5 ps (TNS -24.8 ns, 438
endpoints) and hold at -101.0 ps (1,974 endpoints). The worst setup
endpoints are the lanes' connection and word registers::

   g_lane[0].u_lane/cur_conn[7]$_DFFE_PP_/D    1401.91 1588.42 -186.51 (VIOLATED)
   g_lane[0].u_lane/cur_word[4]$_DFFE_PP_/D    1414.74 1579.99 -165.25 (VIOLATED)

As in run R024, these figures rest on global-route estimates of the clock
nets, which put some leaves far later than the clock stage's placement
estimates did. No timing repair was made at this stage.

Detailed route
==============

Detailed routing stopped in its first iteration, nine minutes in, with no
path from the pins of two state macros::

   Failed to find a path between pin g_state\[0\].u_send/u_array/wclk and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net s_rd_data\[48\] in worker of routeBox ( 143640 7980 ) ( 147630 11970 ).
   [ERROR DRT-0255] Maze Route cannot find path of net macro_clock_leaf_3 in worker of routeBox ( 143640 31920 ) ( 147630 35910 ).
   Error: detail_route.tcl, 54 DRT-0255

Every failing pin belongs to the outer macro of a pair, ``g_state[0].u_send``
(MY, pins on its east edge at x = 144.66 um) or ``g_state[1].u_send`` (R0,
pins on its west edge at x = 264.66 um). Those pin edges face the back of
the inner macro of the pair across a gap of 11.6 um, and placement had
filled that gap with cells (427 and 445 cells within 3 um of the pin
edges). The macros' pins are M4 shapes on the edge, with M1 to M4 blocked
over the whole macro, so each of the 200 or so pins must leave along M4
into the gap and climb there. The inner macros, whose pins face the open
control logic, routed.

Fix
===

The state macros now stand 28 um apart instead of 20, so the gap is
19.6 um, and the floorplan puts a hard placement blockage over each gap
up to 2 um above the macros, so it holds no cells. Clearing the gap by
blockage and legalization on this run's global-route database was tried
and failed the placement check (519 cells outside rows), so the fix goes
in at the floorplan and the block is placed again (run R027).

Not run
=======

Detailed routing to completion, fill, GDS, the extracted timing, the ECO
stage, the hand-off views and the full sign-off run.
