Integration
===========

``rpu`` is one hard block in ASAP7 that reprojects both eyes of the previous frame at
1.125 GHz. It takes a 512-bit history fill on its west edge, returns resolved pixels
and re-raster requests on its east edge, has its AXI4-Lite register port, clocks,
resets and test controls on its north edge, and its scan outputs on its south edge.
The ports and their formats are specified in :doc:`interface`.

Clocks
------

+---------------------+-----------+------------------------------------------------------------+
| clock pin           | period    | use                                                        |
+=====================+===========+============================================================+
| ``clk`` (in)        | 0.889 ns  | core clock, also the only source of ``axi_clk``            |
+---------------------+-----------+------------------------------------------------------------+
| ``axi_clk_out``     | 1.778 ns  | ``clk`` divided by two inside the block, the clock of the  |
| (out)               |           | AXI4-Lite port                                             |
+---------------------+-----------+------------------------------------------------------------+
| ``test_clk`` (in)   | 2.5 ns    | test only, divided by four into the shift clocks           |
+---------------------+-----------+------------------------------------------------------------+
| ``shift_clk_out``   | 10 ns     | the first shift phase, the clock of the scan ports, low in |
| (out)               |           | functional mode                                            |
+---------------------+-----------+------------------------------------------------------------+

The AXI master must be clocked by ``axi_clk_out``, or by a clock that keeps its phase
at the block's pin. ``axi_clk_out`` stops low while the core is in reset, so the
register port stands still for the length of a core reset and the master must wait
for it. ``test_clk`` may stay idle in functional mode. The block needs no other clock.

Resets
------

Both resets are active low and may be asserted and released at any time. Each is
synchronized inside the block on its own clock, so the integrator need not align them.

- ``rst_n`` must be low for at least 8 ``clk`` cycles with ``clk`` running. It clears
  the whole datapath and the active pose sets, and keeps the register contents and
  pending swap requests.
- ``axi_rst_n`` must be low for at least 8 ``axi_clk`` cycles. It clears the register
  port, the shadow pose sets, the threshold and pending swap requests, and leaves the
  datapath running.
- ``axi_clk`` runs only while the core is out of reset. When both resets are asserted
  together, as at power-up, ``axi_rst_n`` must stay low until at least 20 ``clk``
  cycles after ``rst_n`` has risen, or the register port never sees it.

No port accepts a transfer while the logic behind it is in reset. A fill beat, output
beat or re-raster entry in transfer when the core reset takes effect is lost with the
rest of the datapath, so the fill master must restart the eye after a core reset.
After both resets the active pose sets are zero and give no splats, so software
writes a pose and requests a swap before the first pass of each eye.

Test
----

``test_mode`` is a static pin, low in functional mode. It changes only while
``rst_n`` is low, and both resets follow a return to functional mode for at least
their minimum lengths. The clock muxes are plain gates and can pass a short pulse
when their select moves, and a capture leaves arbitrary values in the register file
as well as in the datapath.

Raising ``test_mode`` starts the shift phase generator after two ``test_clk`` edges,
and lowering it stops the generator. The first edges after the start are on
``shift_clk1``, ``shift_clk2`` and ``shift_clk3``, and ``shift_clk_out`` rises on the
fourth ``test_clk`` edge after the release. The ``scan_en`` stages are unknown until
clocked, so the first load begins after one full shift cycle with ``scan_en`` high.
``rst_n`` does not act on the phase generator, so the tester can hold ``rst_n`` low
while it shifts.
Every scan port is timed against ``shift_clk_out`` at its pin, and the tester takes
every edge from it.

- Shift runs at 100 MHz from a 400 MHz ``test_clk``. Four shift clocks rise 2.5 ns
  apart, and tile pairs 0 and 1, 2 and 3, 4 and 5, and 6 and 7 each use one, with the
  top flops on the first.
- There are 144 chains (``SCAN_CHAINS``). Chain i runs from ``scan_in[i]`` on the
  north edge through a stripe of top flops, then through tiles 0 to 7, and ends in a
  tail flop that drives ``scan_out[i]`` on the south edge. Its first and last flops
  are on ``shift_clk0``. A lockup latch after tiles 1, 3, 5 and 7 holds each bit
  across the change of phase and adds no shift cycle.
- A load takes as many shift cycles as the longest chain has flops. In the latest
  placed run that is at most 485 (4.85 us), against the limit of 500.
- Every scan flop and the tail flop invert the data, and the latches and buffers do
  not, so the chain map gives each chain's length, inversion and phases.
- ``scan_en`` is sampled at a rising edge of ``shift_clk0`` and acts on every flop from
  the next shift cycle on, on phase k 10 + 2.5 k ns after the sampling edge.
- A capture cycle with ``scan_en`` low clocks the top and tiles 0 and 1 first, then
  tiles 2 and 3 at 2.5 ns, 4 and 5 at 5 ns and 6 and 7 at 7.5 ns. A tile that captures
  later sees values the top and the earlier tiles captured in the same cycle, and the
  test pattern generator must model that order.

Port timing
-----------

+----------------------+--------------------------------------+-----------+-------------------+
| interface            | ports                                | edge      | budget            |
+======================+======================================+===========+===================+
| history fill         | ``fill_valid``, ``fill_ready``,      | west      | input delay       |
|                      | ``fill_data``                        |           | 445 ps on ``clk`` |
+----------------------+--------------------------------------+-----------+-------------------+
| resolved output      | ``out_valid``, ``out_ready``,        | east      | output delay      |
|                      | ``out_data``                         |           | 400 ps on ``clk`` |
+----------------------+--------------------------------------+-----------+-------------------+
| re-raster queue      | ``rr_valid``, ``rr_ready``,          | east      | output delay      |
|                      | ``rr_data``                          |           | 400 ps on ``clk`` |
+----------------------+--------------------------------------+-----------+-------------------+
| register port        | ``s_axi_*``                          | north     | 710 ps in and out |
|                      |                                      |           | from              |
|                      |                                      |           | ``axi_clk_out``   |
+----------------------+--------------------------------------+-----------+-------------------+
| scan                 | ``scan_en``, ``scan_in``             | north     | 4 ns in from      |
|                      |                                      |           | ``shift_clk_out`` |
+----------------------+--------------------------------------+-----------+-------------------+
| scan                 | ``scan_out``                         | south     | 4 ns out from     |
|                      |                                      |           | ``shift_clk_out`` |
+----------------------+--------------------------------------+-----------+-------------------+

The input delays are the time the driver takes after the clock edge, and the output
delays the time the receiver needs before the next edge. The scan budgets are 40% of
the shift period. Fill lane k's pins sit on the west edge level with tile k, and output
slot k's pins on the east edge level with tile k. The handshake pins and the re-raster
port sit at the north end of the west and east edges, beside the north strip.

Power
-----

VDD and VSS bumps sit in a checkerboard at 50 um pitch over the whole block, tiles
included, and feed the block's M9 mesh directly. The block uses every metal layer up
to M9, signals up to M7 and power on M8 and M9, so nothing is routed over it.

The static IR drop inside the block is held to 2.4% of the supply per rail at the
power of the testbench's sustained workload, which is 3% at 1.25 times that power.
The tile takes 0.4% and the top 2.0%, and the drop in the package and the bumps is
outside this limit. The same split holds in scan shift. The power estimates are about
10 mW a tile and 40 mW for the sixteen SRAMs, and the measured figures stand in the
table of :doc:`plan`.
