Detailed routing of the top of the re-raster scheduler mend
==========================================================

The database is the global route of rpu-cts-34 (runs/rpu-cts-34.rst): the top of the present RTL
(commit 3a5ea87) on the rebuilt tile's views, all repair passes, 805 tracks of global-route
overflow. Detailed routing ran in a worktree at commit 3a5ea87 with
``make -C flow/rpu do-5_2_route NUM_CORES=10 DETAILED_ROUTE_END_ITERATION=16``, with nothing else
of size beside it. The pass limit is lower than the flow's 30 so that the route and its final
stages fit one working day; on rpu-route-12 the passes after 16 took the count from 322 to 140 in
2 h 40 min.

Passes
------

Violations after each pass (``DRT-0199``) and the pass's time, beside rpu-route-12 (RTL of commit
cc844bf, 608 tracks of global-route overflow):

+--------+------------+---------+-------------------------+----------+
| pass   | violations | minutes | rpu-route-12            | minutes  |
+========+============+=========+=========================+==========+
| 0      | 124,834    | 58      | 122,024                 | 36       |
+--------+------------+---------+-------------------------+----------+
| 1      | 35,657     | 60      | 36,025                  | 37       |
+--------+------------+---------+-------------------------+----------+
| 2      | 30,799     | 44      | 30,645                  | 25       |
+--------+------------+---------+-------------------------+----------+
| 3      | 7,332      | 34      | 6,441                   | 18       |
+--------+------------+---------+-------------------------+----------+
| 4      | 4,189      | 15      | 3,383                   | 8        |
+--------+------------+---------+-------------------------+----------+
| 5      | 3,231      | 12      | 2,593                   | 6        |
+--------+------------+---------+-------------------------+----------+
| 6      | 2,600      | 12      | 2,107                   | 6        |
+--------+------------+---------+-------------------------+----------+
| 7      | 2,340      | 11      | 1,731                   | 6        |
+--------+------------+---------+-------------------------+----------+
| 8      | 2,235      | 11      | 1,413                   | 5        |
+--------+------------+---------+-------------------------+----------+
| 9      | 2,154      | 14      | 1,313                   | 5        |
+--------+------------+---------+-------------------------+----------+
| 10     | 1,598      | 17      | 848                     | 6        |
+--------+------------+---------+-------------------------+----------+
| 11     | 1,376      | 14      | 647                     | 6        |
+--------+------------+---------+-------------------------+----------+
| 12     | 1,070      | 27      | 516                     | 5        |
+--------+------------+---------+-------------------------+----------+
| 13     | 941        | 16      | 410                     | 5        |
+--------+------------+---------+-------------------------+----------+
| 14     | 683        | 22      | 367                     | 6        |
+--------+------------+---------+-------------------------+----------+
| 15     | 582        | 21      | 362                     | 8        |
+--------+------------+---------+-------------------------+----------+
| 16     | 451        | 19      | 322                     | 8        |
+--------+------------+---------+-------------------------+----------+

The stage took 7 h 2 min at a peak of 44.5 GB (``time -v``); memory stayed at 37 to 44 GB of the
machine's 47 GB from pass 1 on. The first three passes took 1.6 times as long as on rpu-route-12
for about the same counts, and from pass 4 on the count stays above rpu-route-12's at every pass.

Where the violations lie
------------------------

The router's reports after passes 10 and 15 (``5_route_drc.rpt-N.rpt``, read by a probe script
that is not committed; a marker is counted at its box's centre):

+------+-------------------+-------------------------+---------------------------+-------------------+
| pass | markers in report | x 0 to 11 um (west)     | x 100 to 130 um (east)    | with a supply net |
+======+===================+=========================+===========================+===================+
| 10   | 1,388             | 383 (y 361 to 408 um)   | 998, 828 of them at y 80  | 63                |
|      |                   |                         | to 100 um                 |                   |
+------+-------------------+-------------------------+---------------------------+-------------------+
| 15   | 493               | 97 (y 396 to 407 um)    | 396, 289 of them at y 80  | 14                |
|      |                   |                         | to 100 um                 |                   |
+------+-------------------+-------------------------+---------------------------+-------------------+

