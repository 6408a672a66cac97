=================================================================
R033 Global and detailed route with the aprons free of cells
=================================================================

.. sectnum::
   :suffix: .

Run
===

Run R031's clock-stage database with the state macros' aprons added by
``runs/r033_apron_legalize.tcl`` (the tap-stage hook of commit 8444356, then
``detailed_placement``, which moved the 2,337 cells under the aprons out of
them). Global route at 7 threads, then detailed route at 12 threads alone on
the machine.

Global route
============

::

   Total          9369972       2840205           30.31%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1983490 um
   worst slack max -167.5
   worst slack min -48.7
   tns max -7184.3

No overflow. Setup with global-route parasitics is 43.5 ps worse than R031's
(-124.0 ps): the legalization moved 2,337 cells by up to 12 um after the
clock stage's repair. Detailed routing was started with this miss, since no
detailed route had yet completed and the routed, extracted figures decide
what the ECO stage and the clock tree must do next.

Detailed route
==============

The first iteration stopped again at the inner state macros' pins, in the
same route boxes as R032::

   [ERROR DRT-0255] Maze Route cannot find path of net net49 in worker of routeBox ( 163590 23940 ) ( 167580 27930 ).
   [ERROR DRT-0255] Maze Route cannot find path of net macro_clock_leaf_4 in worker of routeBox ( 163590 31920 ) ( 167580 35910 ).

The run was stopped there.

Diagnosis
=========

The aprons held no cell, so cells were not the cause. The supply shapes
within 3 um of each pin edge differ: in front of the inner macros' pins the
rows' M1 and M2 rails (65 of each, 77.98 um long, the rows between the two
inner macros) reach the M5 strap pair that stands about 3 um from the pin
edge through one M2 to M5 via stack at each rail. The stacks' M3 and M4
pads form a wall across the M4 tracks on which the pins leave, every rail
pitch over the macro's height. In front of the outer macros' pins the gap
has no rows, so no rails and no stacks, and those pins routed (R032, R033).

Fix
===

The grid hook (flow/pdn_edits.tcl) removes the M2 to M5 stack vias under
every hard placement blockage, that is the pin gaps and aprons, which hold
no cell. The rails there stay joined to the grid through the stacks beyond
the apron. For this session the same code was applied to this run's
global-route database (1,674 vias removed), and detailed routing was run
again on it (run R035).
