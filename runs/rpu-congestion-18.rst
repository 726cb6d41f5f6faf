rpu, congestion of the eighteenth tree's global route
=====================================================

The global route of the eighteenth tree after its setup pass (runs/rpu-place-16.rst, flow files of
commit 2e896ea) left 13,346 tracks of overflow after ten overflow iterations. Its database, guides,
congestion report and log were read by ``make -C flow/rpu congestion`` (``flow/rpu/congestion.py``,
two threads, 34 s). No flow stage was run again.

The router's lines:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              914372        438728           47.98%             7 /  0 / 2139
   M4             1167989        407506           34.89%             5 /  1 / 2444
   M6              878419        159735           18.18%             7 /  1 / 7869
   M7             1409980        384632           27.28%             1 /  4 / 446
   Total          6828012       2755519           40.36%            22 / 12 / 13346

The report gives 8,055 gcells of 0.57 um on "Layer -". The script takes each layer's overflow from
the gcell grid that the router stores in the database instead. That agrees with the log on the
horizontal layers (M2 2,139, M4 2,443, M6 7,868) and reads lower on the vertical ones (M3 99 against
118, M5 313 against 330, M7 351 against 446), which we have not explained.

Where and what
--------------

.. code-block:: text

          region  total  no free capacity    M2  M3    M4   M5    M6   M7
  tile east edge   5789              5691     2   0   265    3  5513    6
         channel   4881                 1  1909  15  1824    6  1121    6
     tile middle   1138              1027     0   0    39    2   936  161
      west strip    639                70     9  81    12  296    75  166
     north strip    578                 0   216   0   290    0    72    0
      east strip     33                 0     3   3    12    6     6    3

                  group   nets  through overflow  overflow   M2   M4    M6
         pose broadcast   4984              1452      5974  656  824  4341
             clock nets   5378               919      1732  306  350   982
  result FIFO internals  25460              1333      1446  421  480   407
               crossbar  15887               477      1138  250  253   632
    result FIFO outputs   3578               255       985  106  117   707
        tile result bus   1085               263       861  138  136   584

Overflow lies at the channels' east ends and over the last 10 um of every tile, where M2, M4 and
M6 are blocked. The east strip holds 33 tracks of it.

Cause
-----

Every net between the column and the east strip turns east at a channel mouth, 8.64 um tall, where
the router's grid left 377 to 412 tracks on M2, M4 and M6. The netlist needs 176 to 274 nets at each
mouth. The route put 306 to 396 guides there, and the difference is the pose broadcast. Its source is
in the north strip and its stages in the channels, so it belongs on M7 over the column, but the
router's grid holds six of the nine M7 tracks of each gcell over the tiles (two elsewhere) and leaves
492 over a tile row. The pins of the 288 pose bits lie over the eastern 65 um of the tile, about
290 of those tracks. The router took 159 pose nets east through the north strip, down the east
strip, and back west through the mouths (96 to 190 a mouth against 5 to 42 needed). When the mouths
were full it ran M6 across the blocked east end of the tiles, which gives the 5,513 tracks of M6
overflow there.

Placement adds the rest of each mouth's load. It left 1,649 um2 of lane FIFO and 352 um2 of
crossbar in the channels and 906 um2 of lane FIFO in the west strip, and their nets and the
FIFOs' gated clocks need 99 to 181 and 7 to 92 tracks at each mouth.

Proposed fixes
--------------

Ranked by the tracks returned at the mouths. None has been run.

1. Pose broadcast on M7 over the column: 96 to 190 tracks a mouth and 159 at the north strip. In
   ``flow/rpu/pre_global_route.tcl`` replace
   ``set_global_routing_layer_adjustment M4-M7 0.15`` by
   ``set_global_routing_layer_adjustment M4-M6 0.15`` and
   ``set_global_routing_layer_adjustment M7 0.05``, which returns about 170 M7 tracks over each
   tile row. The router's holding of M7 over the tiles must be found as well, since it takes about
   850 tracks a row.
2. Lane FIFOs and crossbar out of the channels: 99 to 181 tracks a mouth, and the FIFO clock nets
   (59 to 92 at channels 0, 1 and 4 to 6) with them. Append to ``flow/rpu/pre_global_place.tcl``
   a partial blockage of 20% over each channel, which leaves room for the pose stage (922 um2 over
   seven channels of 952 um2 each, about 14%) and the lockup latches. Whether global placement
   honours a partial blockage's density is not yet checked.

   .. code-block:: tcl

      # CHANNEL BLOCKAGES
      set tile_boxes {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rpu_tile"} {
          lappend tile_boxes [$inst getBBox]
        }
      }
      set tile_boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $tile_boxes]
      for {set k 1} {$k < [llength $tile_boxes]} {incr k} {
        set below [lindex $tile_boxes [expr {$k - 1}]]
        set above [lindex $tile_boxes $k]
        set blockage [odb::dbBlockage_create $block [$below xMin] [$below yMax] [$below xMax] [$above yMin]]
        $blockage setMaxDensity 20
      }

3. M7 straps over the tiles at twice the pitch: 72 tracks a tile row. In ``flow/rpu/pdn.tcl``, in
   the tile grid's M7 line, ``-pitch $strap_pitch`` becomes ``-pitch [expr {2 * $strap_pitch}]``,
   once the IR drop has been checked.
4. The tile's ``place_edge cfg_pose* north 0.39 0.98`` in ``flow/rpu_tile/io.tcl`` puts the pose
   pins over 59% of the tile width. Interleaving them with the scan pins over the whole north edge
   would spread the pose over all 492 M7 tracks of a row. It needs the tile rebuilt.

.. list-table::
   :header-rows: 1

   * - figure
     - this route
     - after the fixes
   * - overflow
     - 13,346 (M6 7,869, M4 2,444, M2 2,139)
     - not run
   * - guides at the busiest mouth (channel 0)
     - 396 of 393 tracks
     - not run; the netlist needs 264
   * - pose broadcast at the mouths
     - 1,228 crossings
     - not run; the netlist needs 122

What failed or was not checked
------------------------------

- The script stopped, as it should, on three bad copies of the report: cut inside a record ("last
  record is cut short after 2 lines"), cut after a whole record ("overflow adds up to 13344, the
  log gives 13346") and with one figure corrupted ("congestion.rpt:199: unparsed line"). It also
  stopped on a missing database.
- The cause of the router's M7 holding over the tiles is not known. The tiles have no M7 shape and
  the straps explain 144 of the tracks a row.
- The vertical layers' overflow from the database's grid is 19 to 95 tracks below the log's.
- Net groups rest on names. Anonymous gates take the unit of their neighbours, and 185 cells found
  none.
