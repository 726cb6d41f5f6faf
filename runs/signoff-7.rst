Whole sign-off of the routed top of the re-raster scheduler mend
================================================================

``signoff run signoff/rpu.toml -j 12`` with every check, drc and mutants included, at commit 595de2e
for the configuration, on the routed top of runs/rpu-route-13.rst (present RTL and flow, routed to
the router's 16th pass with 451 violations left; no ECO) and the routed tile of
runs/rpu_tile-route-6.rst. The test-mode budgets of the fill, output, re-raster and AXI ports are
held at the ``shift_clk_out`` pin, as the locked limits now ask. The run took 134 minutes; the clocks, sdc, constrained and exceptions groups were judged 94
minutes after its start, and the routing group at 133 minutes. Verdict::

    SIGNOFF FAIL rpu (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, faults

The routing group of this run stopped: the kernel's out-of-memory killer ended its rule check
(16.7 GB) while the flat timing of ``make check-flat`` ran beside it. The group was run again
alone, ``signoff run signoff/rpu.toml --only routing -j 4`` (below).

An earlier run of the timing groups alone on the same top (``--only timing -j 8``, beside the ECO
stage of runs/rpu-eco-1.rst and the flat timing) gave the same slack and electrical figures, but
its audits in shift and capture at SS ran past the 60-minute time-out, so clocks, sdc, constrained
and exceptions could not be judged; the configurations of rpu and rpu_shift now set patience 3.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, design, bench, grid, structure, coverage, equiv, crossings, gatesim,
       mutants, macros, power, parasitics, corners, rtl, exceptions, constrained, sdc, levels, goals
     - PASS (sdc with the test-mode data ports at the pin; mutants: one survivor, as listed in
       signoff/pending; power 284.2 mW over the steady window, 486 to 5,682 ns, estimate:
       typical-only SRAM view)
   * - antenna, frozen, rebuilt, faults
     - N/A (the kit has no antenna rules; nothing frozen, rebuilt or faulted is listed)
   * - slack
     - FAIL, 32 of 54 items (below)
   * - electrical
     - FAIL, 1 of 19 items: slew 574 pins over 0.32 ns at SS (237 at FF), worst ``_169519_/A1`` at
       0.661 ns; capacitance 3 pins at SS, worst ``hold40647/Y`` at 26.75 fF against 23.04 fF
   * - clocks
     - FAIL, 15 of 21 items: port skew 85.2 ps at func SS at ``scan_tail_50`` against 44.45 ps,
       538 of 2,854 port registers over (62.0 ps at TT, 53.4 ps at FF); clock slew 210.2 ps at TT at
       a result FIFO word's clock pin, 307 of 36,580 pins over 60 ps, in all three modes
   * - ir, functional workload
     - FAIL: 4.00% VDD (28.0 mV) at the tap buffer ``clkbuf_4_15_0_core_clk_tap_93_clk``
       (10.96, 366.93 um), 4.34% VSS (30.4 mV) at ``hold35743`` (0.84, 384.48 um), against 2.1%
   * - drc
     - FAIL, 3 of 9 rules: 54 markers in six rules on the deck's 232 of 1,156 windows (M4 spacing
       36, M4 bends 6, V4 spacing 6, M5 spacing 4, V5 spacing 2), at x 117 to 121 um, y 81 to 86 um
       in the east strip, and at x 1.7 to 6.5 um, y 396 to 407 um in the west pocket, the router's
       two clusters (runs/rpu-route-13.rst)
   * - lvs
     - FAIL, 6 of 7 items: 30 shorts, among them a supply to a gated clock net of result FIFO 7
   * - routing
     - FAIL, 4 of 26 items (from the run of the group alone, 57 minutes, peak 24.5 GB): 410 rule
       violations in 21 rules (end-of-line keep-out on M2 to M5 163, cut spacing on V3 to V5 45,
       metal spacing 70, shorts on M2 to M5 91, end-of-line spacing 38, cut shorts on V2 3) and 87
       shorts between nets; of the rule violations 264 lie at x 114 to 128 um, y 81 to 86 um in the
       east strip, 17 at y 160 to 170 um there, 2 elsewhere, and 127 at x 1.0 to 6.7 um, y 395 to
       409 um in the west pocket; no open net, and every net inside the die and under the top
       layers
   * - record
     - ERROR: runs/signoff.csv has no row for rpu, since no ``--record`` run of the top has been
       made

Slack, the worst item of each kind:

.. list-table::
   :header-rows: 1

   * - item
     - routed top of cc844bf (runs/signoff-6.rst)
     - this run
     - worst path now
   * - func setup, SS
     - -0.202 ns, 1,810 endpoints
     - -0.253 ns, 2,481 endpoints, TNS -156 ns
     - ``u_xbar.stage_count[1][7]`` to ``u_xbar.stage_first[1][226]``
   * - func output setup, SS
     - 
     - -0.182 ns, 406 of 698 outputs
     - ``u_out.read_copy[1][3]`` to ``out_data[375]``
   * - func setup, TT
     - 
     - -0.015 ns, 5 endpoints
     - in ``u_xbar`` as at SS
   * - func hold, FF
     - -0.174 ns, 5,660 endpoints
     - -0.090 ns, 1,205 endpoints
     - ``fill_data[24]`` to history 0's ``write_data_q[24]``
   * - func hold, SS
     - -0.196 ns
     - -0.068 ns, 396 endpoints
     - the same
   * - func output hold, FF
     - 
     - -0.008 ns, 10 outputs
     - ``s_axi_rvalid``
   * - shift and capture hold, FF
     - -0.098 ns
     - -0.055 ns, 567 endpoints
     - tile 0's ``res_data[3]`` to result FIFO 0's ``head_data[3]``
   * - shift and capture hold, SS
     - 
     - -0.068 ns, 477 endpoints
     - lane 1's pose flop ``pose_n[191]`` to the tile's ``cfg_pose[191]``
   * - shift and capture output hold at the ``shift_clk_out`` pin
     - 
     - -0.104 ns at SS (193 outputs), -0.101 ns at TT (363), -0.099 ns at FF (602 of 698)
     - ``u_out.g_entry[2].entry_n[429]`` to ``out_data[429]``

Setup passes in shift and capture (+0.507 ns at SS) and in func at FF (+0.079 ns).

Causes, as read from the worst paths:

- The worst func setup path launches from a flop on a clock tap of the core tree
  (``core_clk_tap_26``, two buffer levels below a tree leaf) at 1.098 ns and is captured 240 ps
  earlier in the cycle, at 0.858 ns, by a flop clocked from a tree leaf; the data path is 0.93 ns,
  with a 0.29 ns slew out of the launching x1 flop and two fanouts of 27 and 32.
- ``out_data`` misses func setup at SS by 182 ps and, at the ``shift_clk_out`` pin, hold in shift
  and capture by 99 to 104 ps: the same outputs, so delay added for the one is taken from the other
  (signoff/pending, test_output_hold_at_pin).
- The func hold misses are at the fill data's inputs into the history write registers, and in
  shift and capture at the tile boundary, as on the top of cc844bf.

Not run: the ECO stage on this top (runs/rpu-eco-1.rst), and ``--record``.
