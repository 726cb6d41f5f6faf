# Blushen-RPU

Blushen-RPU is the reprojection splat unit of a headset display processor. In the last
1.1 ms before scanout it re-projects the previous frame of both eyes onto the current head
pose: eight lane tiles reproject one source pixel each per cycle, an 8x8 crossbar sends the
splats to eight depth-resolve banks that keep the nearest splat of every output pixel, and
output tiles with holes, dropped or flagged splats are queued to the renderer. It is built in
ASAP7 for 1.125 GHz (889 ps at SS) as two levels: the hardened lane tile `rpu_tile`, placed
eight times, and the top `rpu` with the tiles, 16 SRAMs and its own logic.

![Routed lane tile](doc/images/rpu_tile_routed.png)

The third routed lane tile, before the denser M5 straps of the fourth, is shown above; the placed top is in [doc/images/rpu_placed.png](doc/images/rpu_placed.png), and the routed top with the detailed router's violations (white markers; the flow's final routing picture, scaled) in [doc/images/rpu_routed.png](doc/images/rpu_routed.png).

The specification is in [doc/plan.rst](doc/plan.rst), with the tile in
[doc/tile.rst](doc/tile.rst), ports and registers in [doc/interface.rst](doc/interface.rst),
integration notes in [doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the scan chains in
[doc/scan_chains.rst](doc/scan_chains.rst).

**Status: not signed off.** The tile is signed off: `signoff run signoff/rpu_tile.toml` gives
SIGNOFF PASS at the functional and the shift workload on the fifth routed tile, a clean rebuild from
synthesis with the same figures as the fourth (runs/rpu_tile-route-5.rst, runs/rpu_tile-route-4.rst).
The top was placed on its designed floorplan (utilization 54.0%, every floorplan and scan target
passing), 77 ps short of the period at SS after placement, and carried through its clock tree and a
first detailed route (runs/rpu-route-6.rst). Global routing still overflows (61,070 tracks), since
the top's north-south traffic exceeds M7 over the tile column and the side strips, and the detailed
router left its violations in place after two passes. After the tree, functional hold misses by 267 ps
at FF (190 ps of register spread in every unit) and setup by 346 ps at the output register's clock
gate enable. The first sign-off run of the routed top fails, among others, slack (func SS setup
-432.6 ps, hold -569.5 ps), electrical, lvs (620 shorts from the router's violations), gatesim and the
shift-workload IR drop (5.82%); the chain map, the scan flush, the reset check and the SLVT share pass
on the routed netlists (runs/signoff-2.rst). Flat timing across both levels and the IR sum of both
levels were not run on the routed top. Its own logic is above the specification's size limit.

**RTL freeze** is declared at commit 6a9b9b6; the changes since, with their reasons, are listed in doc/plan.rst. Later RTL changes need a reason from a report, a review
or a failing test.

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| throughput | at least 7,976 pixels per 1,000 cycles | 8,000 | bench `test=workload`, RTL, W = 8 and 16, commit 1cdcf7a |
| tile latency | fixed, at most 20 cycles | 20 | `python3 tests/tile/run.py`, 14 of 14 streams bit-exact |
| both eyes, specified region order | 1.17 M cycles | 1,166,400 + 182 per pass measured (estimate for a whole eye) | bench `test=workload`, `eye_order_extra_cycles` |
| tile sign-off, both workloads | SIGNOFF PASS | SIGNOFF PASS, 27 checks each; setup +12.7 ps (SS), hold +4.8 ps (FF), 15.68 mW func | runs/rpu_tile-route-5.rst (clean rebuild, flow files of commit 0415a08) |
| tile routing | no violations | 0 DRC violations after detailed routing; sign-off DRC and LVS pass | runs/rpu_tile-route-3.rst |
| top setup at SS, placed | 889 ps (within about 5% after placement) | -77 ps (8.7%), TNS -0.88 ns (estimate: ideal clocks, typical-only SRAM view); the ninth placed top read -50 ps | runs/rpu-route-6.rst, commit 49cdf01 |
| top hold, after the clock tree | closed | after electrical repair, no hold repair: func FF -267 ps (TNS -508 ns), shift FF -115 ps (TNS -117 ns), capture FF -196 ps (estimate: placement parasitics) | runs/rpu-route-6.rst, commit 14e2433 |
| top setup at SS, after the clock tree | 889 ps | -346 ps at the output register's clock gate enable (skid gates no longer in the list) | runs/rpu-route-6.rst, commit 14e2433 |
| FF corner, shift and capture timing at the top | closed in every mode | routed top, sign-off: func SS setup -432.6 ps, hold -569.5 ps; 22 of 54 slack items fail | runs/signoff-2.rst |
| scan flush | every chain flushes | SCAN FLUSH PASS, 144 chains, 80,208 bits, routed netlists of both levels | `tests/scan/run.sh`, runs/rpu-route-6.rst |
| tile outline and utilization | 1.5 to 1, 60% | 110.16 x 73.44 um; 65% of the core after routing by the flow's count | runs/rpu_tile-route-2.rst |
| top utilization | 54% | 54.0% on 163.19 x 670.68 um (placed, `scripts/check_targets.tcl`) | runs/rpu-route-6.rst |
| top routing | no violations | global route 61,070 tracks of overflow; 132,999 violations after two detailed-routing passes; GDS written | runs/rpu-route-6.rst |
| SLVT share | at most 35% of cells | tile 2.99%, top 10.10%, whole design 4.96% of 450,466 cells (both routed) | `scripts/vt_share.tcl`, runs/rpu-route-6.rst |
| static IR drop, func and shift | 3% per rail at 1.25 x workload power (tile alone at most 0.4%) | tile, func workload: 0.209% VDD, 0.179% VSS at 15.68 mW; shift workload: 0.027%, 0.021% at 3.36 mW; top, shift workload: 5.82% VDD, 5.79% VSS (estimate: typical-only SRAM view) | runs/rpu_tile-route-4.rst |
| scan chains | at most 500 flops, lockup latch at each phase crossing | 144 chains of 483 to 492 flops, 4 lockup latches each, no rule errors | doc/scan_chains.rst, both routed databases |
| reset, four-state | no control output unknown after reset | passes | `tests/reset/run.sh` |
| tile size | planned 27,000 cells; limit 81,000 synthesized | 38,249 (flow synthesis, W = 8) | flow/rpu_tile synthesis |
| top own size | limit 48,000 synthesized | about 111,000 in the flow's synthesis | flow/rpu synthesis, signoff/pending |
| bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.7% lines, 99.5% branches, 30 of 30 and 19 of 20 | `signoff run --only lock,design,bench,coverage,mutants`, commit bfe398c |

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` of each level and of its shift-workload variant, then the project's own checks (`make checks`) |
| `tests/scan/run.sh` | the scan flush through every chain with the four staggered shift clocks (`--break` shows it failing) |
| `openroad -no_init -exit scripts/chain_map.tcl` | the chain map doc/scan_chains.csv from both databases (inputs in `tests/scan/README.rst`) |

CI runs `.ci/run`, which calls `make -j3 ci`. The unit benches of the top's units are in
`tests/units/` with their own run scripts. The project's own checks cover what the sign-off does
not measure: the scan flush, the four-state reset check (`tests/reset/run.sh`), flat timing across
both levels (`scripts/flat_timing.sh`), the SLVT share (`scripts/vt_share.tcl`), the IR sum of both
levels and both workloads (`scripts/ir_sum.py`) and the floorplan and scan targets.

## Open items

- Top timing after placement: -77 ps at SS (8.7% of the period, TNS -0.88 ns) on the placement of
  runs/rpu-route-6.rst, at the scheduler's drop flag and the crossbar's ``info_live``/``info_full``.
- Top clock tree: the clk registers spread over 190 ps inside every unit, so hold fails by 267 ps at
  FF in functional mode (TNS -508 ns) before any hold repair, and the flow runs no hold repair: a
  trial pass per sign-off mode, with both corners loaded, read false misses on the AXI ports and did
  not stop at its iteration cap. The output register's clock gate enable misses setup by 346 ps,
  since ``out_ready`` reaches a gate clocked ahead of its registers (runs/rpu-route-6.rst).
- Top routing: 61,070 tracks of global-route overflow and 132,999 detailed-routing violations after
  two passes. The horizontal overflow sits at the tiles' east, north and south edges and the vertical
  overflow on M7 over the middle of the column: the floorplan or the top's north-south wiring has to
  change (runs/rpu-route-6.rst).
- The top's own logic is about 103,000 cells at sign-off's count against the limit of 48,000; the
  lane FIFOs alone hold 15,040 flops (signoff/pending).
- The tile is above its planned 27,000 cells at either legal width (29,004 at W = 8 and
  30,530 at W = 16 by the first synthesis); W = 8 was chosen as the nearer.
- signoff/pending lists what the bench does not measure (a whole eye) and an equivalent mutant.
