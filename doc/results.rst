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
| ``rpu-full``           | seventh routed top                   | runs/signoff-5.rst, SIGNOFF FAIL             |
+------------------------+--------------------------------------+----------------------------------------------+
| ``rpu-shift``          | seventh routed top, shift workload   | runs/signoff-4.rst, ``--only lock,power,ir`` |
+------------------------+--------------------------------------+----------------------------------------------+
| flat                   | fifth routed tile in the seventh     | runs/signoff-4.rst,                          |
|                        | routed top                           | ``scripts/flat_timing.sh``, FLAT TIMING FAIL |
+------------------------+--------------------------------------+----------------------------------------------+
| IR sum                 | the four sign-off runs above         | ``scripts/ir_sum.py``, IR SUM FAIL           |
+------------------------+--------------------------------------+----------------------------------------------+

The tile is signed off. The figures of the top and the flat figures are of the seventh routed top
(runs/rpu-route-7.rst). It was synthesized from the RTL of commit 52a9365, which has changed
since, and it is not signed off. The top of commit cc844bf was routed later (runs/rpu-route-12.rst)
and signed off in part (runs/signoff-6.rst, figures in the README), and the present RTL's top is
globally routed only (runs/rpu-cts-34.rst). The top's figures rest on the SRAMs' typical-only view
and are therefore estimates. The tile holds no SRAM, so its figures are not. The tile's power is
taken over the bench's steady window in the functional workload and over the shift in the shift
workload, and the top's figures here are over whole runs.

The shift-workload run of the top is named ``rpu-shift`` here. The present configuration names it
``rpu_shift`` (``signoff/rpu_shift.toml``), which has not run yet. ``rpu-shift`` used the same
routed database as ``rpu-full``, but its report lists older versions of three RTL files and the
SDC.

Timing
------

The slack is the worst over every endpoint of a mode, with extracted parasitics and 5% OCV, in ps.
The typical corner lies between SS and FF and is left out. The columns ``rpu-full`` and flat are
estimates.

Setup:

+---------+--------+------------------------+-------------------------+------------------------+
| mode    | corner | ``rpu_tile``           | ``rpu-full``            | flat                   |
+=========+========+========================+=========================+========================+
| func    | SS     | +12.7                  | -1,008.3                | -1,072.3               |
+---------+--------+------------------------+-------------------------+------------------------+
| func    | FF     | +233.7                 | -664.7                  | -698.8                 |
+---------+--------+------------------------+-------------------------+------------------------+
| shift   | SS     | +4,198.2               | +145.2                  | +185.9                 |
+---------+--------+------------------------+-------------------------+------------------------+
| shift   | FF     | +4,333.6               | +615.9                  | +629.4                 |
+---------+--------+------------------------+-------------------------+------------------------+
| capture | SS     | +4,127.7               | +145.2                  | +185.9                 |
+---------+--------+------------------------+-------------------------+------------------------+
| capture | FF     | +4,216.5               | +615.9                  | +629.4                 |
+---------+--------+------------------------+-------------------------+------------------------+

Hold:

+---------+--------+------------------------+-------------------------+------------------------+
| mode    | corner | ``rpu_tile``           | ``rpu-full``            | flat                   |
+=========+========+========================+=========================+========================+
| func    | SS     | +23.0                  | -1,045.7                | -1,045.7               |
+---------+--------+------------------------+-------------------------+------------------------+
| func    | FF     | +4.8                   | -1,028.3                | -1,028.3               |
+---------+--------+------------------------+-------------------------+------------------------+
| shift   | SS     | +23.0                  | -704.4                  | -605.7                 |
+---------+--------+------------------------+-------------------------+------------------------+
| shift   | FF     | +4.8                   | -692.1                  | -644.6                 |
+---------+--------+------------------------+-------------------------+------------------------+
| capture | SS     | +23.0                  | -1,161.4                | -1,161.7               |
+---------+--------+------------------------+-------------------------+------------------------+
| capture | FF     | +4.8                   | -1,073.5                | -1,073.8               |
+---------+--------+------------------------+-------------------------+------------------------+

The worst paths, as the reports name them:

