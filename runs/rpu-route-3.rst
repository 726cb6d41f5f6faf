rpu, third routing attempt: why global routing overflows
=========================================================

The second attempt (runs/rpu-route-2.rst) left its congestion reports behind. We read them, changed the
grid, placed again (commit ba8a5f4 for the grid, same RTL and outline) and ran the tree and global
routing once more.

Where the overflow is
---------------------

``congestion-25.rpt`` of the second attempt lists 20,000 gcells (the report's cap) with 32,118 tracks of
overflow. Sorted by region, 90% of it lies over the tiles, and nearly every gcell there has a capacity
of 0 in both directions::

   violation type: Horizontal congestion
        srcs: net:net31197 net:net40173 net:net31202
        comment: capacity:0 usage:3 overflow:3
        bbox = (47.3100, 323.7600) - (47.8800, 324.3300) on Layer -

Two causes showed up.

- **M7 bars in the grid.** The M8 straps lay right over the tiles' M6 supply pins, and pdngen joined
  them with M6-to-M8 via stacks along the whole overlap. Each stack left an M7 bar 108 um long and
  0.144 um tall across the tile (``via6_7_108448_144``, 64 a net over the column, 68 more in the
  strips), so no vertical M7 track crossed a tile. The grid now has narrow M7 straps (0.288 um, one a
  net every 8.64 um, under the M9 straps) and vias only where M6, M7 and M8 cross (``via6_7_288_288``).
- **The router's own rule.** With the bars gone, the router's resource report did not move: M7 still
  had 1.13 M of resources with the tiles in place and 2.78 M with the tiles removed from a scratch
  copy. Removing the tile abstract's M6 obstruction in a scratch copy changed nothing either. The
  global router treats the top routing layer as blocked over a block that obstructs the layer below
  it, so with M7 as the top layer it took M7 over the tiles as unusable, whatever the tile's abstract
  says. The top then had no vertical layer over 59% of its core, and every north-south net ran in the
  two 25 um strips.

Scratch global routes on the same tree (``global_route -congestion_iterations 0 -allow_congestion``,
first pass only):

.. list-table::
   :header-rows: 1

   * - routing layers for the global router
     - M7 resources
     - first-pass overflow
   * - M2 to M7 (flow as it was)
     - 1,129,973
     - 461,915
   * - M2 to M8, M8 free
     - 1,819,429
     - 92,469 (160 k of demand on M8)
   * - M2 to M8, die-wide obstruction on M8
     - 1,819,429
     - 166,550 (none on M8)

Signals must stay on M2 to M7, so the third row is the one kept. ``flow/rpu/pre_global_route.tcl`` gives
the global router M8 behind a die-wide obstruction, and ``flow/rpu/post_global_route.tcl`` removes the
obstruction and restores M2 to M7 before the database is written, so detailed routing never sees M8.
The upper layers' adjustment went from 25% to 15%. Placement still estimates congestion with the stock
layer range, which this run did not change.

The third attempt's own global route (commit and figures in runs/runs.csv) was stopped: it had been
started on the tree of the second attempt before the cause was read, and was superseded by the run
below.

What else the tree needed
-------------------------

Timing after the tree on the new placement (``make -C flow/rpu timing STAGE=4_cts``, placement
parasitics, no repair) showed three more faults, each fixed by script before the next run.

- **Copied clock gates.** The tree builder copies a clock gate whose loads are far apart. It copied the
  first shift phase's gate, on whose output ``shift_clk0`` is defined, and the copy drove the core
  clock mux. In both test modes the core tree then carried no clock at all, and ``shift_clk_out`` had
  no path from its master (STA-1062). ``flow/rpu/post_cts.tcl`` moves the loads of any copy of the
  five clock definition gates back to the gate and deletes the copy.
- **AXI clock late.** The divider was balanced with the core registers by a chain of delay buffers, so
  the register file was clocked 400 ps after the core (core 1,036 ps, AXI 1,435 ps at SS).
  ``flow/rpu/clock_fix.tcl`` moves the divider's clock pin up its chain by the difference (AXI 1,019 ps
  after). In the test modes the AXI mux took the shift phase from its gate, 420 ps ahead of the core
  tree; its input now comes from a core tree net later by that much.
- **Forwarded clocks from the root.** ``axi_clk_out`` and ``shift_clk_out`` now leave their trees at a
  leaf next to their output, so the port budgets count from a clock edge that the registers see. The
  fill inputs' shift-mode hold miss of 859 ps came from this.

The skid buffer's clock gates drive 481 registers each and run 270 to 370 ps ahead of the registers
that drive their enable (enable setup -580 ps before repair). ``flow/rpu/pre_cts.tcl`` now copies every
clock gate with more than 128 registers into gates of at most 128, grouped by location (12 gates, 68
copies). The history SRAMs take the leaf of their own write data registers, which removed a 265 ps
hold miss at their data inputs.

Routing the tenth placed top
----------------------------

The tree of runs/rpu-cts-4.rst, without repair, went to ``make -C flow/rpu do-route`` on eight threads
with the new global-route hooks. The router's overflow after its first 10 extra iterations
(``congestion-10.rpt``) was 38,527 tracks over the report's 20,000 gcells, against 32,118 at
iteration 25 of the second attempt: 61% horizontal over the tiles, 27% vertical over the tiles, 10% in
the channels. Many of the gcells over the tiles sit at the tiles' edge pins, whose first segment has to
leave a gcell with no capacity in its direction. After 30 iterations the router took the wide rules
off 19 clock nets and began another 30 iterations, so the run was stopped after 75 minutes of global
routing. ``flow/rpu/pre_global_route.tcl`` now takes the non-default rules off before routing. The
next run was started with 5 overflow iterations and 6 detailed-routing iterations, to reach a routed
database whatever its violations; its result is in runs/runs.csv once it is in.

The fifth attempt, from the same tree with the rules taken off 805 nets, 5 overflow iterations and
-allow_congestion, finished its first route in 5 minutes with this overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              904823        470049           51.95%             8 /  1 / 7929
   M3             1300383        772095           59.37%             1 /  4 / 5421
   M4             1144131        440504           38.50%             7 /  1 / 14041
   M5             1088824        563731           51.77%             2 /  4 / 5014
   M6              860801        229784           26.69%             7 /  1 / 29028
   M7             1389257        494682           35.61%             2 /  4 / 11186
   Total          6688219       2970845           44.42%            27 / 15 / 72619

The stock stage's incremental route around its power recovery then stopped the run (GRT-0116, since
that call has no -allow_congestion), and with -allow_congestion added it left no routes (EST-0005).
``flow/rpu/pre_global_route.tcl`` now skips both incremental calls, which change nothing while repair
after global routing and power recovery are off, and stops if either is switched on. A sixth attempt
with that hook was running when this record was written, so no detailed route of the top exists yet.

Hold repair in a stage of its own (``flow/rpu/cts_repair.tcl``, flow SDC) on the same tree took hold
TNS from -3,687 to -889 ns in 29,000 iterations with 6,810 buffers (+1.1% area), while the worst
endpoint stayed at ``scan_out[5]`` (-632 ps), a port path of the flow SDC with test_mode free. It was
still running. Repairing hold in each sign-off mode in turn, rather than in the flow SDC, was not tried.
