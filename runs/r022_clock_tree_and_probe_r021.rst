=====================================================
R022 Clock tree and global-route probe on R021
=====================================================

.. sectnum::
   :suffix: .

Run
===

``make cts TNS_END_PERCENT=5 SKIP_REPORT_METRICS=1`` with
``CTS_REPAIR_ARGS="-max_passes 5"`` on the placed database of run R021,
commit b56c232, 8 threads. The stage was stopped once the tree before
repair (``4_cts_tree.odb``) was written, since the session had no time left
for repair, global route and routing. The tree was read at SS in a timing
session of its own (estimated parasitics, the flow's constraints), and
``flow/grt_probe.tcl`` routed it globally with overflow allowed and one
congestion iteration (6 threads).

Clock stage lines
=================

::

   cts: round 1, 17 gates changed, their registers now  -53.1 to   10.5 ps behind the ungated mean of 444.0 ps
   cts: 56 delay buffers ahead of 47 clock gates
   cts: macro branch with 10 leaf buffers for 24 pins, 24 buffers in all
   cts: 36 balance buffers bring the leaves within 9.0 ps of 387.8 ps at slow
   cts: branch without delay, slow   54.0 to   69.0 ps, fast   61.2 to   73.5 ps

On this placement the branch stands 54.0 to 69.0 ps ahead at SS, partly
under the window's 60 ps, and 61.2 to 73.5 ps at FF. The branch script only
adds delay at its root, so it cannot move the slow corner earlier; the
leaf balance target (387.8 ps, the latest leaf) sets it. One clock gate's
registers stand 53.1 ps ahead of the ungated mean, which a delay buffer
cannot correct either.

Setup on the tree before repair
===============================

::

   wns max -107.51
   tns max -20593.65

with 565 failing endpoints; the worst run from ``u_reclaim/tail[1]`` to
``u_sched/p4_words[1:5]`` (-107.5 ps). With ideal clocks the same placement
read -67.5 ps and 255 endpoints (run R021). One endpoint misses the reset's
1,000 ps bound, ``u_table/lane_cur_dropped[0]`` from ``rst_n`` (-4.4 ps).

Global-route probe
==================

The probe's own lines::

   M2             1504928        715194           47.52%            13 /  1 / 26764
   M3             2078425       1811970           87.18%             1 / 17 / 388547
   M4             1599615        754393           47.16%            10 /  2 / 33120
   M5             1785538       1512682           84.72%             2 / 15 / 284686
   M6             1413207        807180           57.12%            14 /  1 / 49875
   M7              979900        693659           70.79%             1 / 10 / 69727
   Total          9361613       6295078           67.24%            41 / 46 / 852719

.. image:: r021_congestion.png
   :alt: Overflow map of run R022, vertical above and horizontal below,
         nearly all of it vertical over the bank row

The overflow falls from 1,123,765 (run R019, R016 placement) to 852,719,
and it still lies over the bank row, spread evenly over the banks. Most of
it is on M3, which the banks block: with one congestion iteration the probe
leaves the first pattern routes across the banks in place, so its figure
overstates what a full global route would leave, by an amount that has not
been measured. It is a comparison between placements, not a routability
verdict.

Not run
=======

Setup and hold repair after the tree, the global route stage itself, and
every later stage.
