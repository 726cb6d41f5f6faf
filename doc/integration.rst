Integration
===========

``rpu`` is one hard block in ASAP7 that reprojects both eyes of the previous frame at
1.125 GHz. It takes a 512-bit history fill on its west edge, returns resolved pixels
and re-raster requests on its east edge, has its AXI4-Lite register port, clocks,
resets, test controls and ``scan_in`` on its north edge, and ``scan_out`` on its south
edge. The ports and their formats are specified in :doc:`interface`. The block is
164.916 x 670.68 um and uses every metal layer, signals up to M7 and the supply mesh
on M8 and M9, so nothing is routed over it.

The top is not signed off. The figures below name the run that gave them, and the
views in this note were tried on the seventh routed top, whose RTL is older than the
present one.

Clocks
------

+---------------------+-----+----------+---------------------------------------------+
| pin                 | dir | period   | use                                         |
+=====================+=====+==========+=============================================+
| ``clk``             | in  | 0.889 ns | core clock, and the only source of          |
|                     |     |          | ``axi_clk``                                 |
+---------------------+-----+----------+---------------------------------------------+
| ``axi_clk_out``     | out | 1.778 ns | ``clk`` divided by two in the block, the    |
|                     |     |          | clock of the AXI4-Lite port                 |
+---------------------+-----+----------+---------------------------------------------+
| ``test_clk``        | in  | 2.5 ns   | test only, divided by four into the shift   |
|                     |     |          | clocks ``shift_clk0`` to ``shift_clk3``     |
+---------------------+-----+----------+---------------------------------------------+
| ``shift_clk_out``   | out | 10 ns    | ``shift_clk0``, the clock of the scan ports |
|                     |     |          | and of the data inputs in test, low in      |
|                     |     |          | ``func``                                    |
+---------------------+-----+----------+---------------------------------------------+

Both output clocks are forwarded clocks. ``axi_clk_out`` is taken from the divider
ahead of the AXI clock mux and carries ``axi_clk`` whenever ``clk`` runs and the core
is out of reset. It stops low during a core reset, so the register port stands still
for the length of the reset and the AXI master must wait for it. ``shift_clk_out``
passes a test mux that holds it low while ``test_mode`` is low. ``test_clk`` may stay
idle in functional mode, but must run before test entry (step 1 of the scan test).

The ports on ``clk`` are budgeted against the mean arrival of ``clk`` at the block's
own registers, as sign-off times them. An input delay of 445 ps therefore leaves the
block 444 ps after the clock edge as its registers see it on average. The budgets
assume that the outside flops facing these ports are clocked at that mean arrival, so
any offset of their clock comes out of the outside's share. Sign-off holds the port
registers within 5% of the period (44.5 ps) of the mean. The Liberty views give the
range of the ``clk`` insertion delay at the registers (``min_clock_tree_path`` and
``max_clock_tree_path``).
On the seventh routed top it was 401 to 592 ps (rising) at SS and 245 to 362 ps at FF,
a spread that failed that run's port skew check.

The AXI and scan ports are budgeted at the pin of their forwarded clock instead, so the
master's clock wire from ``axi_clk_out`` and the tester's from ``shift_clk_out`` count
within the input budget. In ``shift`` and ``capture`` every data port is budgeted at the
``shift_clk_out`` pin too, since its register is launched on ``shift_clk0``, which leaves
on that pin. Hold at that pin takes delay on the outputs, which comes out of the 400 ps
that ``out_data`` has in ``func``. The routed top misses that hold in ``shift`` and
``capture`` by 103.6 ps at SS and 98.9 ps at FF, 602 of the 698 outputs at FF (sign-off of the
route before repair, runs/signoff-7.rst; estimate, typical-only SRAM view), so an output can
change up to that long before the ``shift_clk_out`` edge at which it was launched.

Port budgets
------------

The input delay is the time the outside takes after the clock edge, and the output
delay the time the receiver needs before the next edge. Every minimum is 0, so the
outside holds its data at least until the edge, and the block holds its outputs until the
edge too, except the test-mode outputs above, which the routed top lets change up to
103.6 ps before the ``shift_clk_out`` edge. The SDC assumes a ``BUFx4`` driver on every
input and 10 fF on every output.

