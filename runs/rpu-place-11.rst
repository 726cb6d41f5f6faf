rpu, eleventh placement: the tile column moved west
===================================================

Cause
-----

The global route of runs/rpu-route-6.rst overflowed at the tiles' east edges and in the channels.
Cells keep their names only at registers in the flat netlist, so each unnamed cell of that placed
database was given the unit of the named cells on its nets, in six passes (a scratch script; 623 um2
of cells were left without a unit). The area by unit and by strip, x < 27 um west, x > 136 um east:

.. list-table::
   :header-rows: 1

   * - unit
     - area
     - west
     - column and channels
     - east
   * - lane FIFOs (``u_front.g_result``)
     - 7,486 um2
     - 5,093 um2
     - 2,109 um2
     - 285 um2
   * - banks (``g_bank``)
     - 6,333 um2
     - 0
     - 283 um2
     - 6,050 um2
   * - crossbar
     - 2,365 um2
     - 941 um2
     - 906 um2
     - 518 um2
   * - output
     - 1,159 um2
     - 1 um2
     - 17 um2
     - 1,141 um2
   * - scheduler
     - 1,102 um2
     - 651 um2
     - 204 um2
     - 247 um2
   * - fill, issue, side delay, block FIFO, history
     - 1,045 um2
     - 1,028 um2
     - 17 um2
     - 0

Two thirds of the lane FIFOs sat in the west strip, so every result word crossed the column twice,
from the tile's east edge to its FIFO and back to the crossbar, through the channels. The east
strip's logic needs about 18,400 um2 and the west strip's about 1,050 um2, but both strips were 26 um
wide, and the placer spread the east strip's logic wherever there was room.

Fix
---

The tile column stands 12.42 um from the core's west edge (``TILE_WEST_STRIP``), which leaves the
history SRAM, its halo and a channel of about 3 um in the west strip. Two placements on the tile's
routed views and the netlist of commit 069e1ff, with a die of 166.48 x 670.68 um, then compared the
placement density. Timing is the placed SS figure of ``make -C flow/rpu timing`` (ideal clocks, SRAMs
on their typical view, so an estimate); overflow is a global route of the placed database with three
overflow iterations (a scratch script on ``3_place.odb`` with the flow's routing layer setup).

.. list-table::
   :header-rows: 1

   * - density
     - setup
     - TNS
     - overflow
     - wire length
   * - 0.62
     - -46.4 ps
     - -0.49 ns
     - 8,359
     - 1.62 m
   * - 0.70
     - -45.6 ps
     - -0.31 ns
     - 7,746
     - 1.53 m

The first global route of the old floorplan's placed database had left 58,480 tracks. At 0.70 the
lane FIFOs hold 4,709 um2 in the east strip, 2,135 um2 in the channels and 550 um2 in the west. The
worst endpoints are scan inputs of FIFO words and history write data (-45.6 ps); the worst data
endpoints are ``fill_ready`` (-18.2 ps), the crossbar's ``info_live`` (-4.0 ps) and the scheduler's
``s3_valid`` (-3.3 ps). The scheduler's drop flag, the worst endpoint before, left the list with the
registered cell index of commit 069e1ff.

What remains
------------

- Horizontal overflow (5,010) lies within 13 um of the tiles' east edges, near their north-east and
  south-east corners and in the channels: the lane FIFOs' gated clocks and write data, and pose bits
  195 to 255, whose tile pins sit at the east end of the north edge.
- Vertical overflow (2,736) lies over the middle of the tiles, on M7: the pose broadcast and the scan
  connections between tiles.
- The target check failed utilization at 50.7% (21,243 um2 of cells), below the 51% floor, so the
  outline was narrowed to 164.92 um (52%) for the next run.
- Both runs used the output register and skid of the frozen RTL; the output ring of commit 52a9365
  came with the next run.
