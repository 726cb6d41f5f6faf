Sign-off of the routed top, first run
=====================================

``signoff run signoff/rpu.toml -j 8 --out build/signoff/rpu`` on the top of runs/rpu-route-6.rst (layout
of commits 49cdf01 for placement and 14e2433 for the tree, configuration of commit 14e2433), all modes at
SS, TT and FF, with the routed tile of runs/rpu_tile-route-5.rst as its macro; and the shift-workload
variant (``-D suffix=-shift -D workload=shift -D power_mode=shift``) with ``--only lock,power,ir``, to
have the shift power and drop while the main run went on. The main run read the routed database from
before the net rename of ``flow/rpu/eco_net_names.tcl``. The checks the main run had finished when this record was
last brought up (power, ir and the checks after them had not ended):

.. code-block:: text

   PASS  lock, placement, design, grid, bench, coverage, parasitics, corners, macros
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules)
   OPEN  size         1.0274e+05 cells (at most 48000), listed in signoff/pending
   FAIL  structure    1 of 6   latch, loop, constant_output, unread_input, drivers (axi_clk_out)
   FAIL  crossings    2 of 4   the two reset synchronizers and the test-mode reset into the AXI divider unlisted
   FAIL  equiv        3 of 7   axi_clk_out, 652 AXI register clocks and the loops through the AXI gate's net;
                               1,152 tile scan_in pins rewired by the chains
   FAIL  electrical   0 of 19  721 pins over the slew limit at SS, worst the tile clock mux's test input
                               (1.664 ns) and the scan enable's staging flop (1.59 ns); u_shift_gate0 at 101.8 fF
   FAIL  slack        32 of 54 func SS setup -432.6 ps (pose stage of lane 7 into tile 6, 2,613 endpoints),
                               func SS hold -569.5 ps (scan_en into its staging flop, 10,273 endpoints)
   FAIL  lvs          6 of 7   620 shorts, among them VDD to VSS, traced from the router's violations
   FAIL  gatesim      11 of 20 every final-netlist run stopped by its watchdog
   FAIL  rtl          2 of 7   39 outputs (axi_clk_out and the constant bits), 2,674 next states, 652 clocks
   PASS  mutants
   FAIL  drc          3 of 24  21 rules broken, among them M4.AUX.3 (1,840, M4 bends) and M4.S.1 (1,366)

Shift-workload variant: power PASS (107.65 mW for the whole design), ir FAIL (5.82% on VDD and 5.79% on
VSS, at most 2%, worst at the resolve SRAMs of banks 6 and 4, static, with the 120 and 96 source points
of power.sources).

After the run, on the renamed database and with the new entries of signoff/rpu.toml:

- ``signoff run signoff/rpu.toml --only structure``: PASS (576 latches, 34 constant outputs and 13
  unread inputs listed).
- ``signoff run signoff/rpu.toml --only crossings``: PASS, 7 of 7.

The equivalence, RTL and gate-level failures that rest on the doubly driven ``axi_clk_out`` (the AXI
registers' clocks, the loops, and the bench's AXI accesses, which wait on ``axi_clk_out``) were not run
again on the renamed database. The constant outputs also count against ``rtl``. The slew misses sit on
the clock muxes' test inputs and the scan enable, which the flow's electrical repair did not reach
after the tree. The worst drop points of the shift workload lie on two resolve SRAMs; their cause was
not analysed. The top's functional-workload IR and power come from the main run, whose power and ir
checks had not ended when this record was written.
