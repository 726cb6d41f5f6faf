rpu_tile, coupling of top wires over the tile on M6
===================================================

The top routes over the lane tile on M6 between the tile's own M6 shapes, and the abstract keeps a
top wire one M6 track off each of them. The coupling between a top wire and a tile wire is in neither
level's extraction (design review, P2). We timed the fifth routed tile (runs/rpu_tile-route-5.rst)
with that coupling added as load on every tile net that a top wire can reach, and compared it with
the same sessions on the hand-off SPEF. The run is ``make tile-coupling`` (``scripts/tile_coupling.sh``),
here pointed at the build folder that holds the fifth routed tile and its views::

    COUPLING_TILE=BUILD/rpu_tile/results/asap7/rpu_tile/base \
    COUPLING_VIEWS=BUILD/views/rpu_tile scripts/tile_coupling.sh

It read ``6_final.odb``, the abstract ``rpu_tile.lef``, ``rpu_tile_slow.spef`` and
``rpu_tile_fast.spef`` and the kit's ``rcx_patterns.rules``, and took 4 minutes on two threads.

Method
------

- Every M6 rectangle of the abstract, obstruction or supply pin, keeps a top wire of minimum width
  (0.032 um) at the minimum spacing (0.032 um). For each stretch of each tile M6 wire, above and
  below, the script finds the nearest position left open. Next to a lone wire that is two M6 pitches
  from centre to centre, 0.096 um between edges. A nearer opening would appear where an obstruction
  is clipped at the tile edge, and the script would find it. The top's track grid is not applied,
  so the position is the nearest one possible.
- Coupling per micron comes from the table ``Metal 6 OVER 0`` of the rules, the layer with no metal
  below or above within the pattern: 5.03518e-05 pF/um (0.0504 fF/um) at 0.096 um, interpolated
  between rows for farther openings, and zero from 0.288 um on. It is the largest of the 27 M6 tables
  at that spacing. With M5 below and M7 above (``Metal 6 OVER 5 UNDER 7``) it is 0.0195 fF/um.
- Setup at SS takes the coupling twice, for an aggressor switching the other way (Miller factor 2).
  For hold, an aggressor switching the same way adds nothing to the extracted load, so hold at FF on
  the hand-off SPEF is that case. As a bound, hold at FF was also timed with the coupling once as
  ground load (a quiet aggressor). That makes data paths slower, which helps hold.
- The load goes into the parasitic network, not onto the driver. The session repeats the flow's
  extraction (``views.tcl``) and adds each shape's load to the resistor segment that holds the shape.
  The SPEF writer shares it between the segment's two ends. The extraction without the load was
  checked to be identical to both hand-off SPEFs, date aside, so the loaded SPEF differs only by the
  added load. ``set_load`` on a net was tried first and rejected, because it replaces the net's
  extracted wire with a lumped load.
- Timing is one OpenROAD session for each mode, corner and load, with every Vt flavour and the
  register files' views, the SPEF read before and after ``constraints/rpu_tile.sdc`` (SIGNOFF_MODE and
  SIGNOFF_CORNER set), propagated clocks and OCV, as in sign-off.

Loaded nets
-----------

::

    coupling: 0.05035 fF/um at 0.096 um (Metal 6 OVER 0 of /opt/orfs/flow/platforms/asap7/rcx_patterns.rules)
    segments: 11.95 ohm/um on M6, 520 shapes merged into a following segment
    clock net: clknet_4_3_0_clk takes 0.072 fF
    clock net: clknet_leaf_109_clk takes 0.060 fF
    nets: 856 with M6 wire, 7370.6 um, 163 loaded, 959.6 um of exposed side (695.5 um at two pitches), 42.51 fF in all
    worst net: _00508_, 66.4 um of M6, 66.4 um of exposed side, 3.206 fF
    extraction: identical to .../rpu_tile_slow.spef and .../rpu_tile_fast.spef

