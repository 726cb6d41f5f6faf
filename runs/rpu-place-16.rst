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

Trees of the sixteenth placement after it
-----------------------------------------

Both trees were built on the sixteenth run's placed database (3_place.odb copied into a fresh build
folder), at 8 and 6 threads.

**Eighteenth tree** (flow files of commit 2e896ea: the AXI divider aligned with the register file's
own core registers). clock_fix.tcl reported the register file's 880 core registers at 1,028.4 ps
(slow corner, in the tree's session) against 946.3 ps for all core registers, and moved the divider
12 buffers up its chain (15 before); the AXI registers' mean arrival went to 1,001.9 ps. At 4_1_cts:

- func SS setup -197.3 ps (as before), AXI setup +94.6 ps (+26.1 before); hold at FF -190.3 ps
  (TNS -508 ns), the register file's shadow to active sets now -167.7 ps (-210.2 before), but AXI
  hold at SS -203.8 ps (-126.8 before): the core registers that feed the AXI side arrive earlier than
  the register file's mean.
- Clock arrivals at FF in functional mode (``probe``: mean, least and greatest by group): all 35,956
  core registers 636.7 ps; lane FIFO words 600.5 to 666.0 ps; history write registers 610.0 to
  716.0 ps; the issue 598.4 to 714.1 ps; output entries 585.5 to 668.6 ps; the crossbar 599.1 to
  748.7 ps; the register file's active sets 696.6 to 737.5 ps. The tree spreads the core registers
  over about 165 ps at FF, and most hold misses are that spread: 6,483 shift paths from one lane FIFO
  entry to the next (-72.4 ps), 512 ``fill_data`` inputs to the history write registers (-190.3 ps),
  482 history SRAM write inputs from those registers (-95.5 ps), 810 output entries (-64.3 ps).

Repair after the tree (``make cts_repair``, one pass a session, each from the database that the last
successful pass wrote):

.. list-table::
   :header-rows: 1

   * - pass
     - result
   * - flow (electrical)
     - written; func SS setup -306.3 ps before it
   * - setup-func
     - written, 4 minutes: func SS setup -196.6 to -43.0 ps, TNS -37.6 to -6.3 ns
   * - hold-shift
     - 3,634 endpoints, 7,205 hold buffers, then detailed placement failed (DPL-0036) on buffers and
       history write registers of lane 3 in the west strip; not written
   * - hold-capture
     - 27,415 endpoints, 9,608 buffers, DPL-0036; not written
   * - hold-func
     - 27,679 endpoints, stopped at the resizer's buffer limit (RSZ-0060, 27,220 buffers); not
       written

After the setup pass (4_cts.odb, no hold pass): func SS setup -43.0 ps (TNS -6.3 ns), func FF hold
-190.0 ps (TNS -507 ns), shift FF hold -121.9 ps, capture FF hold -375.2 ps, AXI hold at SS -203.8 ps.

Global routing of that database (``make do-grt``, 8 threads, ten overflow iterations, 24 minutes)
left 13,346 tracks of overflow: M6 7,869, M4 2,444, M2 2,139, M7 446, M5 330, M3 118, at 40.4% of
the routing resource used and 1.94 m of wire. The seventh attempt's route stage had left 17,418
after the tree and 4,533 hold buffers (runs/rpu-route-7.rst); this database has no hold buffers.
Detailed routing was not started.

**Nineteenth tree** (commit 437fb43, reverted by 3fa21c9): ``-balance_levels`` added to the tree
builder's arguments and each SRAM clock pin moved 150 ps up its leaf's buffer chain. The tree
builder reported the option as obsolete (CTS-0132) and the core registers' mean arrival stayed at
946.3 ps. The SRAM pins on upper tree nets loaded them, and the leaves below came later (the fill and
issue and lane FIFO registers' mean went from 636.2 to 666.2 ps at FF): func SS setup -284.0 ps (TNS -94 ns), func FF hold
-346.3 ps (TNS -1,063 ns), output entries from the banks' records -324.7 ps. Both were reverted.

Where the spread comes from (eighteenth tree, FF, functional mode, a probe that follows each core
register's clock net up through buffers and inverters to a clock gate or the tree): the 330 clock
gates' inputs arrive at 496.6 to 595.6 ps (5th to 95th percentile 527.3 to 582.3 ps) and add 13.8 to
31.9 ps to their leaves; the 25,170 registers behind a gate arrive at 606.7 to 650.9 ps (5th to 95th
percentile, mean 629.9 ps), the 10,786 registers without one at 606.0 to 724.4 ps (mean 652.6 ps,
449.4 to 748.7 ps in all). The ungated registers (register file, history write and read registers,
issue, crossbar) carry the spread, not the gated branches. By region (north strip above 655 um, the
west strip, the channels and column, the east strip), the registers that arrive at 680 ps or later
are 916 in the north strip (of 1,032 there), 852 in the channels, 746 in the west strip (of 3,853)
and 380 in the east strip (of 24,093): the late ones stand in the narrow regions, the register file
above tile 0, the channels between tiles and the strip beside the history SRAMs. The tree builder's
log shows how the core clock was split: ``core_clk`` for macros with 330 sinks (the clock gates'
inputs) and ``core_clk_regs`` for registers with 10,185 sinks, two trees joined by its latency
balancing (CTS-0033); the spread lies inside the register tree.

What the next tree needs is a tighter spread of the core registers before any hold repair: at about
165 ps at FF the hold passes need 7,000 to 27,000 buffers a mode, which do not fit beside the history
SRAMs in the west strip.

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

The flow on main is that of the sixteenth run, with the AXI divider's new target (eighteenth tree).