+------------------+-----------------------------------+----------+---------------------+------------------+
| interface        | ports                             | mode     | budget              | against          |
+==================+===================================+==========+=====================+==================+
| history fill     | ``fill_valid``, ``fill_data`` in, | func     | 445 ps in and out   | ``clk``, mean    |
|                  | ``fill_ready`` out                |          |                     | arrival          |
+------------------+-----------------------------------+----------+---------------------+------------------+
| resolved output  | ``out_valid``, ``out_data`` out,  | func     | 400 ps in and out   | ``clk``, mean    |
|                  | ``out_ready`` in                  |          |                     | arrival          |
+------------------+-----------------------------------+----------+---------------------+------------------+
| re-raster queue  | ``rr_valid``, ``rr_data`` out,    | func     | 400 ps in and out   | ``clk``, mean    |
|                  | ``rr_ready`` in                   |          |                     | arrival          |
+------------------+-----------------------------------+----------+---------------------+------------------+
| register port    | ``s_axi_*``                       | func     | 710 ps in and out   | ``axi_clk_out``  |
|                  |                                   |          |                     | pin              |
+------------------+-----------------------------------+----------+---------------------+------------------+
| scan             | ``scan_en``, ``scan_in`` in,      | shift,   | 4 ns in and out     | ``shift_clk_out``|
|                  | ``scan_out`` out                  | capture  | (40% of 10 ns)      | pin              |
+------------------+-----------------------------------+----------+---------------------+------------------+
| data ports       | every fill, output, re-raster     | shift,   | 4 ns in and out     | ``shift_clk_out``|
| in test          | and AXI port                      | capture  |                     | pin              |
+------------------+-----------------------------------+----------+---------------------+------------------+
| resets           | ``rst_n``, ``axi_rst_n``          | all      | asynchronous, 889   | none             |
|                  |                                   |          | and 1,778 ps to the |                  |
|                  |                                   |          | synchronizer        |                  |
+------------------+-----------------------------------+----------+---------------------+------------------+
| test mode        | ``test_mode``                     | all      | static              | none             |
+------------------+-----------------------------------+----------+---------------------+------------------+

