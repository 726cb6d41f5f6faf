Twentieth to twenty-third placed tops: chains along each group, chain heads in the north half, placement density, pose columns
===========================================================================================================================

Each run built the top from the RTL of commit 5e5f9a4 on the routed tile's views: the floorplan and
synthesis of the twentieth run (flow of commit 2c0bc97), then placement, the tree, the repair passes
(``flow setup-func hold-shift hold-capture hold-func setup-func``) and global routing (``make -C
flow/rpu place``, ``do-cts``, ``cts_repair``, ``do-grt``), each in a worktree of its own at 8 threads
(the twenty-first and twenty-third at 7). Timing rests on placement parasitics and the SRAMs'
typical-only view, so every slack here is an estimate. Congestion figures come from ``make -C flow/rpu
congestion`` on the global route.

Twentieth run: chains along each clock group's longer side
----------------------------------------------------------

Placement (flow of 2c0bc97): ``scripts/check_targets.tcl`` TARGETS PASS, utilization 54.2%; placed
setup at SS -36.1 ps (TNS -0.19 ns). Horizontal scan wire (from each flop to the flop before it, on the
placed database): 118.6 mm of 228.4 mm, against 280 mm of horizontal wire for the chains taken by
clock group in order of y (nineteenth run).

The twenty-fourth tree (101 register taps) and its repair:

+-------------------------------------+-------------------------------------------+
| 4_1_cts.odb, before repair          | func setup SS -193.4 ps, func hold FF     |
|                                     | -137.5 ps, shift -96.0 ps, capture        |
|                                     | -390.4 ps                                 |
+-------------------------------------+-------------------------------------------+
| core registers, p5 to p95           | FF 635.9 to 702.5 ps, SS 931.5 to         |
|                                     | 1,053.6 ps                                |
+-------------------------------------+-------------------------------------------+
| hold cells: shift, capture, func    | 2,719, 3,500, 1,908                       |
+-------------------------------------+-------------------------------------------+
| 4_cts.odb, after all passes         | func setup SS -135.6 ps (TNS -42.5 ns),   |
|                                     | func hold FF -69.6 ps, shift and capture  |
|                                     | hold +9.9 ps                              |
+-------------------------------------+-------------------------------------------+
| global route (ten overflow          | 45,352 tracks (M6 25,178, M4 5,796,       |
| iterations)                         | M7 5,277, M2 4,785), 27,958 on the        |
|                                     | router's two-dimensional grid             |
+-------------------------------------+-------------------------------------------+

Running the chains along each group's longer side cut the global route's overflow from 159,491 to
45,352 tracks, still three times the eighteenth tree's 13,346 without hold cells. The congestion
script stopped on this route twice before it gave its tables: the router's two-dimensional report
holds less overflow than its layer table (27,958 against 45,352), which the script had taken for a
misread report, and the tree's tap buffers and the pose gates' copies had no unit (both fixed in
commit 8dff2c4). Overflow by net group, shared among the nets through each gcell:

::

   pose broadcast          17,285   (M6 9,977; tile middle 7,735, tile east edge 5,990)
   scan                     8,519   (M6 4,374)
   result FIFO internals    7,880   (M6 4,517)
   clock nets               3,755
   crossbar                 2,598
   tile result bus          2,166

By region, 18,401 tracks lie over the tiles' middle and 13,171 over their eastern 10 um, nearly all
on M6, which the tile blocks: a net that turns horizontally over a tile has no layer for it. The
channels' east mouths carry more nets than they have tracks: 600 and 573 nets cross the mouths of
channels 0 and 1 against about 405 tracks offered on M2, M4 and M6.

Two placements, read from the database: the lane FIFOs of lanes 3 and 4 stand almost wholly outside
the east strip (lane 3: 933 words in the west strip and 822 in the channels, none in the east strip;
lane 4: 695, 843 and 217), since the crossbar and the scheduler fill the east strip beside tiles 3
and 4 at the placement density of 0.70. The pose stages spread along their channels over x 40 to
120 um, so each pose bit's net, which joins the register file's pose_active_n to all eight stages,
jogs across the column.

