===========================================================
R030 and R031 Two register trees on the R029 placement
===========================================================

.. sectnum::
   :suffix: .

Runs
====

Both runs start from the placed database of run R029 and ran side by side,
clock stage at 8 threads (``TNS_END_PERCENT=5``, ``CTS_REPAIR_ARGS="-max_passes
5"``) and global route at 7 threads each.

- R030, commit 8a0820c: the tree builder's one register tree, with the port
  balance that keeps only the leaf moves that help.
- R031, commit 136c5c3 (the region files were in the working tree when the
  run started and landed unchanged in that commit): ``CLOCK_REGIONS=1``.
  The clk loads are split before the builder runs into the registers south
  of the bank row, those in the row's channels and spine, those north of
  it, and the 47 clock gates. Each group gets a root buffer at the clk port,
  the builder grows a tree from each root and from each gate
  (``-clk_nets``), and a balance then delays every root and gate to the
  latest group's mean at SS.

Why
===

On run R028's tree, 83 clock nets were longer than 60 um, most of them the
builder's last levels driving registers in the north strip from buffers
south of the bank row (up to 157 um). Run R024 had shown such nets doubling
their delay with global-route parasitics. The port balance could not find
early enough nets for the north strip's port registers (R028: 71.4 ps from
the mean against the limit of 30).

Clock stage lines
=================

R030::

   cts: 143 port register leaves, worst 91.4 ps from the mean
   cts: port balance pass 0 kept 19 of its changes, worst 78.8 ps from the mean
   cts: port balance pass 1 kept 8 of its changes, worst 67.9 ps from the mean
   cts: port balance pass 2 kept 2 of its changes, worst 67.8 ps from the mean
   cts: port balance pass 3 kept 4 of its changes, worst 67.6 ps from the mean
   cts: clk    slow mean register latency  441.6 ps,   838 port registers within  67.5 ps (limit 30)
   cts: clk    fast mean register latency  275.1 ps,   838 port registers within  57.8 ps (limit 30)

R031::

   cts: clock root south   14316 loads
   cts: clock root middle   1605 loads
   cts: clock root north    2470 loads
   cts: clock root gates      47 loads
   cts: region round 0, group means 343.9 to 447.3 ps at slow
   cts: region round 1, group means 432.2 to 512.9 ps at slow
   cts: region round 2, group means 501.7 to 528.6 ps at slow
   cts: region and gate means 516.4 to 540.9 ps at slow after balance
   cts: branch with 6 delay buffers, slow   90.3 to  103.0 ps, fast   72.8 to   82.6 ps
   cts: 127 port register leaves, worst 21.8 ps from the mean
   cts: clk    slow mean register latency  528.6 ps,   838 port registers within  21.8 ps (limit 30)
   cts: clk    fast mean register latency  319.1 ps,   838 port registers within  21.7 ps (limit 30)

The balance's first round assumed 15 ps a buffer and overshot: the buffers
ahead of the region roots took more, and the latest mean rose from 447.3 to
512.9 ps, so every group was then delayed to it. Measuring one buffer first
would have kept the tree about 65 ps shorter; that is not in this run.

Figures
=======

==========================================  ===========  ===========
Figure                                      R030         R031
==========================================  ===========  ===========
mean clk register latency, SS / FF (ps)     441.6/275.1  528.6/319.1
port registers from the mean, SS (ps)       67.5         21.8
macro clock offsets, SS (ps)                115 to 129   87 to 100
clock nets longer than 60 um                77           70
hold buffers of the clock stage             14,452       6,899
setup / hold after clock stage (ps)         met / +9.0   met / +9.2
global route usage, overflow                29.97%, 0    29.86%, 0
global route wire length (um)               1,962,573    1,956,552
setup at global route (ps)                  -89.6        -124.0
TNS at global route (ps)                    -6,570       -4,591
hold at global route (ps)                   -98.4        -59.9
==========================================  ===========  ===========

Slack at global route is the global-route stage's own report (flow
constraints, both corners, global-route parasitics, after slew and load
repair). The region tree meets the port-register limit without any balance
move, halves the hold buffers, and has the lower TNS and hold miss; its
worst setup path is 34 ps worse.

Worst path of R031 at global route
==================================

::

   g_lane[0].u_lane/cur_conn[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1450.1 1574.1 -124.0 (VIOLATED)
   u_sched/probe_clear$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1461.1 1563.4 -102.3 (VIOLATED)

   612.2  612.2   clock network delay (propagated)      launch, g_lane[0].u_lane/req_mask[8]
   498.8 1498.8   clock network delay (propagated)      capture, g_lane[0].u_lane/cur_conn[7]
     0.0 1468.8   clock reconvergence pessimism

The launch register's clock comes 113 ps after the capture register's. With
the 5% derate on each side, two registers on different region trees share
almost no clock path, so no reconvergence credit comes back: at about
550 ps of latency that alone costs about 55 ps on every path between
trees. The rest is skew between the trees with global-route parasitics.

A balance of the group means at global-route parasitics
=======================================================

On R031's global-route database, with global-route parasitics, the mean SS
latency of the three regions' registers was 541.8 ps (south), 551.4
(middle) and 580.8 (north), and that of the gates' registers 535 to
615 ps. A trial that delayed every region root and gate to the latest mean
(a side session on that database, not committed) brought the means to
636 to 659 ps with 180 delay buffers, but moved setup only from -124.0 to
-113.5 ps, and hold went from -59.9 to -119.4 ps (TNS -4,591 to -6,180).
Group means are too coarse: the misses come from single registers' skew
inside and across the trees, and the latency grew by 100 ps with its
derate. The trial was dropped, and the ECO stage keeps to timing repair.

Decision
========

R031's tree goes on to detailed routing (run R032), since it meets the
port-register limit, halves the hold repair and has the lower TNS; the
region tree is made the default. Open on it: the balance's overshoot, the
missing reconvergence credit between trees, and the skew that the trees
show with global-route parasitics.
