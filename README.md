# Blushen-RPU

Blushen-RPU is the reprojection splat unit of a headset display processor. In the last
1.1 ms before scanout it re-projects the previous frame of both eyes onto the current head
pose: eight lane tiles reproject one source pixel each per cycle, an 8x8 crossbar sends the
splats to eight depth-resolve banks that keep the nearest splat of every output pixel, and
output tiles with holes, dropped or flagged splats are queued to the renderer. It is built in
ASAP7 for 1.125 GHz (889 ps at SS) as two levels: the hardened lane tile `rpu_tile`, placed
eight times, and the top `rpu` with the tiles, 16 SRAMs and its own logic.

![Routed top](doc/images/rpu_routed.png)

The routed top above is the top of the present RTL after its 16th pass of detailed routing
(runs/rpu-route-13.rst): the white markers are the router's 451 violations left, in the east strip
at y 80 to 100 um and at the west edge between the history SRAMs 3 and 2. Its congestion map is
[doc/images/rpu_routed_congestion.png](doc/images/rpu_routed_congestion.png); both are the flow's
final-report images (`make -C flow/rpu do-finish`). The placed top is in
[doc/images/rpu_placed.png](doc/images/rpu_placed.png) and the routed lane tile in
[doc/images/rpu_tile_routed.png](doc/images/rpu_tile_routed.png).

