rpu_tile, third routed run (GDS)
================================

The tile was built again from synthesis at commit ca219c3, the same floorplan and grid as the second
run, with the flow's slew target at 0.28 ns. ``make tile-final THREADS=8`` took 39 minutes in all, 20 of
them in detailed routing, which ended with no violations. Views for the top were written from the final
database, one corner per session.

The flow's final report (SS, extracted, the flow's SDC with scan_en free)::

   tns max -317.40
   wns max -12.25
   max slew violation count 19
   hold violation count 0

The worst flow path starts at ``scan_en``, which sign-off holds at 0 in functional mode and times in
capture against the test clock. The 19 slew misses are against the flow's own 0.28 ns target. The
worst is 0.300 ns at FF, under the 0.32 ns limit.

``signoff run signoff/rpu_tile.toml --record`` on this database (row in runs/signoff.csv)::

   SIGNOFF OPEN rpu_tile (not signed off): 22 passed; open: gatesim, rtl, ir, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - this run
   * - setup slack, worst mode, SS (ps)
     - +1.0
     - +13.5
   * - hold slack, worst mode, FF (ps)
     - +4.4
     - +5.5
   * - power at the workload (mW)
     - 15.7
     - 15.7
   * - static drop VDD / VSS
     - 0.607% / 0.672%
     - 0.584% / 0.689%
   * - worst slew (ns)
     - 0.347
     - 0.300

What stayed open and why:

- ``electrical`` judged the slew against the SDC's 0.28 ns, which the flow had used as its repair target.
  The SDC now sets that target for the flow only (commit ca28d5e), so sign-off judges the 0.32 ns limit.
  The check was not run again on this layout in the default run. The shift-workload run below repeats it.
- ``gatesim``: the shift run on the final netlist failed on ``rpu_issue``'s credit check, for the same
  reason as the side-delay check before it. The tile netlist shifts its flops, and the top's RTL around
  it does not. Every check in the top now waits for a reset after a cycle with scan_en high (commit
  6a9b9b6), and a separate ``--only gatesim`` run then passed all 20 runs on both netlists.
- ``rtl``: 504 of 4,502 registers' next states differ, from the delay lines that synthesis shares.
- ``ir``: the drop is over the tile's 0.4%, as before.
