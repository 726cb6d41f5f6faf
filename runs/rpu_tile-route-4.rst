rpu_tile, fourth routed tile: denser M5 straps for the IR drop
==============================================================

The third routed tile (runs/rpu_tile-route-3.rst) dropped 0.584% on VDD and 0.689% on VSS at the
functional workload, against the tile's 0.4% share. Sign-off's own drop scripts (``ir/VDD.tcl``,
``ir/VSS.tcl`` of that run) were run again on its database with one layer's resistance set near zero
at a time:

.. list-table::
   :header-rows: 1

   * - layer near 0 ohm
     - VSS worst
     - VDD worst
   * - none (as signed off)
     - 4.82 mV, 0.689%
     - 4.09 mV, 0.584%
   * - M1, M2 and V1 (rails)
     - 0.72 mV
     - 0.77 mV
   * - V2 to V4 (M2 to M5 stacks)
     - 3.83 mV
     - 3.08 mV
   * - M5
     - 4.33 mV
     - 3.60 mV
   * - V5
     - 4.70 mV
     - 3.97 mV

The rails between the M5 straps carry almost all of it. The worst points were the east strip, where
the rails run 4.7 um past the last strap pair, and the BUFx24 clock buffers halfway between straps.

Three more 0.12 um M5 pairs now sit between the main pairs, so each rail has a strap every 1.35 um
(``flow/rpu_tile/pdn.tcl``). ``flow/rpu_tile/pdn_edges.tcl`` cuts them and their vias back 1 um from
the north and south edges, so no pin moves and the tile's LEF abstract is byte for byte the third
tile's. The first build with the new grid missed setup by 4.2 ps at SS on two reciprocal-to-divider
endpoints, so repair now works to a 15 ps setup margin (``SETUP_SLACK_MARGIN``).

.. list-table::
   :header-rows: 1

   * - 
     - third tile
     - fourth tile
   * - func drop VDD / VSS
     - 0.584% / 0.689%
     - 0.209% / 0.179%
   * - shift drop VDD / VSS
     - 0.066% / 0.075%
     - 0.027% / 0.021%
   * - setup at SS, hold at FF
     - +13.5 ps, +5.5 ps
     - +12.7 ps, +4.8 ps
   * - power, func / shift
     - 15.73 mW / 3.36 mW
     - 15.68 mW / 3.36 mW

The build behind these figures ran the grid change from synthesis to GDS, then the margin from the
clock tree stage on, keeping the earlier stages, which do not read the margin. A clean build of the
committed configuration from synthesis was not run. The sign-off runs of this tile from the project's
build are in runs/signoff.csv.

Sign-off from the project's build
---------------------------------

With the fourth tile in ``build/rpu_tile`` and its ``rpu_tile:ir`` row taken out of signoff/pending,
``signoff run signoff/rpu_tile.toml -j 4 --record`` and the shift variant
(``-D suffix=-shift -D workload=shift -D power_mode=shift``) gave::

   SIGNOFF PASS rpu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rpu_tile-shift: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

   figures: ... cell_area_um2=5177 power_mw=15.681 period_ns=0.889 setup_slack_ns=0.012677
   hold_slack_ns=0.004844 timed_endpoints=32092
