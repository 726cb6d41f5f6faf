rpu, clock tree with the clock fixes (tenth placed top)
======================================================

The tenth placed top (same RTL and outline as the ninth, grid of commit ba8a5f4, clock definition gates
held) got its tree with ``make -C flow/rpu do-cts`` and the scripts of commit 16ada33: clock gates of
more than 128 registers copied (12 gates, 68 copies), copied clock definition gates undone, the AXI
divider moved up its delay chain, the AXI mux's test input and both forwarded clocks taken from the
tree. Timing is ``make -C flow/rpu timing STAGE=4_cts`` in each sign-off mode, one corner per session,
placement parasitics, before any repair. The tree stage's own log gives::

   Clock arrival before: core 998.0 ps, AXI 1380.3 ps
   AXI divider moved to delaynet_212_clk (target 699.4 ps, 3.0 ps off); 15 chain buffers removed
   Clock arrival after: core 998.0 ps, AXI 980.9 ps
   AXI clock mux test input moved to clknet_leaf_29_core_clk (target 1166.9 ps, 2.8 ps off);
   test arrival core 1329.7 ps, register file 741.6 ps before, 1343.1 ps after

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - seventh placed top (runs/rpu-cts-2.rst)
     - tenth placed top, this run
   * - func SS setup
     - -505 ps
     - -1,133 ps (TNS -96 ns)
   * - func FF hold
     - -275 ps (TNS -635 ns)
     - -202 ps (TNS -573 ns)
   * - shift FF hold
     - -859 ps
     - -273 ps (TNS -133 ns)
   * - func SS, AXI setup and hold
     - -233 ps setup into the active pose registers
     - +88 ps setup, -122 ps hold
   * - shift FF, ``shift_clk_out`` ports
     - fill inputs -859 ps hold
     - -71 ps hold

Nothing is repaired at this point. The worst setup path is the skid buffer's clock gate enable, where
an ``AND3x1`` drives its copies over 91 fF with an 866 ps slew, and the gate's clock pin is 270 ps
ahead of the mean register arrival (695 against 962 ps). The worst hold paths are the shadow-to-active
pose copy (register file to core) and the scan enable's first staging flop, both inside the spread of
the core tree.

Repair inside the tree stage stalled at a worst slack of -5.3 ns on result FIFO words, which no fresh
session on the saved database reproduces (-1.15 ns there, flow SDC, both corners). Repair was moved
to a stage of its own (``make -C flow/rpu cts_repair``). In that stage, setup repair took the worst
slack from -1,147 to -384 ps within 100 passes and then held it for over 1,000 passes on the skid
gate enables, so the stage now runs electrical repair (35 slew violations, 70 buffers) and hold repair
only. Hold repair found 50,757 endpoints (worst -629 ps at ``scan_out[5]`` in the flow SDC, TNS
-3,687 ns); its result was not in when this record was written.
