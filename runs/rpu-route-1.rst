rpu, first clock tree and routing attempt
=========================================

The placed database of runs/rpu-place-5.rst (commit 405dbf5) went on to the clock tree with
``make -C flow/rpu do-cts`` from a clean export, on the tile's routed views (clock insertion 106 to
134 ps at SS). The tree built in 119 s with the SRAMs' clock pins taken off the tree and hung on their
wrappers' leaf afterwards (``flow/rpu/pre_cts.tcl``, ``post_cts.tcl``).

Repair after the tree did not converge. Setup repair stayed at -434 ps
(``u_out.g_skid[0].u_skid_gate.u_cell/ENA``, a clock-gate enable behind the core reset) for over ten
minutes on the worst 5% of endpoints. Hold repair then found::

   [INFO RSZ-0046] Found 27612 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -832.685 | -1240842.000 | u_regs.shadow[485]$_SDFFE_PN0P_/SI

and held its worst slack for 3,500 passes. ``u_regs.shadow`` is on the AXI clock, which is divided from
``clk`` by a flop and passes a gate and the AXI mux before its own tree, so its registers see their clock
far later than the core registers that feed them, here through the scan input of a stripe that mixes
both clocks. The tree builder balances each clock's net on its own. Both repairs were stopped, and the top
now builds its tree without repair (``CTS_REPAIR = none``) until the AXI tree is balanced against the core
tree and the core reset is distributed (commit 1cdcf7a).

Global routing then stopped in pin access::

   [ERROR DRT-0073] No access point for g_lane\[0\].u_tile/cfg_pose[0] (rpu_tile).
   [ERROR DRT-0073] No access point for g_lane\[1\].u_tile/cfg_pose[0] (rpu_tile).

The tile's abstract blocks M1 to M6 over the whole tile and 23 nm past its edge, over its own M5 edge
pins. The abstract now leaves a 0.26 um strip open on M5 along the north and south edges
(``flow/rpu_tile/views.tcl``). For this run the database was rebuilt from its DEF with the opened
abstract, and pin access then passed (19 minutes on eight threads). Global routing on that database
then stopped after 28 minutes::

   [INFO GRT-0021] Max routing layer: Pad
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (42, 55) usage=5100 limit=4500

The layer range that global routing reports (up to Pad, where the flow sets M7) shows that the
rebuilt database did not carry the flow's routing layer settings as the stock database does; the cause
of the overflow at that gcell was not found in this session. The top has no routed database yet.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock tree
     - built, 269 delay buffers for latency balance
   * - setup repair after the tree
     - stopped at -434 ps
   * - hold repair after the tree
     - stopped at -833 ps, 27,612 endpoints
   * - pin access
     - DRT-0073 on two tile pins; passes with the opened abstract
   * - global routing
     - GRT-0228 at gcell (42, 55), stopped
