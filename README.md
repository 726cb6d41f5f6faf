# Blushen-RPU

Blushen-RPU is the reprojection splat unit of a headset display processor. In the last
1.1 ms before scanout it re-projects the previous frame of both eyes onto the current head
pose: eight lane tiles reproject one source pixel each per cycle, an 8x8 crossbar sends the
splats to eight depth-resolve banks that keep the nearest splat of every output pixel, and
output tiles with holes, dropped or flagged splats are queued to the renderer. It is built in
ASAP7 for 1.125 GHz (889 ps at SS) as two levels: the hardened lane tile `rpu_tile`, placed
eight times, and the top `rpu` with the tiles, 16 SRAMs and its own logic.

![Routed top, rebuilt from synthesis](doc/images/rpu_routed.png)

The routed top above is the top rebuilt from synthesis on the present RTL, after its 30th pass of
detailed routing (runs/rpu-route-12.rst): the white markers are the router's 140 violations left,
most of them at the west edge between the history SRAMs 3 and 2. Its congestion map is
[doc/images/rpu_routed_congestion.png](doc/images/rpu_routed_congestion.png); both are the flow's
final-report images (`make -C flow/rpu do-finish`). The placed top is in
[doc/images/rpu_placed.png](doc/images/rpu_placed.png) and the routed lane tile in
[doc/images/rpu_tile_routed.png](doc/images/rpu_tile_routed.png).

