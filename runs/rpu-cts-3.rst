rpu, clock tree on the ninth placed top, shift clock copies
===========================================================

The ninth placed top (commit e4dc171) got its tree with ``make -C flow/rpu do-cts``, without repair,
on the way to routing (runs/rpu-route-2.rst). ``flow/rpu/shift_skew.tcl`` reads that database at FF in
shift mode, with the tile's fast view, placement parasitics and propagated clocks, and reports each
shift copy's latency from ``test_clk``, the tiles counted with their internal latency::

   Clock shift_clk0   1046.78 1534.32 latency   487.54 skew
   Clock shift_clk1    767.16  968.06 latency
   Clock shift_clk2    893.26 1114.35 latency
   Clock shift_clk3   1275.26 1561.63 latency

.. list-table::
   :header-rows: 1

   * - copy
     - drives
     - latency at FF (ps)
   * - shift_clk0
     - top flops, tiles 0 and 1, tail flops
     - 1,047 to 1,534
   * - shift_clk1
     - tiles 2 and 3
     - 767 to 968
   * - shift_clk2
     - tiles 4 and 5
     - 893 to 1,114
   * - shift_clk3
     - tiles 6 and 7
     - 1,275 to 1,562

The copies rise a quarter of the 10 ns shift period apart, 2,500 ps, so the spread between them, at
most about 800 ps, leaves each crossing more than 1,700 ps of order. The spread inside shift_clk0
(488 ps) is the core tree's own skew (runs/rpu-cts-2.rst). The report's skew line for each copy failed
in this OpenSTA build (``report_clock_skew -clock``: can't read "clks"), so the script reports latency
only.
