Global route with M7 out of the router's transition-layer rule
==============================================================

Runs on the twenty-first placed top after the twenty-fifth tree and all repair passes
(runs/rpu-place-20.rst): the repaired database ``4_cts.odb`` of that run, global routing alone
(``make -C flow/rpu do-grt NUM_CORES=8``) in a worktree of its own, then ``make -C flow/rpu
congestion``. Only the global-route hooks differ from the twenty-first run.

The router's transition-layer rule
----------------------------------

The global router takes a layer for a transition layer when the default via whose bottom layer it
is has a width over 0.8 of the layer's track pitch, and halves that layer's capacity in every gcell
where the layer below is obstructed. With no via tagged ``OR_DEFAULT`` in the technology, the
default via of a layer is the first via with that bottom layer. Read from the placed database
(a probe, not committed):

+-------+----------+------------+-----------+-------+--------------------+
| layer | via      | width (nm) | pitch (nm)| ratio | transition layer   |
+=======+==========+============+===========+=======+====================+
| M2    | VIA23    | 28         | 36 (39)   | 0.72  | no                 |
+-------+----------+------------+-----------+-------+--------------------+
| M3    | VIA34    | 34         | 36        | 0.94  | yes                |
+-------+----------+------------+-----------+-------+--------------------+
| M4    | VIA45    | 46         | 48        | 0.96  | yes                |
+-------+----------+------------+-----------+-------+--------------------+
| M5    | VIA56    | 54         | 48        | 1.12  | yes                |
+-------+----------+------------+-----------+-------+--------------------+
| M6    | VIA67    | 54         | 64        | 0.84  | yes                |
+-------+----------+------------+-----------+-------+--------------------+
| M7    | VIA78    | 54         | 64        | 0.84  | yes                |
+-------+----------+------------+-----------+-------+--------------------+

M2 is measured against the router's 39 nm track pitch. M7's halving guards room for V7 vias to M8,
and no signal takes one here: M8 is in the router's range only so that M7 is not its top layer, and
an obstruction over the whole die keeps every signal off M8. Over the tiles the tile abstract
obstructs M6, so every gcell there kept floor(floor(9 x 0.5) x 0.95) = 3 of its 9 M7 tracks.

The global-route hook (flow/rpu/pre_global_route.tcl) now tags ``OR_DEFAULT`` on the via that the
router would take anyway for every bottom layer but M7, so M7 has no default via and is not a
transition layer; every other layer keeps its handling. The post-route hook removes the tags before
the database is written and fails if one is left.

Correction to runs/rpu-place-20.rst
-----------------------------------

The earlier trial (a -1.1 layer adjustment on M7 and 55% region adjustments over the strips and
channels) was recorded as having region adjustments that did not take effect, because the gcells
outside the tiles showed a capacity of 18. The router writes capacity plus blockage as the
database's capacity and counts blockage in the usage: those gcells held usage 10 with no wire in
them, so 8 tracks were offered, as intended. The router's own table agrees (M7 derated resources
2,427,014 against 2,473,665 now). The trial's 8,872 tracks were therefore a valid figure. The flow
takes the tag above in its place, since the region adjustments leave the first gcell row and column
of each region at 13 to 16 tracks and wrap seven edges to 65,532 (GRT-0114 in that log).

Result
------

+------------------------------+-------------------------+-----------------------------+
|                              | twenty-first run        | M7 not a transition layer   |
+==============================+=========================+=============================+
| M7 resources, original /     | 1,844,616 / 1,529,761   | 2,813,240 / 2,473,665       |
| derated                      |                         |                             |
+------------------------------+-------------------------+-----------------------------+
| overflow, tracks             | 38,987                  | 8,623                       |
+------------------------------+-------------------------+-----------------------------+
| M2 / M3 / M4 / M5 / M6 / M7  | 4,103 / 2,402 / 5,033 / | 848 / 52 / 1,169 / 81 /     |
|                              | 3,050 / 19,691 / 4,708  | 6,398 / 75                  |
+------------------------------+-------------------------+-----------------------------+
| gcells with overflow         | 18,667                  | 7,179                       |
+------------------------------+-------------------------+-----------------------------+
| wirelength                   |                         | 2,061,029 um                |
+------------------------------+-------------------------+-----------------------------+

