Sign-off of the seventh routed top
==================================

``signoff run signoff/rpu.toml`` on the routed top of runs/rpu-route-7.rst, with every check but drc
and mutants (``--only``, so the run is no sign-off): drc takes about an hour at the top and is judged
on a database that still holds 23,352 router violations, and the mutants passed on the same RTL in
the run of ``--only lock,design,bench,coverage,mutants`` at commit 52a9365. The shift-workload variant
ran with ``--only lock,power,ir``.

.. list-table::
   :header-rows: 1

   * - check
     - sixth routed top (runs/signoff-2.rst, signoff-3.rst)
     - seventh routed top
   * - structure, crossings, equiv, gatesim, rtl
     - FAIL (structure and crossings passed after the rename)
     - PASS each
   * - bench, coverage, design, placement, grid, macros, parasitics, corners
     - PASS
     - PASS
   * - size
     - OPEN
     - OPEN, 103,180 cells against 48,000
   * - electrical
     - FAIL, 721 slew pins
     - FAIL, 876 slew pins at SS; worst the core clock mux's shift input, 1.797 ns
   * - slack
     - FAIL, 22 of 54 items
     - FAIL, 24 of 54 items
   * - lvs
     - FAIL, 620 shorts
     - FAIL, 144 shorts
   * - power, shift workload
     - 107.65 mW
     - PASS, 96.15 mW
   * - ir, shift workload
     - 5.82% VDD, 5.79% VSS
     - 2.37% VDD at history SRAM 3, 2.15% VSS at history SRAM 7 (at most 2%)
   * - ir, functional workload
     - 17.29% VDD, 17.93% VSS (10.18% and 11.31% with the SRAM power views)
     - 3.54% VDD, 4.30% VSS, both at clock buffers in the west strip (at most 2%)

Slack in functional mode:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
   * - setup
     - -1.008 ns, pose stage 7 to tile 7's ``cfg_pose[89]``; 6,730 endpoints
     - -0.665 ns, same path; 2,919 endpoints
   * - output setup
     - -0.554 ns at ``out_valid``, from the core reset synchronizer
     - -0.320 ns
   * - hold
     - -1.046 ns, register file ``shadow`` to ``active``; 12,705 endpoints
     - -1.028 ns; 25,418 endpoints
   * - pulse width
     - -0.458 ns at a lane FIFO word's clock pin; 22 pins
     - -0.472 ns

The IR drop of the shift workload fell from 5.82% to 2.37% with the M8 joins and the wider M9 straps;
the worst points moved from the east strip's banks to the history SRAMs in the narrow west strip.
The target check on the routed database fails utilization only: 58.7% (23,991 um2 of cells) against
52.1% when placed. The chain map (144 chains, 0 errors) and the SLVT share (tile 2.99%, top 9.83%,
whole design 4.91% of 453,066 cells, VT SHARE PASS) were run on the routed databases.

Flat timing across both levels (``scripts/flat_timing.sh``, both routed netlists with sign-off's
SPEF of each, one session a mode) gave FLAT TIMING FAIL:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - -1,072.3 ps
     - -1,045.7 ps
     - -698.8 ps
     - -1,028.3 ps
   * - shift
     - +185.9 ps
     - -605.7 ps
     - +629.4 ps
     - -644.6 ps
   * - capture
     - +185.9 ps
     - -1,161.7 ps
     - +629.4 ps
     - -1,073.8 ps

The IR sum of both levels (``scripts/ir_sum.py``) waits for the functional run's report, which had not
been written when this record was committed.
