Both whole eyes through the top testbench, in the specified region order
========================================================================

The bench's ``both_eyes`` run sends both 2,160 x 2,160 eyes back to back, each as one pass of
4,624 blocks: the 4,489 full regions in raster order, then the 67 regions of the edge column, the
67 of the edge row and the corner. Eye 0 moves by a translation of (3, -2) pixels and eye 1 by
(-2, 3), with the block origins of the first column (eye 0) and the first row (eye 1) clamped to
the eye's edge, so those regions leave holes and drops and queue re-raster entries. The output and
re-raster ready inputs are held high. The span is counted from the cycle of the first fill beat of
eye 0 to the cycle of the end-of-eye entry of eye 1, as ``eye_order_extra_cycles`` counts a pass.

The RTL and bench were those of commit 860b06b, at W = 8 (``rtl/rpu_pkg.sv``), on Verilator 5.046
at ``-O3`` with one simulation thread:

.. code-block:: sh

   python3 -m model.make_cases --width 8 --out build/cases both_eyes
   BENCH_OUT=build/bench-eye BENCH_OPT=-O3 BENCH_JOBS=3 BENCH_CASES=build/cases \
     tests/bench/run.sh both_eyes

The model took 201 s and 2.3 GB for the expected results, the build 80 s, and the simulation 53.7 s
of wall time (about 21,700 cycles a second). The same run at W = 16 (``--width 16``) took 205 s,
about 60 s and 43.6 s.

Results
-------

::

   FIGURE both_eyes_beats 1166400
   FIGURE both_eyes_last_output_cycles 1167492
   FIGURE both_eyes_cycles 1167495
   FIGURE both_eyes_extra_cycles 1095
   FIGURE both_eyes_pixels_per_kcycle 7992
   records 9318240, re-raster entries 1082, fill beats 1166400, cycles 1167793
   BENCH PASS

+-----------------------------------+------------------------------+-------------+-------------+
| figure                            | before (workload window)     | W = 8       | W = 16      |
+===================================+==============================+=============+=============+
| both eyes, first beat to last     | about 1,166,700 (estimate)   | 1,167,495   | 1,167,284   |
| end-of-eye entry, cycles          |                              |             |             |
+-----------------------------------+------------------------------+-------------+-------------+
| cycles beyond one a beat          | 182 for a pass of 31 regions | 1,095       | 884         |
+-----------------------------------+------------------------------+-------------+-------------+
| against 1,170,000                 |                              | 2,505 under | 2,716 under |
+-----------------------------------+------------------------------+-------------+-------------+

The bench puts every fill stall down to the boundary that ends the block in which it fell. At
W = 8:

================================ ========== ============ ======
boundary                         boundaries with a stall cycles
================================ ========== ============ ======
full to full                     8,976      64           783
full to edge column              2          0            0
edge column to edge column       132        2            132
edge column to edge row          2          0            0
edge row to edge row             132        1            7
edge row to corner               2          0            0
corner of eye 0 to eye 1         1          0            0
last block to end-of-eye entry   1                       173
total                                                    1,095
================================ ========== ============ ======

Causes
------

- Eye 0 stalls after region (1, ry) for ry = 5 to 66: 3 cycles, then 12 in each row (735). Region
  (0, ry) queues eight re-raster entries at its boundary, four own tiles with holes and four tiles
  of region 1 with drops. The scheduler's scan then holds while its queue of four is full, so the
  boundary after region 1 waits. The first five rows cost nothing visible at the fill port, since
  the history ring of 64 beats still had room to absorb the stalls.
- Eye 1 stalls 37 cycles after its first region, which is the eye start draining the column, and
  11 after region (1, 0). The other regions of its first row queue the same eight entries each and
  show no stall.
- The sweep after the first 16-wide region costs 66 cycles in each eye (after region (67, 2)), as
  the plan predicts, and the edge row 7 cycles once.
- The end of eye 1 waits 173 cycles beyond its last beat for the banks, the output and the
  end-of-eye entry.

A probe with the same RTL, bench and order, but translations of (-3, -2) and (-2, -3) that clamp no
block, so that no region queues an entry, gave 1,166,685 cycles (285 beyond one a beat: 37 at the
eye start, 9 and 66 for the two sweeps, 173 at the end) with 9,331,200 records checked. Its vectors
were written by a scratch copy of the case and are not kept. Of the 810 cycles more in the measured
run, 746 follow the regions along the uncovered edges (735 in eye 0, 11 in eye 1), 57 the first sweep
of eye 0 (66 against 9) and 7 the edge row. At W = 16 the rows of eye 0 cost 9 cycles each.

What was checked
----------------

Every check of the workload run stayed on: each of the 9,318,240 records against the model's
bank-entry map and its per-region sum, no record twice or after its pass, every re-raster entry
against the model's multiset, the end-of-eye entry of each pass after its last output beat and its
last entry, and the output and re-raster data held while not taken. The run fails above 1,170,000
cycles.

Both checks were seen to fail once on bad input, on the same build and vectors. One flipped bit in
the expected sum of region (21, 65) of eye 1 gave ``ERROR cycle 1144787: region 9000 (rx 21 ry 65
eye 1): 1024 records with wrong contents``, and a scratch copy of the bench with its limit at
1,167,000 cycles (the message text left at 1170000) gave ``BENCH FAIL: 1 errors, first at cycle
1167743: both eyes take 1167495 cycles``.

Not covered: random ready patterns and fill gaps over a whole eye, netlists, and poses other than
translations. A pose that makes most regions queue entries was not run. Here a region that queued
eight entries cost up to 12 cycles at the next boundary, so such a pose could take more than the
margin of 3,600 cycles. The run is not one of the ten that CI runs. Those ten pass at both widths
with the widened pass word and the same figures as before, and ``signoff run signoff/rpu.toml
--only lock,design,bench`` passes its bench check (14 of 14 items, 31 s).