Where the rest lies (congestion report): tile east edges 4,403 (M6 4,069), channels 2,035 (M2 839,
M4 823, M6 372), tile middles 1,374 (M6), tile west edges 472, west strip 285. The overflow over
the tiles is on M6, which the tiles obstruct: the router takes a short cut across a tile's east band
where the channel mouth beside it is full. The mouths are the limit. Channel 0 offers 132 M2, 143 M4
and 115 M6 tracks to 563 nets that have pins on both sides of it. By group, the nets that cross
the mouths are the result FIFO internals (650 in all, from lane FIFO logic placed in the channels),
the clock nets (480), the scan chains (about 460) and the pose broadcast (about 420). The pose
broadcast over the tiles now runs on M7 (263 to 287 guides over each tile's middle).

M6 over the tiles
-----------------

The tile's own signals take 5.8% of M6's track length and its straps 13.3% of its area (sixth
routed tile), yet its abstract obstructed M6 whole, so no horizontal layer crossed the column. A
second trial on the same repaired database gave the tile an abstract that obstructs M6 shape by
shape (``write_abstract_lef`` without bloating, 266 rectangles over 37% of the outline) and M1 to M5
whole, as ``flow/common/views.tcl`` now writes it for the tile (``VIEW_LEF_OPEN_LAYERS = M6``). The
database was carried to the new abstract by DEF (``write_def`` of ``4_cts.odb``, then ``read_lef``
of the kit's and the new abstract's LEFs and ``read_def``), and global routing ran as above with
the routing model. The detailed-routing run on this database is recorded separately.

+------------------------------+-----------------------------+-----------------------------+
|                              | M6 obstructed whole         | M6 obstructed by shape      |
+==============================+=============================+=============================+
| M6 resources, original /     | 1,135,562 / 878,419         | 1,578,186 / 1,208,523       |
| derated                      |                             |                             |
+------------------------------+-----------------------------+-----------------------------+
| overflow, tracks             | 8,623                       | 544                         |
+------------------------------+-----------------------------+-----------------------------+
| M2 / M3 / M4 / M5 / M6 / M7  | 848 / 52 / 1,169 / 81 /     | 127 / 13 / 166 / 26 /       |
|                              | 6,398 / 75                  | 202 / 10                    |
+------------------------------+-----------------------------+-----------------------------+
| by region                    | tile east edges 4,403,      | channels 361, tile east     |
|                              | channels 2,035, tile        | edges 88, tile middles 46,  |
|                              | middles 1,374               | west strip 42               |
+------------------------------+-----------------------------+-----------------------------+

The channel mouths still carry 83 to 110 M2 guides and 108 to 123 M4 guides each, so the rest of
the overflow is at the mouths' M2 and M4 and comes from the lane FIFO logic and the clock leaves in
the channels.

A global route of each placed database alone (before the tree and repair, M6 obstructed whole, with
the routing model) overflowed by only 72 to 80 tracks: the tree's 5,659 BUFx24 buffers and the
8,700 hold cells of the repair passes bring the rest.

Other trials of the same day
----------------------------

- Pose columns with M7 out of the transition rule (``POSE_COLUMNS=1``, full flow from the
  twentieth run's floorplan): placed setup +1.7 ps, after repair func setup -88.4 ps at SS, hold
  -63.3 ps func and -12.2 ps shift and capture at FF, but global routing overflowed by 21,962
  tracks (M6 16,906). The pose flops in the channels pushed more lane FIFO logic out, and the
  tile-side hold cells of the pose bits stood in the east strip, so the bits ran back west across
  the tiles' east bands. Not taken.
- A tree built from BUFx4 to BUFx24 with sink clusters of 32 (``CTS_BUF_LIST``,
  ``CTS_CLUSTER_SIZE``) on the twenty-first placement: the tree builder still took BUFx24 as its
  sink buffer (5,572 BUFx24 against 5,659), and the core registers' spread at FF grew from 51.6 to
  73.8 ps (p95 less p5). Stopped after the tree, not taken.
- Global placement's routability mode estimates congestion with the global router, which saw the
  floorplan's settings (M2 to M7, 25% on every layer, M7 halved over the tiles): 57% of its gcells
  overflowed in every routability iteration. With the routing model applied during global placement
  (``flow/rpu/pre_global_place.tcl``) 4.4% did. A global route of each placed database gave 72
  tracks with the model, 80 with the old settings and 80 with routability mode off, so the model
  changes little at placement, and it is kept so that placement and routing see the same router.

Routing model in global placement, whole flow
---------------------------------------------

A whole run with the routing model applied in global placement (flow of commit afaff48, the
twentieth run's synthesis and a new floorplan) placed at -3.4 ps, TARGETS PASS. Its synthesis
database came from the twentieth run, and that database already holds the tile's master from the
LEF it was built with, so this run kept the whole-layer M6 abstract: the stock flow reads the LEFs
when it builds the synthesis database, not at the floorplan. After all repair passes:

+--------------------------------+---------------------------+---------------------------+
|                                | twenty-first run          | routing model in          |
|                                |                           | placement                 |
+================================+===========================+===========================+
| func setup at SS               | -114.4 ps (TNS -57.7 ns)  | -110.0 ps (TNS -59.3 ns)  |
+--------------------------------+---------------------------+---------------------------+
| func hold at FF                | -84.8 ps                  | -46.9 ps                  |
+--------------------------------+---------------------------+---------------------------+
| shift and capture hold at FF   | -81.6 ps                  | -23.1 ps                  |
+--------------------------------+---------------------------+---------------------------+
| hold cells shift, capture,     | 2,673, 3,328, 3,289       | 3,590, 3,943, 2,445       |
| func                           |                           |                           |
+--------------------------------+---------------------------+---------------------------+

Its global route was killed by the kernel's out-of-memory killer beside the detailed route of
runs/rpu-route-9.rst, so it has no overflow figure.
