Eighteenth and nineteenth placed tops and the twenty-second tree: fill and pose RTL, chains by clock group
==========================================================================================================

Both runs built the top from the RTL of commit 5e5f9a4 (the fill port's input register and the pose
sets' clock gates) at 8 threads, from synthesis to placement with ``make -C flow/rpu place`` on the
routed tile's views, then the tree, the repair passes and global routing (``do-cts``, ``cts_repair``,
``do-grt``). The flow is that of commit 98d7481 with the later SDC and repair script of the port
constraints (runs/rpu-cts-20-ports.rst) copied in before the repair passes. Figures rest on placement
parasitics and the SRAMs' typical-only view, so they are estimates.

Eighteenth run: channel blockages
---------------------------------

Each channel had a partial blockage of 25% (from runs/rpu-congestion-18.rst). Global placement did
not converge and detailed placement failed:

::

   [WARNING GPL-0999] Revert to iter:  672 overflow: 0.191 HPWL: 1120736597
   Total Placement Failures:       1765
   [ERROR DPL-0036] Detailed placement failed.

The blockages are taken out again (commit c544696); the channels' share of the mouth congestion stays
open.

Nineteenth run
--------------

Synthesis: 113,499 cells (RTL of 5e5f9a4). Placed at SS with ideal clocks: worst setup -36.1 ps at
a lane FIFO scan input, ``rr_valid`` -23.8 ps; the paths from ``fill_valid`` are no longer among the
worst (-5.0 to -79.1 ps before the fill change). ``scripts/check_targets.tcl``: TARGETS PASS,
utilization 54.1% (22,119 um2). The placed picture is doc/images/rpu_placed.png. Chains stitched by
clock group, with equal top shares: 650 AXI flops lead their chains, 35,869 flops in 144 chains
(these chains hold up to 507 flops; the shares sized to the tile segments came later, commit
84619af).

The twenty-second tree (taps as in runs/rpu-cts-20.rst, 101 taps; 8,959 clock cells, 2,927 um2):

+------------------------------+---------------------+---------------------+
| 4_1_cts.odb, before repair   | twentieth tree      | twenty-second tree  |
+==============================+=====================+=====================+
| core registers at FF, p5-p95 | 611.0 to 654.3 ps   | 646.7 to 706.8 ps   |
+------------------------------+---------------------+---------------------+
| core registers at SS, p5-p95 | 898.2 to 980.1 ps   | 950.0 to 1,064.6 ps |
+------------------------------+---------------------+---------------------+
| func setup SS                | -236.3 ps           | -194.2 ps, -18.8 ns |
+------------------------------+---------------------+---------------------+
| func hold FF, TNS            | -151.6 ps, -302.6 ns| -146.7 ps, -151.6 ns|
+------------------------------+---------------------+---------------------+
| failing hold endpoints, func | 14,370              | 6,104               |
+------------------------------+---------------------+---------------------+
| failing hold endpoints, capt.| 14,230              | 4,716               |
+------------------------------+---------------------+---------------------+
| lane FIFO scan hops failing  | 5,394               | 140                 |
+------------------------------+---------------------+---------------------+
| shift hold FF, TNS           | -93.0 ps, -47.6 ns  | -106.4 ps, -43.5 ns |
+------------------------------+---------------------+---------------------+

The spread is wider than on the twentieth tree (60 against 43 ps at FF), with the pose stages' 288
flops now behind nine gates and 29 fewer taps; the east strip spreads over 60 ps. In shift mode the
first phase reaches the core registers at 771.3 to 833.1 ps. The largest hold groups left are the
tile results into the lane FIFO words (1,567 endpoints, -51.3 ps), the pose stages into the tiles'
``cfg_pose`` (1,056, -64.3 ps), ``fill_data`` into the history write data (512, -135.5 ps) and that
write data into the SRAMs (505, -102.0 ps).

Repair
------

