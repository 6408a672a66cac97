======================================
R015 Clock stage on the R012 placement
======================================

.. sectnum::
   :suffix: .

Run
===

``make cts TNS_END_PERCENT=5 SKIP_REPORT_METRICS=1`` with
``CTS_REPAIR_ARGS="-max_passes 50"`` ran on the placed database of run R012,
with 8 threads, next to other runs. The first attempt (flow of commit
b1ed62a) built the tree and then stopped in the project's hook::

   Error: cts.tcl, 90 invalid command name "::clock_arrival::measure"

since the gated-branch balance ran before the constraints, which load the
latency procedures, were read again. The second attempt (commit 8b65701,
which loads them in the balance script) was stopped in setup repair, for
the reason below. No database was written.

Result
======

The hook's own lines::

   cts: 47 clock gates, their registers  -15.7 to   60.9 ps behind the ungated mean of 450.7 ps at slow
   cts: one BUFx2_ASAP7_75t_L ahead of a gate takes 21.3 ps at slow
   cts: round 1, 15 gates changed, their registers now  -15.7 to    9.9 ps behind the ungated mean of 450.7 ps
   cts: 47 delay buffers ahead of 47 clock gates
   [INFO RSZ-0038] Inserted 1048 buffers in 22 nets.
   cts: macro branch with 10 leaf buffers for 24 pins
   cts: branch without delay, slow  108.3 to  130.5 ps, fast   86.6 to  104.5 ps
   cts: one delay buffer takes 15.9 ps at slow and 9.6 ps at fast
   cts: branch with 1 delay buffers, slow   92.5 to  114.7 ps, fast   77.0 to   94.9 ps
   [INFO RSZ-0094] Found 34532 endpoints with setup violations.

The gated branches came within 10 ps of the ungated mean at SS, the scan
enable got its tree (1,048 buffers), and the macro branch, with one delay
buffer at its root, put every macro 92.5 to 114.7 ps ahead at SS and 77.0
to 94.9 ps at FF, inside the window of 60 to 130 ps.

Setup repair then found 34,532 failing endpoints, worst -2,022 ps at the
register ring's output registers, and after 100 passes the worst was a lane
entry at -1,280 ps. These are paths from ``scan_en``: the flow's
constraints, which free the scan controls so that repair sizes their tree,
also timed the enable against the 1 GHz clock through 23,000 loads. Sign-off
holds the enable constant in both of its modes, so it has no such path.

Diagnosis
=========

The flow timed a path that sign-off does not, and repair spent itself on it.

Fix
===

``constraints/flow.sdc`` leaves paths from the scan controls untimed (commit
307e34d); repair still sizes their tree for slew and load.

Not run
=======

Setup and hold repair to completion, the port-register skew and clock-slew
report, and global route on this placement. The next clock stage runs on the
placement of run R016.
