rpu, sixth routing attempt: a new placement, the tree and the first detailed route
=================================================================================

The machine was new, so both levels were rebuilt from empty build folders. The tile was rebuilt and
signed off first (runs/rpu_tile-route-5.rst); the top was synthesized, placed and built on that
tile's routed abstract and timing views.

Changes before this placement
-----------------------------

- ``rpu_out`` (commit 198d271, listed in doc/plan.rst with its reason): a skid entry's clock gate
  opens on the skid's own flops alone. A first form, which moved the ``out_ready`` term into a data
  select on every entry bit, missed setup by 374 ps at placement (TNS -263 ns): one input port drove
  1,536 selects through a buffer tree 530 ps deep.
- ``axi_clk_out`` stays ahead of the AXI clock mux, since the specification's limit gives it 1.778 ns
  in every mode, and ``flow/rpu/clock_fix.tcl`` now brings it to the AXI registers' arrival with a
  chain of buffers from the AXI gate (commit bb6ea0f).
- Timing-driven placement stopped on the clock definition gates' input nets (RSZ-3006), so the
  floorplan holds those nets too, and the tree stage frees them again, since the tree builder
  connects to them (ODB-0373).
- ``shift_clk_out`` no longer takes a leaf behind a clock gate, which would stop in capture mode.

Placement (commit 49cdf01)
--------------------------

``make -C flow/rpu place`` on six threads took about 25 minutes. ``make -C flow/rpu timing MODE=func``
(slow corner, ideal clocks, placement parasitics; the SRAMs have a typical view only, so the figure
is an estimate): setup -77.0 ps (8.7% of the period), TNS -0.88 ns, hold +10.8 ps. The worst
endpoints are the scheduler's drop flag (``u_sched.s2_flag``) and the crossbar's ``info_live`` and
``info_full``. The ninth placed top (runs/rpu-place-7.rst) read -50 ps on the tile's placed views.

``scripts/check_targets.tcl`` on the placed database: utilization 54.0% (21,436 um2 of cells),
1,456 pins on their edges, tile pitch 82.08 um, macro orientation, keep-outs, legality, 33,824 scan
flops in 144 chains of at most 236 flops with 4 lockup latches each all pass; the supply check failed
on the five clock definition gates, whose dont_touch had kept the supply connection off them. The
connection after detailed placement now releases them for it (commit after 14e2433). The final stage's
own supply connection, after the repair stage freed the gates, covers this run.

The tree (commit 14e2433)
-------------------------

``make -C flow/rpu do-cts`` on the placement above. The clock fixes reported: AXI divider moved up its
chain; ``axi_clk_out`` from 7 buffers after the AXI gate, arriving with the AXI registers; AXI mux
test input moved to a core leaf 31 ps off its target. The same tree built with
``-balance_levels`` added gave the same slack to the picosecond, so the option was not kept.

Clock arrival at the clk registers' clock pins, FF corner, functional mode, placement parasitics,
before repair (a script of ``get_property arrival_min_rise`` per pin, by top-level instance):

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - earliest
     - mean
     - latest
   * - ``u_front``
     - 17,106
     - 497 ps
     - 568 ps
     - 645 ps
   * - ``g_bank``
     - 8,600
     - 515 ps
     - 575 ps
     - 665 ps
   * - ``u_xbar``
     - 2,967
     - 537 ps
     - 584 ps
     - 675 ps
   * - ``u_out``
     - 1,949
     - 545 ps
     - 573 ps
     - 666 ps
   * - ``u_regs``
     - 1,530
     - 504 ps
     - 576 ps
     - 686 ps
   * - ``u_sched``
     - 1,385
     - 562 ps
     - 598 ps
     - 688 ps

The registers spread over 190 ps inside every unit, which is where the hold misses come from.

The repair stage then ran its electrical pass (``make -C flow/rpu cts_repair``, flow SDC: 99 buffers,
11 resized). Slack of that database, one corner per session (``make -C flow/rpu timing STAGE=4_cts``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - -346 ps (TNS -43.0 ns)
     - -300 ps
     - -89 ps
     - -267 ps (TNS -508 ns)
   * - shift
     - +472 ps
     - -142 ps
     - +636 ps
     - -115 ps (TNS -117 ns)
   * - capture
     - +472 ps
     - -243 ps
     - +636 ps
     - -196 ps (TNS -446 ns)

The worst setup endpoint is now the output register's clock gate enable (``u_out.u_out_gate``,
``out_ready`` through ``out_free``), -346 ps, and its copies; the skid gates left the list. The
worst functional hold endpoints are the shift phase's staging flop and scan inputs between flops on
the two ends of the spread above.