+--------------+--------------------------+--------------------------------------------+
| pass         | cells                    | after the pass                             |
+==============+==========================+============================================+
| hold-shift   | 2,602                    | hold +9.8 ps                               |
+--------------+--------------------------+--------------------------------------------+
| hold-capture | 3,536                    | hold +8.5 ps                               |
+--------------+--------------------------+--------------------------------------------+
| hold-func    | 3,219                    | hold +9.4 ps, setup at FF +19.0 ps         |
+--------------+--------------------------+--------------------------------------------+
| setup-func   | resizing and buffering   | setup at SS from -256.4 to -110.7 ps       |
+--------------+--------------------------+--------------------------------------------+

9,357 hold cells in all, against 29,611 on the twentieth tree. After all passes (4_cts.odb, one
corner per session): func setup SS -110.7 ps (TNS -46.7 ns), func hold FF -75.2 ps, shift hold
+9.7 ps, capture hold +9.4 ps, AXI setup +44.1 ps. The last setup pass undid some hold: 199
endpoints fail hold at FF in functional mode, all at input ports (``fill_data`` -70.7 ps, ``rr_ready``
-59.4 ps, ``out_ready`` -54.4 ps). Setup at SS fails at 1,155 endpoints:

::

   414  -109.8  fill_data[*] -> u_front.g_history[*].u_history.write_data_q[*]/D
   272   -68.3  u_regs.request_toggle[*]/QN -> u_regs.active[*]/D
   233   -58.9  g_bank[*].u_resolve.c_entry[*]/QN -> g_bank[*].u_resolve.current[*]/D
    85   -58.2  g_bank[*].u_resolve.h2_wrote/QN -> g_bank[*].u_resolve.current[*]/D

The fill data and its write data registers are held between a hold check that wants delay and the
445 ps input budget. Their clock leaf is slow, since it also carries the history SRAM's clock pins
(post_cts.tcl puts each SRAM on the leaf of its write data registers); giving the SRAM pins a leaf of
their own is the next fix. The register file's crossing from ``request_toggle`` follows the AXI
divider, which ``clock_fix.tcl`` aligns at SS only.

Global routing
--------------

Global routing of the repaired database (``do-grt``, ten overflow iterations, 18.5 minutes) got
much worse than that of the eighteenth tree, which had no hold cells (13,346):

::

   M2   914511  524519  57.36%   7 / 1 / 16003
   M4  1167989  538745  46.13%  11 / 1 / 17296
   M6   878419  336889  38.35%  10 / 1 / 106773
   M7  1529761  543846  35.55%   2 / 4 / 12312
   Total                                159491

The router's congestion report adds up to 28,142 tracks on its two-dimensional grid, so most of
the layer total is from layer assignment, on M6. ``make -C flow/rpu congestion`` stops on that
difference, as it should, and gives no breakdown. Three things changed together: the M7 adjustment
(5% against 15%), the chains stitched by clock group, and 9,357 hold cells. A second global route of
the same database with M7 back at 15% gave 160,207 (M6 106,210), so the adjustment is not the cause.
The scan wiring is: on the placed databases the chains' hops add up to 23 mm of horizontal wire with
the old stripes (sixteenth run) and 280 mm with the chains by clock group (this run). Inside a group
the chain ran in order of y, so in a wide, flat group, a channel's or a lane FIFO entry's, consecutive
hops crossed the group back and forth. The chain now runs along each group's longer side (commit
that follows): on the same globally placed netlist, horizontal scan wire falls from 256 to 139 mm
and all scan wire from 339 to 256 mm, against 201 mm for the stripes on the sixteenth placement, so
the stitching still costs horizontal tracks and a route with it has not been run.

SRAM clock pins on a leaf of their own
--------------------------------------

The twenty-third tree is the twenty-second rebuilt on the same placement with each SRAM's clock pins
on a copy of its leaf buffer (flow/rpu/post_cts.tcl), so that the write data registers' leaf no
longer carries the macro. After the same repair passes (2,600, 3,459 and 3,197 hold cells): func
setup at SS -121.7 ps (TNS -39.6 ns, against -110.7 ps and -46.7 ns), func hold at FF -68.7 ps
(against -75.2 ps), shift +10.0 ps, capture +9.1 ps. The change is small and is kept for the lower
TNS and hold miss; the worst setup path got 11 ps worse.

Not run
-------

Detailed routing, finishing and sign-off of this database; the scan flush and the chain map on it.
