rpu placement, sixth run
========================

This run placed the top at commit 1cdcf7a (every core unit cleared from its own registered copy of the
synchronized core reset, tail flops placed beside their last lockup latch) on the plan's outline of
156.82 x 670.68 um, from a clean export with ``make -C flow/rpu place NUM_CORES=3``, on the routed tile's
views. Timing is ``make -C flow/rpu timing`` at SS with placement parasitics and ideal clocks, so it is an
estimate::

   setup clk               -274.1 ps
   worst slack max -274.09
   tns max -40806.29

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (405dbf5)
     - this run
   * - setup WNS (ps)
     - -294
     - -274
   * - setup TNS (ns)
     - -261
     - -41
   * - worst path
     - core reset fan-out
     - inside the crossbar
   * - utilization (plan's definition)
     - 60.6%
     - 60.3%

The reset paths are gone from the failing set, and TNS fell to a sixth. The worst paths now run inside
the crossbar, from ``u_xbar.info_count`` and ``u_xbar.queue_read`` to ``u_xbar.stage_first`` and
``u_xbar.stage_count``: eight gates, but about 500 ps of wire buffers (``wire39295``, ``wire39276``,
``wire39256`` and others), because the crossbar's registers are spread along the column between the
lanes' FIFOs in the west and the banks in the east. Keeping the crossbar's registers together, by a
region or by a pipeline stage on the lane and bank sides, is the next step; neither was tried.

The target check passed everything but utilization (60.3% against 54%), with 144 chains of at most 236
top elements, 4 lockup latches each, and 33,813 top scan flops. The clock tree and routing were not run
on this database.