- ``rpu_tile``: setup in func at SS from the reciprocal's second stage into the depth multiplier. Hold
  at SS from ``cfg_pose[278]`` into the input register, and at FF in the homography's scan path.
  The same paths are worst in every mode, so the hold figures repeat.
- ``rpu-full``, func setup: pose stage 7 to tile 7's ``cfg_pose[89]``, 6,730 endpoints at SS.
  Synthesis had merged the eight pose stages into one register, which the RTL now prevents. In
  shift and capture the worst setup path is also a pose stage into a tile.
- ``rpu-full``, func hold: the register file's ``shadow`` to ``active`` registers, from the AXI
  clock to the core clock.
- ``rpu-full``, shift hold: at SS the worst is at the ``out_data`` outputs, and the worst inside
  the top is -515.5 ps (a lane FIFO word into a crossbar scan input). At FF it is tile 1's
  ``res_valid`` into its lane FIFO.
- ``rpu-full``, capture hold: the scan enable staging flop into the register file's scan enables,
  46,352 endpoints at SS.

The flat run links both routed netlists with the sign-off's SPEF of each level, one session a mode
and corner. Unlike the top's own run, it times the paths inside the tiles, and it agrees with the
top's run to within 64 ps in func. TNS and the path reports are in ``build/checks/flat``.

Static IR drop
--------------

The limit is 3% of the 0.7 V supply per rail, with the functional workload taken at 1.25 times
its power and the shift workload at its own power. The tile's drop adds to the top's at the tile's
pins, so the limit is shared out between the levels. Each level is measured at the workload's own
power against its share:

- ``rpu_tile``: 0.3% in both workloads.
- ``rpu``: 2.1% in the functional workload and 2.7% in shift.

The analysis is static with ideal supplies, fed at the bump points at the top and over the M6 pins
at the tile. The shares fill the limit exactly, since 1.25 x (0.3 + 2.1) = 3.0 and 0.3 + 2.7 = 3.0. The reports
judged their runs against the bars in force at the time (0.4% for the tile and 2% for the top), so
the tables below judge against the present shares.

Each level:

+--------------+------------+--------------------+----------+-------------------+-------------------+--------+--------+
| level        | workload   | run                | power    | VDD               | VSS               | share  | result |
+==============+============+====================+==========+===================+===================+========+========+
| ``rpu_tile`` | functional | ``rpu_tile``       | 16.03 mW | 0.209% (1.46 mV)  | 0.179% (1.26 mV)  | 0.3%   | met    |
+--------------+------------+--------------------+----------+-------------------+-------------------+--------+--------+
| ``rpu_tile`` | shift      | ``rpu_tile-shift`` | 3.15 mW  | 0.022% (0.16 mV)  | 0.020% (0.14 mV)  | 0.3%   | met    |
+--------------+------------+--------------------+----------+-------------------+-------------------+--------+--------+
| ``rpu``      | functional | ``rpu-full``,      | 269.9 mW | 3.54% (24.8 mV)   | 4.30% (30.1 mV)   | 2.1%   | missed |
|              |            | estimate           |          |                   |                   |        |        |
+--------------+------------+--------------------+----------+-------------------+-------------------+--------+--------+
| ``rpu``      | shift      | ``rpu-shift``,     | 96.15 mW | 2.37% (16.6 mV)   | 2.15% (15.0 mV)   | 2.7%   | met    |
|              |            | estimate           |          |                   |                   |        |        |
+--------------+------------+--------------------+----------+-------------------+-------------------+--------+--------+

The top's power includes the SRAMs and the eight tiles, 167.7 mW of it in the functional workload
and 68.9 mW in shift. The worst places are:

- ``rpu_tile``: the clock buffer ``clkbuf_4_4_0_clk`` at (18.5, 51.3) on VDD and ``clkload0`` at
  (13.6, 20.3) on VSS, in both workloads.
- ``rpu``, functional: the register tree's clock buffers in the west strip,
  ``clkbuf_5_17_0_core_clk_regs`` at (10.9, 532.7) on VDD and ``clkbuf_3_4_1_core_clk_regs`` at
  (1.5, 548.6) on VSS.
