Timing and IR drop results
==========================

The block ``rpu`` holds eight copies of the hardened lane tile ``rpu_tile`` in one column, with the
history SRAMs in the west strip and the resolve banks in the east strip. Each level is signed off
on its own, and the top sees the tile through its abstract and Liberty views. This note gives the
setup and hold slack of both levels and of both levels timed flat, and the static IR drop of the
functional and the shift workload at each level and summed.

Runs
----

Every figure below names one of these runs. The folders are those of ``build/signoff``.

+------------------------+--------------------------------------+----------------------------------------------+
| run                    | database                             | record and verdict                           |
+========================+======================================+==============================================+
| ``rpu_tile``           | rebuilt routed tile                  | runs/rpu-cts-34.rst, SIGNOFF PASS            |
+------------------------+--------------------------------------+----------------------------------------------+
| ``rpu_tile-shift``     | rebuilt routed tile, shift workload  | runs/rpu-cts-34.rst, SIGNOFF PASS            |
+------------------------+--------------------------------------+----------------------------------------------+
| ``rpu``                | routed top of the present RTL        | runs/signoff-7.rst, SIGNOFF FAIL             |
|                        | (runs/rpu-route-13.rst)              |                                              |
+------------------------+--------------------------------------+----------------------------------------------+
| ``rpu_shift``          | the same top, shift workload         | runs/rpu-route-13.rst,                       |
|                        |                                      | ``--only power,ir``, both pass               |
+------------------------+--------------------------------------+----------------------------------------------+
| flat                   | the routed tile in the routed top    | ``make check-flat``                          |
|                        |                                      | (``scripts/flat_timing.sh``),                |
|                        |                                      | FLAT TIMING FAIL                             |
+------------------------+--------------------------------------+----------------------------------------------+
| IR sum                 | the four sign-off runs above         | ``make check-ir`` (``scripts/ir_sum.py``),   |
|                        |                                      | IR SUM FAIL                                  |
+------------------------+--------------------------------------+----------------------------------------------+

The tile is signed off. The top is not: it is routed to the router's 16th pass with 451 violations
left, and the ECO stage has not run on it (runs/rpu-eco-1.rst). The top's figures rest on the SRAMs'
typical-only view and are therefore estimates. The tile holds no SRAM, so its figures are not. Power
is taken over the bench's steady window (486 to 5,682 ns at the top) in the functional workload and
over the shift in the shift workload, at both levels.

Timing
------

The slack is the worst over every endpoint of a mode, outputs included, with extracted parasitics
and 5% OCV, in ps. The typical corner lies between SS and FF and is left out. The columns ``rpu``
and flat are estimates. In shift and capture the outputs are timed at the ``shift_clk_out`` pin.

Setup:

+---------+--------+------------------------+-------------------------+------------------------+
| mode    | corner | ``rpu_tile``           | ``rpu``                 | flat                   |
+=========+========+========================+=========================+========================+
| func    | SS     | +12.7                  | -252.9                  | -252.9                 |
+---------+--------+------------------------+-------------------------+------------------------+
| func    | FF     | +233.7                 | +79.1                   | +87.7                  |
+---------+--------+------------------------+-------------------------+------------------------+
| shift   | SS     | +4,198.2               | +506.9                  | +506.9                 |
+---------+--------+------------------------+-------------------------+------------------------+
| shift   | FF     | +4,333.6               | +635.0                  | +635.0                 |
+---------+--------+------------------------+-------------------------+------------------------+
| capture | SS     | +4,127.7               | +506.9                  | +506.9                 |
+---------+--------+------------------------+-------------------------+------------------------+
| capture | FF     | +4,216.5               | +635.0                  | +635.0                 |
+---------+--------+------------------------+-------------------------+------------------------+

Hold:

