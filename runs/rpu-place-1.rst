rpu placement, first run
========================

This run took the top through synthesis, floorplan and global and detailed placement with
``make -C flow/rpu place`` (ORFS, ASAP7, LVT with SLVT allowed, synthesis at WC, corners slow and fast),
on the RTL as of commit fb3669a with the source tile width at 16. The tiles were black boxes read from
views that we wrote from the tile's placed database at 272 rows (110.16 x 73.44 um) with
``write_abstract_lef`` and ``write_timing_model``, before the tile flow wrote its own. Timing is at SS
with placement parasitics, ideal clocks, 5% OCV and 27 ps of setup uncertainty, read with
``constraints/rpu.sdc`` in ``func`` mode by ``make -C flow/rpu timing MODE=func``. Utilization is by
``scripts/utilization.tcl``. All figures rest on those interim tile views and on the typical-only SRAM
model, so they are estimates.

Outline
-------

Synthesis gave 91,268 cells, 28,325 of them flops, and 14,567 um2 of standard cells. The tiles and SRAMs
cover 68,841 um2. The floorplan swapped 28,312 flops for SDFH scan flops (``Scan swap: 28312 flops now
SDFH, 13 kept as plain flops``), which adds 2,063 um2. The outline of 151.74 x 670.68 um (core 150.66 x
669.60 um) was sized for about 17,300 um2 of placed cells at 54%, as doc/plan.rst derives under Floorplan.
The grid reported ``Mesh straps: VDD at 1.42 um and VSS at 5.356 um above the core edge, every 8.64 um``,
which is right over one VDD and one VSS M6 strap of every tile.

Placement
---------

Timing-driven global placement buffered the long nets of the column::

   [INFO RSZ-0038] Inserted 13373 buffers in 2390 nets.
   [INFO GPL-1014] Final placement area: 18871.67 (+9.00%)
   [INFO GPL-0042] Number of overflowed tiles: 199785 (63.87%)

Global placement took 25 minutes and resizing 9. Detailed placement was legal (``check_placement is
clean``) with a largest move of 37.7 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (taps included)
     - 110,486
   * - standard-cell area
     - 18,032 um2
   * - utilization (cells over core less macros and tiles)
     - 56.3%
   * - setup WNS, top registers, ``clk``
     - -925 ps (``u_xbar.info_first[16]``)
   * - setup TNS, top registers, ``clk``
     - -1,656.5 ns over 4,088 endpoints
   * - setup WNS, ``axi_clk`` / ``axi_clk_out``
     - +186 ps / +673 ps
   * - setup WNS, shift phases and ``test_clk``
     - +2,170 ps or more

Diagnosis
---------

The failing top registers are in the crossbar (1,145 endpoints, worst -925 ps), the resolve banks (2,335,
worst -718 ps), the scheduler (464, worst -805 ps) and the front (142, worst -271 ps). The worst path
runs from ``u_xbar.info_count[0]`` through about 30 gates and 17 placement buffers, so it has both too
many logic levels for 889 ps and a wire that crosses the column. The crossbar joins all eight lanes to
all eight banks, and the column is 648 um tall, so some of its wires are long wherever its cells sit.
These misses belong to the RTL, which must cut the crossbar and bank paths into more stages.

The tile pins fail too (WNS -2,054 ps at ``g_lane[7].u_tile/rst_n``), but the cause is the view: the
placed tile's clock net has no tree yet, and the timing model carries a clock tree path of 2.17 ns, so
every path into a tile is required 1.5 ns before the edge. We leave these endpoints out of the figures
above until the tile's views come from its clock tree stage.

The flow's own report, with ``test_mode`` and ``scan_en`` free, read WNS -2,985 ps and TNS -35,868 ns.
Most of that comes from ``test_mode`` reaching the SE pins of every scan flop through the enable gates,
timed from ``test_clk`` to ``clk`` and ``axi_clk``, which have no common period. It says nothing about the
functional paths, yet placement repair works on it.

The target check (``scripts/check_targets.tcl``) passed utilization, macros, tile pitch, macro
orientation, keep-outs, legality and scan flops. It failed on pin sides, where 12 AXI pins stood within
1 um of a corner, and on supplies, where 33,314 pins of placement buffers had no supply connection.

Fixes that followed
-------------------

- The north and south pin spans stop 2 um short of the corners (``flow/rpu/io.tcl``).
- The flow library now connects the supplies after detailed placement.
- The tile views are to be written from the tile's clock tree stage, and ``test_mode`` is to be cut from
  the scan enables in the flow's constraints (both asked of their owners).

Not checked here: hold, routing congestion beyond the placer's estimate, the power grid under load
(``check_power_grid`` and IR), and scan stitching, which the top flow does not do yet.
