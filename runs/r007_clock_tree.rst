===================================
R007 First clock tree at 16 banks
===================================

.. sectnum::
   :suffix: .

Run
===

``make cts`` ran on the placement of run R003 (16 banks, 3_place.odb
of the main flow, copied) with four threads. The stock tree builder built the
``clk`` tree through the RTL's 47 clock gates and the ``rr_clk`` tree, after
the clock pre-script had taken the 24 clock pins of the 20 macros off the
tree. The post-script then read the functional constraints again, built the
macro branch and started timing repair. Four runs failed before the branch
was built, and the fifth is recorded here. Its timing repair had not ended
when this record was written, so no slack after repair, hold, skew at the
port registers or clock-pin slew is given.

Branch
======

A second ``clock_tree_synthesis`` in the same session, restricted to the
branch net, stopped at once.

.. code-block:: text

   [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

Buffering one branch net from a root buffer with ``repair_clock_nets`` then
chained 12 buffers along its Steiner tree, and the macro offsets ahead of the
mean ``clk`` register spread from -283 to 400 ps. The branch is now built by
the script: a root buffer at the ``clk`` port, one trunk buffer for each half
of the core and a leaf buffer at each of 10 pin groups (eight bank-pair
channels and two state-macro groups). Without balance the offsets spread from
107 to 232 ps at SS, because the leaves near the trunks are early. Each leaf
now gets BUFx2 delay buffers until it is within 9 ps of the latest leaf at
SS. The first try of that stopped with ``EST-0104`` (parasitics edited by odb
without a new estimate) and the next with a stale timing graph, both mended
in the script.

The offsets of the last run are given in the following table, from placement
parasitics before timing repair.

===============================  ==============  ==============
Figure                           SS              FF
===============================  ==============  ==============
Macro offset ahead of registers  103.1 to 119.7  72.5 to 90.7
Specification window             60 to 130       60 to 130
Balance buffers                  32              32
Root delay buffers               0               0
Latest macro clock latency       400.6           -
===============================  ==============  ==============

Every macro lies inside the window at both corners, with 10 ps to spare at
the upper bound at SS and 12 ps at the lower bound at FF.

Timing
======

Repair started from the figures in the following table.

.. code-block:: text

   [INFO RSZ-0094] Found 11256 endpoints with setup violations.
        250* |  ... | -1355.278 |  -773085.6 | -7458227.0 |  11256 | u_sched/s_wr_data\[27\]$_DFF_P_/D

The worst path is still the scheduler's S write of run R002, now 1.36 ns
short with propagated clocks. Repair with 11,256 failing endpoints makes
little progress and takes hours at this size, so the RTL split of P2 and K2
comes before any further timing figure from this stage.

Not run
=======

Global routing, detailed routing, finish, the ECO stage, the views and
``make signoff`` were not run on this netlist. Their scripts are in the flow
but are untested.
