rpu placement, seventh to ninth runs
====================================

The top was placed three times on the wider outline of 163.19 x 670.68 um (3,002 sites, derived at 54%
from the sixth run's 21,413 um2), with the AXI flops leading their scan stripes, on views of the third
routed tile (the seventh on views of its placed database). Timing is ``make -C flow/rpu timing`` at SS,
functional mode, ideal clocks and placement parasitics, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - WNS (ps)
     - TNS (ns)
   * - 6
     - 1cdcf7a
     - (previous record)
     - -274
     - -41
   * - 7
     - cc3af68
     - wider outline, lane and bank copies of the crossbar's shared flops
     - -119
     - -3.3
   * - 8
     - 3f236e1
     - boundary test on its own copy of the slot count
     - -69
     - -1.2
   * - 9
     - e4dc171
     - two copies of each lane's read pointer for the data select
     - -50
     - -0.57

In the seventh run the worst paths ran from ``u_xbar.info_count``, which the placer kept beside the block
queue near the north end (y = 577 um), down to the crossbar's lanes in the middle of the column (y = 330
um) and back into the count, with about 500 ps of wire buffers. The boundary test now reads its own
registered copy of the count test, and the eighth run lost that loop. The paths into ``splat_word``
(-76 ps in the seventh run) started at a lane's read pointer, which drove the select of every data bit
of the lane's two queue slots through a buffer tree of about 180 ps. Two copies of the pointer now
select the data.

The ninth run's worst endpoints::

   u_xbar.info_live$_SDFF_PN0_/D                                   -46.98 (VIOLATED)
   u_front.g_history[7].u_history.read_data[2]$_DFF_P_/SI          -44.32 (VIOLATED)
   u_front.g_result[7].u_result_fifo.g_entry[3].word[52]$_DFF_P_/SI -37.55 (VIOLATED)

WNS is 5.7% of the 889 ps period. The boundary test still gathers every lane in one cycle, and the
scan paths in lane 7 run the width of a stripe. ``scripts/check_targets.tcl`` on the ninth run::

   pass utilization            53.9% (cells 21416 um2, core 108548 um2, macros 68841 um2)
   pass scan_chains            144 chains hold all 33968 flops of this level, at most 236 a chain, 4 lockup latches each
   TARGETS PASS rpu: 0 failed

The picture in doc/images/rpu_placed.png is the ninth run.