In ``func`` the SDC also keeps 40% of the period on the scan ports (356 ps on
``scan_in`` and ``scan_out`` against ``clk``, 4 ns on ``scan_en`` against its staging
flop's clock). ``scan_en`` has no effect in ``func``, because its staged copies are
gated by ``test_mode``.

Fill lane k's pins sit on the west edge level with tile k, and output slot k's pins
on the east edge level with tile k. The fill handshake pins sit in an 18 um band on the
west edge centred on the channel between tiles 3 and 4, and the output and re-raster
handshake pins in the same band on the east edge.

Resets
------

Both resets are active low and may be asserted and released at any time. Each enters
its own two-flop synchronizer (``rpu_rst``), which passes assertion as well as release,
so the integrator need not align them with a clock. On ``clk`` every unit then clears
from its own registered copy of the synchronized reset (``rpu_reset_stage``), one edge
later.

+----------------+--------------------+-------------------+--------------------------------+-------------------------+
| reset          | synchronized on    | minimum length    | clears                         | outputs held low        |
+================+====================+===================+================================+=========================+
| ``rst_n``      | core root clock    | 8 ``clk`` cycles, | tiles, datapath, active pose   | ``fill_ready``,         |
|                | (``clk``, or       | with ``clk``      | sets, ``axi_clk`` divider      | ``out_valid``,          |
|                | ``shift_clk0`` in  | running           |                                | ``rr_valid``            |
|                | test)              |                   |                                |                         |
+----------------+--------------------+-------------------+--------------------------------+-------------------------+
| ``axi_rst_n``  | AXI root clock     | 8 ``axi_clk``     | AXI handshake, shadow pose     | ``s_axi_awready``,      |
|                | (``axi_clk``)      | cycles (16        | sets, pending swap requests,   | ``s_axi_wready``,       |
|                |                    | ``clk`` cycles)   | ``THRESH``                     | ``s_axi_bvalid``,       |
|                |                    |                   |                                | ``s_axi_arready``,      |
|                |                    |                   |                                | ``s_axi_rvalid``        |
+----------------+--------------------+-------------------+--------------------------------+-------------------------+

The lengths cover two synchronizer edges, the unit's copy, the edge that clears the
flops and a pulse that begins just after an edge, with margin. ``axi_clk`` runs only
while the core is out of reset, so the AXI cycles count only then. When both resets
are asserted together, as at power-up, ``axi_rst_n`` must stay low for 8 ``axi_clk``
cycles after ``axi_clk`` restarts, about 20 ``clk`` cycles after ``rst_n`` rises, or
the register port never sees it.

A core reset keeps the register contents and pending swap requests, and an AXI reset
leaves the datapath running. A fill beat, output beat or re-raster entry in transfer
when the core reset takes effect is lost with the rest of the datapath, so the fill
master restarts the eye after a core reset. After both resets the active pose sets are
zero and give no splats, so software writes a pose and requests a swap before the first
pass of each eye.

Scan test
---------

The block has 144 scan chains (``SCAN_CHAINS``), shifted by four staggered shift
clocks at 100 MHz from a 400 MHz ``test_clk``. ``shift_clk0`` to ``shift_clk3`` rise
2.5 ns apart. Tiles 0 and 1 shift on ``shift_clk0`` with the top flops, tiles 2 and 3
on ``shift_clk1``, 4 and 5 on ``shift_clk2`` and 6 and 7 on ``shift_clk3``. Chain i
runs from ``scan_in[i]`` through a stripe of top flops and tiles 0 to 7, and ends in a
tail flop on ``shift_clk0`` that drives ``scan_out[i]``. A lockup latch after tiles 1,
3, 5 and 7 holds each bit across the change of phase and adds no shift cycle.

+-----------------------------------+------------------------------------------+
| item                              | value                                    |
+===================================+==========================================+
| chains                            | 144                                      |
+-----------------------------------+------------------------------------------+
| scan flops per chain              | 483 to 492, plus the tail flop           |
+-----------------------------------+------------------------------------------+
| shift cycles per load             | 493 (4.93 us)                            |
+-----------------------------------+------------------------------------------+
| lockup latches per chain          | 4                                        |
+-----------------------------------+------------------------------------------+
| inversion                         | every scan flop and the tail flop invert |
+-----------------------------------+------------------------------------------+

The counts are from the chain map of the seventh routed top and the routed tile
(:doc:`scan_chains`), which gives each chain's flops in order with their phase and the
polarity of the data at each one.

The tester works as follows:

1. Run ``test_clk`` for at least three edges with ``test_mode`` low, which clears the
   phase generator. Hold ``rst_n`` low if the core should not run, and raise
   ``test_mode``. It is a static pin and changes only while ``rst_n`` is low, because
   the clock muxes are plain gates and can pass a short pulse when their select moves.
2. Keep ``test_clk`` running. The phase generator starts two ``test_clk`` edges after
   ``test_mode`` rises. The first edges are on ``shift_clk1``, ``shift_clk2`` and
   ``shift_clk3``, and ``shift_clk0`` rises on the fourth ``test_clk`` edge after the
   start. ``shift_clk_out`` rises with ``test_mode``, because ``shift_clk0`` is high
   while the counter is held, falls at the second edge after the start and rises again
   at the fourth.
   ``rst_n`` does not act on the phase generator, so the tester may hold it low while
   it shifts.
3. Drive ``scan_en`` high for one full shift cycle before the first load, since its
   staging flops are unknown until clocked. ``scan_en`` is sampled at a rising edge
   of ``shift_clk0`` and acts on phase k 10 + 2.5 k ns after that edge, so every flop
   sees it change in the same shift cycle.
4. Shift 493 cycles, driving ``scan_in`` and sampling ``scan_out`` within the 4 ns
   budgets against ``shift_clk_out``.
5. Capture with ``scan_en`` low for one cycle. The top and tiles 0 and 1 capture
   first, then tiles 2 and 3 at 2.5 ns, 4 and 5 at 5 ns and 6 and 7 at 7.5 ns. A tile
   that captures later sees the values that the top and the earlier tiles captured in
   the same cycle, and the pattern generator must model that order.
6. To return to functional mode, lower ``test_mode`` with ``rst_n`` low, then hold
   both resets for at least their minimum lengths. A capture leaves arbitrary values in
   the register file as well as in the datapath.

Power
-----

VDD and VSS bumps stand in a checkerboard at 50 um pitch over the whole block, tiles
included, one in the middle of each 50 um square of the die: 3 columns by 13 rows,
20 VDD and 19 VSS bumps (``flow/rpu/bumps.tcl``). The bump at column c and row r lies
at x = 32.46 + 50 c um and y = 35.34 + 50 r um from the block's origin, and is VDD where
c + r is even. Each bump feeds the M9 straps of its net under a 16 um pad.

The currents below divide the power of the whole sign-off run of the seventh routed top
(``runs/signoff-5.rst``) by the typical corner's 0.7 V. They are estimates, since the
power rests on the SRAMs' typical-only view with each SRAM taken at the specified 2 or
3 mW, and the bump figures are means over the rail's bumps.

+------------------------------------+----------+----------------+--------------+--------------+
| workload                           | power    | current a rail | per VDD bump | per VSS bump |
+====================================+==========+================+==============+==============+
| functional, sustained full reuse   | 269.9 mW | 386 mA         | 19.3 mA      | 20.3 mA      |
+------------------------------------+----------+----------------+--------------+--------------+
| functional at 1.25 times, the      | 337.4 mW | 482 mA         | 24.1 mA      | 25.4 mA      |
| power of the IR limit              |          |                |              |              |
+------------------------------------+----------+----------------+--------------+--------------+
| scan shift                         | 96.15 mW | 137 mA         | 6.9 mA       | 7.2 mA       |
+------------------------------------+----------+----------------+--------------+--------------+

The static IR drop inside the block is held to 3% per rail at 1.25 times the
functional power, which is 2.4% at the workload's power, split into 0.3% for the tile
and 2.1% for the top. In shift the limit is 3% at the shift power, 0.3% for the tile
and 2.7% for the top. The drop in the package and the bumps is outside these limits.

Views
-----

``make views`` writes the hand-off views of each level from its final database into
``build/views/rpu`` and ``build/views/rpu_tile``. Each OpenROAD session loads one
corner and reads the SDC in one mode, because with several corners loaded the fast
view takes the slow clock-to-output. The timing views are written from the SDC
without its drivers, because the timing model would count the clock driver into every
arc. The top's flow and sign-off read the tile's views from ``build/views/rpu_tile``.

+----------------------------------+-------------------------------------------------------------+
| file (LEVEL is rpu or rpu_tile)  | content                                                     |
+==================================+=============================================================+
| ``LEVEL.gds``                    | the final GDS (a copy of ``6_final.gds``)                   |
+----------------------------------+-------------------------------------------------------------+
| ``LEVEL.lef``                    | abstract, with every routing layer blocked except a strip   |
|                                  | of M5 along the north and south edges for the pins there    |
+----------------------------------+-------------------------------------------------------------+
| ``LEVEL.v``                      | final netlist, without fill, tap and decap cells            |
+----------------------------------+-------------------------------------------------------------+
| ``LEVEL_slow.spef``,             | parasitics extracted with the kit's rules, which are one    |
| ``LEVEL_fast.spef``              | set, so the corners' files carry the same values            |
+----------------------------------+-------------------------------------------------------------+
| ``LEVEL_func.sdc``,              | each mode's constraints as sign-off reads them, with the    |
| ``LEVEL_shift.sdc``,             | port budgets tied to the register nearest the mean clock    |
| ``LEVEL_capture.sdc``            | arrival at SS on ``clk``                                    |
+----------------------------------+-------------------------------------------------------------+
| ``rpu_MODE_slow.lib``,           | the top's timing view of each mode (func, shift, capture)   |
| ``rpu_MODE_fast.lib``            |                                                             |
+----------------------------------+-------------------------------------------------------------+
| ``rpu_tile_slow.lib``,           | the tile's timing view with every mode's arcs, which the    |
| ``rpu_tile_fast.lib``,           | top reads in every mode; it equals the capture view         |
| ``rpu_tile_typical.lib``         |                                                             |
+----------------------------------+-------------------------------------------------------------+
| ``rpu_tile_func_slow.lib``,      | the tile's functional view, which also serves shift, since  |
| ``rpu_tile_func_fast.lib``       | both hold ``scan_en`` and drop only its check               |
+----------------------------------+-------------------------------------------------------------+

The tile also has ``rpu_tile_typical.spef``, for the top's power at the typical corner.

+----------+-----------------------------+
| corner   | Liberty of the kit          |
+==========+=============================+
| slow     | SS, 0.63 V, 100 C           |
+----------+-----------------------------+
| fast     | FF, 0.77 V, 0 C             |
+----------+-----------------------------+
| typical  | TT, 0.7 V, 25 C             |
+----------+-----------------------------+

The timing model gives arcs only to registers on a clock that enters at a port. In the
top's views that is ``clk`` alone, so the fill, output and re-raster ports have setup,
hold and clock-to-output arcs, while the AXI ports (on the generated ``axi_clk``) have
none, and the shift and capture views hold only the pins, their capacitance and the
``test_clk`` insertion delay. The AXI and test ports are therefore integrated by the
budgets in the SDC against the forwarded clocks, or by timing the netlist with its SPEF.

On the routed tile and the seventh routed top, ``make views`` took 21 minutes with two
threads, 3 of them for the tile.

Open items
----------

- The top is not signed off. The whole sign-off of the routed top of the present RTL,
  before the ECO stage (``runs/signoff-7.rst``), fails slack (functional setup -0.253 ns
  at SS, functional hold -0.090 ns at FF, the test-mode output hold above), clocks,
  electrical, IR, routing, DRC and LVS, and ``signoff/pending`` lists its misses.
- The views of the top in ``build/views/rpu`` were written only as a trial, from the
  seventh routed top. Hand-off views must be written again from the signed-off top.
- The IR sum of both levels at 1.25 times the functional power is 5.26% on VDD and
  5.66% on VSS against 3%; shift sums to 2.59% and 2.17% (doc/results.rst).
- Flat timing across both levels of that top misses hold in every mode and functional
  setup at SS (``make check-flat``, doc/results.rst).
- The fill data have little margin inside the block: they meet the history write data
  registers directly, and on the routed top ``fill_data[24]`` misses hold into them by
  0.090 ns at FF (``runs/signoff-7.rst``; estimate, typical-only SRAM view).
- The tile is signed off at both workloads (``runs/rpu-cts-34.rst``), and its views are
  final.
