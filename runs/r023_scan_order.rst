=================================================
R023 Scan chain order and the bank row crossing
=================================================

.. sectnum::
   :suffix: .

Run
===

``make place`` on commit 4da0e39 on a new machine, 8 threads, was a rebuild
of run R021 (bank row north, 10 um channels). Its globally placed database
was read before detailed placement by a script that sorts the repeaters of
the database by band and by the cell that drives their chain. The run was
then stopped, the scan stitch was corrected, and ``make place`` was run
again from global placement with the correction in the working tree (the
change landed with this record). Floorplan and synthesis were the same as
in run R021.

Diagnosis
=========

After the hook of global placement (scan stitch and design repair) the
rebuild held 18,414 repeaters named ``wire``, 11,622 of them in the band
of the bank row and 9,076 of those over the banks themselves, where no cell
can stand::

   11622 {wire BUFx6f_ASAP7_75t_L R}
    5668 {wire BUFx6f_ASAP7_75t_L S}
    1124 {wire BUFx6f_ASAP7_75t_L N}

Nearly every one repeats a scan link. A sample of the chains::

   g_lane[0].u_lane/g_entry[5].entry_data[54]  69.6 181.8  -> wire42397 70.1 127.4 -> wire42398 70.1 76.0
   u_table/wnd_words[86][2]                    214.7 74.3  -> wire31848 215.6 128.7 -> wire31849 215.9 179.8

The stitch orders each chain's flops by a key of row and x, but its two
sorts had the keys the wrong way round. The last sort, which decides, was
by x, so a chain ran across its band by x and jumped between the south and
north strips at nearly every link. About 4,500 links crossed the bank row,
each over about 100 um with two repeaters, and detailed placement pushed
the repeaters off the banks into the channels. This is the vertical demand
over the row that runs R019 and R022 measured, and the repeaters in the
channels that stopped detailed placement in runs R018 and R020. The
diagnosis of those runs (connection-table cells north of the row in R019,
the lanes' traffic to the table in R022) counted the scan links as
functional nets, since every net that spanned the row was counted whatever
drove it.

Fix
===

``flow/scan.tcl`` now sorts by x first and by row last, so that each chain
is a serpentine by row inside its band and crosses the bank row once.

Result
======

The following table compares the two placements of the same netlist and
floorplan.

==========================================  ==================  ==================
Figure                                      Rebuild of R021     R023
==========================================  ==================  ==================
``wire`` repeaters after the hook           18,414              266
repeaters in the row band over the banks    9,076               19
nets across the row's middle                12,636              1,766
standard cells after detailed placement     163,676             143,771
standard-cell area (um2)                    24,195              21,309
setup at SS, ideal clocks (ps)              -67.5 (run R021)    +6.6
failing setup endpoints                     255 (run R021)      0
worst hold, ideal clocks (ps)               +7.7 (run R021)     -14.9
==========================================  ==================  ==================

The timing figures were read in a timing session of their own on the
placed database (placement parasitics, the placement stage's
constraints, slow and fast corners). The worst setup path of ``clk`` is
now ``u_sched/probe_clear`` (+6.6 ps), followed by reclamation's tail
counts (+22 to +34 ps)::

   u_sched/probe_clear$_SDFF_PP0_/D            939.94  933.31    6.63 (MET)
   u_reclaim/follow_count[7]$_SDFF_PP0_/D      946.62  924.19   22.43 (MET)
   u_reclaim/tail_plus1[2]$_SDFFE_PP0P_/D      945.77  915.44   30.33 (MET)

With ideal clocks the placement meets setup at SS with the 5% derates and
30 ps of uncertainty, so the target of the placement stage (no worse than
-50 ps) is met. The hold figure with ideal clocks is for the clock stage
to repair.

.. image:: r023_placed.png
   :alt: Placement of run R023: the bank row near the north edge with its
         channels nearly empty of repeaters, the control units in the
         south strip and the lanes in the north strip

Not run
=======

The scan shift simulation on this placement and the later stages are in
the records that follow. The early sign-off checks were not run on this
placement.