- ``rpu``, shift: history SRAM 3 at (4.7, 369.8) on VDD and history SRAM 7 at (4.7, 41.5) on VSS.

Both levels summed (``python3 scripts/ir_sum.py --workload func 1.25 rpu_tile rpu-full --workload
shift 1.0 rpu_tile-shift rpu-shift``), IR SUM FAIL:

+------------+------+--------+-------+-------+--------+------------------+--------+
| workload   | rail | tile   | top   | sum   | scale  | sum at scale     | result |
+============+======+========+=======+=======+========+==================+========+
| functional | VDD  | 0.209% | 3.54% | 3.75% | 1.25   | 4.68% (32.8 mV)  | over   |
+------------+------+--------+-------+-------+--------+------------------+--------+
| functional | VSS  | 0.179% | 4.30% | 4.48% | 1.25   | 5.60% (39.2 mV)  | over   |
+------------+------+--------+-------+-------+--------+------------------+--------+
| shift      | VDD  | 0.027% | 2.37% | 2.40% | 1.0    | 2.40% (16.8 mV)  | met    |
+------------+------+--------+-------+-------+--------+------------------+--------+
| shift      | VSS  | 0.021% | 2.15% | 2.17% | 1.0    | 2.17% (15.2 mV)  | met    |
+------------+------+--------+-------+-------+--------+------------------+--------+

The sums rest on the top's runs, so they are estimates. They were made with the fifth routed
tile's runs over whole runs, whose shift drop was 0.027% and 0.021%. The sum in runs/signoff-5.rst took shift at
1.25 times its power as well (3.00% and 2.71%). The script now takes shift at its own power.

Drop maps
---------

Each picture shows one level and workload, VDD on the left and VSS on the right, north up. A bin
holds the worst drop of the cell pins in it, 1.38 um square at the tile and 4.19 um at the top.
The colour runs from dark blue (no drop) through green to yellow at the level's share, and red is
above the share. Grey bins hold no cell pin of the level, which at the top are the tiles and the
SRAMs. The dot inside each tile is the tile instance's own entry in the top's analysis.

``scripts/drop_map.py`` draws the pictures from each run's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, which hold the voltage at every cell pin as the sign-off's analysis solved
it, and from the supply in ``ir/NET.log``. The committed pictures were made by ``make drop-maps
TOP_RUN=rpu-full TOP_SHIFT_RUN=rpu-shift`` on a build holding the runs above. The script stops
with an error and writes no picture when a run folder, a voltage file, its log or the limits file
is missing, or when a line of a voltage file cannot be read. It was seen to stop on a copy of the
tile's run without ``ir/VSS.voltage.csv`` and on one with a voltage cut from a line.

.. figure:: images/drop_rpu_tile_func.png

   ``rpu_tile``, functional workload, run ``rpu_tile``. Scale 0 to 2.1 mV (0.3%), worst 1.46 mV.

.. figure:: images/drop_rpu_tile_shift.png

   ``rpu_tile``, shift workload, run ``rpu_tile-shift``. Scale 0 to 2.1 mV (0.3%), worst 0.19 mV.

.. figure:: images/drop_rpu_func.png

   ``rpu``, functional workload, run ``rpu-full`` of the seventh routed top (estimate). Scale 0 to
   14.7 mV (2.1%), worst 30.1 mV.

.. figure:: images/drop_rpu_shift.png

   ``rpu``, shift workload, run ``rpu-shift`` of the seventh routed top (estimate). Scale 0 to
   18.9 mV (2.7%), worst 16.6 mV.

The tile's drop follows its clock buffers and stays below 70% of its share. At the top, the
functional workload exceeds the share almost only in the west strip, where the history SRAMs and
the register tree's clock buffers stand, and on VSS also in the east strip beside the resolve banks. In shift the top stays below its share,
and the highest drop is again beside the history SRAMs.

Not measured
------------

- No routed top of the present flow, so no timing or IR figure of the present RTL at the top.
- No run of ``rpu_shift`` under the present configuration. The shift figures of the top come from
  ``rpu-shift`` of runs/signoff-4.rst.
- Flat timing has not run since runs/signoff-4.rst, and never on the present RTL.
- The typical corner is in the reports but not in the tables.
