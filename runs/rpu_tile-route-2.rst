rpu_tile, second routed run (GDS)
=================================

The tile was built again from its floorplan at commit 079839a with one free row at the north and south
edges of the core, the M6 supply straps kept at their positions for the top's grid, and the scan
stitching of the first run. ``make -C flow/rpu_tile finish NUM_CORES=6`` took 91 minutes in all, 57 of
them in detailed routing. The final report's supply check now passes::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The flow's final report (SS, extracted, the flow's SDC with scan_en free)::

   tns max -83.53
   wns max -9.22
   setup violation count 14
   hold violation count 0

.. list-table::
   :header-rows: 1

   * - figure
     - first routed run
     - this run
   * - setup WNS / TNS (ps)
     - +0.1 / 0 (global route)
     - -9.2 / -84 (final)
   * - hold violations
     - 0
     - 0
   * - detailed-route violations
     - 0
     - 0
   * - design area (um2)
     - 5,192
     - 5,197
   * - GDS
     - stopped at the final report
     - written

The layout is in doc/images/rpu_tile_routed.png. Views for the top were written from this database, one
corner per session, with extracted parasitics and without port drivers (insertion 123 ps at SS), and the
abstract's M5 blockage opened along the pin strips (see runs/rpu-route-1.rst). The sign-off of this
database is recorded in runs/signoff-1.rst once it has run.