Twenty-first run: chain heads in the north half
-----------------------------------------------

In functional mode ``scan_in`` keeps 40% of the period against the core clock's mean arrival. On the
twenty-third tree the worst setup path at SS was ``scan_in[92]`` into lane 6's output FIFO, whose
chain held only groups in the south half (-121.7 ps, five wire buffers over about 520 um). The
groups of the north half and of the south half, each in order of x, are now merged by rank before
they are dealt out, so that every chain's share holds groups of both halves and starts at its
northernmost (flow/common/scan_stitch.tcl).

+-------------------------------------+---------------------------+---------------------------+
|                                     | twentieth run             | twenty-first run          |
+=====================================+===========================+===========================+
| placed setup SS                     | -36.1 ps                  | -25.0 ps                  |
+-------------------------------------+---------------------------+---------------------------+
| worst setup from scan_in, after     | -135.6 ps, scan_in[92]    | -89.0 ps, scan_in[11]     |
| repair (SS, func)                   | into lane 6's output FIFO | into the block info FIFO  |
+-------------------------------------+---------------------------+---------------------------+
| hold cells: shift, capture, func    | 2,719, 3,500, 1,908       | 2,673, 3,328, 3,289       |
+-------------------------------------+---------------------------+---------------------------+
| func setup SS after all passes      | -135.6 ps (TNS -42.5 ns)  | -114.4 ps (TNS -57.7 ns)  |
+-------------------------------------+---------------------------+---------------------------+
| func hold FF after all passes       | -69.6 ps                  | -84.8 ps                  |
+-------------------------------------+---------------------------+---------------------------+
| shift and capture hold FF           | +9.9 ps                   | -81.6 ps                  |
+-------------------------------------+---------------------------+---------------------------+
| global route overflow               | 45,352 (M6 25,178)        | 38,987 (M6 19,691)        |
+-------------------------------------+---------------------------+---------------------------+
| pose broadcast, scan, result FIFO   | 17,285, 8,519, 7,880      | 14,141, 8,364, 5,963      |
| internals                           |                           |                           |
+-------------------------------------+---------------------------+---------------------------+

The scan_in figures come from ``find_timing_paths -from [get_ports scan_in*]`` on each run's
4_cts.odb at SS in functional mode, with the SDC read after the parasitics as in sign-off; a first
reading of +41.0 ps for the twenty-first run was the worst scan_in path of the axi_clk group only.
The chain heads in the north half shorten the worst scan_in path, but a head in the north half can
still lie near the die's middle, so scan_in still misses.

The shift and capture miss of the twenty-first run is one path: history wrapper 0's read address
register drives wrapper 2's SRAM too, since synthesis merged the equal read address registers of the
wrappers, and wrapper 2's SRAM clock pin sits on a leaf 177 ps later than the register at FF.

Remaining setup and hold groups (twentieth run, 4_cts.odb)
----------------------------------------------------------

Failing endpoints grouped by start and end, from a probe that reads the SDC before the parasitics,
so that the port budgets count from a slightly different reference register than in sign-off; the
port groups' figures are therefore indicative (the path analysis below reads the SDC after the
parasitics).

::

   setup SS  367  -86.9  fill_data[*] -> u_front.g_history[*].u_history.write_data_q[*]/D
             273  -66.7  u_regs.request_toggle[*]/QN -> u_regs.active[*]/D
              90  -16.6  g_bank[*].u_resolve.c_entry[*]/QN -> g_bank[*].u_resolve.current[*]/D
              57  -47.7  u_out.read_copy[*][*]/QN -> out_data[*]
   hold FF   316  -93.8  fill_data[*] -> u_front.g_history[*].u_history.write_data_q[*]/D
             128  -58.2  rr_ready -> u_sched.queue[*][*]/D
               6  -59.0  out_ready -> u_out.read_copy[*][*]/D