Of the 163 loaded nets, 10 take 1 fF or more at factor 1, 74 take 0.1 to 1 fF and 79 less. The
worst, ``_00508_`` (the net into the buffer of ``scan_out[127]``), grows from 15.93 fF to 22.34 fF
with the factor of 2, close to the review's estimate of about 7 fF on a net of 15.4 fF. The review's
637 um of exposed wire compares with 695.5 um of wire side at two pitches found here. Another 264 um
of side has an opening farther away.

Results
-------

Slack in ps. "Changed" counts endpoints whose slack moved by more than 0.01 ps, of which "worse"
lost slack. The last column is the worst path through a loaded net.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - extracted
     - with coupling
     - TNS
     - changed (worse)
     - largest loss
     - through a loaded net
   * - func, SS, setup
     - +12.68
     - +12.64
     - 0, 0
     - 605 (421)
     - 41.37 (``scan_out[127]``)
     - +12.64
   * - shift, SS, setup
     - +4,198.24
     - +4,164.76
     - 0, 0
     - 605 (421)
     - 41.37 (``scan_out[127]``)
     - +4,164.76
   * - capture, SS, setup
     - +4,127.74
     - +4,127.59
     - 0, 0
     - 1,353 (946)
     - 41.37 (``scan_out[127]``)
     - +4,127.59
   * - func, FF, hold
     - +4.84
     - +4.84
     - 0, 0
     - 478 (151)
     - 0.05 (``u_input.pose[232]``)
     - +7.40 extracted, +9.80 loaded
   * - shift, FF, hold
     - +4.84
     - +4.84
     - 0, 0
     - 478 (151)
     - 0.05 (``u_input.pose[232]``)
     - +7.40 extracted, +9.80 loaded
   * - capture, FF, hold
     - +4.84
     - +4.84
     - 0, 0
     - 1,070 (374)
     - 0.05 (``u_input.pose[232]``)
     - +7.40 extracted, +8.53 loaded

The sessions without the load give the tile's sign-off figures (runs/rpu_tile-route-5.rst): setup
+12.677 ps at SS and hold +4.844 ps at FF, and shift and capture setup +4,198.24 and +4,127.74 ps.

In func at SS the worst path (``u_reciprocal.u_second.result[43]`` to
``u_divide.u_multiply_depth.product_sum[19]``) passes through ``net4778``, which takes 0.033 fF, and
loses 0.04 ps. The largest loss is on ``scan_out[127]``, whose output path falls from +134.9 to +93.5 ps
behind ``_00508_``. In shift the worst path leaves on ``scan_out[135]`` through ``_00499_`` (2.57 fF).
The worst hold path through a loaded net is ``cfg_pose[278]`` into ``u_input.pose[278]`` through
``net341``. The worst hold path of each mode touches no loaded net.

With the coupling as ground load, 151 hold endpoints in func lose up to 0.05 ps. The two clock nets
above take 0.13 fF between them, which delays the capture clock of those registers, so the quiet
aggressor helps hold only on data nets. The loss does not reach the worst hold path.

The tile's margin covers the coupling, with 12.6 ps of setup and 4.8 ps of hold left.

Check of the script
-------------------

The script was seen to fail on bad inputs, each with status 2 and ``TILE COUPLING FAIL``:

- a slow SPEF that does not exist (``COUPLING_SLOW_SPEF=.../rpu_tile_ss.spef``): ``rpu_tile_ss.spef
  does not exist``
- a wrong layer (``COUPLING_LAYER=M66``): ``no layer M66 in the technology``
- a net table with ``_00508_`` renamed ``_00508_x``, in one timing session: ``net _00508_x of ...
  is not in the design``, ``TILE COUPLING ERROR``

Not checked
-----------

- Coupling between the levels across layers. Top M6 wires pass over the tile's M5, and top M7
  wires cross the tile's M6 wires, which the tile extracted with nothing above.
- Crosstalk delay beyond the lumped Miller model. A factor of 2 assumes equal slews, and a top
  aggressor with a faster edge than the tile wire gives more. No noise or glitch analysis was run.
- Coupling to the tile wire's ends and to wrong-way top jogs. The tile has no wrong-way M6 shapes.
- The corners other than setup at SS and hold at FF.