After pass 15 the markers are on M2 (149), M4 (142), M3 (126), V3 (31), M5 (26), V4 (17) and V5
(2): end-of-line keep-out (201), shorts (105), recheck (93), cut spacing (50) and end-of-line
spacing (44). Beside the west pocket that rpu-route-12 also left (between the history SRAMs 3 and
2), this top keeps an east-strip cluster at y 80 to 100 um, which rpu-route-12 had cleared by pass
15; the global route's overflow at the tile east edges is 170 tracks here (runs/rpu-cts-34.rst).

The last pass left 451 (``DRT-0199``): end-of-line keep-out 163, shorts 93, metal spacing 70, cut
spacing 45, end-of-line spacing 38 and recheck 42; on M3 148, M4 124, M2 97, V3 27, M5 23, V4 16,
M1 11 and V5 2 (with V2 3).

Not run on this route
---------------------

The ECO stage, the top's sign-off and the rest of ``make -k checks`` (flat timing, the IR sum,
the targets and the Vt share on the final top) have no result in this record.

Scan checks on the final databases
----------------------------------

After fill and the final stages (``do-5_3_fillcell do-5_route do-5_route.sdc do-finish``), with the
routed tile of rpu_tile-route-6, ``make check-flush`` (the chain map of both final databases, then
the flush through every chain of their netlists)::

    chain_map: rpu, 144 chains of 499 to 500 flops, 0 errors
    SCAN FLUSH PASS: 144 chains, 81360 bits compared over 1066 shift cycles, longest latency 501

The chain map is the same, element for element, as the one from the global route (runs/rpu-cts-34.rst);
doc/scan_chains.csv and .rst are now its output from the final databases.

Final stage
-----------

The final report's routing and congestion images are committed as doc/images/rpu_routed.png and
doc/images/rpu_routed_congestion.png (``do-finish`` of this route).

Targets and Vt share on the final top
-------------------------------------

``make check-targets-top`` on the final top and the routed tile: every item passes but
utilization, 63.5% (25,950 um2 of cells in a free core of 40,864 um2) against 54.0%, so TARGETS
FAIL (54.0% when placed); scan_chains gives 144 chains of 499 to 500 flops. ``make check-vt``:
SLVT 2.99% of the tile's cells, 9.77% of the top's, 4.99% of the whole design's 462,357, VT
SHARE PASS.

Power and IR of the final top over the steady window
----------------------------------------------------

``signoff run signoff/rpu.toml --only power,ir,placement,grid,macros,structure -j 5`` on the final
top (activity counted from 486 to 5,682 ns of the workload run, each tile at the 16.03 mW of its
own run; estimate, typical-only SRAM view)::

    PASS  placement, structure, grid, macros, power
    FAIL  ir  drop/VDD: 3.9986 % (at most 2.1), 28 mV at clkbuf_4_15_0_core_clk_tap_93_clk (10.962, 366.93)
              drop/VSS: 4.3446 % (at most 2.1), 30.4 mV at hold35743 (0.837, 384.48)

Power is 284.2 mW, 170.5 mW of it in the tiles and SRAMs. The worst drops sit at the west edge, as
on the top of commit cc844bf (4.09% and 3.99% over whole runs, runs/signoff-6.rst). The shift
workload's run, the timing groups, the IR sum and flat timing had not finished when this was
written and have no result here.

Shift window and IR sum
-----------------------

``signoff run signoff/rpu_shift.toml --only power,ir -j 3`` (activity from 325 to 4,325 ns): power
and ir pass, 95.65 mW, drop 2.57% (limit 2.7%). ``make check-ir`` (IR SUM FAIL)::

    func   VDD  tile 0.209  top 3.999  sum 4.207  x1.25  5.259%  over 3.0%
    func   VSS  tile 0.179  top 4.345  sum 4.524  x1.25  5.655%  over 3.0%
    shift  VDD  tile 0.022  top 2.567  sum 2.589  x1.00  2.589%  ok
    shift  VSS  tile 0.020  top 2.149  sum 2.169  x1.00  2.169%  ok
