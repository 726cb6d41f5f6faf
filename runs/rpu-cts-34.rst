Top of the re-raster scheduler mend, and the west pockets at 30%
================================================================

The re-raster scheduler now passes a drop count beyond 511 by its own flag and judges each boundary
with the threshold taken into its snapshot (commits c58aee1 and 3a5ea87). Both levels were rebuilt
from a clean build folder on a new machine. The tile took 1 h 3 min with ``make tile-views-final
THREADS=8`` (rpu_tile-route-6) and gave the same slack as the fifth routed tile, setup +12.7 ps and
hold +4.8 ps. The top then ran in two worktrees side by side through synthesis, placement, the
tree, the repair passes and global routing (``make -C flow/rpu cts cts_repair do-5_1_grt``):

- rpu-cts-34 (placement rpu-place-30): the flow of commit 3a5ea87 at 8 threads, 2 h 19 min.
- rpu-cts-35 (placement rpu-place-31): the same with ``WEST_POCKET_DENSITY = 30`` at 6 threads, a
  partial placement blockage in each of the seven gaps between the history SRAMs at the west edge
  (x 0.54 to 12.96 um), where the last detailed-routing violations of runs/rpu-route-12.rst lay.

Figures are the flow's own (placement parasitics) and rest on the SRAMs' typical-only view, so
they are estimates.

Room in the scan chains
-----------------------

The first form of the mend kept an over flag for each of the 36 cells in the live counts and in
the snapshot, a 9-bit threshold snapshot and one stage flag, 82 flops. The stitching stopped
global placement::

    Error: global_place.tcl, 78 35951 top scan flops do not fit the 35896 places that 144 chains of 500 leave

