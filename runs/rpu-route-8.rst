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
