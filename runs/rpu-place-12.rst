Twelfth to fifteenth placed tops: pose stages kept apart, lane copies of the block-end marker, chains below their pins, clock generator and reset placement
===========================================================================================================================================================

All four runs synthesized the RTL of commit eff2bcf (the eight pose stages kept apart, the side delay
line's last stage copied per lane) and placed it on the floorplan of runs/rpu-place-11.rst, at 8
threads, with these changes to the flow:

- Scan stitching at the top (flow/common/scan_stitch.tcl): chain i takes the band of top flops below
  its ``scan_in`` pin (bands from the west, matched to the pins in order of x), runs south along the
  band's west half and back north along its east half, and enters tile 0 at the north. Stripes from
  the north had left the southern chains' first flop up to 600 um from their pin (-65.0 ps at a scan
  input in runs/rpu-route-7.rst).
- A fence of 21.6 x 8.64 um in the north strip for the clock generator and the scan enable staging
  (flow/rpu/clock_fence.tcl at commit 524bba6, since removed), with ``clk`` entering above it: the seventh routed top had its clock
  generator at (82, 330) um, in the middle of the column (runs/signoff-5.rst). As a region in global
  placement the fence stopped the placer (GPL-0307, divergence), so the cells move into it after global
  placement and detailed placement legalizes them there.

Twelfth run (flow files of commit 524bba6, the fence holding the reset synchronizers too)
------------------------------------------------------------------------------------------

Placed, at SS with ideal clocks (``make timing MODE=func``): worst setup -128.3 ps at ``rr_valid``,
-114.9 ps at ``out_valid``, -47.8 ps at ``fill_ready``, then -11.3 ps at the next data endpoint
(``g_bank[7].u_resolve.current[96]``); TNS -0.51 ns; hold +10.9 ps. No scan input is among the worst
endpoints. The three outputs are gated by the core reset's last synchronizer stage, which the fence had
put 340 um from their pins in the middle of the east edge. ``scripts/check_targets.tcl``: TARGETS PASS,
53.4% utilization (21,841 um2), 144 chains of at most 251 top flops.

The tree of this placement (``make do-cts``, then ``make timing`` on 4_1_cts.odb) came out far worse
than the seventh attempt's at the same step: the core registers' mean clock arrival rose from 912 to
1,811 ps, functional setup at SS was -984 ps (TNS -1,846 ns) and hold -1,701 ps at SS and -1,239 ps at
FF (TNS -6,289 ns), against -182 ps setup before. The worst paths run between tiles along the scan
chain (tile 6 to tile 7's ``scan_in``, lockup latch 5 to tile 6): with the tile clock muxes in the
north strip, each tile's clock net is a tree of its own from the north edge, and the builder does not
balance one mux output against another, so tile 6's clock pin arrived at about 0.64 ns and tile 7's at
about 1.88 ns at FF. The new chain ahead of the scan enable staging flop's clock (clock_fix.tcl) took 36 buffers and
brought its test-mode arrival from 679.4 to 1,597.6 ps against the core registers' 1,605.2 ps. The
repair passes were stopped. Before a clock generator in the north strip can
serve, the eight tile clocks need balancing to one arrival (delay chains on the muxes' functional
inputs, as clock_fix.tcl builds for their test inputs, or the muxes placed at their tiles).

Thirteenth run (flow files of commit df8c491, the reset synchronizers free)
---------------------------------------------------------------------------

Placed, at SS with ideal clocks: worst setup -98.4 ps at ``rr_valid``, -84.4 ps at ``out_valid``,
-18.1 ps at ``fill_ready``, then -10.9 ps at ``g_bank[7].u_resolve.current[96]``; TNS -0.36 ns; hold
+10.9 ps. The port gates' path (``rr_valid``): the core reset's last synchronizer stage, four buffers
over about 300 um (295 ps), the gate and the output buffer, 560 ps against the 462 ps that the port's
400 ps budget leaves. Placement had drawn the synchronizer towards the fenced clock generator in the
north strip; in the seventh attempt both stood in the middle of the column, level with the handshake
pins, and the ports were not among the worst endpoints. The fence was taken out again (commit bef6ced).

Fourteenth run (flow files of commit bef6ced, no fence)
-------------------------------------------------------

Placed, at SS with ideal clocks: worst setup -99.1 ps at ``rr_valid``, -90.4 ps at ``out_valid``,
-70.6 ps at ``u_front.u_fill.u_header_queue.write_pointer[2]`` (from ``fill_valid``), -68.9 ps at
``u_front.u_fill.block_last_index[0]``; TNS -0.67 ns; hold +10.9 ps. No scan input is among the worst
endpoints. Without the fence the core reset synchronizer still stood at the north-west corner
(8.9, 664.5 um), next to ``fill_ready`` (west edge, north of tile 0), 480 um from ``out_valid`` and
``rr_valid`` in the middle of the east edge: 295 ps of its 552 ps path to ``out_valid`` are wire
buffers. ``fill_valid`` at the same corner reaches the fill's header queue with 417 ps after its
445 ps budget, and the queue's logic took 430 ps of it.

Fifteenth run (flow files of commit f449b09, since reverted)
------------------------------------------------------------

The fill handshake pins moved to the west edge level with the east handshake band, and the core reset
synchronizer's two flops moved after global placement to the middle of the channel between tiles 3
and 4 (68.0, 331.1 um). Placed, at SS with ideal clocks: worst setup -338.5 ps at ``rr_valid``,
-335.1 ps at ``fill_ready``, -334.7 ps at ``out_valid``, then -182.7 ps at tile 7's reset copy and
-155 ps at other reset copies; TNS -3.94 ns. Moving the driver after global placement left the buffer
tree that timing-driven placement had built for its old position, so every net of the synchronizer
got longer. The change was reverted (commit f3a7a95). What the port gates need is a synchronizer that
placement itself puts level with the handshake pins, with its fanout tree built from there, or port
gates fed by a registered copy that the specification's reset timing allows; neither was run.

Summary
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed setup at SS, worst
     - worst endpoint other than the port gates
   * - seventh (runs/rpu-route-7.rst)
     - before these changes
     - -65.0 ps at a scan input
     - -44.7 ps, lane FIFO 0
   * - twelfth
     - fence with the resets
     - -128.3 ps, ``rr_valid``
     - -11.3 ps, bank 7's ``current``
   * - thirteenth
     - fence, resets free
     - -98.4 ps, ``rr_valid``
     - -10.9 ps, bank 7's ``current``
   * - fourteenth
     - no fence
     - -99.1 ps, ``rr_valid``
     - -70.6 ps, the fill's header queue from ``fill_valid``
   * - fifteenth
     - synchronizer moved after placement
     - -338.5 ps, ``rr_valid``
     - -182.7 ps, tile 7's reset copy

The scan inputs left the worst endpoints in every run with the new stitching. The flow on main is that
of the fourteenth run.