+---------+--------+------------------------+-------------------------+------------------------+
| mode    | corner | ``rpu_tile``           | ``rpu``                 | flat                   |
+=========+========+========================+=========================+========================+
| func    | SS     | +23.0                  | -68.3                   | -111.3                 |
+---------+--------+------------------------+-------------------------+------------------------+
| func    | FF     | +4.8                   | -89.8                   | -79.3                  |
+---------+--------+------------------------+-------------------------+------------------------+
| shift   | SS     | +23.0                  | -103.6                  | -109.6                 |
+---------+--------+------------------------+-------------------------+------------------------+
| shift   | FF     | +4.8                   | -98.9                   | -71.5                  |
+---------+--------+------------------------+-------------------------+------------------------+
| capture | SS     | +23.0                  | -103.6                  | -124.8                 |
+---------+--------+------------------------+-------------------------+------------------------+
| capture | FF     | +4.8                   | -98.9                   | -98.9                  |
+---------+--------+------------------------+-------------------------+------------------------+

The worst paths, as the reports name them:

- ``rpu_tile``: setup in func at SS from the reciprocal's second stage into the depth multiplier. Hold
  at SS from ``cfg_pose[278]`` into the input register, and at FF in the homography's scan path.
  The same paths are worst in every mode, so the hold figures repeat.
- ``rpu``, func setup: ``u_xbar.stage_count[1][7]`` to ``u_xbar.stage_first[1][226]``, 2,481
  endpoints at SS. The launching flop hangs on a tap of the core tree and is clocked 240 ps later
  than the capturing one. ``out_data`` misses its output budget by 181.6 ps at SS.
- ``rpu``, func hold: ``fill_data[24]`` into history 0's ``write_data_q[24]``, 1,205 endpoints at
  FF; ``s_axi_rvalid`` misses by 8.4 ps at FF.
- ``rpu``, shift and capture hold: ``out_data[429]`` at the ``shift_clk_out`` pin, 602 of 698
  outputs at FF. Inside the block the worst is -54.7 ps at FF, tile 0's ``res_data[3]`` into result
  FIFO 0, and -67.6 ps at SS, lane 1's pose flop into the tile's ``cfg_pose[191]``.

The flat run links both routed netlists with the sign-off's SPEF of each level, one session a mode
and corner. Unlike the top's own run, it times the paths inside the tiles. Its func setup at SS is
the top's own figure. At SS its hold is worse than the top's own run by 43 ps in func, 6 ps in
shift and 21 ps in capture; at FF it is better by 10.5 ps in func and 27.4 ps in shift and equal
in capture. The differences were not analysed. TNS and the path reports are in
``build/checks/flat``.

Static IR drop
--------------

The limit is 3% of the 0.7 V supply per rail, with the functional workload taken at 1.25 times
its power and the shift workload at its own power. The tile's drop adds to the top's at the tile's
pins, so the limit is shared out between the levels. Each level is measured at the workload's own
power against its share:

- ``rpu_tile``: 0.3% in both workloads.
- ``rpu``: 2.1% in the functional workload and 2.7% in shift.

The analysis is static with ideal supplies, fed at the bump points at the top and over the M6 pins
at the tile. The shares fill the limit exactly, since 1.25 x (0.3 + 2.1) = 3.0 and 0.3 + 2.7 = 3.0.

Each level:

+--------------+------------+--------------------+-----------+-------------------+-------------------+--------+--------+
| level        | workload   | run                | power     | VDD               | VSS               | share  | result |
+==============+============+====================+===========+===================+===================+========+========+
| ``rpu_tile`` | functional | ``rpu_tile``       | 16.03 mW  | 0.209% (1.46 mV)  | 0.179% (1.26 mV)  | 0.3%   | met    |
+--------------+------------+--------------------+-----------+-------------------+-------------------+--------+--------+
| ``rpu_tile`` | shift      | ``rpu_tile-shift`` | 3.15 mW   | 0.022% (0.16 mV)  | 0.020% (0.14 mV)  | 0.3%   | met    |
+--------------+------------+--------------------+-----------+-------------------+-------------------+--------+--------+
| ``rpu``      | functional | ``rpu``, estimate  | 284.2 mW  | 4.00% (28.0 mV)   | 4.34% (30.4 mV)   | 2.1%   | missed |
+--------------+------------+--------------------+-----------+-------------------+-------------------+--------+--------+
| ``rpu``      | shift      | ``rpu_shift``,     | 95.65 mW  | 2.57% (18.0 mV)   | 2.15% (15.0 mV)   | 2.7%   | met    |
|              |            | estimate           |           |                   |                   |        |        |
+--------------+------------+--------------------+-----------+-------------------+-------------------+--------+--------+

