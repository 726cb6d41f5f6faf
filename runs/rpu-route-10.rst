Placement density 0.62 and detailed routing of the rebuilt top
==============================================================

The routing violations of runs/rpu-route-9.rst sat mostly in the east strip, whose bands at x 130
to 160 um hold 70 to 72% of their free area after repair (runs/rpu-cts-31.rst). The twenty-eighth
placement (rpu-place-28, tree rpu-cts-33) is the flow of commit 42bb206 at a placement density of
0.62 instead of 0.70, from the floorplan of rpu-cts-31, with the same tree, repair passes and
global route, seven threads, in a worktree of its own.

Placement and repair
--------------------

Cell area over the free area by 10 um band across the die, placed (a probe on ``3_place.odb``,
not committed):

+----------------+---------------+---------------+
| band           | density 0.70  | density 0.62  |
+================+===============+===============+
| x 0 to 40 um   | 31 to 36%     | 39 to 50%     |
+----------------+---------------+---------------+
| x 60 to 120 um | 50 to 54%     | 43 to 47%     |
+----------------+---------------+---------------+
| x 130 to 160 um| 60 to 63%     | 56 to 59%     |
+----------------+---------------+---------------+

+----------------------------------------+-----------------------+-----------------------+
| figure                                 | 0.70 (rpu-cts-32)     | 0.62 (rpu-cts-33)     |
+========================================+=======================+=======================+
| placed setup at SS                     | -8.9 ps               | -21.5 ps              |
+----------------------------------------+-----------------------+-----------------------+
| hold cells: shift, capture, func       | 2,416, 3,268, 1,960   | 2,020, 3,796, 2,628   |
+----------------------------------------+-----------------------+-----------------------+
| func setup at SS after repair          | -112.8 ps (-27.4 ns)  | -106.3 ps (-34.1 ns)  |
+----------------------------------------+-----------------------+-----------------------+
| func hold at FF after repair           | -78.1 ps              | -70.3 ps              |
+----------------------------------------+-----------------------+-----------------------+
| shift and capture hold at FF           | -1.6 ps               | +8.5 ps               |
+----------------------------------------+-----------------------+-----------------------+
| global-route overflow (M2, M4, M6)     | 608 (113, 165, 304)   | 1,372 (312, 360, 678) |
+----------------------------------------+-----------------------+-----------------------+

The placed figure of rpu-cts-32 is that of rpu-cts-31, whose placement it shares. At 0.62 the
logic spreads into the south strip (501 tracks of overflow there) and to the tiles' west edges (382).

Detailed routing
----------------

``make -C flow/rpu do-5_2_route NUM_CORES=11 DETAILED_ROUTE_END_ITERATION=2`` on the 0.62
database, stopped during its third pass once the second had been read:

+------+-----------------------------+-----------------------------+
| pass | rpu-route-9 (0.70)          | 0.62                        |
+======+=============================+=============================+
| 0    | 116,702                     | 116,097 (29 minutes)        |
+------+-----------------------------+-----------------------------+
| 1    | 30,136                      | 31,521 (32 minutes)         |
+------+-----------------------------+-----------------------------+

::

    [INFO DRT-0199]   Number of violations = 31521.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      549    527      0   3495      0   1036      0    103      0     40      0      1
    Short                0   1567     67   1937     37   1934     20    117      3    162      3     18
    eolKeepOut           0   6543      0   1779      0   3927      0    539      0    119      0      6

The lower density did not change the router's first two passes, so it is not taken into the
flow; the density stays at 0.70.

Markers of rpu-route-9
----------------------

The router's report after the third pass of rpu-route-9 (25,153 markers, a probe on
``5_route_drc.rpt``, not committed) names the nets of each marker. 6,228 of them (25%) involve
VDD or VSS: 2,765 of the 3,063 M3 spacing markers, 1,183 of the 1,644 M3 shorts and 911 of the
1,372 M4 shorts, where signal wires meet the via stacks from the M2 rails to the M5 straps. The
M2 end-of-line keep-outs (5,521) involve no supply net. By x, 13,645 markers (54%) lie at x 120 to
150 um.

The fifth routed tile, whose grid has the same rails, straps and via stacks, passed through
16,285, 3,666 and 3,124 violations in its first three passes and dropped to 125 in the fourth and
0 in the fifth. The top's first three passes follow the same course (116,702, 30,136, 25,746), so
its fourth pass was the one to judge. A route of rpu-cts-32 (density 0.70) with four passes,
``DETAILED_ROUTE_END_ITERATION=3`` at ten threads and nothing else running, was started for that.
