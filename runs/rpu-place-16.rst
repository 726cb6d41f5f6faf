Sixteenth and seventeenth placed tops: the core reset synchronizer between the handshake pins, and the clock generator beside clk
===============================================================================================================================

Both runs placed the RTL of commit eff2bcf (the netlist of the fourteenth run, runs/rpu-place-12.rst,
whose synthesis results were reused, since neither the RTL nor the synthesis settings changed) on the
floorplan of runs/rpu-place-11.rst, at 8 threads (``make -C flow/rpu do-floorplan do-place``), with
these changes to the flow:

- The fill handshake pins (``fill_valid``, ``fill_ready``) stand on the west edge in an 18 um band
  centred on the channel between tiles 3 and 4, level with the output and re-raster handshake band on
  the east edge (flow/rpu/io.tcl). They had stood at the north end of the west edge.
- The core reset synchronizer's two flops are placed and made firm in the middle of that channel
  before global placement (flow/rpu/pre_global_place.tcl, the PRE_GLOBAL_PLACE_TCL hook, after pin
  placement): 68.09 and 65.83 um from the west edge, 331.02 um up. Its last stage gates
  ``fill_ready``, ``out_valid`` and ``rr_valid``; in the fourteenth run placement had put it at the
  north-west corner, 480 um from ``out_valid`` and ``rr_valid`` (-99.1 ps), and in the fifteenth run
  moving it after global placement had left the buffers that timing-driven placement built for the
  old spot (-338.5 ps).
- Seventeenth run only (commit 671e245, since reverted by bbc4e61): the clock generator's cells other
  than the eight tile clock muxes made firm beside the ``clk`` pin in the north strip, as the plan
  has it; the tile clock muxes stayed free and placement put them beside their tiles.

Placed timing is at SS with ideal clocks, placement parasitics and the SRAMs' typical-only view, so
it is an estimate (``make -C flow/rpu timing MODE=func``). The trees (``make do-cts``, then ``make
timing`` on 4_1_cts.odb, one corner per session, before any repair after the tree) are estimates from
placement parasitics as well.

Sixteenth run (flow files of commit d94fc98)
--------------------------------------------

Placed: worst setup -35.9 ps (4.0% of 889 ps) at bit 64 of the entries of lane FIFO 1
(``u_front.g_result[1].u_result_fifo.g_entry[*].word[64]``), TNS -2.00 ns over 686 endpoints, of
which 432 are tile ``scan_in`` pins and 108 lane FIFO words; hold +10.9 ps. The port gates now pass:
``rr_valid`` +29.9 ps, ``fill_ready`` +71.0 ps, ``out_valid`` +128.8 ps; the worst path from
``fill_valid`` reads -5.0 ps (-70.6 ps in the fourteenth run). ``scripts/check_targets.tcl``: TARGETS
PASS, utilization 53.4% (21,819 um2 of cells), 144 chains of at most 251 top flops, every pin on its
planned edge. The placed picture is doc/images/rpu_placed.png.

The tree of this placement (flow files of the same commit):

- Clock arrival after clock_fix.tcl: core registers 946.3 ps, AXI registers 924.9 ps (AXI divider
  moved 15 buffers up its chain), ``axi_clk_out`` 957.7 ps at the port.
- Functional mode at SS: setup -197.3 ps (TNS -37.9 ns, 761 endpoints: the side delay line's last
  stage to the lane FIFO words -197.3 ps, ``fill_valid`` to the header queue's clock gates -180.7 ps,
  ``res_valid`` to the lane FIFO gates -122.7 ps, ``out_data`` -102.9 ps); hold -224.3 ps.
- Functional mode at FF: setup +69.9 ps; hold -229.3 ps (TNS -533 ns, 17,935 endpoints): 6,483
  shift paths between lane FIFO words (-72.4 ps), the register file's shadow to active pose sets
  (576, -210.2 ps), ``fill_data`` to the history write registers (512, -190.3 ps).
- Shift mode at FF: hold -121.9 ps. Capture mode at FF: hold -375.2 ps.

Clock arrivals at FF in functional mode, by unit: the register file's active pose sets 719.2 ps
and its shadow sets 558.8 ps, the fill and issue 636.2 ps, the output 624.5 ps, the banks 627.6 ps,
the crossbar 635.7 ps, the tile clock pins 546 to 582 ps. The AXI divider had been aligned with the
mean of every core register, and the register file's own branch of the core tree runs 80 ps later
than that mean, so its shadow sets clocked 160 ps ahead of its active sets. The divider is now
aligned with the register file's core registers (flow/rpu/clock_fix.tcl, commit 2e896ea).

Seventeenth run (flow files of commit 671e245, since reverted)
--------------------------------------------------------------

Placed: worst setup -79.1 ps at ``u_front.u_fill.ring_ready`` from ``fill_valid``, then the fill's
header queue (-73.9 ps) and beat index (-71.1 ps), TNS -1.09 ns; hold +10.9 ps. TARGETS PASS, 53.4%
(21,841 um2). The clock generator's placement does not enter these ideal-clock paths, so the
difference at the fill from the sixteenth run (-5.0 ps) is placement's spread on a path whose logic
takes about 430 ps of the 417 ps that the 445 ps input budget leaves: the paths from ``fill_valid``
stand at -5 to -79 ps over these runs, before the sizing that repair after the tree does.

The tree with the clock generator at the north edge was deeper: core registers' mean arrival
1,241.2 ps against 946.3 ps, functional setup at SS -336.8 ps (TNS -39.6 ns) against -197.3 ps,
hold at SS -253.4 ps, hold at FF -257.4 ps (TNS -684 ns) in functional mode, -156.2 ps in shift mode
and -288.4 ps in capture mode. The change was reverted; the clock generator stays free.

Summary
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed setup at SS, worst
     - tree: func setup SS, hold FF (func, shift, capture)
   * - fourteenth (runs/rpu-place-12.rst)
     - no fence
     - -99.1 ps, ``rr_valid``
     - not built
   * - sixteenth
     - reset synchronizer firm between the handshake bands, fill pins in the west band
     - -35.9 ps (4.0%), lane FIFO 1 bit 64
     - -197.3 ps; -229.3, -121.9, -375.2 ps
   * - seventeenth
     - as sixteenth, and the clock generator firm beside ``clk``
     - -79.1 ps (8.9%), the fill from ``fill_valid``
     - -336.8 ps; -257.4, -156.2, -288.4 ps

The flow on main is that of the sixteenth run, with the AXI divider's new target.
