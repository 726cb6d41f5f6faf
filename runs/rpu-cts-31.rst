Top rebuilt from synthesis on the tile abstract with M6 open, and tile clocks from the core tree
================================================================================================

Two runs of the present flow, eight and six threads, each in a worktree of its own:

- rpu-cts-31: the flow of commit 1db4d8a rebuilt from the synthesis netlist, so that the
  synthesis database holds the tile master whose abstract obstructs M6 shape by shape (266 M6
  shapes, M5 whole and 50 strip shapes). Placement, tree, the six repair passes and global
  routing.
- rpu-cts-32: the same placement, with the tile clock muxes moved into the core tree after the
  tree is built (``clock_fix.tcl``, commit 42bb206), then the same passes.

Figures are from the flow's own timing sessions (``make -C flow/rpu timing``) on placement
parasitics after the last repair pass, estimates that rest on the SRAMs' typical-only view.

Placement
---------

The placed top misses setup at SS by 8.9 ps (TNS -28.6 ps), against 25.0 ps on the twenty-first
placement, and passes the target check at 54.2% of the free core::

    worst slack max -8.91
    pass utilization            54.2% (cells 22163 um2, core 109705 um2, macros 68841 um2)
    TARGETS PASS rpu: 0 failed

Tile clocks
-----------

The tree builder hangs each tile clock mux on clk beside the core clock mux, so a tile's clock and
the clock of the pose flops that drive its ``cfg_pose`` part at the root buffer, 145 ps from the
port at FF. The 5% derate on the rest of both paths then costs the tile's inputs 40 to 60 ps of
hold. In functional mode clk also reaches the core tree, so each mux's functional input now takes
the deepest core tree net that clocks every pose flop of its lane, through a chain of BUFx4 cells
spread from that net's driver to the mux (one at least for each 60 um), sized so that the mux keeps
its arrival. The old branch's buffers are removed. Six muxes moved; for tiles 1 and 7 no such net
reaches the mux in time, and they keep their branch::

    u_clkgen.u_tile_clock_mux0.u_cell functional input: tapped at clknet_1_1_0_core_clk (434.2 ps),
      which clocks its 289 pose flops, 7 buffers (25.0 ps each), arrival 807.5 ps, target 817.9 ps;
      6 old branch buffers removed
    u_clkgen.u_tile_clock_mux1.u_cell functional input: no net of its 289 pose flops reaches it by
      627.5 ps; branch kept

Each mux in rpu-cts-32, at the flow's corner (SS) as the tree stage measures it; the tap's arrival
is at its driver's output:

+------+-----------------------------+-----------+---------+-----------+-----------+----------+
| tile | tap net                     | tap       | chain   | arrival   | target    | removed  |
+======+=============================+===========+=========+===========+===========+==========+
| 0    | ``clknet_1_1_0_core_clk``   | 434.2 ps  | 7       | 807.5 ps  | 817.9 ps  | 6        |
+------+-----------------------------+-----------+---------+-----------+-----------+----------+
| 1    | branch kept                 |           |         |           | 627.5 ps  |          |
+------+-----------------------------+-----------+---------+-----------+-----------+----------+
| 2    | ``clknet_1_1_2_core_clk``   | 510.9 ps  | 9       | 844.3 ps  | 855.9 ps  | 10       |
+------+-----------------------------+-----------+---------+-----------+-----------+----------+
| 3    | ``clknet_0_core_clk``       | 399.8 ps  | 8       | 645.8 ps  | 654.9 ps  | 3        |
+------+-----------------------------+-----------+---------+-----------+-----------+----------+
| 4    | ``clknet_1_0_2_core_clk``   | 558.0 ps  | 8       | 834.1 ps  | 846.8 ps  | 13       |
+------+-----------------------------+-----------+---------+-----------+-----------+----------+
| 5    | ``delaynet_172_clk``        | 431.4 ps  | 4       | 631.4 ps  | 628.5 ps  | 3        |
+------+-----------------------------+-----------+---------+-----------+-----------+----------+
| 6    | ``clknet_1_0_2_core_clk``   | 561.4 ps  | 7       | 842.0 ps  | 838.5 ps  | 10       |
+------+-----------------------------+-----------+---------+-----------+-----------+----------+
| 7    | branch kept                 |           |         |           | 615.2 ps  |          |
+------+-----------------------------+-----------+---------+-----------+-----------+----------+

