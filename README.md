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
(runs/rpu-route-13.rst) and has not been signed off. The last routed top with a sign-off run is of the RTL
before the scheduler change (commit cc844bf, runs/rpu-route-12.rst, 140 router violations left),
and its sign-off of the timing, power, IR and placement groups
(runs/signoff-6.rst) gave func setup -0.202 ns at SS, func hold -0.174 ns at FF, shift and capture
hold -0.098 ns at FF, 646 slew pins, clock port skew 110.4 ps and IR 4.09% VDD and 3.99% VSS
against 2.1%; sdc, exceptions and constrained passed. Routing, drc, lvs and the function and logic
groups were not run on it. The last whole sign-off is of the seventh routed top, older RTL and flow
(runs/signoff-5.rst: SIGNOFF FAIL).

What the present RTL and flow reach on the top (runs/rpu-cts-34.rst, estimates from placement
parasitics and the SRAMs' typical-only view):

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
- The ECO stage (`make -C flow/BLOCK eco`) repairs a routed database and routes again only the nets
  that each pass changed; on the routed tile with a 25 ps hold margin sign-off slack then gives
  setup +20.2 ps at SS and func hold +21.1 ps at FF (runs/rpu_tile-eco-2.rst). It has not run on
  the top, which has no routed database of the present RTL.

The remaining misses, each with its figure, stand in signoff/pending. Hold and IR figures of both
levels are collected in [doc/results.rst](doc/results.rst).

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
| FF corner, shift and capture timing at the top | closed in every mode | routed top of commit cc844bf (before the scheduler change), sign-off of the timing groups: func setup -0.202 ns (SS), func hold -0.174 ns (FF) and -0.196 ns (SS), shift and capture hold -0.098 ns (FF); 10 of 54 slack items fail; flat: func SS setup -341.7 ps and hold -277.4 ps, FF hold func -182.3 ps, shift -65.7 ps, capture -97.8 ps; the present RTL's top is not routed | runs/signoff-6.rst |
| scan flush | every chain flushes | SCAN FLUSH PASS, 144 chains, 81,360 bits over 1,066 shift cycles, on the final netlists of both levels (top of the present RTL routed to pass 16, routed tile) | `make check-flush` (`tests/scan/run.sh` with the map of doc/scan_chains.csv), runs/rpu-route-13.rst |
| tile outline and utilization | 1.5 to 1, 60% | 110.16 x 73.44 um; 65% of the core after routing by the flow's count | runs/rpu_tile-route-2.rst |
| top utilization | 54% (targets: within 3 points when placed) | 54.0% placed (present RTL and flow, `scripts/check_targets.tcl`, TARGETS PASS); 63.5% routed (25,950 um2 of cells, `make check-targets-top`, TARGETS FAIL on this item alone) | runs/rpu-cts-34.rst, runs/rpu-route-13.rst |
| top routing | no violations | present RTL: global route 805 tracks of overflow (rpu-cts-34), detailed route 451 violations after pass 16 of 16 (rpu-route-13); top of commit cc844bf (rpu-cts-32): 608 tracks, detailed route 140 violations after pass 30 of 30, after pass 25 230 of 233 in one pocket at the west edge | runs/rpu-cts-34.rst, runs/rpu-route-13.rst, runs/rpu-route-12.rst |
| SLVT share | at most 35% of cells | tile 2.99%, top 9.77%, whole design 4.99% of 462,357 cells (routed tile, top of the present RTL routed to pass 16; VT SHARE PASS) | `make check-vt` (`scripts/vt_share.tcl`), runs/rpu-route-13.rst |
| static IR drop, func and shift | 3% per rail, func at 1.25 x its power, shift at its own power (tile at most 0.3%, top at most 2.1% func and 2.7% shift) | tile over the steady window: 0.209% VDD, 0.179% VSS at 16.03 mW (func), 0.022% and 0.020% at 3.15 mW over the shift; top of commit cc844bf over whole runs: 4.09% VDD, 3.99% VSS at 278.8 mW (func), 2.57% and 2.17% at 99.2 mW (shift); sum over whole runs: func at 1.25 x 5.37% and 5.21% (IR SUM FAIL), shift at 1.0 x 2.59% and 2.20% (runs/signoff-6.rst); present top routed to pass 16 over the steady window: 4.00% VDD, 4.34% VSS at 284.2 mW (sign-off ir FAIL), 2.57% and 2.15% at 95.65 mW over the shift; sum over the windows func at 1.25 x 5.26% and 5.66% (IR SUM FAIL), shift 2.59% and 2.17% (estimate: typical-only SRAM view) | runs/rpu-cts-34.rst, runs/signoff-6.rst, runs/rpu-route-13.rst, `scripts/ir_sum.py` |
| scan chains | at most 500 flops, lockup latch at each phase crossing | 144 chains of 499 to 500 flops counted across both levels, 4 lockup latches each, each at a phase change, 0 rule errors (final databases of both levels, top of the present RTL routed to pass 16); doc/scan_chains.rst and .csv from the same databases | `make check-chains` (`scripts/chain_map.tcl`), runs/rpu-route-13.rst |
| reset, four-state | no control output unknown after reset | passes | `tests/reset/run.sh` |
| tile size | planned 27,000 cells; limit 81,000 synthesized | 38,249 (flow synthesis, W = 8) | flow/rpu_tile synthesis |
| top own size | limit 231,000 synthesized (1.5 x 154,000) | about 111,000 in the flow's synthesis | flow/rpu synthesis |
| bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | twelve bench runs pass; 99.8% lines, 99.6% branches, 30 of 30 and 19 of 20 | `signoff run --only lock,design,bench,coverage,mutants`, RTL of commit 3a5ea87 (scheduler change) |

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
| `make -C flow/rpu eco`, `make -C flow/rpu_tile eco` | the ECO stage on a level's routed database: for each repair pass (`ECO_PASSES`, one mode and corner a session) the parasitics in a session of their own, the repair, and a route of the changed nets that keeps the rest; then the finishing stages, and the results in place of the level's final files (`flow/common/eco.sh`, `flow/common/eco.tcl`) |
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

- The top of the present RTL is detail-routed to the router's 16th pass with 451 violations left
  (runs/rpu-route-13.rst); over the steady window it drops 4.00% VDD and 4.34% VSS against 2.1%
  at 284.2 mW, and the IR sum over the windows fails in func (5.66% against 3%); its timing groups have not run. After repair it misses func setup at SS by
  114.5 ps at `out_data` and the history write data, and func hold by 58.4 ps at SS. The fill
  data's window between the 445 ps budget and hold is narrowed by 5% derating on about 1,000 ps of
  clock insertion at SS.
- Test-mode outputs: at the `shift_clk_out` pin `out_data` misses hold by up to 59.2 ps at FF, and
  the delay that would mend it comes out of the output's 400 ps in func. `shift_clk_out` leaves the
  core tree at a leaf; taken ahead of the leaves it would give the outputs that hold. Sign-off
  holds the test-mode budgets of these ports at the `shift_clk_out` pin, as the SDC times them.
- Routing: the top routes over the tiles on M6 between the tile's own shapes (doc/plan.rst,
  Routing). Global routing of the present top overflows by 805 tracks, and 16 passes of detailed
  routing leave 451 violations, in the east strip at y 80 to 100 um and at the west edge; they
  took 7 h 2 min at 10 threads with a peak of 44.5 GB (runs/rpu-route-13.rst). On the top of
  commit cc844bf detailed routing left 322 violations after pass 16 and 140 after its 30th pass,
  230 of 233 after pass 25 in one pocket at the west edge between the history SRAMs 3 and 2
  (runs/rpu-route-12.rst). With a top wire at every M6 opening
  beside the tile's wires the tile keeps +12.6 ps of setup and +4.8 ps of hold
  (runs/rpu_tile-coupling-1.rst); coupling to the tile's M5 and crosstalk are not analysed.
- The tile clock change leaves findings T1 to T4 and T6 open in doc/design_review.rst: the
  chains are matched at SS only and before legalization, and the test modes and tiles 1 and 7 keep
  their old clock branches.
- The routed top of commit cc844bf misses hold and setup at the tile boundary (tile outputs into
  the result FIFOs, pose flops into the tiles) and drops 4.09% on VDD in the functional workload
  against 2.1% (runs/signoff-6.rst). The IR sum over whole runs fails in the functional workload
  (5.37% against 3%) and passes in the shift workload (2.59%).
- The routed tile holds 64.9% of its core against 60% (60.3% placed), so `make check-targets-tile`
  fails on the final database.
- The scan chains fit the 500-flop limit only with shares sized to the tile segments, with 49
  places spare in all.
- The tile is above its planned 27,000 cells at either legal width (29,004 at W = 8 and
  30,530 at W = 16 by the first synthesis); W = 8 was chosen as the nearer.
- One mutant is equivalent at the top's ports, so the bench cannot catch it.
