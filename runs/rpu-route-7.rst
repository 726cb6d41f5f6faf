rpu, seventh routing attempt: the new floorplan, the output ring and test-mode tile clocks
=========================================================================================

The top was synthesized at commit 52a9365 (scheduler cell index, output ring) and built on the
routed tile's views with the floorplan of runs/rpu-place-11.rst, narrowed to 164.92 x 670.68 um, and
the grid with the M8 joins and 2.0 um M9 straps (flow files of commit 9325009, tree and repair files up to bb5278e, routing of 6746ddf).

Placement
---------

``scripts/check_targets.tcl`` on the placed database: TARGETS PASS, utilization 52.1% (21,306 um2),
33,843 scan flops in 144 chains of at most 237 flops. Placed timing at SS (``make -C flow/rpu timing``,
ideal clocks, typical-only SRAM view, so an estimate):

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack
     - path
   * - worst, a scan input
     - -65.0 ps (7.3%)
     - ``scan_in[141]`` (north edge, 356 ps input budget in ``func``) to the first flop of its chain
       at history SRAM 7, at the south end of the west strip, through five wire buffers
   * - worst data endpoint
     - -44.7 ps (5.0%)
     - the side delay line's last stage, in the channel above tile 2, to bit 64 of every entry of
       lane FIFO 0 in the east strip
   * - TNS
     - -2.95 ns
     -

The global route of the placed database was not run separately; the route stage's own global route
is below.

The tree
--------

Two stops of the tree and repair stages were fixed on the way: the test for the AXI gate's net name
had its brackets wrong (commit 665718c), and the repair stage's corner variable was unset by the
flow's Liberty reader (commit b3ead1d). The first complete tree reported:

- ``axi_clk_out``: 7 buffers from the AXI gate, port arrival 930.7 ps against the AXI registers'
  918.7 ps.
- AXI clock mux test input moved to a core leaf 179.8 ps off its target (31 ps in the sixth attempt);
  the register file then shifts 180 ps after the core registers in the test modes.

Slack of the tree stage after electrical repair, one corner per session:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst
     - cause
   * - func SS setup
     - -182.0 ps (TNS -27.0 ns)
     - fill header queue clock gate enables, lane FIFO 0 bit 64, ``out_valid``, ``fill_ready``
   * - shift FF hold
     - -313.8 ps (TNS -138 ns)
     - tiles against the top's registers
   * - capture FF hold
     - -313.8 ps (TNS -2,287 ns, 42,968 endpoints)
     - tile 1's ``res_valid`` into its lane FIFO: the tile's clock pin at 381 ps against 885 ps at
       the FIFO

A setup pass in functional mode at the slow corner stayed at -149.6 ps for 380 iterations on a scan
input of lane FIFO 7 and was stopped. In both test modes each tile clock mux took its shift phase
straight from the phase gate, while in functional mode clk reaches the mux through the tree's delay
buffers, so the tiles clocked about 500 ps ahead of the core registers. ``flow/rpu/clock_fix.tcl`` now
puts a buffer chain ahead of each mux's test input, sized to the core registers' test-mode arrival:

.. list-table::
   :header-rows: 1

   * - tile
     - buffers
     - test input before
     - after
     - target
   * - 0
     - 19
     - 567.1 ps
     - 1,065.5 ps
     - 1,086.3 ps
   * - 1
     - 12
     - 555.7 ps
     - 868.5 ps
     - 869.9 ps
   * - 2
     - 10
     - 3,327.1 ps
     - 3,594.1 ps
     - 3,600.6 ps
   * - 3
     - 4
     - 3,313.8 ps
     - 3,417.8 ps
     - 3,413.8 ps
   * - 4
     - 17
     - 5,581.1 ps
     - 6,088.0 ps
     - 6,114.1 ps
   * - 5
     - 7
     - 5,639.3 ps
     - 5,906.6 ps
     - 5,895.8 ps
   * - 6
     - 1
     - 8,562.1 ps
     - 8,598.9 ps
     - 8,581.6 ps
   * - 7
     - 0
     - 8,551.1 ps
     - 8,551.1 ps
     - 8,385.6 ps

Arrivals count from the first shift phase's edge at the slow corner; tiles 2k and 2k+1 take phase k,
a quarter of the shift period later per phase. Tile 7's phase already arrives 166 ps late and is left
so. On the rebuilt tree the hold passes ran at the fast corner, one mode per session:

.. list-table::
   :header-rows: 1

   * - pass
     - before
     - after
     - buffers
   * - shift
     - -142.7 ps (TNS -85.9 ns)
     - -88.4 ps (TNS -36.7 ns)
     - 4,533 in 92 s
   * - capture
     - -358.8 ps (TNS -1,536 ns, 41,285 endpoints)
     - stopped by the resizer's buffer limit (RSZ-0060) after 27,953 buffers, at -205.6 ps
       (TNS -141 ns); nothing written
   * - func
     - not run
     -

The capture misses are between the top's own registers: the spread of the core tree, which the
functional mode shares. The route starts from the database after the shift pass.

Slack of that database, one corner per session (``make -C flow/rpu timing STAGE=...``, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold FF
   * - func
     - -232.2 ps at ``out_data``
     - -12.8 ps
     - -224.5 ps
   * - shift
     -
     -
     - -88.4 ps
   * - capture
     -
     -
     - -299.7 ps

The shift pass put hold buffers on the output ports, which the tester samples with no minimum
delay against ``shift_clk_out`` in the test modes, and functional setup at ``out_data`` went from
within the port budget to -232 ps; the pass sees only the fast corner and its own mode.

Routing
-------

``make -C flow/rpu do-route`` on 13 threads, from the database after the shift pass. Global routing
with ten overflow iterations took about 25 minutes, pin access included, and left 17,418 tracks of
overflow (M6 9,625, M4 2,508, M2 2,464, M5 1,197, M7 925, M3 699) against 61,070 on the old floorplan;
the placed database alone had left 7,746 (runs/rpu-place-11.rst), so the tree, its buffers and the
4,533 hold buffers added most of the rest. Detailed routing, stopped after five passes
(``DETAILED_ROUTE_END_ITERATION = 4``):

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 149,337
     - about 42 minutes, 37 GB at 13 threads
   * - 1
     - 58,707
     - about 26 minutes
   * - 2
     - 48,361
     - about 13 minutes
   * - 3
     - 29,129
     - about 26 minutes
   * - 4
     - 23,352
     - about 22 minutes

The route converged slowly from the second pass on, as the global route's overflow left it no room;
the routed database keeps 23,352 violations.