The fill data meet the history wrappers' write data registers, whose clocks spread over about
120 ps at SS. On an early register the setup path at SS has 243 ps for its wire and logic after the
445 ps budget, the reference register's late arrival and the capture register's early one (152 ps
apart with 5% derating), and the worst such path holds four HB4xp67 cells from the hold pass (333 ps
at SS). At FF a late register (131 ps after the reference register's early arrival) needs about
143 ps of path for hold. The register file's swap request reaches the 576 active pose flops through
swap_now, the request toggle's XOR with its core-clock copy, in one core period.

Chain length in a flow run
--------------------------

``scripts/chain_map.tcl`` on the routed tile and the twenty-first placed top: 144 chains of 499 to
500 flops (242 to 251 top flops, 31 or 32 in each tile segment, 4 lockup latches a chain), 0 rule
errors. The chains of the sixteenth placement held up to 507 flops (doc/design_review.rst D1); the
shares sized by the tile segments (commit 84619af) keep every chain within 500 in the flow.

Twenty-second run: placement density 0.80
-----------------------------------------

The twenty-first run's flow with ``PLACE_DENSITY`` 0.80 in place of 0.70, so that the east strip
holds more of its own logic:

+-------------------------------------+---------------------------+---------------------------+
|                                     | twenty-first run, 0.70    | twenty-second run, 0.80   |
+=====================================+===========================+===========================+
| lane 3 and 4 FIFO words in the west | 932 and 696               | 299 and 300               |
| strip                               |                           |                           |
+-------------------------------------+---------------------------+---------------------------+
| placed setup SS                     | -25.0 ps                  | -11.5 ps                  |
+-------------------------------------+---------------------------+---------------------------+
| func setup SS after all passes      | -114.4 ps (TNS -57.7 ns)  | -94.3 ps (TNS -33.6 ns)   |
+-------------------------------------+---------------------------+---------------------------+
| func hold FF, shift and capture     | -84.8, -81.6, -81.6 ps    | -63.3, +7.4, +3.6 ps      |
| hold FF after all passes            |                           |                           |
+-------------------------------------+---------------------------+---------------------------+
| global route overflow               | 38,987 (M6 19,691)        | 75,957 (M6 54,063)        |
+-------------------------------------+---------------------------+---------------------------+
| result FIFO internals, pose         | 5,963, 14,141, 8,364      | 21,924, 24,307, 10,650    |
| broadcast, scan                     |                           |                           |
+-------------------------------------+---------------------------+---------------------------+

The denser east strip keeps lanes 3 and 4 out of the west strip, but their words move into the
channels instead (1,206 and 891 words), and the nets that cross the channels' east mouths rise
(result FIFO internals across channel 0: 290 against 203). Timing improves and routing gets worse,
so the density stays at 0.70.

Twenty-third and twenty-fourth runs: pose columns
-------------------------------------------------

A script before global placement stood every flop of pose bit i (the register file's
``pose_active_n[i]`` and the eight stages' ``pose_n[i]``) at the x of ``cfg_pose[i]``, the stage of
lane k in eight rows just north of tile k, firm for global placement and released after it, so that
each broadcast net would run straight down on M7 (2,592 flops, at most 1.07 um off their pins). The
twenty-third run used it at a density of 0.80, the twenty-fourth at 0.70.

+-------------------------------+----------------------+----------------------+----------------------+
|                               | twenty-first, 0.70   | twenty-fourth, 0.70, | twenty-third, 0.80,  |
|                               |                      | pose columns         | pose columns         |
+===============================+======================+======================+======================+
| placed setup SS               | -25.0 ps             | +1.7 ps              | +18.8 ps             |
+-------------------------------+----------------------+----------------------+----------------------+
| func setup SS after repair    | -114.4 ps, -57.7 ns  | -88.4 ps, -32.0 ns   | -89.5 ps, -31.6 ns   |
+-------------------------------+----------------------+----------------------+----------------------+
| func hold FF; shift, capture  | -84.8; -81.6, -81.6  | -63.3; -12.2, -12.2  | -57.9; +10.0, -32.1  |
| hold FF after repair          | ps                   | ps                   | ps                   |
+-------------------------------+----------------------+----------------------+----------------------+
| global route overflow         | 38,987               | 49,193 (M6 28,649)   | 91,197 (M6 64,719)   |
+-------------------------------+----------------------+----------------------+----------------------+
| pose broadcast overflow       | 14,141               | 15,384               | 32,191               |
+-------------------------------+----------------------+----------------------+----------------------+

The columns help timing at both densities and make routing worse at both. The router's grid leaves
492 of the 1,339 offered M7 tracks to nets over each tile's middle, tile 7 included, where no net
crosses: the gcells over a tile hold 6 of their 9 M7 tracks as blockage, against about one in a
channel and the straps' 144 tracks over the tile width. The 288 pose trunks, gathered into the
65 um over the cfg_pose pins, then fill M7 there, and the router moves others to the east strip and
back through the mouths. The pose columns are therefore not taken into the flow while M7 over the
tiles stays blocked this way.

M8 held by adjustment instead of an obstruction
-----------------------------------------------

Global routing keeps M8 among its layers, so that M7 over the tiles does not count as the top layer,
and a die-sized M8 obstruction keeps signals off M8 (flow/rpu/pre_global_route.tcl). To see whether
the obstruction, M7 lying between it and the tiles' M6 blockage, is what holds M7 over the tiles,
the twenty-first run's repaired database was routed again (``do-grt``, 7 threads) with the
obstruction replaced by an M8 layer adjustment of 100%: M8's derated resources fell to 0, and the
route was the same to the last figure (38,987 tracks of overflow, 2,205,356 um of wire, 1,769,661
vias), with the same 6 of 9 M7 tracks held in every gcell over tile 7. The special wires over tile 7
cover 6.0% of M7, 35.1% of M8 and 46.1% of M9, so the straps do not explain the held M7 tracks
either; what the router blocks there is not found yet, and the obstruction stays.

A diagnosis run removed the tile master's M6 obstruction in the route stage's hook
(``odb::dbBox_destroy`` on the master's obstruction box) before routing the same database again. The
route was again identical (38,987 tracks, 6 of 9 M7 tracks held over tile 7), but the written
database still holds the master's M6 obstruction, so the removal did not take effect and the run
decides nothing about the tile's abstract.

Why M7 is held over the tiles
-----------------------------

Read in the global router's public source: the router takes a layer for a transition layer when its
default via is wider than 0.8 of its track pitch, and halves that layer's capacity in every gcell
where the layer below is obstructed. M7 is such a layer here, and the tiles' abstract obstructs M6
over the whole tile, so each gcell over a tile keeps floor(9 x 0.5) = 4 M7 tracks, and the 5% layer
adjustment, applied after it, leaves floor(4 x 0.95) = 3: the 6 of 9 held tracks measured above. In
a channel the same gcell keeps floor(9 x 0.95) = 8. No M6-to-M7 via can stand over a tile, since
the tile owns M6 there, so the halving holds back tracks that the detailed router has.

A trial on the twenty-first run's repaired database raised M7 by a layer adjustment of -1.1 (applied
after the halving, so a gcell over a tile gets floor(4 x 2.1) = 8) and asked for a 55% region
adjustment on M7 over the strips and channels to bring them back to 8. The region adjustments did
not take effect: the gcells outside the tiles kept 18 M7 tracks, twice what they have.
(Corrected in runs/rpu-route-8.rst: that 18 is capacity plus blockage as the router writes it;
the region adjustments did take effect, and the 8,872 tracks are a valid figure.) The route
reported 8,872 tracks of overflow (M6 6,611), but with M7 doubled outside the tiles that figure
overstates what would route, and the trial is not taken into the flow. It does show that the held
M7 over the tiles is what pushes the column's traffic into the channels and onto M6: with M7 open
over the tiles, M6 overflow fell from 19,691 to 6,611 tracks.
