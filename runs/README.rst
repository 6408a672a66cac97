====================
Nosean-TFE Run Table
====================

.. sectnum::
   :suffix: .

Runs
====

Every run that decided something is listed in the following table, failed
runs included. A dash means that the stage did not produce the figure. Each
run has a record of its own in this folder. The file ``signoff.csv`` beside
them is generated: the sign-off command writes it with ``--record``, and it
holds the main figures of the last recorded run (R046's, on a7b1d35), which
the command's record check compares later runs with.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 8 8 8 8 8 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R001
     - cb9da8f+
     - synthesis, 16 banks
     - -
     - -
     - -
     - -
     - -
     - 40,456
   * - R002
     - 33361563+
     - floorplan, 16 banks
     - -1,168
     - -200,735
     - -
     - -
     - -
     - 78,765 core
   * - R003
     - a6860fb
     - placement, 16 banks
     - -1,455
     - -7,171,668
     - -14.7 (ideal clocks)
     - -
     - -
     - 44,783 (cells and macros)
   * - R004
     - 8ff8caf
     - synthesis, 16 banks, pipelines split
     - -290
     - -113,432
     - -
     - -
     - -
     - -
   * - R005
     - 2704c28
     - global placement, stopped
     - -153 (floorplan)
     - -5,590 (floorplan)
     - -
     - -
     - -
     - -
   * - R006
     - ea9f97a
     - placement, 16 banks
     - -353
     - -1,536,000
     - -13.2 (ideal clocks)
     - -
     - -
     - 44,729 (cells and macros)
   * - R007
     - e2d54c4+
     - clock tree on the R003 placement, repair stopped
     - -1,355
     - -773,086
     - -
     - -
     - -
     - 45,553
   * - R008
     - 5c2bdec
     - placement, 16 banks
     - -366
     - -619,556
     - -11.4 (ideal clocks)
     - -
     - -
     - 45,139 (cells and macros)
   * - R009
     - 4074cab
     - clock tree on R006, repair stopped
     - -293
     - -1,563,368
     - -
     - -
     - -
     - -
   * - R010
     - d5b5b6d
     - clock tree and global route on R008, setup repair bounded, global route stopped
     - -209
     - -175,266
     - -62.5 (FF)
     - 384,260 (probe)
     - -
     - -
   * - R011
     - 7a37d8b
     - placement, stopped in global placement when the next RTL change landed
     - -
     - -
     - -
     - -
     - -
     - -
   * - R012
     - 76f23c9
     - placement, 16 banks, first timing round
     - -186
     - -252,015
     - +14.1 (ideal clocks)
     - -
     - -
     - 47,787 (cells and macros)
   * - R013
     - 358c610
     - placement at target density 0.70, stopped in synthesis for R014
     - -
     - -
     - -
     - -
     - -
     - -
   * - R014
     - 6516ceb
     - placement with a 64 um south strip and density 0.70, failed in detailed placement
     - -
     - -
     - -
     - -
     - -
     - -
   * - R015
     - 8b65701
     - clock tree on R012, stopped in setup repair (scan enable timed at 1 GHz)
     - -2,022
     - -
     - -
     - -
     - -
     - 48,615
   * - R016
     - 307e34d
     - placement, 16 banks, second timing round, 64 um south strip
     - -127
     - -31,645
     - +10.9 (ideal clocks)
     - -
     - -
     - 48,076 (cells and macros)
   * - R017
     - 307e34d
     - clock tree on R016, stopped in setup repair
     - -179 (after 500 passes)
     - -489,093
     - -
     - -
     - -
     - -
   * - R018
     - 62193b1
     - placement, third timing round, stopped in detailed placement (49 repeaters in a channel)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R019
     - b06aec0
     - clock tree on R016 and global-route probe, stopped in setup repair
     - -155 (tree, before repair)
     - -65,728
     - -
     - 1,123,765 (probe)
     - -
     - -
   * - R020
     - 3cfc6f6
     - placement, bank row moved north, stopped in detailed placement (12 repeaters in a channel)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R021
     - 05cd316+
     - placement, bank row north, 10 um channels, third timing round
     - -68
     - -6,900
     - +7.7 (ideal clocks)
     - -
     - -
     - 45,859 (cells and macros)
   * - R022
     - b56c232
     - clock tree on R021 and global-route probe, stopped before repair
     - -108 (tree, before repair)
     - -20,594
     - -
     - 852,719 (probe)
     - -
     - -
   * - R023
     - 4da0e39+
     - placement, scan chains ordered by row (the rebuild of R021 stopped before detailed placement)
     - +6.6
     - 0
     - -14.9 (ideal clocks)
     - -
     - -
     - 21,309 (cells)
   * - R024
     - ccf04e0+
     - clock tree and global route of R023; repair at global route stopped
     - met (flow constraints); -32.0 (tree before repair, functional)
     - 0
     - +7.0
     - 0
     - -
     - -
   * - R025
     - 4fec429
     - clock tree of R023 with port-register balance and BUFx12 macro leaves
     - met (flow constraints)
     - 0
     - +8.5
     - -
     - -
     - -
   * - R026
     - b7c69df
     - global route of R025 without overflow; detailed route stopped in its first iteration (DRT-0255 at the outer state macros' pins)
     - -186.5 (global-route parasitics, functional)
     - -24,761
     - -101.0
     - 0
     - -
     - -
   * - R027
     - ea4ac99
     - placement, state macros 28 um apart with free pin gaps
     - -70.5
     - -330
     - -16.2 (ideal clocks)
     - -
     - -
     - 21,351 (cells)
   * - R028
     - e74fbd5
     - clock tree of R027; port balance did not converge
     - -26.0 (flow constraints)
     - -641
     - +7.9
     - -
     - -
     - -
   * - R029
     - 7a03ed0
     - placement with the pin gaps' rows removed; early sign-off run passes
     - +5.4
     - 0
     - -14.9 (ideal clocks)
     - -
     - -
     - 21,339 (cells)
   * - R030
     - 8a0820c
     - clock tree of R029 (one register tree) and global route
     - -89.6 (global route, flow constraints)
     - -6,570
     - -98.4
     - 0
     - -
     - -
   * - R031
     - 136c5c3
     - register tree by region on R029, and global route
     - -124.0 (global route, flow constraints)
     - -4,591
     - -59.9
     - 0
     - -
     - -
   * - R032
     - 6d55579
     - detailed route of R031 stopped in its first iteration (DRT-0255 at the inner state macros' pins)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R033
     - 8444356
     - R031's clock stage with aprons legalized, global route; detailed route stopped again (DRT-0255, inner state macros' pins)
     - -167.5 (global route, flow constraints)
     - -7,184
     - -48.7
     - 0
     - -
     - -
   * - R034
     - 8444356
     - placement with the state macros' pin aprons; early sign-off run passes
     - -33.7
     - -33.7
     - -15.5 (ideal clocks)
     - -
     - -
     - 21,349 (cells)
   * - R035
     - a1fd4f0
     - detailed route of R033 with the aprons' rail stacks removed; stopped again (DRT-0255, inner state macros' pins)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R036
     - fa37bdb
     - placement with 19.64 um aprons without rows (-36.2 ps, ideal clocks); clock stage; global route; detailed route stopped again (DRT-0255, inner state macros' pins)
     - -184.1 (global route, flow constraints)
     - -38,937
     - -91.9
     - 0
     - -
     - 21,344 (cells, placed)
   * - R037
     - 4bd2309
     - R036's clock stage with tie cells and clock leaves moved off the inner macros' pin-side corners; global route; detailed route stopped again (DRT-0255)
     - -157.3 (global route, flow constraints)
     - -30,753
     - -150.1
     - 0
     - -
     - -
   * - R038
     - b2866c7
     - state macros raised 16 nm onto the M4 tracks; placement (-20.0 ps, ideal clocks); clock stage; global route; detailed route passed the old stop without DRT-0255 but was killed at 90% of iteration 0 (machine memory); second attempt completed iteration 0 with every pin reached and reached 1,593 violations at iteration 8, not finished in the session
     - -202.9 (global route, flow constraints)
     - -62,331
     - -94.9
     - 0
     - 1,593 (after iteration 8; 79,234 after iteration 0)
     - 21,358 (cells, placed)
   * - R039
     - 4c8fa55, 74a2a23
     - R038's global route; detailed route with the M5 straps cut clear of the macros' pin edges and the M5 ports (234 violations at iteration 16, stopped in iteration 21), then with the M6 straps cut too and a bound of ten iterations: clean after iteration 7, no antenna violation
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
   * - R040
     - f6d168a to c65c893
     - rebuild from the floorplan with R039's fixes (VDD stacks, named buffer nets, strap cuts in the floorplan); clock stage; global route with the trees balanced again on its parasitics (two rounds; a third made it worse); detailed route
     - -173.3 (routed, sign-off, SS; -149.4 at global route)
     - -41,990 (sign-off, SS)
     - -126.9 (sign-off, SS)
     - 0
     - 0 (router, after iteration 8; 77,015 after iteration 0); sign-off DRC sample and LVS pass
     - 45,288 um2 placed (54%)
   * - R041
     - f944841
     - ECO on R040's route in two sessions (port buffers, repair_design, slew, clock-pin slew, setup, hold, stale scan ties, row-0 via stacks), every net routed again; the incremental router stopped with DRT-1231 first; the ECO set no barred cells, so delay cells served as repeaters
     - -367.0 (sign-off, SS; -24.3 at TT)
     - -78,560 (sign-off, SS)
     - -28.2 (SS), -44.3 (FF)
     - 0
     - 0 (router, after iteration 7; 76,776 after iteration 0); sign-off DRC sample and LVS pass
     - 47,566 um2 routed (57%)
   * - R042
     - 8babf16
     - ECO on R040's route with the grid of f41e6b7 built again, barred cells set, repeaters along long nets, a new global route and a second round of repairs on its parasitics, every net routed again; the first attempt (1939f9c, no second round) was stopped at global route at -136.0 ps
     - -68.2 (sign-off, SS; met at TT)
     - -3,301 (sign-off, SS)
     - -8.6 (FF), met at SS and TT
     - 0
     - 0 (router, after iteration 8; 77,269 after iteration 0); sign-off DRC sample and LVS pass
     - 47,829 um2 routed (57%)
   * - R043
     - fa3fadc to a99872c
     - rebuild from synthesis of the packed RTL (296336e) with the frozen outline held, the state macros' extra M5 straps and repairs at global route in a session of their own; clock stage; global route; repairs in the stage's own session stopped with EST-0104, the first repair session of their own read the port budgets before its route, the second stopped with GRT-0116 after its third setup round, and the third, routing the block again completely after that overflow, read -87.8 ps where the round had started at -13.9; not routed
     - -13.9 (global route, flow constraints, after setup round 2; -205.5 before the repairs)
     - -13.9
     - -118.4 (before the hold step)
     - 0 until the incremental route after setup round 3
     - -
     - 45,391 um2 placed (54%)
   * - R044
     - 26cf3de to 852af1e
     - rebuild from synthesis of the mended RTL (design review rows H1 to H7) with the new grid (each net's M6 straps under M8 straps of their own, three-cut stacks); clock stage; global route with one balance round; repair sessions with incremental routes stopped with GRT-0228 or GRT-0229 (usage below zero); the session of 852af1e repaired on a resistance-aware route's parasitics read back from SPEF and routed again (-17.0 ps setup, -76.1 ps hold); detailed route clean after iteration 8; extracted in the ECO stage with no edit
     - -73.7 (extracted, flow constraints, ECO stage before edits; -17.0 at global route)
     - -3,506.7
     - -77.2 (extracted; -76.1 at global route)
     - 0 (repair session's final route; 30.74% of the resources)
     - 0 by the router after iteration 8
     - 45,479 um2 placed (54%)
   * - R045
     - ef3963c to c62d9e4
     - rebuild from synthesis of the RTL with the advertised-window compare (design review row H8, 59243ba); resistance-aware global routes in every stage, the clock balance included; scan-input hold buffers in the repair session; detailed route stopped in iteration 1 (83,109 violations after iteration 0) when the session ended, and the build folder was lost
     - -27.0 (global route after the repair session, flow constraints; +10.1 before legalization; -95.6 before the repairs)
     - -218.6
     - -11.3 (global route after the repair session; -18.8 before the repairs)
     - 0 (repair session's final route; 36.32% of the resources)
     - 83,109 after iteration 0, not ended
     - 48,921 um2 placed (58%); start utilization 55.43%
   * - R046
     - 3c6cd7d to 975e7cb
     - rebuild from synthesis of the RTL with the packed acknowledge state (3c6cd7d) with R045's flow; detailed route with the second strap pair in the bank-row channels (3c3ff55), 1 h 42 min; ECO stage with the default repairs, the grid fixes and every net routed again (975e7cb), 2 h 3 min of routing; full sign-off run on a7b1d35 (SIGNOFF FAIL on stale pending rows; misses setup, hold, port skew and slew; drop, DRC and LVS pass); views and make checks
     - -38.4 (sign-off, SS; met at TT and FF; -69.4 extracted before the ECO)
     - -100.5 (sign-off, SS)
     - -49.0 (SS), -37.8 (TT), -39.8 (FF)
     - 0 (repair session's final route; 31.69% of the resources)
     - 0 (router, after iteration 10 of the ECO stage); sign-off DRC sample and LVS pass
     - 46,572 um2 placed (56%); start utilization 52.40%; 170,741 cells
   * - R047
     - 5f3917b
     - the same RTL laid out again from synthesis with the edge links at the floorplan, after R046's build folder was lost; detailed route started and stopped with the session
     - -14.1 (global route after the repair session, flow constraints; +10.1 before legalization; -71.9 before the repairs)
     - -298.1
     - +8.2 (global route after the repair session; -9.7 before the repairs)
     - 0 (repair session's final route; 31.77% of the resources)
     - -
     - 46,569 um2 placed (56%); start utilization 52.4%

The commit cb9da8f+ means that commit with the control-unit fixes that were
in the working tree when the run started, which landed in the next commit.