The odd tiles' targets lie about 200 ps below the even tiles', so more of their tree lies after
the mux, and tiles 1 and 7 find no net in time. The arrivals were matched at SS
only and measured before the stage's legalization (design review, T1 and T2). At FF
(``make -C flow/rpu clock_spread MODE=func CORNER_NAME=fast STAGE=4_1_cts``), the tree stage of the
present flow on the same placement against rpu-cts-31's tree:

+------+---------------------+---------------------+
| tile | own branch          | core tree           |
+======+=====================+=====================+
| 0    | 577.3 ps            | 564.3 ps            |
+------+---------------------+---------------------+
| 1    | 566.4 ps            | 563.7 ps (kept)     |
+------+---------------------+---------------------+
| 2    | 590.7 ps            | 571.3 ps            |
+------+---------------------+---------------------+
| 3    | 584.6 ps            | 557.9 ps            |
+------+---------------------+---------------------+
| 4    | 579.0 ps            | 563.6 ps            |
+------+---------------------+---------------------+
| 5    | 550.1 ps            | 537.4 ps            |
+------+---------------------+---------------------+
| 6    | 585.1 ps            | 568.4 ps            |
+------+---------------------+---------------------+
| 7    | 577.0 ps            | 574.5 ps (kept)     |
+------+---------------------+---------------------+

The core registers' mean rose by 3 ps (east strip 657.2 to 660.3 ps), so the moved tiles clock
16 to 30 ps earlier against them at FF than before: the chain of BUFx4 cells and wire is slower at
SS, where it was sized, than the tree branch it replaced. That helps hold at the tile inputs and
takes from the 40 ps that the tile result to lane FIFO path tolerates.

A first version put the chain at the mux and failed the run where the wire from the net's driver
to the mux took 49 ps; a second failed at tile 1 for want of a net, which the fallback now covers.
On the tree, before any repair, hold at the 2,304 tile ``cfg_pose`` pins in functional mode at
FF (a probe on ``4_1_cts.odb``, not committed):

+--------------------+---------------------+--------------------+
| run                | pins that miss hold | worst              |
+====================+=====================+====================+
| rpu-cts-31         | 839                 | -59.7 ps           |
+--------------------+---------------------+--------------------+
| rpu-cts-32         | 118                 | -41.2 ps (tile 1)  |
+--------------------+---------------------+--------------------+

After repair
------------

+----------------------------------------+-----------------------+----------------------+
| figure                                 | rpu-cts-31            | rpu-cts-32           |
+========================================+=======================+======================+
| hold cells: shift, capture, func       | 2,362, 3,315, 3,162   | 2,416, 3,268, 1,960  |
+----------------------------------------+-----------------------+----------------------+
| func setup at SS                       | -96.4 ps (-23.6 ns)   | -112.8 ps (-27.4 ns) |
+----------------------------------------+-----------------------+----------------------+
| func hold at FF                        | -78.4 ps (-5.96 ns)   | -78.1 ps (-5.07 ns)  |
+----------------------------------------+-----------------------+----------------------+
| shift and capture hold at FF           | -1.4 ps               | -1.6 ps              |
+----------------------------------------+-----------------------+----------------------+
| global-route overflow (M2, M4, M6)     | 901 (166, 239, 456)   | 608 (113, 165, 304)  |
+----------------------------------------+-----------------------+----------------------+

The worst setup paths of both runs are ``fill_data`` into the history write data registers
(signoff/pending, ``top_fill_input_margin``), which the tile clocks do not reach; the 16 ps between
the runs lies in the repair of those paths. The worst hold misses after the last setup pass are
``u_sched.queue_count`` and the history write data, where the setup pass shortened paths that the
hold pass had mended.

Density
-------

Cell area over the free area in 10 um bands across the die (a probe on the global-route database
of rpu-cts-31, not committed) shows the cause of the east strip's routing violations in
runs/rpu-route-9.rst: the bands at x 130 to 160 um hold 70 to 72% with 40 um bins up to 94%,
while the west strip at x 0 to 40 um holds about 41%. The next run places at a density of 0.62.

Not run: detailed routing, fill and sign-off of either database.
