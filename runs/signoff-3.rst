Sign-off of the renamed sixth routed top: gatesim, equivalence, power and IR again
===================================================================================

The routed top of runs/rpu-route-6.rst had its AXI gate's net renamed by ``make -C flow/rpu
eco_names``. The checks that the double-driven ``axi_clk_out`` had stopped in runs/signoff-2.rst were
run again on it with ``signoff run signoff/rpu.toml --only gatesim,equiv,rtl,power,ir``, each later
change with its own ``--only`` run and output folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before the rename
     - after
   * - gatesim
     - FAIL, every final-netlist run stopped by its watchdog
     - PASS, 20 of 20
   * - equiv
     - FAIL, 1,152 tile scan inputs rewired
     - PASS, 6 of 6, with the tiles' scan inputs held at 0 beside ``scan_en``
   * - power (func workload)
     - ERROR, workload stopped by its watchdog
     - PASS, 273.96 mW
   * - rtl
     - FAIL
     - FAIL, 38 of 590 outputs, 2,684 register next states and 3,380 macro inputs differ
   * - ir (func workload)
     - ERROR
     - FAIL, 17.29% VDD, 17.93% VSS

The ``rtl`` check still counts the merged crossbar copies (4,802 registers of the RTL without a
partner), the sideband bits of ``out_data`` that are constant and the tile scan inputs; it was not
analysed further, and stands in signoff/pending.

Power
-----

The power check's instance list (``power/instances.tsv``) puts 99 mW in the 16 SRAMs: the kit's
Liberty view gives every fakeregfile 6.05 mW of clock pin power, whatever its size, and sign-off adds
the specification's 2 or 3 mW to it. The specification takes each SRAM at 2 mW (64x64) or 3 mW
(128x64) in all. The flow now writes copies of the two views without their internal power
(``flow/rpu/sram_power_view.awk``), named in signoff/rpu.toml for the typical role, so that each SRAM
counts with its leakage and the specified figure. The tiles counted with 3.357 mW each, which is the
tile's shift-workload run; the tile's ``[[macro]]`` entry now names the report of the run with the
same workload.

.. list-table::
   :header-rows: 1

   * - run
     - power
     - VDD drop
     - VSS drop
   * - after the rename
     - 273.96 mW
     - 17.29%
     - 17.93%
   * - SRAM power views
     - 177.14 mW
     - 9.91%
     - 10.93%
   * - and tiles at their functional run
     - 275.73 mW
     - 10.18%
     - 11.31%

IR drop
-------

The drop by position (``ir/VDD.voltage.csv``) is 7 to 14 mV over the west strip and the channels and
87 to 94 mV, flat along the whole height, over the east strip. The database's M8 straps of the tile
grid end at the last M9 strap over a tile, and those of the core grid at the first M9 strap in the
strip, so M8 is open for 7.6 um beside the tile column. The east strip's mesh reached the bumps only
through the north and south strips and the channels. The grid now joins each M8 strap line across
such gaps after pdngen (``flow/rpu/pdn_joins.tcl``); M8 and M9 straps stay at 1.6 and 2.0 um.
The next routed top is the first with these joins.
