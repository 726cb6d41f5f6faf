rpu placement, fourth run, and the first clock tree of the top
==============================================================

This run placed the top with scan stitched (32,804 top flops in 144 chains, lockup latches and tail
flops added) on the outline of the plan, 156.82 x 670.68 um. Its synthesis read the working tree while
the crossbar and bank boundary changes were being written, between commits 1dedb64 and c0ef829, so it
stands for no commit; it was used to find the next faults, not for figures of the design.

Placed timing at SS (``make -C flow/rpu timing``, placement parasitics, ideal clocks)::

   setup clk               -634.8 ps
   tns max -419836.38

The worst path ran from ``u_xbar.queue_read`` to ``u_xbar.queue_count`` through three of the kit's
HAxp5 half adders, each driving 5 to 13 fF with up to 291 ps of slew. Failing endpoints by unit were:
resolve banks 2,510, crossbar 858, output 284, front 137, scheduler 130.

The clock tree stage crashed twice before it ran::

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
   Signal 11 received
   4# sta::Sta::checkFanoutPreamble() in /usr/local/bin/openroad.bin

A session of our own with the same libraries ran the tree builder cleanly, and failed in the same way
only after ``repair_clock_inverters``, the step that the stock stage runs first. Two more faults came up
on the way: the SRAMs' only Liberty view was read for the slow corner alone, since the timer keeps the
first library of a name, and the tile's timing views carried no drive limits.

Fixes that followed:

- the top leaves out ``repair_clock_inverters`` (its clock inverters drive muxes and gates, not
  registers), reads a renamed run-time copy of each SRAM view for the fast corner, and the tile views get
  the kit's default limits (commit b1f2037);
- the top maps adders to ordinary gates (``ADDER_MAP_FILE`` empty, commit 8c39ddb);
- the clock tree then built in 104 s. Repair after the tree reached -391 ps at
  ``u_out.u_out_gate.u_cell/ENA``, and -108 ps from the output stall flop to bank 7's SRAM enables, so
  the stall was registered once more beside every bank and the crossbar behind a three-entry skid buffer
  (commit 405dbf5). The repair was stopped there.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 (cca7f48)
     - this run
   * - setup WNS after placement (ps)
     - -429
     - -635
   * - setup TNS (ns)
     - -833
     - -420
   * - worst path
     - bank flags to crossbar
     - crossbar counter through half adders

Routing and the target check were not run on this database.
