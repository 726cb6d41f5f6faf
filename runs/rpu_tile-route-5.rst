rpu_tile, fifth routed tile: clean rebuild from synthesis
=========================================================

The fourth routed tile (runs/rpu_tile-route-4.rst) was signed off on a build that had re-run from the
clock tree stage after the setup margin was added. This run rebuilt the tile on a new machine from an
empty build folder with the committed configuration, through every stage from synthesis
(``make tile-views-final THREADS=8``, 43 minutes to the three timing views), and ran the whole
sign-off on it: ``signoff run signoff/rpu_tile.toml -j 4`` and its shift-workload variant
(``-D suffix=-shift -D workload=shift -D power_mode=shift``).

The tile's flow files and RTL are unchanged since commit 0415a08, and the rebuild reproduced the
fourth tile's figures to the last digit:

.. list-table::
   :header-rows: 1

   * - figure (signoff report.json)
     - fourth tile
     - fifth tile
   * - verdict, functional workload
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks
   * - setup slack, func SS
     - +12.7 ps
     - +12.677 ps
   * - hold slack, func FF
     - +4.8 ps
     - +4.844 ps
   * - power, functional workload
     - 15.68 mW
     - 15.681 mW
   * - worst drop, functional workload
     - 0.209%
     - 0.2087%
   * - cell area
     - 5,177 um2
     - 5,177.04 um2
   * - router violations
     - 0
     - 0

Detailed routing needed four optimisation passes (3,666, 3,280, 125 and 0 violations). The LEF
abstract written from the routed tile is byte for byte the one written from its placement, which the
top's synthesis and placement in this session used.

Sign-off repeated after the top's RTL changes
---------------------------------------------

The top's RTL changed after this tile's sign-off (the pose stages kept apart, the side delay line's
last stage copied per lane); the tile's RTL did not. The top's whole sign-off (runs/signoff-5.rst)
therefore failed 'levels', since the tile's report was older than that RTL. Both tile runs were
repeated on the same routed tile at 4 jobs: ``signoff run signoff/rpu_tile.toml`` gave SIGNOFF PASS,
27 checks, in about 20 minutes, setup +12.7 ps, hold +4.8 ps, 15.681 mW; the shift variant gave
SIGNOFF PASS, 27 checks, 3.357 mW. Its bench runs are the top's bench on the present RTL.
