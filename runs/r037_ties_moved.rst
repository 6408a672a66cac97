================================================================
R037 Tie cells and clock leaves moved off the pin-side corners
================================================================

.. sectnum::
   :suffix: .

Run
===

Run R036's clock-stage database with ``runs/r037_move_ties.tcl``: the 132
tie cells and clock leaves within 25 um of an inner state macro's pin edge
were moved 3 um beyond its apron, at their pins' height, and legalized.
Then the flow's global-route step and detailed routing, 12 threads.

Global route
============

::

   Total          9380304       2861650           30.51%             0 /  0 /  0
   worst slack max -157.3
   worst slack min -150.1
   tns max -30752.6

Nets of each state macro with a guide on the pin-edge gcell column beyond
the macro's end (read from the two global-route databases):

=======================  =====  =====
Macro                    R036   R037
=======================  =====  =====
g_state[0].u_ack         28     3
g_state[0].u_send        27     29
g_state[1].u_ack         17     0
g_state[1].u_send        13     14
=======================  =====  =====

The outer macros (``u_send``) route in every run with as many such guides,
so this count does not tell the two apart.

Detailed route
==============

The first iteration stopped at the inner macros' pins as before, 15
minutes in, and was stopped there::

   [ERROR DRT-0255] Maze Route cannot find path of net a_rd_data\[107\] in worker of routeBox ( 243390 7980 ) ( 247380 11970 ).
   [ERROR DRT-0255] Maze Route cannot find path of net macro_clock_leaf_7 in worker of routeBox ( 243390 31920 ) ( 247380 35910 ).

The tie cells and clock leaves at the pin-side corners were not the
cause. What blocks the inner macros' pins is still not known. Not yet
tried: the router's own report of a failing worker (its route box dumped
and routed alone), the inner macros turned so that their pins face the
gap as the outer ones do, and a floorplan with one state macro in each
pin gap's place.
