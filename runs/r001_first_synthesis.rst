===================================
R001 First synthesis at 16 banks
===================================

.. sectnum::
   :suffix: .

Run
===

The first synthesis of the whole RTL ran through the flow's synthesis stage
(``make synth``, ``NUM_BANKS`` = 16) with the slang front end, LVT first and
hierarchy kept so that cells can be counted by unit. Only synthesis ran.
Floorplan and placement of the real netlist had not run when this record was
written.

Result
======

The report gives the figures in the following table. They are taken from the
synthesis statistics of that run and rest on the typical-only views of the
SRAM and register-file macros for their area.

===============================  ============
Figure                           Value
===============================  ============
Cells, whole block               141,107
Chip area (um2)                  40,456
Sequential area (um2)            6,232 (15.4%)
Ring bank macros                 16
State macros                     4
===============================  ============

The lines of the statistics report that carry the totals are these::

   141107 4.05E+04 cells
   Chip area for top module '\nosean_tfe': 40455.627040
     of which used for sequential elements: 6231.550320 (15.40%)

Diagnosis
=========

The cell count is about three times the specification's estimate of 48,000.
The count from the hierarchical statistics includes every leaf cell of every
unit, and the connection table alone takes about 8,070 um2 of cell area. The
bank count was not yet set against the estimate, because the figures by unit
were read only from this one run. The figure stands in ``signoff/pending``
under ``cell_count`` until the bank count and the count by unit are settled.
