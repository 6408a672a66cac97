===============================================
R024 Clock tree and global route of R023
===============================================

.. sectnum::
   :suffix: .

Run
===

``make cts TNS_END_PERCENT=5 CTS_REPAIR_ARGS="-max_passes 5"`` and then
``make grt`` on the placed database of run R023, commit ccf04e0 with the
register delay of the clock stage in the working tree (it landed in commit
4fec429), 8 threads. The clock stage completed in 14 minutes. The global
route completed without overflow; its repair at global-route parasitics
was stopped after 40 minutes, at iteration 240 of setup repair, and wrote
no database.

Clock stage
===========

The clock stage's own lines::

   cts: round 2, 3 gates changed, their registers now  -29.1 to    9.6 ps behind the ungated mean of 445.0 ps
   cts: macro branch with 10 leaf buffers for 24 pins, 24 buffers in all
   cts: branch without delay, slow   54.2 to   69.5 ps, fast   61.4 to   73.8 ps
   cts: 1 register delay buffers, slow  102.5 to  117.9 ps, fast   85.5 to   97.9 ps
   cts: 0 macro offsets outside 60.0 to 130.0 ps
   cts: clk    slow mean register latency  472.8 ps,   838 port registers within  96.6 ps (limit 30)
   cts: clk    fast mean register latency  295.3 ps,   838 port registers within  87.3 ps (limit 30)

As in run R022, the branch stood too late at SS (54.2 ps). The clock stage
now puts a delay buffer between the clk port and the register tree in that
case, which moved the branch to 102.5 to 117.9 ps ahead at SS and 85.5 to
97.9 ps at FF. Setup and hold repair inserted 10,264 hold buffers and left
setup met and hold at +7.0 ps with the flow's constraints.

Two faults remained. The egress registers under 37 leaves stood 35 to 97 ps
behind the mean register. The leaves stand in the north strip, but the
tree builder fed them from buffers south of the bank row, over nets of up
to 180 um that repair then buffered::

   clkbuf_leaf_581_clk_regs   346.7 187.4
   wire31369                  314.4 146.1   (repeater placed by repair)
   clkbuf_7_127__f_clk_regs   265.5  85.0

The macro branch's leaves 3 and 6 (BUFx4) drove their pins at 334.6 ps at
SS, over the limit of 320 ps. Both are corrected in run R025.

The tree before repair, read in a timing session of its own with the
functional constraints (scan held), stood at -32.0 ps of setup, -404 ps of
TNS over 57 endpoints, and -113.7 ps of hold.

Global route
============

The router's own lines::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1504899        659560           43.83%             0 /  0 /  0
   M3             2078425        827896           39.83%             0 /  0 /  0
   M4             1599615        553007           34.57%             0 /  0 /  0
   M5             1785538        257138           14.40%             0 /  0 /  0
   M6             1413207        504449           35.70%             0 /  0 /  0
   M7              979900         24732            2.52%             0 /  0 /  0
   Total          9361584       2826782           30.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1973512 um

The following table compares the global routes.

=================  ==================  ==================
Figure             R022 (probe, R021)  R024
=================  ==================  ==================
congestion passes  1                   30 allowed
overflow           852,719             0
M3 usage           87.2%               39.8%
M5 usage           84.7%               14.4%
total usage        67.2%               30.2%
=================  ==================  ==================

With the scan chains ordered by row, the block routes globally without
overflow at 30% of the resources.

The repair that follows global route read setup with global-route
parasitics at -157.9 ps and -42.9 ns, worst at the bank read registers of
bank 7, where the clock stage had read it as met::

   Iteration | Resized | Buffers | ... |   WNS    |    TNS     | Endpoint
           0 |       0 |       0 | ... | -157.943 | -42925.785 | g_bank[7].u_bank/rd_data[84]$_DFF_P_/D
         240 |       0 |     310 | ... | -126.492 | -36767.367 | g_bank[7].u_bank/rd_data[9]$_DFF_P_/D

These figures include the scan-input paths, which the flow's constraints
time at 1 GHz. The global route was repeated in a timing session of its
own and read with the functional constraints: -250.5 ps, -62.5 ns and 829
failing endpoints at SS. The worst path runs from a bank's read register
through its slice to a lane's collection register, and its launch clock
comes 263 ps after the capture clock::

   clock network delay (propagated)   721.1   (g_bank[12].u_bank/rd_lane_q[1], launch)
   clock network delay (propagated)   458.0   (g_lane[0].u_lane/collect_data[87], capture)

With placement estimates the same launch clock arrives at 558.6 ps. Most of
the difference lies in two tree nets, whose delay doubles at global-route
parasitics::

   net of                       placement   global route
   clkbuf_1_0_1_clk_regs/Y        36.2 ps        75.3 ps
   clkbuf_leaf_479_clk_regs/Y    108.7 ps       214.1 ps   (the net from clkbuf_7_60, 16 leaves)

The second net runs from a buffer in a bank channel to 16 leaves in the
spine, 60 to 70 um away, and its guides hold 152 um of M4 and 162 um of M5.

Not run
=======

Detailed routing of this clock tree, since run R025 rebuilt the tree with
the two faults corrected.