This was rpu-place-29. The chains had 27 places spare. A drop lands outside the region, so the four cells inside the
smallest region shape never count one (the crossbar's ``splat & ~in_region``), and their 72 drop
counter flops were never read. They go, and the snapshot takes THRESH from the register file,
whose 9-flop copy on ``clk`` goes with it. The mend then leaves 35,847 top scan flops, 22 fewer than
before it (49 places spare), and the chains hold 499 to 500 flops each (``scripts/check_targets.tcl`` with the tile's
database, TARGETS PASS). The bench passes all twelve runs at W = 8 and 16, the new ``thresh_max``
and ``thresh_boundary`` among them, and the reset check passes.

Placement and repair
--------------------

The first rpu-cts-35 stopped in legalization on 975 cells inside the pockets::

    [ERROR DPL-0036] Detailed placement failed.

The legalizer takes every placement blockage as hard, so the pockets now steer global placement
only and are removed after it (``post_global_place.tcl``).

+------------------------------------------+---------------------------+---------------------------+
| figure                                   | rpu-cts-34                | rpu-cts-35 (pockets)      |
+==========================================+===========================+===========================+
| placed setup at SS                       | -3.8 ps                   | +2.0 ps                   |
+------------------------------------------+---------------------------+---------------------------+
| placed utilization (TARGETS PASS)        | 54.0%                     | 54.1%                     |
+------------------------------------------+---------------------------+---------------------------+
| hold cells shift, capture, func          | 2,332, 4,665, 2,331       | 2,709, 5,058, 2,293       |
+------------------------------------------+---------------------------+---------------------------+
| func setup at SS before the last pass    | -410.0 ps                 | -449.7 ps                 |
+------------------------------------------+---------------------------+---------------------------+
| func setup at SS after repair            | -114.5 ps (TNS -65.8 ns)  | -92.7 ps (TNS -71.4 ns)   |
+------------------------------------------+---------------------------+---------------------------+
| func hold at SS after repair             | -58.4 ps                  | -67.6 ps                  |
+------------------------------------------+---------------------------+---------------------------+

The capture hold pass needs 4,665 cells against 3,268 on rpu-cts-32. In ``shift`` and ``capture``
the data outputs are now timed at the ``shift_clk_out`` pin, and ``shift_clk_out`` leaves the core
tree at a leaf and then passes a mux and the port buffer, so every output launched on the same edge
needs hold delay. That delay comes out of the 400 ps that ``out_data`` has in ``func``. Timing of
rpu-cts-34 after the last repair pass (``make -C flow/rpu timing STAGE=4_cts``)::

    func SS     setup clk           -114.5 ps   out_data[223] (output), then the history write data
    func FF     hold  clk            -49.7 ps
    shift FF    hold  shift_clk_out  -35.1 ps   out_data[225] (output), TNS -0.78 ns
    capture FF  hold  shift_clk_out  -59.2 ps   out_data[429] (output), TNS -3.82 ns
    capture FF  hold  shift_clk0     -14.2 ps

The last setup pass takes back the hold delay on the outputs that miss func setup, so the outputs
sit between the func setup budget and hold at the forwarded pin. Taking ``shift_clk_out`` from the
tree ahead of its leaves would give them that hold without delay; the miss stands in
signoff/pending (test_output_hold_at_pin).

Global routing
--------------

Global routing took 15 minutes on each. The pockets took the west strip's overflow away and the
channels' overflow rose::

    rpu-cts-34  Total 8213319 2920096 35.55%  10 /  5 /  805   (M2 174, M3 57, M4 191, M5 22, M6 344, M7 17)
    rpu-cts-35  Total 8213678 3005154 36.59%  12 /  0 / 1514   (M2 336, M3 6, M4 392, M5 2, M6 775, M7 3)

Overflow by region (``make -C flow/rpu congestion``):

+------------------------------+-------------+-----------------------+
| region                       | rpu-cts-34  | rpu-cts-35 (pockets)  |
+==============================+=============+=======================+
| west strip                   | 92          | 0                     |
+------------------------------+-------------+-----------------------+
| channels between the tiles   | 427         | 886                   |
+------------------------------+-------------+-----------------------+
| tile east edges              | 170         | 447                   |
+------------------------------+-------------+-----------------------+
| tile middles (M6 over tiles) | 87          | 172                   |
+------------------------------+-------------+-----------------------+
| total                        | 805         | 1,514                 |
+------------------------------+-------------+-----------------------+

On rpu-cts-34 the worst channels are 6 (150), 0 (112) and 5 (105); on rpu-cts-35 channel 2 holds
439 and the east edges of tiles 2 and 3 hold 185 and 164, so the overflow moved north with the
cells that left the pockets. The 608 tracks of rpu-cts-32 (RTL of commit cc844bf) compare with
805 on the same flow. The pockets stay in the flow as ``WEST_POCKET_DENSITY``, off by default,
since their total overflow is nearly twice the open flow's and neither top was detail-routed.

Scan chains and flush
---------------------

On the global route of rpu-cts-34 and the routed tile, ``scripts/chain_map.tcl`` maps 144 chains
of 499 to 500 flops with 0 rule errors (doc/scan_chains.csv and .rst), and the flush passes::

    SCAN FLUSH PASS: 144 chains, 81360 bits compared over 1066 shift cycles, longest latency 501

Tile sign-off
-------------

``signoff run signoff/rpu_tile.toml --record`` and its shift variant on the rebuilt tile, with
power now over the bench's steady window (486 to 5,682 ns) and over the shift (325 to 4,325 ns):

+-----------------------+--------------------------+--------------------------+
| figure                | whole run (route-5)      | window (this run)        |
+=======================+==========================+==========================+
| func power            | 15.68 mW                 | 16.03 mW                 |
+-----------------------+--------------------------+--------------------------+
| func IR VDD, VSS      | 0.209%, 0.179%           | 0.209%, 0.179%           |
+-----------------------+--------------------------+--------------------------+
| shift power           | 3.36 mW                  | 3.15 mW                  |
+-----------------------+--------------------------+--------------------------+
| shift IR VDD, VSS     | 0.027%, 0.021%           | 0.022%, 0.020%           |
+-----------------------+--------------------------+--------------------------+

Both runs give SIGNOFF PASS with 27 checks. The first func run, made while the RTL changed to its
second form, failed only on record and was repeated. The worst func drop sits at the same clock
buffer (``clkbuf_4_4_0_clk``), so the 2% more power leaves it within its rounding.

Not run
-------

Detailed routing of either top (about six hours at 10 threads, more than this run's time left),
the ECO stage, the top's sign-off and its power and IR over the windows, flat timing, the IR sum
and ``make -k checks`` on final databases.

Constraints on the global route
-------------------------------

``signoff run signoff/rpu.toml --early`` on the global route of rpu-cts-34, with the test-mode
data ports at the ``shift_clk_out`` pin in the SDC (11 minutes)::

    PASS  exceptions   3 of 3 items passed, 631 s
    PASS  constrained  26 of 26 items passed, 633 s
    PASS  sdc          30 of 30 items passed, 636 s
    SIGNOFF PARTIAL rpu (not signed off): 5 passed
