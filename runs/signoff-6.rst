Sign-off of the routed top of the present flow, timing and layout groups
=======================================================================

``signoff run signoff/rpu.toml --only timing,power,ir,placement,grid,macros,structure -j 8``, at
commit 63bb4f9 for the configuration, on the routed top of runs/rpu-route-12.rst (the top rebuilt
from synthesis on the present RTL, 140 router violations left) and the fifth routed tile's views.
It is the first sign-off of a top of the present RTL and flow. Not run: routing, antenna, drc, lvs,
the function and logic groups, levels, goals and record, and no ``--record``. The run took 60
minutes, the timing audits most of it. Verdict::

    SIGNOFF FAIL rpu (not signed off): 10 passed; failed: ir, slack, clocks, electrical; not run:
    lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, frozen, routing,
    antenna, drc, lvs, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, structure, grid, macros, power, parasitics, corners, exceptions, constrained, sdc
     - PASS (sdc failed on the seventh top at the ``scan_en`` budget in func); power 278.8 mW in the
       functional workload, 167.7 mW of it in the tiles and SRAMs (estimate: typical-only SRAM view)
   * - clocks
     - FAIL, 15 of 21 items: port skew 110.4 ps at func SS (limit 44.5 ps) at a result FIFO word,
       395 of 2,858 port registers over, and 84.4 and 90.1 ps at TT and FF at a scan tail flop;
       clock slew 192.5 ps at TT at a result FIFO word's clock pin, 555 of 36,602 pins over 60 ps
       (797 ps on the seventh top)
   * - slack
     - FAIL, 44 of 54 items pass (below)
   * - electrical
     - FAIL, 1 of 19 items: slew 646 pins over 0.32 ns at SS (235 at FF), worst the repair
       buffer ``wire33480/A`` at 0.898 ns; capacitance 5 pins, worst ``hold38183/Y`` at 34.2 fF
       against 23.04 fF
   * - ir, functional workload
     - FAIL: 4.09% VDD (28.6 mV) at the tap buffer ``clkbuf_4_8__f_core_clk_tap_92_clk``
       (11.0, 369.6 um), 3.99% VSS (27.9 mV) at the input buffer ``input1713`` (0.8, 27.0 um),
       against 2.1%, at 278.8 mW (3.54% and 4.30% at 269.9 mW on the seventh top)

Slack against the seventh routed top (runs/signoff-5.rst), the worst item of each kind:

.. list-table::
   :header-rows: 1

   * - item
     - seventh top
     - this run
     - worst path now
   * - func setup, SS
     - -1.008 ns
     - -0.202 ns, 1,810 endpoints, TNS -68.8 ns
     - tile 0's ``res_valid`` to the gate of its result FIFO's entry 0
   * - func hold, FF
     - -1.046 ns
     - -0.174 ns, 5,660 endpoints
     - tile 7's ``res_data[1]`` to its result FIFO's entry 13
   * - func hold, SS
     - 
     - -0.196 ns, 2,664 endpoints
     - tile 0's pose flop ``pose_n[161]`` to the tile's ``cfg_pose[161]``
   * - shift hold, FF
     - -0.692 ns
     - -0.098 ns, 1,619 endpoints
     - a scan hop between result FIFOs 5 and 7
   * - capture hold, FF
     - -1.161 ns
     - -0.098 ns, 1,652 endpoints
     - the same scan hop

Setup passes in shift and capture, and in func at TT and FF.

Causes, as read from the worst paths: the func misses sit at the tile boundary in both directions,
tile outputs into the result FIFOs and pose flops into the tiles, where the tile's clock and the
top's registers' clocks meet (design review T1 to T4, T6). The scan-hop holds are between FIFOs of
different lanes, which the hold passes before routing had closed to -1.6 ps on placement
parasitics (runs/rpu-cts-31.rst). The IR drop is worst at the core tree's tap buffers in the west
strip, as on the seventh top, and at an input buffer at the west edge.

Flat timing
-----------

``scripts/flat_timing.sh`` on this run's netlist and parasitics of the top and the fifth routed
tile's sign-off netlist with its views' SPEF (``build/views/rpu_tile/rpu_tile_slow.spef`` and
``_fast.spef``, written from the routed tile with the same extraction rules), FLAT TIMING FAIL:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - seventh top (runs/signoff-5.rst)
   * - func, SS
     - -341.7 ps
     - -277.4 ps
     - setup -1,072.3 ps, hold -1,045.7 ps
   * - shift, SS
     - +473.8 ps
     - -143.0 ps
     - hold -605.7 ps
   * - capture, SS
     - +473.8 ps
     - -147.7 ps
     - hold -1,161.7 ps
   * - func, FF
     - +56.9 ps
     - -182.3 ps
     - setup -698.8 ps, hold -1,028.3 ps
   * - shift, FF
     - +598.0 ps
     - -65.7 ps
     - hold -644.6 ps
   * - capture, FF
     - +598.0 ps
     - -97.8 ps
     - hold -1,073.8 ps

The worst flat func setup path is the top's own worst (tile 0's ``res_valid`` to its result FIFO's
entry-0 gate), 140 ps worse flat than through the tile's timing view; the difference was not
analysed. The report of the worst path per tile (``func_SS_setup_edges.rpt``) also shows a path
from tile 0's line buffer into tile 1's parallax multiplier at -65.2 ps, not read further.

Shift workload and the IR sum
-----------------------------

``signoff run signoff/rpu_shift.toml --only power,ir -j 4`` on the same top (14 minutes, SIGNOFF
PARTIAL, both checks pass): 99.2 mW in the scan shift workload, 2.57% on VDD (18.0 mV, at history
SRAM 3) and 2.17% on VSS (15.2 mV, at history SRAM 7) against 2.7%.

``scripts/ir_sum.py`` on these two runs and the fifth routed tile's (IR SUM FAIL)::

    workload   rail     tile %    top %    sum %  scale scaled % scaled mV
    func       VDD       0.209    4.090    4.298   1.25    5.373     37.58  over 3.0%
    func       VSS       0.179    3.989    4.169   1.25    5.211     36.44  over 3.0%
    shift      VDD       0.027    2.565    2.592   1.00    2.592     18.19  ok
    shift      VSS       0.021    2.177    2.198   1.00    2.198     15.35  ok
