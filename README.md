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
synthesis with the same figures as the fourth, repeated with the same figures after the top's RTL
changes (runs/rpu_tile-route-5.rst, runs/rpu_tile-route-4.rst).
The top's floorplan puts the tile column 12.42 um from the west edge, so the east strip
holds the lane FIFOs, crossbar, banks and output (runs/rpu-place-11.rst). The seventh routed top
(runs/rpu-route-7.rst: global route 17,418 tracks of overflow, 23,352 detailed-routing violations)
had a whole sign-off run, drc and mutants included (runs/signoff-5.rst): SIGNOFF FAIL with 19 checks
passing (structure, crossings, equiv, gatesim, rtl, bench, coverage, mutants, power among them) and
slack (func SS setup -1.008 ns, hold -1.046 ns, capture hold -1.161 ns), electrical, clocks, sdc,
routing, drc, lvs and IR failing. The IR sum of both levels at 1.25 times the functional power is 4.68% VDD and
5.60% VSS in the functional workload, against 3%; shift sums at its own power to 2.40% and 2.17% (`scripts/ir_sum.py`).
That run's reports showed the worst setup miss to come from synthesis merging the eight pose stages
into one flop (now kept apart), and the worst hold misses from the clock generator standing in the
middle of the column and the scan enable staging flop clocking 720 ps early (now delayed to the core's
test-mode arrival). A fence for the clock generator in the north strip, as the plan has it, left the
tile clocks 1.2 ns apart after the tree and was taken out again (runs/rpu-place-12.rst).
Placed with the pose stages kept apart, the side delay line's last stage copied per lane, the
chains stitched below their `scan_in` pins, and the core reset synchronizer made firm between the
fill handshake pins (now in the middle of the west edge) and the output handshake pins, the top
reads -35.9 ps (4.0%) at SS at lane FIFO 1 (runs/rpu-place-16.rst, sixteenth run); the port gates
pass. The paths from `fill_valid` have little margin: -5.0 ps in that run and -79.1 ps in the
seventeenth, which differed only in the clock generator's place (signoff/pending). The tree of the
sixteenth placement reads -43.0 ps setup at SS after the setup pass, but it spreads the core
registers over about 165 ps at FF, so hold misses by up to 375 ps (capture) and the hold passes
stopped without a result (runs/rpu-place-16.rst); no routed top of this flow exists yet, and the
routed figures below are the seventh attempt's.
Flat timing across both levels of the seventh routed top misses hold in every mode (signoff/pending).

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
| top setup at SS, placed | 889 ps (within about 5% after placement) | -35.9 ps (4.0%) at lane FIFO 1, TNS -2.00 ns; port gates pass (`rr_valid` +29.9 ps); `fill_valid` paths -5.0 ps (-79.1 ps in the seventeenth run) (estimate: ideal clocks, typical-only SRAM view) | runs/rpu-place-16.rst (sixteenth run, flow of commit d94fc98) |
| top hold, after the clock tree | closed | present flow, no hold pass written: func FF -190.0 ps (TNS -507 ns), shift FF -121.9 ps, capture FF -375.2 ps; the core registers spread over about 165 ps at FF, and the hold passes stopped (DPL-0036 in the west strip, RSZ-0060) (estimate: placement parasitics); the seventh attempt read func FF -224.5 ps, shift -88.4 ps, capture -299.7 ps after its shift pass | runs/rpu-place-16.rst (eighteenth tree, commit 2e896ea), runs/rpu-route-7.rst |
| top setup at SS, after the clock tree | 889 ps | -43.0 ps (TNS -6.3 ns) after the setup pass, -197.3 ps before it (estimate: placement parasitics); the seventh attempt read -232.2 ps at `out_data` after its shift hold pass | runs/rpu-place-16.rst (eighteenth tree, commit 2e896ea), runs/rpu-route-7.rst |
| FF corner, shift and capture timing at the top | closed in every mode | seventh routed top, whole sign-off: func SS setup -1.008 ns, hold -1.046 ns; capture hold -1.161 ns, shift hold -0.692 ns (FF); 24 of 54 slack items fail; flat SS: shift hold -605.7 ps, capture hold -1,161.7 ps | runs/signoff-5.rst, runs/signoff-4.rst |
| scan flush | every chain flushes | SCAN FLUSH PASS, 144 chains, 80,208 bits, routed netlists of both levels | `tests/scan/run.sh`, runs/rpu-route-6.rst |
| tile outline and utilization | 1.5 to 1, 60% | 110.16 x 73.44 um; 65% of the core after routing by the flow's count | runs/rpu_tile-route-2.rst |
| top utilization | 54% (targets: within 3 points when placed) | 53.4% on 164.92 x 670.68 um (sixteenth placed top, `scripts/check_targets.tcl`, TARGETS PASS); 52.1% placed and 58.7% routed in the seventh attempt | runs/rpu-place-16.rst, runs/rpu-route-7.rst |
| top routing | no violations | seventh attempt: global route 17,418 tracks of overflow, 23,352 detailed-routing violations after five passes; present flow: global route 13,346 tracks (M6 7,869) before hold repair, detailed routing not run | runs/rpu-route-7.rst, runs/rpu-place-16.rst |
| SLVT share | at most 35% of cells | tile 2.99%, top 10.10%, whole design 4.96% of 450,466 cells (both routed) | `scripts/vt_share.tcl`, runs/rpu-route-6.rst |
| static IR drop, func and shift | 3% per rail, func at 1.25 x its power, shift at its own power (tile at most 0.3%, top at most 2.1% func and 2.7% shift) | tile: 0.209% VDD, 0.179% VSS at 15.68 mW (func), 0.027% and 0.021% at 3.36 mW (shift); top: 3.54% VDD, 4.30% VSS at 269.9 mW (func), 2.37% and 2.15% at 96.15 mW (shift); sum: func at 1.25 x 4.68% and 5.60% (IR SUM FAIL), shift at 1.0 x 2.40% and 2.17% (estimate: typical-only SRAM view) | runs/rpu_tile-route-4.rst, runs/signoff-5.rst, `scripts/ir_sum.py` |
| scan chains | at most 500 flops, lockup latch at each phase crossing | 144 chains of 483 to 492 flops, 4 lockup latches each, no rule errors | doc/scan_chains.rst, both routed databases |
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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` of each level and of its shift-workload variant, then the project's own checks (`make checks`) |
| `tests/scan/run.sh` | the scan flush through every chain with the four staggered shift clocks (`--break` shows it failing) |
| `openroad -no_init -exit scripts/chain_map.tcl` | the chain map doc/scan_chains.csv from both databases (inputs in `tests/scan/README.rst`) |

CI runs `.ci/run`, which calls `make -j3 ci`. The unit benches of the top's units are in
`tests/units/` with their own run scripts. The project's own checks cover what the sign-off does
not measure: the scan flush, the four-state reset check (`tests/reset/run.sh`), flat timing across
both levels (`scripts/flat_timing.sh`), the SLVT share (`scripts/vt_share.tcl`), the IR sum of both
levels and both workloads (`scripts/ir_sum.py`) and the floorplan and scan targets.

## Open items

- Top timing after placement: -65 ps at SS (7.3%) on a scan input, since chain 141 starts at the far
  end of the west strip from its `scan_in` pin; the worst data endpoint is -44.7 ps (5.0%), the side
  delay line's last stage across the column to lane FIFO 0 (runs/rpu-route-7.rst).
- Top clock tree: functional setup -182 ps after the tree, at the fill header queue's clock gate
  enables, lane FIFO 0 and the handshake outputs; the stock setup repair stalls. Hold repair runs one
  mode at a time at the fast corner: shift hold -88 ps after it, capture hold -206 ps when the
  resizer reached its buffer limit, functional hold not repaired. The shift pass's buffers on the
  output ports cost functional setup at `out_data` (-232 ps). The core tree's registers spread over
  about 190 ps.
- Top routing: 17,418 tracks of global-route overflow, most on M6 near the tiles' east corners and in
  the channels (runs/rpu-route-7.rst).
- The tile is above its planned 27,000 cells at either legal width (29,004 at W = 8 and
  30,530 at W = 16 by the first synthesis); W = 8 was chosen as the nearer.
- signoff/pending lists an equivalent mutant that the bench cannot catch.