The specification is in [doc/plan.rst](doc/plan.rst), with the tile in
[doc/tile.rst](doc/tile.rst), ports and registers in [doc/interface.rst](doc/interface.rst),
integration notes in [doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the scan chains in
[doc/scan_chains.rst](doc/scan_chains.rst).

**Status: not signed off.** The tile is signed off: `signoff run signoff/rpu_tile.toml --record`
gives SIGNOFF PASS at the functional and the shift workload (27 checks each) on the tile rebuilt
from a clean build folder, setup +12.7 ps at SS, hold +4.8 ps at FF, 16.03 mW over the workload's
steady window and 3.15 mW over the shift (runs/rpu-cts-34.rst). The top is not signed off. The
present RTL's top is detail-routed to the router's 16th pass with 451 violations left
(runs/rpu-route-13.rst), and its whole sign-off before the ECO stage (`signoff run
signoff/rpu.toml`, runs/signoff-7.rst) gives SIGNOFF FAIL: 22 checks pass, among them the
function and logic groups, sdc, power and placement; slack, clocks, electrical, ir, routing, drc,
lvs and record fail. Func setup misses by 0.253 ns at SS and func hold by 0.090 ns at FF; the
test-mode outputs miss hold at the `shift_clk_out` pin by up to 0.104 ns. Timing and IR figures of
both levels are collected in [doc/results.rst](doc/results.rst).

What the present RTL and flow reach on the top (runs/rpu-cts-34.rst before routing, estimates
from placement parasitics; runs/rpu-route-13.rst and runs/signoff-7.rst after; every top figure
rests on the SRAMs' typical-only view and is an estimate):

- Placed: -3.8 ps at SS, TARGETS PASS at 54.0%. The scan chains hold 499 to 500 flops each (144
  chains, counted across both levels by `scripts/check_targets.tcl` and `scripts/chain_map.tcl`),
  and the scan flush passes through every chain of the final netlists of both levels (`make
  check-flush`, top routed to pass 16).
- Tree: every core register sits behind a clock gate or a tap buffer, in groups of at most 128
  within one region, and the scan chains follow the same groups (doc/plan.rst, Clock distribution
  and skew budget). In functional mode six of the eight tile clock muxes take clk from the core
  tree above their lane's pose flops. The hold passes need 2,332, 4,665 and 2,331 cells in shift,
  capture and func.
- After repair: func setup -114.5 ps at SS (TNS -65.8 ns), worst at `out_data` and the history
  write data; func hold -58.4 ps at SS and -49.7 ps at FF. In shift and capture the data outputs are
  timed at the `shift_clk_out` pin, and `out_data` misses hold there by 35.1 ps (shift) and 59.2 ps
  (capture) at FF, since the forwarded clock leaves the tree at a leaf and the delay that hold
  repair adds on an output comes out of its 400 ps in func.
- Global routing overflows by 805 tracks (608 on the top of commit cc844bf), 344 of them on M6
  and 427 in the channels between the tiles.
- West pockets: partial blockages at 30% between the history SRAMs at the west edge, where the last
  routing violations lay, took the west strip's global-route overflow from 92 tracks to 0 and the
  total from 805 to 1,514, most of the rise in the channels of tiles 0 to 3 (rpu-cts-35). They
  steer global placement only, since the legalizer takes every placement blockage as hard, and they
  stay off by default (`WEST_POCKET_DENSITY` in flow/rpu/config.mk).
- Trials recorded in runs/rpu-place-20.rst and runs/rpu-route-8.rst: a placement density of 0.80
  and the pose flops placed in columns under their tile pins each improve setup after repair and
  make global routing worse, so neither is in the flow.
- Routed, before the ECO stage (runs/signoff-7.rst): func setup -0.253 ns at SS (2,481
  endpoints), worst in the crossbar from a flop on a core tree tap clocked 240 ps after the
  capturing flop, and `out_data` -0.182 ns against its output budget; func hold -0.090 ns at FF at
  the fill data into the history write registers; shift and capture hold -0.055 ns at FF inside the
  block and -0.099 ns at the `shift_clk_out` pin at `out_data`; 574 slew pins over 0.32 ns at SS;
  clock port skew 85.2 ps against 44.45 ps; 54 DRC markers and 30 LVS shorts at the router's
  two clusters. Flat timing across both levels misses func setup by 252.9 ps at SS and hold by up
  to 124.8 ps (`make check-flat`).
- The ECO stage (`make -C flow/BLOCK eco`) repairs a routed database and routes again only the nets
  that each pass changed; on the routed tile with a 25 ps hold margin sign-off slack then gives
  setup +20.2 ps at SS and func hold +21.1 ps at FF (runs/rpu_tile-eco-2.rst). On the routed top
  its shift hold pass takes hold at FF from -71.5 to +10.0 ps with 625 cells, and the route of the
  changed nets holds 40 GB, about what the whole detailed route takes, so the stage runs alone on
  this machine; its first start was stopped in that route (runs/rpu-eco-1.rst).

The remaining misses, each with its figure, stand in signoff/pending.

**RTL freeze** is declared at commit 6a9b9b6; the changes since, with their reasons, are listed in doc/plan.rst. Later RTL changes need a reason from a report, a review
or a failing test.

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| throughput | at least 7,976 pixels per 1,000 cycles | 8,000 | bench `test=workload`, RTL, W = 8 and 16, commit 1cdcf7a |
| tile latency | fixed, at most 20 cycles | 20 | `python3 tests/tile/run.py`, 14 of 14 streams bit-exact |
| both eyes, specified region order | 1.17 M cycles | 1,167,495 for both whole eyes (1,095 beyond one a beat), all records checked; 1,167,284 at W = 16 | bench `test=both_eyes`, RTL, W = 8, commit 860b06b, runs/rpu-bench-both-eyes.rst |
| tile sign-off, both workloads | SIGNOFF PASS | SIGNOFF PASS with `--record`, 27 checks each; setup +12.7 ps (SS), hold +4.8 ps (FF), 16.03 mW over the workload's steady window, 3.15 mW over the shift | `signoff run signoff/rpu_tile.toml` and its shift variant on the tile rebuilt from a clean build folder, runs/rpu-cts-34.rst |
| tile routing | no violations | 0 DRC violations after detailed routing; sign-off DRC and LVS pass | runs/rpu_tile-route-3.rst |
| top setup at SS, placed | 889 ps (within about 5% after placement) | -3.8 ps (0.4%), TARGETS PASS at 54.0% (estimate: ideal clocks, typical-only SRAM view) | runs/rpu-cts-34.rst (present RTL and flow) |
| top hold, after the clock tree | closed | after the hold passes (2,332 shift, 4,665 capture, 2,331 func cells) and the last setup pass: func -58.4 ps at SS and -49.7 ps at FF; at the `shift_clk_out` pin `out_data` -35.1 ps (shift) and -59.2 ps (capture) at FF (estimate: placement parasitics) | runs/rpu-cts-34.rst (present RTL and flow) |
| top setup at SS, after the clock tree | 889 ps | -114.5 ps (TNS -65.8 ns) after repair, worst at `out_data` and the history write data (estimate: placement parasitics) | runs/rpu-cts-34.rst (present RTL and flow) |
| FF corner, shift and capture timing at the top | closed in every mode | routed top of the present RTL before the ECO stage: func setup -0.253 ns (SS) and +0.079 ns (FF); func hold -0.068 ns (SS) and -0.090 ns (FF); shift and capture hold -0.104 ns (SS) and -0.099 ns (FF) at `out_data` at the `shift_clk_out` pin, -0.055 ns (FF) inside the block; 22 of 54 slack items fail; flat across both levels: func setup -252.9 ps (SS), hold func -111.3 ps, shift -109.6 ps, capture -124.8 ps (SS), hold func -79.3 ps, shift -71.5 ps, capture -98.9 ps (FF) (estimate: typical-only SRAM view) | `signoff run signoff/rpu.toml`, runs/signoff-7.rst; `make check-flat` |
| scan flush | every chain flushes | SCAN FLUSH PASS, 144 chains, 81,360 bits over 1,066 shift cycles, on the final netlists of both levels (top of the present RTL routed to pass 16, routed tile) | `make check-flush` (`tests/scan/run.sh` with the map of doc/scan_chains.csv), runs/rpu-route-13.rst |
| tile outline and utilization | 1.5 to 1, 60% | 110.16 x 73.44 um; 65% of the core after routing by the flow's count | runs/rpu_tile-route-2.rst |
| top utilization | 54% (targets: within 3 points when placed) | 54.0% placed (present RTL and flow, `scripts/check_targets.tcl`, TARGETS PASS); 63.5% routed (25,950 um2 of cells, `make check-targets-top`, TARGETS FAIL on this item alone) | runs/rpu-cts-34.rst, runs/rpu-route-13.rst |
| top routing | no violations | present RTL: global route 805 tracks of overflow (rpu-cts-34), detailed route 451 violations after pass 16 of 16 (rpu-route-13); sign-off routing 410 rule violations and 87 shorts, no open net, drc 54 markers in six rules, lvs 30 shorts, at the router's two clusters in the east strip and the west pocket | runs/rpu-cts-34.rst, runs/rpu-route-13.rst, runs/signoff-7.rst |
| SLVT share | at most 35% of cells | tile 2.99%, top 9.77%, whole design 4.99% of 462,357 cells (routed tile, top of the present RTL routed to pass 16; VT SHARE PASS) | `make check-vt` (`scripts/vt_share.tcl`), runs/rpu-route-13.rst |
| static IR drop, func and shift | 3% per rail, func at 1.25 x its power, shift at its own power (tile at most 0.3%, top at most 2.1% func and 2.7% shift) | tile over the steady window: 0.209% VDD, 0.179% VSS at 16.03 mW (func), 0.022% and 0.020% at 3.15 mW over the shift; routed top of the present RTL over the steady window: 4.00% VDD, 4.34% VSS at 284.2 mW (sign-off ir FAIL), 2.57% and 2.15% at 95.65 mW over the shift (pass); sum of both levels: func at 1.25 x 5.26% and 5.66% (IR SUM FAIL), shift 2.59% and 2.17% (estimate: typical-only SRAM view) | runs/rpu-cts-34.rst, runs/signoff-7.rst, runs/rpu-route-13.rst, `make check-ir` |
| scan chains | at most 500 flops, lockup latch at each phase crossing | 144 chains of 499 to 500 flops counted across both levels, 4 lockup latches each, each at a phase change, 0 rule errors (final databases of both levels, top of the present RTL routed to pass 16); doc/scan_chains.rst and .csv from the same databases | `make check-chains` (`scripts/chain_map.tcl`), runs/rpu-route-13.rst |
| reset, four-state | no control output unknown after reset | passes | `tests/reset/run.sh` |
| tile size | planned 27,000 cells; limit 81,000 synthesized | 38,249 (flow synthesis, W = 8) | flow/rpu_tile synthesis |
| top own size | limit 231,000 synthesized (1.5 x 154,000) | about 111,000 in the flow's synthesis | flow/rpu synthesis |
| bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | twelve bench runs pass; 99.8% lines, 99.6% branches, 30 of 30 and 19 of 20 (the survivor is the `first_row` mutant of `rpu_disocclusion`) | `signoff run --only lock,design,bench,coverage,mutants`, RTL of commit 3a5ea87 (scheduler change, unchanged since) with the testbench and vectors of commit 50a792b, whose `backpressure` run ends with boundaries that roll late |

Figures that rest on the SRAMs' typical-only Liberty view or on the tile views written from a
placed (not routed) tile are estimates.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Python 3 and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Build outputs go to `build/`.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the CI test: lock, design, bench, coverage and mutants at the top; the tile through placement; `signoff --early` on both levels; the target check |
| `make tile-place`, `make tile-views` | tile synthesis, floorplan and placement; its abstract and timing views |
| `make top-place` | the top through placement on the tile's views |
| `make bench` | the top testbench on Verilator (`tests/bench/run.sh`) |
| `make tile-check` | the tile against its bit-exact model |
| `make targets` | floorplan and scan targets on the placed tile (`scripts/check_targets.tcl`) |
| `make tile-final`, `make tile-views-final` | the tile to GDS; its abstract and its timing views from the routed tile, one corner per session |
| `make top-final` | the top to GDS on the routed tile's views |
| `make views` | each level's hand-off views from its final database (`6_final.odb`, rebuilt by `make tile-final` and `make top-final`) in `build/views/rpu_tile` and `build/views/rpu`: GDS, LEF, netlist, SPEF at each corner, SDC and Liberty of each mode at SS and FF (doc/integration.rst) |
| `make -C flow/rpu eco`, `make -C flow/rpu_tile eco` | the ECO stage on a level's routed database: for each repair pass (`ECO_PASSES`, one mode and corner a session) the parasitics in a session of their own, the repair, and a route of the changed nets that keeps the rest (after the passes that `ECO_ROUTE_AFTER` names, by default every pass, and always after the last); then the finishing stages, and the results in place of the level's final files (`flow/common/eco.sh`, `flow/common/eco.tcl`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` of each level and of its shift-workload variant, then the project's own checks (`make -k checks`) |
| `make -k checks` | the project's own checks on both final databases, each a target of its own (`check-reset`, `check-flat`, `check-vt`, `check-ir`, `check-targets-tile`, `check-targets-top`, `check-chains`, `check-flush` and others), so that all run and any failure fails the make; the chain map and the flush go to `build/checks` |
| `tests/scan/run.sh` | the scan flush through every chain with the four staggered shift clocks (`--break` shows it failing) |
| `openroad -no_init -exit scripts/chain_map.tcl` | the chain map of both databases (inputs in `tests/scan/README.rst`); doc/scan_chains.csv and .rst are its output on the final databases of runs/rpu-route-13.rst (`make check-chains`) |

CI runs `.ci/run`, which calls `make -j3 ci`. `flow/rpu/eco_net_names.tcl` (`make -C flow/rpu eco_names`) renames a net on the final database of the sixth routing attempt and runs at commit 3b22dec; the present flow names that net itself, so neither the build nor CI calls it. The unit benches of the top's units are in
`tests/units/` with their own run scripts. The project's own checks cover what the sign-off does
not measure: the scan flush, the four-state reset check (`tests/reset/run.sh`), flat timing across
both levels (`scripts/flat_timing.sh`), the SLVT share (`scripts/vt_share.tcl`), the IR sum of both
levels and both workloads (`scripts/ir_sum.py`) and the floorplan and scan targets.

## Open items

Each open item stands in signoff/pending with its figure. In short:

- The routed top misses slack before the ECO stage (rpu:slack): func setup by 0.253 ns at SS in
  the crossbar and at `out_data`, func hold by 0.090 ns at FF at the fill data into the history
  write registers, shift and capture hold by 0.055 ns at FF at the tile boundary. The ECO stage's
  route holds about 40 GB and has to run alone (runs/rpu-eco-1.rst). Flat timing misses the same
  (top_flat_timing).
- Test-mode outputs (rpu:slack:output_hold/*): at the `shift_clk_out` pin `out_data` misses hold by
  up to 0.104 ns, and the delay that would mend it comes out of the output's 400 ps in func, where
  it misses setup by 0.182 ns. `shift_clk_out` leaves the core tree at a leaf; taken ahead of the
  leaves it would give the outputs that hold. Sign-off holds the test-mode budgets of these ports
  at the `shift_clk_out` pin, as the SDC times them.
- Clocks and electrical (rpu:clocks, rpu:electrical): port skew 85.2 ps against 44.45 ps, clock
  slew 210.2 ps at TT against 60 ps, 574 slew pins over 0.32 ns at SS.
- IR (rpu:ir, ir_sum_func): over the steady window the top drops 4.00% VDD and 4.34% VSS against
  2.1% at 284.2 mW, at the west edge, and the sum of both levels at 1.25 times the power is 5.66%
  against 3%. Shift passes.
- Routing (rpu:routing, rpu:drc, rpu:lvs): the top routes over the tiles on M6 between the tile's
  own shapes (doc/plan.rst, Routing). Global routing of the present top overflows by 805 tracks,
  and 16 passes of detailed routing leave 451 violations, in the east strip at y 80 to 100 um and
  at the west edge; they took 7 h 2 min at 10 threads with a peak of 44.5 GB
  (runs/rpu-route-13.rst). Sign-off finds 410 rule violations, 87 shorts and 54 DRC markers there,
  and 30 LVS shorts. With a top wire
  at every M6 opening beside the tile's wires the tile keeps +12.6 ps of setup and +4.8 ps of hold
  (runs/rpu_tile-coupling-1.rst); coupling to the tile's M5 and crosstalk are not analysed.
- No `--record` run of the top has been made (rpu:record), since the rest does not pass.
- The tile clock change leaves findings T1 to T4 and T6 open in doc/design_review.rst: the
  chains are matched at SS only and before legalization, and the test modes and tiles 1 and 7 keep
  their old clock branches.
- The routed tile holds 64.9% of its core against 60% (60.3% placed), and the routed top 63.5% of
  its free core against 54% (54.0% placed), so `make check-targets-tile` and `make
  check-targets-top` fail on the final databases.
- The scan chains fit the 500-flop limit only with shares sized to the tile segments, with 49
  places spare in all.
- The tile is above its planned 27,000 cells at either legal width (29,004 at W = 8 and
  30,530 at W = 16 by the first synthesis); W = 8 was chosen as the nearer.
- One mutant is equivalent at the top's ports, so the bench cannot catch it.
