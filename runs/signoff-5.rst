Whole sign-off of the seventh routed top
========================================

``signoff run signoff/rpu.toml -j 10`` with every check, drc and mutants included, on the routed top of
runs/rpu-route-7.rst (the database of runs/signoff-4.rst), at commit 363a498 for the configuration.
The run took 121 minutes; routing (7,261 s) and drc (2,401 s) took most of it. Verdict: SIGNOFF FAIL,
19 checks passed; failed routing, ir, drc, lvs, slack, clocks, electrical, sdc, levels, record; open
size. The shift-workload variant is the run of runs/signoff-4.rst (``--only lock,power,ir``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, design, bench, grid, structure, equiv, coverage, crossings, gatesim, macros,
       power, mutants, parasitics, corners, rtl, exceptions, constrained, goals
     - PASS (mutants 100%, control mutants 95%, one survivor as listed in signoff/pending; lines 99.8%,
       branches 99.6%)
   * - size
     - OPEN, 103,180 cells against 48,000 (signoff/pending)
   * - slack
     - FAIL, 30 of 54 items pass (below)
   * - electrical
     - FAIL, 18 of 19 items: 876 slew pins at SS, worst the core clock mux's test input ``B1`` at
       1.797 ns; ``u_clkgen.u_shift_gate0.u_cell/Y`` at 110.4 fF against 92.16
   * - clocks
     - FAIL, 9 of 21 items: clock slew 797 ps at a lane FIFO word (1,060 pins over 60 ps); port skew
       277 ps at the register file's ``pose_active_n`` (func SS, limit 44.5 ps); the scan enable
       staging flop 879 ps off the shift_clk0 mean in capture at SS (limit 500 ps)
   * - sdc
     - FAIL, 29 of 30: ``scan_en`` in func, [-0.403, 3.597] ns against the mean clock arrival
   * - routing
     - FAIL, 4 of 41 items: 24,259 router violations (cut shorts, spacing); no open net
   * - drc
     - FAIL, 20 of 23 rules: 2,889 markers on 232 of the die's 1,156 windows (M4 bends 678, M4
       spacing 484 and 663, M5 spacing 168, M6 bends 211 and more)
   * - lvs
     - FAIL, 144 shorts, all at the router's violations
   * - ir, functional workload
     - FAIL, 3.54% VDD at ``clkbuf_5_17_0_core_clk_regs`` (10.9, 532.7), 4.30% VSS at
       ``clkbuf_3_4_1_core_clk_regs`` (1.5, 548.6), at 269.9 mW (167.7 mW of it in the SRAMs and
       tiles); limit 2%
   * - levels
     - FAIL: the tile's report says PASS, but the RTL listed in its design changed since (top files
       only: the tile's database is unchanged); the tile's run is to be repeated
   * - record
     - ERROR: runs/signoff.csv has no row for rpu; a ``--record`` run writes it

Slack (SS and FF; TT lies between):

.. list-table::
   :header-rows: 1

   * - mode, item
     - SS
     - FF
   * - func setup
     - -1.008 ns, ``g_lane[7].u_pose_stage.pose_n[89]`` to tile 7's ``cfg_pose[89]``; 6,730 endpoints
     - -0.665 ns
   * - func output setup
     - -0.554 ns, core reset synchronizer to ``out_valid``
     - -0.320 ns
   * - func hold
     - -1.046 ns, register file ``shadow[452]`` (AXI clock) to ``active[452]`` (core clock)
     - -1.028 ns
   * - func pulse width
     - -0.458 ns at a lane FIFO word's clock pin, 22 pins
     - -0.472 ns
   * - shift hold
     - -0.515 ns, lane FIFO word to a crossbar scan input
     - -0.692 ns, tile 1's ``res_valid`` to its lane FIFO
   * - shift and capture output hold
     - -0.704 ns at ``out_data[497]``, all 698 outputs
     - -0.644 ns
   * - capture hold
     - -1.161 ns, scan enable staging flop to the register file's scan enables; 46,352 endpoints
     - -1.074 ns
   * - shift and capture setup
     - +0.145 ns
     - +0.616 ns

What the figures show, read from the path reports (``timing/func/SS/hold.rpt`` and the database):

- The synthesized netlist held only ``g_lane[7].u_pose_stage``: synthesis had merged the eight equal
  pose stages into one register that drives every tile down the 670 um column, hence the setup miss
  at tile 7. The stage now has a keep attribute (doc/plan.rst, changes after the freeze).
- The clock generator was placed at (82, 330) um, in the middle of the column, while clk enters at
  (47.6, 670.6) on the north edge: clk ran 340 um south through three wire buffers (0.39 ns) and the
  register file's branch of the core tree ran 340 um back north (1.92 ns at ``active[452]``, against
  0.79 ns at the AXI register that launches into it). The plan puts the clock generator in the north
  strip; a fence there was tried and taken out again, since the tree then left the tile clocks 1.2 ns
  apart (runs/rpu-place-12.rst).
- The scan enable staging flop takes shift_clk0 straight from its gate (0.72 ns at FF against the
  registers' mean of 1.44 ns), so in capture mode it launches the enable long before the registers
  capture; clock_fix.tcl now delays its clock to the core's test-mode arrival.

IR sum of both levels (``python3 scripts/ir_sum.py --workload func rpu_tile <this run> --workload shift
rpu_tile-shift rpu-shift``, tile runs of runs/rpu_tile-route-5.rst), IR SUM FAIL::

    workload   rail     tile %    top %    sum %  x1.25 %  x1.25 mV
    func       VDD       0.209    3.539    3.747    4.684     32.83  over 3.0%
    func       VSS       0.179    4.303    4.483    5.603     39.19  over 3.0%
    shift      VDD       0.027    2.370    2.396    2.996     20.98  ok
    shift      VSS       0.021    2.147    2.168    2.710     18.93  ok

The run's first attempt at the sum stopped on the report's figures (a plain number where the script
expected a check's ``{"value": ...}``); the script now reads both forms and fails when the power figure
is missing, which it did on a copy of the shift report without it.
