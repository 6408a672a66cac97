======================================
R017 Clock stage on the R016 placement
======================================

.. sectnum::
   :suffix: .

Run
===

``make cts TNS_END_PERCENT=5 SKIP_REPORT_METRICS=1`` with
``CTS_REPAIR_ARGS="-max_passes 50"``, then ``make grt-probe``, on the placed
database of run R016 with the flow of commit 307e34d, 8 threads. Setup
repair was still running 28 minutes into the stage when this record was
written, and the run was then stopped, so the stage wrote no database and
the global-route probe did not start. The figures below are the stage's own
log lines up to then.

Result
======

::

   cts: 47 clock gates, their registers  -19.6 to   72.2 ps behind the ungated mean of 420.2 ps at slow
   cts: round 2, 2 gates changed, their registers now  -19.6 to   10.6 ps behind the ungated mean of 420.2 ps
   cts: 62 delay buffers ahead of 47 clock gates
   cts: macro branch with 10 leaf buffers for 24 pins
   cts: 32 balance buffers bring the leaves within 9.0 ps of 349.4 ps at slow
   cts: branch without delay, slow   72.8 to   83.0 ps, fast   54.5 to   61.1 ps
   [INFO RSZ-0094] Found 8021 endpoints with setup violations.

Slow-corner offsets are inside the window of 60 to 130 ps; fast-corner
offsets of 54.5 to 61.1 ps are partly under its lower bound. The branch
script adds delay only when the slow corner is above the window, and cannot
make the branch earlier.

Setup repair (5% of the failing endpoints, 50 passes each) from the log:

=========  ==========  ===========  ===========
Pass       WNS (ps)    TNS (ns)     Worst endpoint
=========  ==========  ===========  ===========
0          -397.8      -774.5       ``u_reclaim/lap_drop_group[14]``
80         -214.9      -287.7       ``u_table/status_member[155]``
500        -178.9      -489.1       ``u_ack/ack_ready``
=========  ==========  ===========  ===========

With propagated clocks, 8,021 endpoints fail against 939 with ideal clocks
at placement: the clock skew between branches adds to the remaining RTL
paths.

Diagnosis
=========

The macro branch stands too close to the register mean at FF: its leaves
are balanced up to the latest leaf at SS (349.4 ps), and buffers gain less
at FF than the wire-heavy register tree does. Setup after the tree needs the
third RTL round and a skew review of the register tree before the clock
stage can close.

Not run
=======

Hold repair, the port-register skew report, global route of the 64 um strip
floorplan.
