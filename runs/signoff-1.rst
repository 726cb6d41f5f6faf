Sign-off of the routed tile, first run
======================================

``signoff run signoff/rpu_tile.toml`` on the routed tile of runs/rpu_tile-route-2.rst (commit 079839a
for the layout, 8ec260c for the configuration), all modes at SS, TT and FF::

   SIGNOFF FAIL rpu_tile (not signed off): 21 passed; failed: gatesim, rtl, structure, ir, electrical, record

Timing passed in every mode and corner (``slack``, 45 of 45 items):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold FF (ps)
   * - func
     - +1.0
     - +4.4
   * - shift
     - +4,207
     - +4.4
   * - capture
     - +4,090
     - +4.4

Clock latency 173 ps, skew 20 ps, port skew 11 ps. Equivalence, bench, coverage, mutants, crossings,
placement, grid, routing, DRC, LVS (traced metal, no device deck in the kit), SDC and power passed.
Power at the workload is 15.7 mW (clock 6.0 mW, leakage 0.07 mW at TT).

What failed and what follows:

- ``gatesim``: every run failed from the all-ones start on an assertion in ``rpu_out``, which fired
  before reset had acted. The check moved into the back unit bench (commit after 8ec260c); a second
  run was started.
- ``structure``: three unread inputs (``pix_row_last``, ``pix_sub_last``, ``test_mode``) now stand under
  ``[[allow]]`` with their reason.
- ``electrical``: slew over 0.32 ns at 23 pins (SS) to 33 (FF) in every mode, worst 0.347 ns at SS on
  ``clone7883/A``, a net that timing repair split. An ECO on the routed database is the fix; it was not
  run.
- ``ir``: ``drop/VDD: 0.60657 % (at most 0.4)``, ``drop/VSS: 0.67171 % (at most 0.4)``, fed over the
  51 M6 pin shapes of each rail. The tile's grid has M5 straps at 5.4 um and M6 at 4.32 um; denser M5
  straps are the likely fix and were not tried.
- ``rtl``: 504 of 4,502 registers' next states differ from the RTL, with 119 RTL registers and 82
  netlist registers without a partner, all in the delay lines (``u_markers_17``, ``u_conf_17``) and
  ``u_disocclusion.failing_stage``. Synthesis shares and renames equal stages of those shift registers;
  equivalence between the synthesized and the final netlist passed. The registers have not yet been
  matched or listed under ``[[retimed]]``.
- ``record``: the run was not made with ``--record``; the second run is.

Second run
----------

After the fixes above, ``signoff run signoff/rpu_tile.toml --record`` on the same layout (row in
runs/signoff.csv)::

   SIGNOFF FAIL rpu_tile (not signed off): 22 passed; failed: gatesim, rtl, ir, electrical

``structure`` passes with the listed inputs. ``gatesim`` passes 19 of 20 items; the shift run fails
on the final netlist from every start on ``rpu_side_delay``'s alignment assertion, because the tile
netlist shifts its own flops through the chains while the top's RTL does not scan. ``rtl``, ``ir`` and
``electrical`` fail with the figures of the first run. Two mutants survive in the draw of this run
(``rpu_tile_output.sv:54``, ``rpu_carry_save.sv:51``), within the check's bar.

The scan flush (``tests/scan/run.sh``) on this tile's final netlist inside the top of
runs/rpu-place-6.rst::

   SCAN FLUSH PASS: 144 chains, 80208 bits compared over 1050 shift cycles, longest latency 493

Third run, third routed tile
----------------------------

See runs/rpu_tile-route-3.rst for the default run on the third routed tile. The shift-workload variant
(``signoff run signoff/rpu_tile.toml -D suffix=-shift -D workload=shift -D power_mode=shift --record``,
row in runs/signoff.csv) takes power and IR from the shift run of the bench::

   SIGNOFF FAIL rpu_tile-shift (not signed off): 24 passed; failed: ir; open: rtl

.. list-table::
   :header-rows: 1

   * - figure
     - functional workload
     - shift workload
   * - power (mW)
     - 15.7
     - 3.36
   * - static drop VDD / VSS
     - 0.584% / 0.689%
     - 0.066% / 0.075%

``gatesim`` (20 of 20) and ``electrical`` (19 of 19, limit 0.32 ns) pass in this run. ``ir`` meets 0.4%
at the shift power, and fails only because the pending row for the functional workload's drop has
nothing to match in this variant. Both runs share one pending list.

``rtl`` then passed in a separate ``--only rtl`` run (6 of 6 items, 4,604 of 4,605 registers proved,
one compare point on 20,000 random cycles) after two ``[[retimed]]`` entries in signoff/rpu_tile.toml.
Synthesis keeps the confidence and marker delay lines as vectors named in 16-bit and 4-bit words, so
their netlist stage names belong to other RTL stages. The homography's own marker stages are merged
into the marker delay.
