Four passes of detailed routing on the rebuilt top
==================================================

The database is the global route of rpu-cts-32 (runs/rpu-cts-31.rst): the top rebuilt from
synthesis on the tile abstract with M6 open, the tile clock muxes in the core tree, placement
density 0.70, all repair passes, 608 tracks of global-route overflow. Detailed routing ran as
``make -C flow/rpu do-5_2_route NUM_CORES=10 DETAILED_ROUTE_END_ITERATION=3`` in a worktree of its
own with nothing else running: 1 h 56 min, peak 42.9 GB. The fifth routed tile fell steeply in its
fourth pass after two flat ones (runs/rpu-route-10.rst), and so did the top:

+------+--------------+-------------+
| pass | violations   | time        |
+======+==============+=============+
| 0    | 122,024      | 32 minutes  |
+------+--------------+-------------+
| 1    | 36,025       | 34 minutes  |
+------+--------------+-------------+
| 2    | 30,645       | 25 minutes  |
+------+--------------+-------------+
| 3    | 6,441        | 17 minutes  |
+------+--------------+-------------+

::

    [INFO DRT-0199]   Number of violations = 6441.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    309      0    135      0     22      0      5      0
    Metal Spacing      108    110      0    587      0    136      0     43      0     10      0      3
    Short                0    396     38    515     10    412      4     90      3     45      2      6
    eolKeepOut           0    726      0    499      0    806      0    249      0     54      0      9

Of the 6,441 markers in ``5_route_drc.rpt`` (a probe of the report, not committed), 1,069 (17%)
involve a supply net. By x, 2,226 (35%) lie at x 0 to 10 um, beside the history SRAMs, and 2,973
(46%) at x 110 to 150 um in the east strip; the tiles' middle (x 20 to 80 um) holds 367.

The route was not carried further in this session: a route to the end starts again from the global
route (a new session reroutes every net, runs/rpu_tile-eco-1.rst) and takes about two hours to
reach this point. Fill, the final stage and sign-off were not run.
