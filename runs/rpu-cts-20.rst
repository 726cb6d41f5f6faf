Twentieth and twenty-first trees: the core clock's ungated registers behind tap buffers
=======================================================================================

Both trees were built on the sixteenth placement (runs/rpu-place-16.rst, RTL of commit eff2bcf,
flow of commit 2e896ea) at 6 threads with ``make -C flow/rpu do-cts``, from copies of that run's
placed database. Figures come from placement parasitics and the SRAMs' typical-only view, so they are
estimates. Clock arrival is from ``make -C flow/rpu clock_spread`` (flow/rpu/clock_spread.tcl) on
4_1_cts.odb, before any repair.

Cause
-----

On the eighteenth tree (same placement, stock tree) the core registers spread over 92 ps at FF from
the 5th to the 95th percentile, and hold failed in functional mode by 190.3 ps with a TNS of -508 ns
before repair. The tree builder had split the core clock into a macro tree over the 330 clock gates
and one register tree over the 10,185 ungated registers. The gated registers, each group behind its
own gate, stayed within 44 ps, while the register tree's H-tree leaves in the west strip, the
channels and the north strip came up to 100 ps late.

Fix
---

``flow/rpu/pre_cts.tcl`` groups the ungated registers the way the gate copies are grouped: by region
first (west strip, east strip, each channel, the north strip), so that no group spans a tile, then by
location into groups of at most 128, each behind a BUFx4f tap at its centre (130 taps). The core
clock then drives only clock gates and taps, and every gate or tap gets a small tree of its own,
balanced by the tree builder's latency balancer (236 delay buffers). The shared procedures are in
``flow/rpu/clock_groups.tcl``.

The first build stopped in legalization after the tree (DPL-0036: two tree buffers of a west strip
tap and two history write data flops). That band of the west strip, beside the middle history SRAMs,
is 97% full. The tree stage's legalization now looks up to 60 um away.

The twenty-first tree added smaller buffers (``CTS_ARGS`` with a buffer list from BUFx8 to BUFx24
and BUFx8 as the sink cluster buffer). The tree builder still chose BUFx24 for 5,665 of 9,122 clock
cells (2,883 um2, against 2,845 um2 for the twentieth), and hold and setup were no better, so that
setting was not kept.

Clock arrival at FF, functional mode
------------------------------------

+---------------------------+-----------------------+-----------------------+-----------------------+
| core registers (ps)       | eighteenth (stock)    | twentieth (taps)      | twenty-first          |
+===========================+=======================+=======================+=======================+
| p5 to p95, all            | 605.8 to 698.0 (92.2) | 611.0 to 654.3 (43.3) | 637.3 to 680.8 (43.4) |
+---------------------------+-----------------------+-----------------------+-----------------------+
| east strip, p95 - p5      | 46.1                  | 41.5                  | 39.7                  |
+---------------------------+-----------------------+-----------------------+-----------------------+
| west strip, p95 - p5      | 84.6                  | 43.1                  | 52.6                  |
+---------------------------+-----------------------+-----------------------+-----------------------+
| north strip, p95 - p5     | 133.2                 | 31.7                  | 97.3 (AXI included)   |
+---------------------------+-----------------------+-----------------------+-----------------------+
| channels, worst p95 - p5  | 81.3                  | 48.4                  | 53.7                  |
+---------------------------+-----------------------+-----------------------+-----------------------+
| tile clock pins           | 546 to 582            | 536 to 567            | 566 to 601            |
+---------------------------+-----------------------+-----------------------+-----------------------+

The eighteenth and twenty-first columns counted the register file's AXI registers with clk (the
divider's clock reaches them through clk); the script now gives each register to the mode's clock
that reaches the fewest registers, which the twentieth column uses. At SS the twentieth tree's core
registers lie between 898.2 and 980.1 ps (p5 to p95, mean 938.3 ps), the AXI registers at 877.1 ps.
The tile's view adds 66 to 75 ps inside the tile at FF, which puts the tiles' registers at about 600 to
640 ps, within the core registers' spread. In shift mode (the gates' test enables freed, since the
timer passes no edge through a gate whose test enable is held at 1) the first shift phase reaches the
core registers at 736.2 to 781.4 ps.

