rpu placement, fifth run
========================

This run placed the top at commit 405dbf5 (registered boundary protocol, stall registered beside every
bank and the crossbar, adders mapped to gates) on the plan's outline of 156.82 x 670.68 um, with scan
stitched (33,781 top flops in 144 chains) and the tile's views written from its first routed database.
It ran from a clean export of the commit with ``make -C flow/rpu place NUM_CORES=8``. Timing is
``make -C flow/rpu timing`` at SS with placement parasitics and ideal clocks, so it is an estimate.

::

   setup clk               -294.1 ps
   worst slack max -294.14
   tns max -260614.48

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 (cca7f48)
     - this run
   * - setup WNS (ps)
     - -429
     - -294
   * - setup TNS (ns)
     - -833
     - -261
   * - utilization (plan's definition)
     - 59.7% (smaller die)
     - 60.6%

The worst paths now start at the synchronized core reset, one flop in ``u_rst`` whose net reaches the
synchronous resets of every bank, the front and the tiles through about eleven buffers (1,130 ps of
arrival at ``g_bank[0].u_resolve.pending[66]``). Of the 3,056 failing endpoints, 719 fail on a path
from another start, led by the crossbar's block-info count (-257 ps, ``u_xbar.info_count[1]`` to
``u_xbar.info_read``) and by the lockup latch to tail flop path of every chain (-208 ps), which has half
a cycle in functional mode while the tail flop stood at its port. Failing endpoints by unit: banks
2,123, front 243, tiles' pins 434, crossbar 105, tail flops 144, scheduler 3.

Fixes that followed: the core reset is distributed through registered copies near their loads (next
commit of the top RTL), and each tail flop is placed beside its last latch (commit after 405dbf5).

The target check (``scripts/check_targets.tcl``) on this database passed routing layers, pin sides,
macros, tile pitch, orientation, keep-outs, supplies, legality, scan flops and the chain trace (144
chains, at most 236 top elements each, 4 lockup latches each) and failed utilization: 60.6% against
54%. This database was taken on through the clock tree and routing as the top's first full pass.
