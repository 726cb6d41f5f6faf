rpu, clock tree on the seventh placed top
=========================================

``make -C flow/rpu do-cts`` built the tree on the seventh placed top (commit cc3af68) in under four
minutes, without repair after the tree (``CTS_REPAIR = none``). Timing is ``make -C flow/rpu timing
STAGE=4_cts``, one corner per session, placement parasitics, propagated clocks.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ns)
   * - func, SS
     - -505
     - -596
     - -670
   * - func, FF
     - -222
     - -275
     - -635
   * - shift, FF
     - +778
     - -859
     - -654

The tree is deep. The core clock reaches its registers 788 to 1,158 ps after the port at SS, through
the root mux and about twelve levels of BUFx24, and each clock gate's branch is built on its own, so
two entries of one lane FIFO were clocked 358 ps apart. That skew fails hold on the scan paths between
neighbouring flops of a chain. The tree builder also balanced the AXI divider, a register on ``clk``,
with the core registers by a chain of 41 delay buffers, and the AXI tree then starts behind it, so the
AXI registers are clocked about 415 ps after the core ones. That fails hold from the scan inputs into
the register file (-596 ps) and setup into the active pose registers (-233 ps). In shift mode the
tester's inputs are timed from ``shift_clk_out`` at its pin, which leaves the tree before its 870 ps of
insertion, so the fill data inputs miss hold by 859 ps. The worst setup path ends at the enables of the
output's skid clock gates (-505 ps), whose clock pins sit near the root of their branches.

Two variants on the same placement changed little:

.. list-table::
   :header-rows: 1

   * - variant
     - func SS setup (ps)
     - func FF hold (ps)
   * - stock
     - -505
     - -194 (clk), -275 (axi_clk)
   * - ``-balance_levels``
     - -505
     - -194, -275
   * - clock gates as ICGx3 before the tree
     - -540
     - -228, -299

A script that took delay buffers off the divider's branch was tried. It reported its removals, but
the timer's latencies did not move, so it was not kept. What the tree needs is a shallower core tree
with the gated branches balanced, the divider clocked early by the AXI path's length, and the forwarded
clocks taken from the tree's leaves. None of these was done.
