Detailed routing with the top over the tiles on M6
==================================================

The database is the global route of runs/rpu-route-8.rst with the tile's M6 open (the twenty-first
placement, the twenty-fifth tree and all repair passes, carried by DEF to the abstract that obstructs
M6 shape by shape, without the one-track margin that the flow added afterwards), 544 tracks of
global-route overflow. Detailed routing ran as ``make -C flow/rpu do-5_2_route`` in a worktree of
its own. Fill, the final stage and sign-off were not run on it.

First attempt
-------------

At 10 threads the router reached 70% of its first pass in 55 minutes and was then killed by the
kernel's out-of-memory killer (36.8 GB resident), when a placement run beside it started eight
timing sessions of about 2 GB each at once::

    Out of memory: Killed process 15195 (openroad.bin) total-vm:37610248kB, anon-rss:36785148kB

Second attempt
--------------

At 11 threads, with ``DETAILED_ROUTE_END_ITERATION=2`` so that three passes end within the session.
The first pass took 35 minutes with a peak of 39.9 GB::

    [INFO DRT-0199]   Number of violations = 116702.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   4267      0   1908      0   1605      0    139      0     37      0      3
    Metal Spacing      891   2213      0   7100      0   2383      0    271      0     73      0     13
    Recheck             66  13431      0  11523      0   3741      0   1315      0    212      0     35
    Short                0   8329    501   5821    196   4403    193   1969     20    321      9     46
    eolKeepOut           0  23754      0   5747      0   8729      0    990      0    179      0      9

+------+------------------------+-----------------+
| pass | violations after it    | time            |
+======+========================+=================+
| 0    | 116,702                | 35 minutes      |
+------+------------------------+-----------------+
| 1    | 30,136                 | 34 minutes      |
+------+------------------------+-----------------+
| 2    | 25,746                 | 24 minutes      |
+------+------------------------+-----------------+

The whole stage took 1 h 44 min with a peak of 44.7 GB. After the third pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    811      0    361      0     28      0     24      0
    EOL                  0   1204      0    508      0    532      0     74      0     21      0      2
    Metal Spacing      580    421      0   3063      0    762      0     69      0     23      0      6
    Recheck             34   1234      0    906      0    124      0      1      0      0      0      0
    Short                0   1137     47   1644     16   1372      6     88      3     44      2      4
    eolKeepOut           0   5949      0   1475      0   2702      0    365      0     93      0      9

Against the seventh attempt (17,418 tracks of global-route overflow, M6 over the tiles closed), the
first pass left 116,702 violations instead of 149,337 and the second 30,136 instead of 58,707. The
router's report places the 25,153 markers (a probe on ``5_route_drc.rpt``, not committed) as
follows:

+-------------+---------+-------+
| region      | markers | share |
+=============+=========+=======+
| east strip  | 14,080  | 56.0% |
+-------------+---------+-------+
| channels    | 8,123   | 32.3% |
+-------------+---------+-------+
| west strip  | 1,642   | 6.5%  |
+-------------+---------+-------+
| north strip | 1,267   | 5.0%  |
+-------------+---------+-------+
| over tiles  | 38      | 0.2%  |
+-------------+---------+-------+

The top's wires over the tiles route almost cleanly. The violations sit where the cells are dense:
the east strip between x = 120 and 150 um (13,640 markers), beside the tiles' east side, where the
lane FIFOs, the crossbar, the tree's BUFx24 buffers and the hold cells crowd the M2 to M4 pin
access, and the channels. The next steps are there: fewer hold cells (the tile inputs alone take
about 1,500, since the tiles' clock pins leave the core tree near its root, so the common path is
short and the 5% derate on the rest costs 40 to 60 ps at FF), a smaller tree, and a rebuild of the
top from synthesis on the new abstract, which this database did not have.