A functional-mode hold pass of the repair stage was tried on a trial tree of the first ``rpu_out``
form: with both corners loaded it read an AXI output at -450 ps that reads +34 ps with the fast corner
alone, inserted 11,273 buffers in 8,090 iterations for hold TNS -822 to -600 ns, and was not stopped
by ``-max_iterations 300``. It was stopped, and the full flow runs the electrical pass only.

Global and detailed routing
---------------------------

A scratch global route of the trial placement (same floorplan; 15 overflow iterations) left 58,480
tracks of overflow (M6 22,652, M7 13,878). Over the tiles the horizontal overflow lies within 10 um
of the tiles' east edge and 15 um of their north and south edges, and the vertical overflow on M7
over the middle of the column (35 to 95 um from a tile's west edge): the top's north-south traffic
is more than M7 over the column and the strips carry.

The route of this attempt (4_cts.odb of the repair stage, 12 threads) first ran with 20 overflow
iterations: 48 minutes of global routing left 184,676 tracks of overflow (M6 50,364, M7 48,499,
M5 39,619), and the stage then stopped, because the stock antenna repair (the kit has no diode,
GRT-0246) dropped the global routes before the next parasitics estimate (EST-0005). The antenna
repairs are now skipped (``SKIP_ANTENNA_REPAIR``, ``SKIP_ANTENNA_REPAIR_POST_DRT``). Run again with 3
overflow iterations, global routing took 4 minutes and left 61,070 tracks (M6 17,641, M4 12,421,
M2 10,816, M7 8,831): the overflow iterations made the result worse, not better, on this design.
Detailed routing then ran on that result with 2 iterations (``DETAILED_ROUTE_END_ITERATION=1``) on
14 threads, to reach a routed database however many violations it leaves.

Detailed routing took 25 minutes for iteration 0 (298,121 violations, 34 GB at 14 threads) and 27 for
iteration 1, which left 132,999 violations. The final stage wrote the database, the netlist and the
flow's extracted SPEF, and ``make -C flow/rpu do-gds`` the GDS (298 MB with the tile's GDS merged).
The flow's final routing picture, with the router's violations as white markers, is
doc/images/rpu_routed.png: they cover the channels, the strips and the edges of every tile.

After routing
-------------

- The sign-off's structure check and the scan flush's Verilator build both found the AXI gate's net
  still named ``axi_clk_out`` after the port had moved onto its buffer chain, so the written netlist
  drove the port twice. ``make -C flow/rpu eco_names`` (``flow/rpu/eco_net_names.tcl``) renames that net
  on the routed database and writes the netlist again; nothing is placed or routed anew, and
  ``flow/rpu/clock_fix.tcl`` now renames it in the tree stage. With that and the ``[[allow]]`` entries of
  signoff/rpu.toml (lockup latches, the zero bits of the beat information and of the AXI responses,
  the unread AXI address bits and top byte lane), ``signoff run signoff/rpu.toml --only structure``
  passes.
- Chain map (``scripts/chain_map.tcl`` on both routed databases): 144 chains of 483 to 492 flops,
  0 errors; doc/scan_chains.csv and doc/scan_chains.rst are regenerated from them.
- Scan flush (``tests/scan/run.sh`` on both routed netlists, after the rename): SCAN FLUSH PASS, 144
  chains, 80,208 bits compared over 1,050 shift cycles, longest latency 493.
- Four-state reset check (``tests/reset/run.sh``): RESET CHECK PASS.
- SLVT share (``scripts/vt_share.tcl`` on both routed databases): tile 2.99%, top 10.10%, whole design
  4.96% of 450,466 cells; VT SHARE PASS.
- Target check on the routed database (``scripts/check_targets.tcl``): every check passes, supplies
  included, but utilization: 60.1% (23,878 um2 of cells in the 39,707 um2 the macros leave free)
  against 54% when placed. At 54% the free core would be 44,219 um2; with the column's core height of
  669.6 um that is a core 168.85 um wide, a die of about 169.9 x 670.68 um.
- Outline of the tile by the same definition, from its routed database (runs/rpu_tile-route-5.rst):
  5,177 um2 of cells at 60% need 8,628 um2, 113.8 x 75.8 um at 1.5 to 1; the built tile is
  110.16 x 73.44 um.