The top's power includes the SRAMs and the eight tiles, 170.5 mW of it in the functional workload
and 67.2 mW in shift. The worst places are:

- ``rpu_tile``: the clock buffer ``clkbuf_4_4_0_clk`` at (18.5, 51.3) on VDD and ``clkload0`` at
  (13.6, 20.3) on VSS, in both workloads.
- ``rpu``, functional: the core tree's tap buffer ``clkbuf_4_15_0_core_clk_tap_93_clk`` at
  (10.96, 366.93) on VDD and the hold cell ``hold35743`` at (0.84, 384.48) on VSS, both at the
  west edge.
- ``rpu``, shift: history SRAM 3 at (4.72, 369.84) on VDD and history SRAM 7 at (4.72, 41.52) on
  VSS.

Both levels summed (``make check-ir``), IR SUM FAIL:

+------------+------+--------+--------+--------+--------+------------------+--------+
| workload   | rail | tile   | top    | sum    | scale  | sum at scale     | result |
+============+======+========+========+========+========+==================+========+
| functional | VDD  | 0.209% | 4.00%  | 4.21%  | 1.25   | 5.26%            | over   |
+------------+------+--------+--------+--------+--------+------------------+--------+
| functional | VSS  | 0.179% | 4.34%  | 4.52%  | 1.25   | 5.66%            | over   |
+------------+------+--------+--------+--------+--------+------------------+--------+
| shift      | VDD  | 0.022% | 2.57%  | 2.59%  | 1.0    | 2.59%            | met    |
+------------+------+--------+--------+--------+--------+------------------+--------+
| shift      | VSS  | 0.020% | 2.15%  | 2.17%  | 1.0    | 2.17%            | met    |
+------------+------+--------+--------+--------+--------+------------------+--------+

The sums rest on the top's runs, so they are estimates.

Drop maps
---------

Each picture shows one level and workload, VDD on the left and VSS on the right, north up. A bin
holds the worst drop of the cell pins in it, 1.38 um square at the tile and 4.19 um at the top.
The colour runs from dark blue (no drop) through green to yellow at the level's share, and red is
above the share. Grey bins hold no cell pin of the level, which at the top are the tiles and the
SRAMs. The dot inside each tile is the tile instance's own entry in the top's analysis.

``scripts/drop_map.py`` draws the pictures from each run's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, which hold the voltage at every cell pin as the sign-off's analysis solved
it, and from the supply in ``ir/NET.log``. The committed pictures were made by ``make drop-maps``
on a build holding the runs above. The script stops
with an error and writes no picture when a run folder, a voltage file, its log or the limits file
is missing, or when a line of a voltage file cannot be read. It was seen to stop on a copy of the
tile's run without ``ir/VSS.voltage.csv`` and on one with a voltage cut from a line.

.. figure:: images/drop_rpu_tile_func.png

   ``rpu_tile``, functional workload, run ``rpu_tile``. Scale 0 to 2.1 mV (0.3%), worst 1.46 mV.

.. figure:: images/drop_rpu_tile_shift.png

   ``rpu_tile``, shift workload, run ``rpu_tile-shift``. Scale 0 to 2.1 mV (0.3%), worst 0.16 mV.

.. figure:: images/drop_rpu_func.png

   ``rpu``, functional workload, run ``rpu`` (estimate). Scale 0 to 14.7 mV (2.1%), worst
   30.4 mV.

.. figure:: images/drop_rpu_shift.png

   ``rpu``, shift workload, run ``rpu_shift`` (estimate). Scale 0 to 18.9 mV (2.7%), worst
   18.0 mV.

The tile's drop follows its clock buffers and stays below 70% of its share. At the top, the
functional workload exceeds the share on both rails in the west strip, where the history SRAMs
and the core tree's tap buffers stand, and in the east strip beside the resolve banks. In shift the
top stays below its share, and the highest drop is beside the history SRAMs.

Not measured
------------

- The ECO stage has not run on the routed top, so every top figure above is of the route before
  repair on its own wiring (runs/rpu-eco-1.rst).
- The typical corner is in the reports but not in the tables.
