Port constraints under hold repair on the twentieth tree
=======================================================

The hold passes of the twentieth tree (runs/rpu-cts-20.rst) added 29,611 cells and took functional
setup at SS from -80.2 to -621.2 ps, worst at ``u_out.read_copy`` to ``out_data``, ``fill_data`` to the
history write data, ``out_ready`` to ``read_copy``, ``rr_ready`` to the queue and the AXI crossing into
the active pose sets. We checked, port group by port group and mode by mode, what the flow's SDC asks
of these paths against what sign-off asks, on the tree's database before repair (4_1_cts.odb) and on
the database after the three hold passes. Every figure comes from an OpenROAD session of one mode at
one corner with placement parasitics and the SRAMs' typical-only view, so the figures are estimates.
The sessions timed the committed SDC before and after this change; no repair pass or other flow step
was run.

Causes
------

- **Outputs in shift and capture.** The SDC timed every data port in the test modes against
  ``shift_clk_out`` at its pin. That edge leaves the core tree at a leaf next to its mux, then passes
  the mux and the port buffer, so at FF it reached the pin 48 ps after its leaf and up to 182 ps after
  the clock of the registers that launch ``out_data``. With the late and early derates on the branches below the
  common point, every ``out_data`` bit missed hold in capture (459 endpoints, worst -65.1 ps) and 77
  in shift (-25.1 ps, from ``read_copy``). Sign-off accepts the forwarded clock as pin timing, but its
  entry for these ports asks 40% of the shift period against the mean clock arrival. Hold repair put
  the missing delay on ``out_data`` and ``out_valid``, which have 400 ps in functional mode::

    Endpoint: out_data[427] (output port clocked by shift_clk_out)
                   9.20    0.47  632.88 ^ u_out.g_entry[3].entry_n[427]$_DFF_P_/CLK
                  27.05    0.66  705.08 v out_data[427] (out)
        12  15.24   11.21   22.15  766.91 ^ clkbuf_3_5__f_core_clk_tap_97_clk/Y
         1   1.58   12.86   21.55  788.46 ^ u_clkgen.u_shift_out_mux.u_cell/Y
         1  10.69   32.71   24.61  813.07 ^ output2577/Y
                           -52.39  770.22   clock reconvergence pessimism
                                   -65.14   slack (VIOLATED)

- **Inputs in shift and capture.** At the same pin, inputs miss hold the other way (``fill_data``
  -38.0 ps on 93 endpoints, AXI inputs -55.7 ps on 50). The window that the forwarded edge leaves is
  negative, so no choice of leaf passes both directions. Against the mean, the inputs would miss by
  111.9 ps (``fill_data``) and 139.0 ps (AXI) instead, which repair would take from the AXI input
  setup. The inputs therefore stay at the pin, where the tester launches them.
- **Port budgets after the tree.** ``at_mean_arrival`` picks its reference register when the SDC is
  read. The repair passes read the SDC ahead of the parasitics, and picked a register 4.6 ps ahead of
  the mean at FF and 6.4 ps at SS, against sign-off, which reads its SPEF first. With the parasitics
  first, the flow picks the register that sign-off picks, exactly at the mean.
- **Inputs in functional mode** (``fill_data``, ``out_ready``, ``rr_ready``). The flow and sign-off ask
  the same here. OpenSTA gives no reconvergence credit between an input's ``-reference_pin`` and the
  capturing register, so the early and late derates on the 390 ps of tree that both share count in
  full (about 50 ps at FF). On top of that, the history write data register of lane 6 is clocked
  from a leaf with 116.7 ps of slew and 38.6 ps of wire, the leaf that also takes the SRAM's clock pin
  after the tree; ``fill_data[405]`` then misses by 123.8 ps. That is the tree's to fix, not the SDC's.
- **AXI crossings into the active pose sets.** Hold from ``shadow`` (``axi_clk``) to ``active``
  (``clk``) missed by 137.0 ps at FF on all 576 D pins. The AXI tree was aligned at SS, where the
  shadow sets are clocked 18 ps ahead of the active sets (822.6 against 840.6 ps), but at FF they
  are 85.5 ps ahead (496.4 against 581.9 ps). Repair padded the active sets'
  D pins, which every path through ``swap_now`` shares: ``request_toggle`` to ``active`` (-419.1 ps)
  and the synchronized AXI reset to ``active`` (-153.4 ps) followed. That hold check is false. A
  shadow set is written only while its swap is not pending, so ``swap_now`` is low at that edge, and
  after it ``pending_core`` is clear and ``request_seen`` equals ``request_toggle``, so ``swap_now``
  stays low. The active set never loads at an edge where its shadow set changes. The hold paths from
  ``request_toggle`` through ``swap_now`` are real and stay checked (-30.0 ps on 105 endpoints).

Fix
---

- ``constraints/rpu.sdc``: in shift and capture the data outputs count from the mean arrival of
  ``shift_clk0`` (``at_mean_arrival``), with the same 4 ns and 0. The data inputs stay at the
  ``shift_clk_out`` pin. The scan ports keep the pin, which the specification's limits ask.
- ``constraints/rpu.sdc``: ``set_false_path -hold`` from ``u_regs.shadow*`` to ``u_regs.active*/D`` in
  func and in the flow's own mode, with the reason above. Setup stays timed.
- ``flow/rpu/cts_repair.tcl`` and ``flow/rpu/placed_timing.tcl``: parasitics are estimated before
  the SDC is read.
- ``doc/integration.rst`` gives the new reference of the test-mode outputs.

Results
-------

Hold at FF and setup at SS on 4_1_cts.odb. "To repair" counts the endpoints below the hold passes'
margin of 10 ps, which each pass would take on by itself.