Timing before repair
--------------------

+------------------------------+-----------------+-----------------+-----------------+
| 4_1_cts.odb                  | eighteenth      | twentieth       | twenty-first    |
+==============================+=================+=================+=================+
| func setup SS (ps)           | -197.3          | -236.3          | -208.4          |
+------------------------------+-----------------+-----------------+-----------------+
| func hold FF (ps, TNS ns)    | -190.3, -508.0  | -151.6, -302.6  | -145.4, -310.9  |
+------------------------------+-----------------+-----------------+-----------------+
| shift hold FF                | -121.9, -68.3   | -93.0, -47.6    | -114.0, -38.1   |
+------------------------------+-----------------+-----------------+-----------------+
| capture hold FF              | -375.2, -406.1  | -373.5, -209.0  | -387.1, -238.7  |
+------------------------------+-----------------+-----------------+-----------------+
| AXI hold SS                  | -203.8          | -68.9           | -111.1          |
+------------------------------+-----------------+-----------------+-----------------+

Of the 14,370 endpoints that failed hold at FF in functional mode on the twentieth tree, 5,394 were
scan hops between lane FIFO entries (worst -87.2 ps) and 589 between output ring entries. The scan
chains ran through stripes about 1 um wide over the whole height, so consecutive flops of a chain
sat under different clock gates, and 20,584 of the 35,715 hops on the placed top crossed between
clock branches. ``flow/common/scan_stitch.tcl`` now deals the chains out by clock group: each gate's
registers and the ungated ones, grouped by region and location into at most 128 as the tree stage
groups them, in order of x, in equal shares. On the placed netlist before stitching (3_2_place_iop.odb
of the sixteenth run) that leaves 604 hops between branches; 745 hops are longer than 50 um, against
513. Chain lengths are unchanged, since the shares are equal.

Repair after the twentieth tree
-------------------------------

With the platform's list of cells not to use, every *xp* cell is barred, and with it the HB delay
cells, so earlier hold passes built delay from plain buffers and stopped in legalization in the west
strip (DPL-0036) or at the buffer limit (RSZ-0060). The hold passes now may use the HB cells
(flow/rpu/cts_repair.tcl), and legalization after repair looks up to 60 um away. Every pass finished:

+--------------+-------------------+---------------+----------------------------------+
| pass         | endpoints at start| cells added   | after the pass                   |
+==============+===================+===============+==================================+
| setup-func   | 460 (setup, SS)   | resizing      | setup -80.2 ps, TNS -1.58 ns     |
+--------------+-------------------+---------------+----------------------------------+
| hold-shift   | 3,104             | 3,640         | hold +5.4 ps                     |
+--------------+-------------------+---------------+----------------------------------+
| hold-capture | 22,276            | 19,807        | hold -44.4 ps (RSZ-0064)         |
+--------------+-------------------+---------------+----------------------------------+
| hold-func    | 4,252             | 6,164         | hold +7.7 ps                     |
+--------------+-------------------+---------------+----------------------------------+

After all passes: hold at FF +7.7 ps (func), -2.2 ps (shift and capture); functional setup at SS
-621.2 ps (TNS -270 ns). A hold pass loads only the fast corner, so it cannot see setup at SS, and its
cells went onto port paths and AXI crossings that functional setup needs: ``u_out.read_copy`` to
``out_data`` (-621.2 ps), ``fill_data`` to the history write data (-228.9 ps), ``request_toggle`` to
the active pose sets (-419.1 ps). 29,611 hold cells in all is far above a few thousand a mode, so the
tree, the chains and the port constraints all need work before routing. The flow now ends with a
second setup pass, and the port constraints under hold repair are being checked against the
sign-off's port budgets.

Not run
-------

No global or detailed route of these trees. The scan stitching change is measured on the placed
netlist only; its tree and hold figures come with the next placement. The twenty-first tree's
repair passes were not run.
