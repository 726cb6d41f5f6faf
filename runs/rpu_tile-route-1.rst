rpu_tile, first routed run
==========================

The tile went from synthesis to detailed routing at W = 8 on commit b9c5357 with scan stitched by
location after global placement (``flow/common/scan_stitch.tcl``: 4,495 flops in 144 chains of 31 or
32, a buffer on each scan output). It ran with ``make -C flow/rpu_tile finish NUM_CORES=6``.

The clock tree stage repaired setup first and then hold, with the SDC read again so that the port
budgets count from the mean register arrival::

   [INFO RSZ-0046] Found 1272 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2700 hold buffers.

Global routing had no overflow (M2 53%, M3 34%, M4 25%, M5 4%, M6 7% of resources), and its report gave
``worst slack max 0.14`` and ``hold violation count 0``. Detailed routing took 57 minutes on six threads
(8,545, 2,475, 2,166 and 635 violations after the first four passes) and ended with none.

The final report then stopped::

   [WARNING PSM-0039] Unconnected instance FILLER_0_1999/VSS at location (108.540um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

All 140 unconnected cells sit in the bottom row. The core filled the die, so the bottom row's VSS rail
lay on the die edge, and the grid gave it no via to the M5 straps. The next run keeps one row free at the
north and south edges (core 0.27 um inside the die, 270 rows), which leaves the outline unchanged for
the top.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (run 2)
     - this run, global route
   * - setup worst slack (ps)
     - +0.6
     - +0.1
   * - hold violations
     - not repaired
     - 0
   * - design area (um2, incl. taps and fill-free cells)
     - 4,837
     - 5,192
   * - detailed-route violations
     -
     - 0

Timing views written from this database (extracted, one corner per session) give a clock insertion of
106 to 134 ps at SS, against 179 to 193 ps in the views from the placed tree of the previous session. The
top's clock tree is built on these routed views. No GDS was written and no sign-off ran on this run.