+-------------------------------------+---------------------------+---------------------------+
| 4_1_cts.odb, twentieth tree         | before                    | after                     |
+=====================================+===========================+===========================+
| func hold FF: worst, failing        | -151.6 ps, 14,369         | -151.6 ps, 13,883         |
+-------------------------------------+---------------------------+---------------------------+
| func hold FF: to repair             | 26,024                    | 25,597                    |
+-------------------------------------+---------------------------+---------------------------+
| shift hold FF: worst, failing       | -93.0 ps, 1,839           | -93.0 ps, 1,758           |
+-------------------------------------+---------------------------+---------------------------+
| shift hold FF: to repair            | 3,106                     | 2,971                     |
+-------------------------------------+---------------------------+---------------------------+
| capture hold FF: worst, failing     | -373.5 ps, 14,229         | -373.5 ps, 13,766         |
+-------------------------------------+---------------------------+---------------------------+
| capture hold FF: to repair          | 25,287                    | 24,783                    |
+-------------------------------------+---------------------------+---------------------------+
| func setup SS: worst, failing, TNS  | -236.3 ps, 464, -21.3 ns  | -242.2 ps, 470, -21.6 ns  |
+-------------------------------------+---------------------------+---------------------------+

By port group, hold at FF (worst, failing endpoints):

+-------------------------------+---------+------------------+------------------+
| group                         | mode    | before           | after            |
+===============================+=========+==================+==================+
| ``out_data``, ``out_valid``   | capture | -65.1 ps, 459    | +40.1 ps, 0      |
+-------------------------------+---------+------------------+------------------+
| ``out_data``, ``out_valid``   | shift   | -25.1 ps, 77     | +72.7 ps, 0      |
+-------------------------------+---------+------------------+------------------+
| ``rr_valid``, ``rr_data``     | shift,  | -4.4 ps, 4       | +77.8 ps, 0      |
|                               | capture |                  | (shift)          |
+-------------------------------+---------+------------------+------------------+
| AXI outputs                   | capture | +12.2 ps         | +108.2 ps        |
+-------------------------------+---------+------------------+------------------+
| ``fill_valid``, ``fill_data`` | func    | -129.8 ps, 669   | -123.8 ps, 656   |
+-------------------------------+---------+------------------+------------------+
| ``fill_valid``, ``fill_data`` | shift,  | -38.0 ps, 93     | -38.0 ps, 93     |
|                               | capture |                  |                  |
+-------------------------------+---------+------------------+------------------+
| ``out_ready`` to ``u_out``    | func    | -84.0 ps, 3      | -78.0 ps, 3      |
+-------------------------------+---------+------------------+------------------+
| ``rr_ready``                  | func    | -42.1 ps, 3      | -36.1 ps, 3      |
+-------------------------------+---------+------------------+------------------+
| AXI inputs                    | shift,  | -55.7 ps, 50     | -55.7 ps, 50     |
|                               | capture |                  |                  |
+-------------------------------+---------+------------------+------------------+
| ``scan_in``                   | func    | -89.2 ps, 100    | -83.2 ps, 100    |
+-------------------------------+---------+------------------+------------------+
| ``scan_in``, ``scan_out``     | shift,  | -62.4 ps, 39 and | unchanged        |
|                               | capture | -54.1 ps, 144    |                  |
+-------------------------------+---------+------------------+------------------+
| ``shadow`` to ``active/D``    | func    | -137.0 ps, 576   | not checked      |
+-------------------------------+---------+------------------+------------------+
| ``request_toggle`` to         | func    | hidden behind    | -30.0 ps, 105    |
| ``active``                    |         | ``shadow``       |                  |
+-------------------------------+---------+------------------+------------------+

Functional setup at SS before repair moves by the reference register only: the fill inputs lose
5.9 ps (``fill_valid`` to the header queue's gates, -242.2 ps) and the outputs gain as much
(``read_copy`` to ``out_data`` from +17.6 to +23.5 ps, against -621.2 ps after the old hold passes).

Not run, and open
-----------------

- The repair passes were not run again, so the cells that the hold passes now add and the setup
  after them are not measured. The output, ``rr`` and active-set endpoints above no longer need
  hold delay.
- The fill inputs in func still need about 124 ps at FF, most of it the lane's write data leaf
  shared with the SRAM clock pin and the missing reconvergence credit; the test-mode AXI and
  ``fill_data`` inputs need 56 and 38 ps. Both stay with the tree and repair.
- The register file's own crossings still miss hold at FF, where the AXI tree runs 96 ps ahead of
  ``request_seen`` and ``pending_core`` (``request_toggle`` to ``request_seen`` -127.1 ps). The AXI
  divider is placed by its arrival at SS in ``flow/rpu/clock_fix.tcl``, and the FF offset is not
  corrected there.
- In shift mode the timer stops the clock at every gate whose test enable is held at 1, so the flow's
  mean of ``shift_clk0`` leaves the gated registers out (713.5 ps against 708.3 ps in capture, where
  they count). Sign-off times those registers, and its mean may differ by about 5 ps.
- No sign-off run was made with the new SDC, so its ``sdc`` check on the test-mode outputs against
  the mean is not yet seen.

Later finding
-------------

With this exception the next top run stopped at the floorplan's macro placement (``STA-0560:
set_false_path -from missing value``): the scan swap after the floorplan replaces the shadow flops,
and the floorplan's written SDC kept an empty ``-from``. The exception now applies once the shadow
flops are scan flops, that is from the tree stage on and at sign-off. The floorplan then passed,
and on the twenty-third tree's repaired database no hold path from a shadow flop to an active set's
D pin remains timed in functional mode.
