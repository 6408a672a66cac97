====================
Nosean-TFE Run Table
====================

.. sectnum::
   :suffix: .

Runs
====

Every run that decided something is listed in the following table, failed
runs included. A dash means that the stage did not produce the figure. Each
run has a record of its own in this folder.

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
     - e2d54c4+
     - clock tree, before repair
     - -1,355
     - -773,086
     - -
     - -
     - -
     - 45,553

The commit cb9da8f+ means that commit with the control-unit fixes that were
in the working tree when the run started, which landed in the next commit.
