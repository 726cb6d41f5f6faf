Detailed routing of the rebuilt top to its last pass
====================================================

The database is the global route of rpu-cts-32 (runs/rpu-cts-31.rst, runs/rpu-route-11.rst): the
top rebuilt from synthesis on the tile abstract with M6 open, the tile clock muxes in the core tree
(flow of 42bb206), placement density 0.70, all repair passes, 608 tracks of global-route overflow.
Detailed routing ran in a worktree at commit 640492d with ``DETAILED_ROUTE_END_ITERATION = 30``
(commit b5a0b35), ``make -C flow/rpu do-5_2_route NUM_CORES=10``, with nothing else of size running
beside it. The first four passes gave the same counts as rpu-route-11 (the router repeats exactly at
a fixed thread count).

Passes
------

Violations after each pass (``DRT-0199``) and the pass's time:

+--------+------------+---------+--------+------------+---------+
| pass   | violations | minutes | pass   | violations | minutes |
+========+============+=========+========+============+=========+
| 0      | 122,024    | 36      | 13     | 410        | 5       |
+--------+------------+---------+--------+------------+---------+
| 1      | 36,025     | 37      | 14     | 367        | 6       |
+--------+------------+---------+--------+------------+---------+
| 2      | 30,645     | 25      | 15     | 362        | 8       |
+--------+------------+---------+--------+------------+---------+
| 3      | 6,441      | 18      | 16     | 322        | 8       |
+--------+------------+---------+--------+------------+---------+
| 4      | 3,383      | 8       | 17     | 1,585      | 7       |
+--------+------------+---------+--------+------------+---------+
| 5      | 2,593      | 6       | 18     | 542        | 20      |
+--------+------------+---------+--------+------------+---------+
| 6      | 2,107      | 6       | 19     | 403        | 11      |
+--------+------------+---------+--------+------------+---------+
| 7      | 1,731      | 6       | 20     | 334        | 9       |
+--------+------------+---------+--------+------------+---------+
| 8      | 1,413      | 5       | 21     | 235        | 6       |
+--------+------------+---------+--------+------------+---------+
| 9      | 1,313      | 5       | 22     | 230        | 4       |
+--------+------------+---------+--------+------------+---------+
| 10     | 848        | 6       | 23     | 229        | 28      |
+--------+------------+---------+--------+------------+---------+
| 11     | 647        | 6       | 24     | 216        | 4       |
+--------+------------+---------+--------+------------+---------+
| 12     | 516        | 5       | 25     | 233        | 4       |
+--------+------------+---------+--------+------------+---------+
|        |            |         | 26     | 151        | 5       |
+--------+------------+---------+--------+------------+---------+
|        |            |         | 27     | 143        | 6       |
+--------+------------+---------+--------+------------+---------+
|        |            |         | 28     | 143        | 6       |
+--------+------------+---------+--------+------------+---------+
|        |            |         | 29     | 143        | 6       |
+--------+------------+---------+--------+------------+---------+
|        |            |         | 30     | 140        | 33      |
+--------+------------+---------+--------+------------+---------+

The whole stage took 5 h 58 min at a peak of 44.2 GB (``time -v``). The last pass left 140:

::

    [INFO DRT-0199]   Number of violations = 140.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V6
    CutSpcTbl            0      0      0      5      0      1      0      1
    EOL                  0      3      3      0      4      0      0      0
    Metal Spacing       11      4     26      0      2      0      0      0
    Recheck              0      1      2      0      1      0      0      0
    Short                0      3     16      0      5      1      3      0
    eolKeepOut           0     15      9      0     21      0      3      0

Total wire length 1,713,707 um (M2 193,156, M3 434,839, M4 287,441, M5 287,252, M6 131,585, M7 379,432 um). Pass 17 is one of the router's passes that
rip up whole regions again. Memory stayed at 37 to 42 GB
of the machine's 47 GB throughout.

Where the last violations lie
-----------------------------

The router's reports after passes 5, 10, 15 and 25 (``5_route_drc.rpt-N.rpt``, read by a probe script
that is not committed):

+------+------------+-------------------+-------------------------+-------------------+
| pass | violations | x 0 to 10 um      | x 110 to 130 um (east)  | with a supply net |
+======+============+===================+=========================+===================+
| 5    | 2,593      | 1,435             | 914                     | 189               |
+------+------------+-------------------+-------------------------+-------------------+
| 10   | 848        | 677               | 158                     | 75                |
+------+------------+-------------------+-------------------------+-------------------+
| 15   | 362        | 358               | 3                       | 54                |
+------+------------+-------------------+-------------------------+-------------------+
| 25   | 233        | 223 (230 within   | 3                       | 36                |
|      |            | x 10.6 um)        |                         |                   |
+------+------------+-------------------+-------------------------+-------------------+

The east strip cleared by pass 15. What remains lies in one pocket: x 1.3 to 8.6 um and y 330.7 to
408.6 um, 90% of it at y 396.7 to 405.4 um. A probe of the global-route database read the
floorplan there: the history SRAMs stand at the die's west edge (x 0.54 to 8.9 um), mirrored so that
their 208 signal pins face east into the 4 um channel before the tiles (x 12.96 um); between
``history[3]`` (y 355.9 to 383.9 um) and ``history[2]`` (y 438.0 to 466.0 um) the die edge carries
42 of the west pins at y 400 to 450 um, and the horizontal channel between tiles 3 and 2 opens at
y 406.7 to 415.3 um. Logic of ``u_front`` (the nets include a result FIFO's gated clock) fills the
gap between the two SRAMs beside those pins. The markers are on M3 (125), M4 (82), M2 (65) and M5
(36), end-of-line keep-out (147), shorts (73) and spacing (56).

Cause and next step: the pocket between two west-edge SRAMs takes the pins of the west edge, the
SRAMs' east pins and the mouth of a tile channel at once. A placement blockage or a lower density
limit in the pockets between the history SRAMs (x 0.54 to 12.96 um, between each pair) is the
fix to try at placement, judged by the global route's overflow there before routing again.

Final stage
-----------

Fill (``do-5_3_fillcell do-5_route do-5_route.sdc``) and ``do-finish`` took 9 minutes, and
``do-gds`` 26 seconds (320 MB with the tile's GDS merged). The final report's routing and
congestion images are committed as doc/images/rpu_routed.png and
doc/images/rpu_routed_congestion.png; their markers show the pocket at the west edge (y about 336
and 408 um) and two single markers in the east strip.