The specification is in [doc/plan.rst](doc/plan.rst), with the tile in
[doc/tile.rst](doc/tile.rst), ports and registers in [doc/interface.rst](doc/interface.rst),
integration notes in [doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the scan chains in
[doc/scan_chains.rst](doc/scan_chains.rst).

**Status: not signed off.** The tile is signed off: `signoff run signoff/rpu_tile.toml` gives
SIGNOFF PASS at the functional and the shift workload on the fifth routed tile, repeated with the
same figures after the top's RTL changes (runs/rpu_tile-route-5.rst). The top is not signed off.
The routed top of the present RTL and flow (runs/rpu-route-12.rst, 140 router violations left)
has had a sign-off of its timing, power, IR and placement groups (runs/signoff-6.rst): func setup
-0.202 ns at SS, func hold -0.174 ns at FF, shift and capture hold -0.098 ns at FF, 646 slew pins,
clock port skew 110.4 ps, IR 4.09% VDD and 3.99% VSS against 2.1%; sdc, exceptions and
constrained pass. Routing, drc, lvs and the function and logic groups were
not run on it. The last whole sign-off is of the seventh routed top, older RTL and flow
(runs/signoff-5.rst: SIGNOFF FAIL).

What the present flow reaches on the top rebuilt from synthesis on the tile abstract with M6 open
(runs/rpu-cts-31.rst, estimates from placement parasitics and the SRAMs' typical-only view):

- Placed: -8.9 ps at SS (1.0% of 889 ps), TARGETS PASS at 54.2%. The scan chains hold 499 to 500
  flops each (144 chains, `scripts/chain_map.tcl` on the placed top and the routed tile), and every
  chain starts in the north half.
- Tree: every core register sits behind a clock gate or a tap buffer, in groups of at most 128
  within one region, and the scan chains follow the same groups (doc/plan.rst, Clock distribution
  and skew budget). In functional mode six of the eight tile clock muxes take clk from the core
  tree above their lane's pose flops, which took the tile `cfg_pose` pins that miss hold on the
  tree from 839 to 118. The hold passes need 2,416, 3,268 and 1,960 cells in shift, capture and
  func (3,162 in func before the change).
- After repair: func setup -112.8 ps at SS (TNS -27.4 ns), worst at `fill_data` into the history
  write data; func hold -78.1 ps at FF at `u_sched.queue_count` and the history write data, which
  the last setup pass shortened; shift and capture hold -1.6 ps. Global routing overflows by 608
  tracks (901 without the tile clock change).
- Detailed routing of the rebuilt top fell from 122,024 violations after its first pass to 140
  after its last, pass 30 (runs/rpu-route-12.rst). The east strip cleared by pass 15; what remains
  lies in one pocket at the west edge between the history SRAMs 3 and 2, where the west pins, the
  SRAMs' east pins and the mouth of the channel between tiles 3 and 2 meet. A placement density of
  0.62 had spread the east strip without changing the first two passes (runs/rpu-route-10.rst), so
  the density stays at 0.70.
- Trials recorded in runs/rpu-place-20.rst and runs/rpu-route-8.rst: a placement density of 0.80
  and the pose flops placed in columns under their tile pins each improve setup after repair and
  make global routing worse, so neither is in the flow.
- The ECO stage (`make -C flow/BLOCK eco`) repairs a routed database and routes it again; on the
  routed tile with a 25 ps hold margin it raised func hold at FF from +4.8 to +21.5 ps with a clean
  route and lost setup to -9.8 ps at one endpoint (runs/rpu_tile-eco-1.rst). It has not run on the
  top, which has no routed database of the present flow.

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
| tile sign-off, both workloads | SIGNOFF PASS | SIGNOFF PASS, 27 checks each; setup +12.7 ps (SS), hold +4.8 ps (FF), 15.68 mW func | runs/rpu_tile-route-5.rst (clean rebuild, flow files of commit 0415a08) |
| tile routing | no violations | 0 DRC violations after detailed routing; sign-off DRC and LVS pass | runs/rpu_tile-route-3.rst |
| top setup at SS, placed | 889 ps (within about 5% after placement) | -8.9 ps (1.0%), TARGETS PASS at 54.2% (estimate: ideal clocks, typical-only SRAM view) | runs/rpu-cts-31.rst (rebuilt from synthesis, flow of 1db4d8a) |
| top hold, after the clock tree | closed | after the hold passes (2,416 shift, 3,268 capture, 1,960 func cells) and the last setup pass: func FF -78.1 ps at `u_sched.queue_count` and the history write data, shift and capture -1.6 ps (estimate: placement parasitics) | runs/rpu-cts-31.rst (rpu-cts-32, flow of 42bb206) |
| top setup at SS, after the clock tree | 889 ps | -112.8 ps (TNS -27.4 ns) after repair, worst at `fill_data` into the history write data (estimate: placement parasitics) | runs/rpu-cts-31.rst (rpu-cts-32, flow of 42bb206) |
| FF corner, shift and capture timing at the top | closed in every mode | routed top of the present flow, sign-off of the timing groups: func setup -0.202 ns (SS), func hold -0.174 ns (FF) and -0.196 ns (SS), shift and capture hold -0.098 ns (FF); 10 of 54 slack items fail; flat: func SS setup -341.7 ps and hold -277.4 ps, FF hold func -182.3 ps, shift -65.7 ps, capture -97.8 ps | runs/signoff-6.rst |
| scan flush | every chain flushes | SCAN FLUSH PASS, 144 chains, 80,208 bits, routed netlists of both levels | `tests/scan/run.sh`, runs/rpu-route-6.rst |
| tile outline and utilization | 1.5 to 1, 60% | 110.16 x 73.44 um; 65% of the core after routing by the flow's count | runs/rpu_tile-route-2.rst |
| top utilization | 54% (targets: within 3 points when placed) | 54.3% on 164.92 x 670.68 um (twenty-first placed top, `scripts/check_targets.tcl`, TARGETS PASS); 52.1% placed and 58.7% routed in the seventh attempt | runs/rpu-route-8.rst, runs/rpu-route-7.rst |
| top routing | no violations | rebuilt top (rpu-cts-32): global route 608 tracks of overflow; detailed route 140 violations after pass 30 of 30; after pass 25, 230 of 233 in one pocket at the west edge | runs/rpu-route-12.rst, runs/rpu-cts-31.rst |
| SLVT share | at most 35% of cells | tile 2.99%, top 10.10%, whole design 4.96% of 450,466 cells (both routed) | `scripts/vt_share.tcl`, runs/rpu-route-6.rst |
| static IR drop, func and shift | 3% per rail, func at 1.25 x its power, shift at its own power (tile at most 0.3%, top at most 2.1% func and 2.7% shift) | tile: 0.209% VDD, 0.179% VSS at 15.68 mW (func), 0.027% and 0.021% at 3.36 mW (shift); top of the present flow: 4.09% VDD, 3.99% VSS at 278.8 mW (func), 2.57% and 2.17% at 99.2 mW (shift); sum: func at 1.25 x 5.37% and 5.21% (IR SUM FAIL), shift at 1.0 x 2.59% and 2.20% (runs/signoff-6.rst); seventh top: 3.54% VDD, 4.30% VSS at 269.9 mW (func), 2.37% and 2.15% at 96.15 mW (shift), sum func at 1.25 x 4.68% and 5.60% (IR SUM FAIL), shift at 1.0 x 2.40% and 2.17% (estimate: typical-only SRAM view) | runs/rpu_tile-route-4.rst, runs/signoff-6.rst, runs/signoff-5.rst, `scripts/ir_sum.py` |
| scan chains | at most 500 flops, lockup latch at each phase crossing | present flow: 144 chains of 499 to 500 flops, 4 lockup latches each, no rule errors (routed tile, twenty-first placed top); doc/scan_chains.rst, from the seventh routed top: 483 to 492 flops | `scripts/chain_map.tcl`, runs/rpu-place-20.rst |
| reset, four-state | no control output unknown after reset | passes | `tests/reset/run.sh` |
| tile size | planned 27,000 cells; limit 81,000 synthesized | 38,249 (flow synthesis, W = 8) | flow/rpu_tile synthesis |
| top own size | limit 231,000 synthesized (1.5 x 154,000) | about 111,000 in the flow's synthesis | flow/rpu synthesis |
| bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.8% lines, 99.6% branches, 30 of 30 and 19 of 20 | `signoff run --only lock,design,bench,coverage,mutants`, commit eff2bcf (RTL of the pose stage and side delay changes) |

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` of each level and of its shift-workload variant, then the project's own checks (`make checks`) |
| `tests/scan/run.sh` | the scan flush through every chain with the four staggered shift clocks (`--break` shows it failing) |
| `openroad -no_init -exit scripts/chain_map.tcl` | the chain map doc/scan_chains.csv from both databases (inputs in `tests/scan/README.rst`) |

CI runs `.ci/run`, which calls `make -j3 ci`. The unit benches of the top's units are in
`tests/units/` with their own run scripts. The project's own checks cover what the sign-off does
not measure: the scan flush, the four-state reset check (`tests/reset/run.sh`), flat timing across
both levels (`scripts/flat_timing.sh`), the SLVT share (`scripts/vt_share.tcl`), the IR sum of both
levels and both workloads (`scripts/ir_sum.py`) and the floorplan and scan targets.

## Open items

Each open item stands in signoff/pending with its figure. In short:

- The top has no routed database of the present RTL and flow. After repair on the top rebuilt
  from synthesis it misses setup at SS by 112.8 ps, mostly at `fill_data` into the history write
  data, and func hold at FF by 78.1 ps (runs/rpu-cts-31.rst). The fill data's window between the
  445 ps budget and hold is narrowed by 5% derating on about 1,000 ps of clock insertion at SS.
- Routing: the top routes over the tiles on M6 between the tile's own shapes (doc/plan.rst,
  Routing). Global routing of the rebuilt top overflows by 608 tracks. Detailed routing leaves
  140 violations after its 30th pass; after pass 25, 230 of 233 lay in one pocket at the west edge
  between the history SRAMs 3 and 2 (runs/rpu-route-12.rst); a placement blockage or density limit there is the next fix. With
  a top wire at every M6 opening beside the tile's wires the tile keeps +12.6 ps of setup and
  +4.8 ps of hold (runs/rpu_tile-coupling-1.rst); coupling to the tile's M5 and crosstalk are not
  analysed.
- The tile clock change leaves findings T1 to T4 and T6 open in doc/design_review.rst: the
  chains are matched at SS only and before legalization, and the test modes and tiles 1 and 7 keep
  their old clock branches.
- The routed top misses hold and setup at the tile boundary (tile outputs into the result FIFOs,
  pose flops into the tiles) and drops 4.09% on VDD in the functional workload against 2.1%
  (runs/signoff-6.rst). The ECO stage, now routing only what each pass changes
  (runs/rpu_tile-eco-2.rst: on the tile with a 25 ps hold margin, sign-off slack +20.2 ps setup and
  +21.1 ps func hold), has not run on it. The IR sum fails in the functional workload
  (5.37% against 3%) and passes in the shift workload (2.59%). A whole sign-off with `--record`
  of the present top was not run.
- The scan chains fit the 500-flop limit only with shares sized to the tile segments, with 27
  places spare in all.
- The tile is above its planned 27,000 cells at either legal width (29,004 at W = 8 and
  30,530 at W = 16 by the first synthesis); W = 8 was chosen as the nearer.
- One mutant is equivalent at the top's ports, so the bench cannot catch it.
