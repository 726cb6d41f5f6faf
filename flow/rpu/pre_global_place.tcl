# CORE RESET SYNCHRONIZER
# The core reset's last synchronizer stage gates fill_ready, out_valid and rr_valid (the specification's
# ports in reset), whose pins stand level with the channel between tiles 3 and 4 on the west and east
# edges (io.tcl). Each port leaves about 420 to 460 ps of the period to the path from that stage.
# Global placement drew the synchronizer to the north-west corner, 480 um from out_valid and rr_valid
# (placed setup -99 ps at rr_valid), and moving it after global placement left the buffers that timing
# driven placement had built for the old spot (-338 ps, runs/rpu-place-12.rst). So both flops are
# placed and made firm in the middle of that channel before global placement, which then builds their
# nets from there; the reset copies that the synchronizer feeds are registered, with a whole period.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile3 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpu_tile" && [regexp {^g_lane\\?\[3\\?\]\.u_tile$} [$inst getName]]} {
    set tile3 $inst
  }
}
if {$tile3 eq ""} {
  error "no tile instance of lane 3"
}
set tile_box [$tile3 getBBox]
set want_x [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]
set want_y [expr {[$tile_box yMin] - round(4.32 * $dbu) / 2}]

set cells {}
foreach name {u_rst.u_core_reset_sync.u_stage1 u_rst.u_core_reset_sync.u_stage2} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  lappend cells $inst
}

# The row through the channel's middle, and the first gap in it from the wanted x eastward that holds
# both flops side by side on its sites.
set row_found ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $want_y && $want_y < [$box yMax] && [$box xMin] <= $want_x && $want_x < [$box xMax]} {
    set row_found $row
  }
}
if {$row_found eq ""} {
  error "no row through ([expr {$want_x / double($dbu)}], [expr {$want_y / double($dbu)}]) um"
}
set row_box [$row_found getBBox]
set site_width [[$row_found getSite] getWidth]
set row_y [$row_box yMin]
set need 0
foreach inst $cells {
  incr need [[$inst getMaster] getWidth]
}
# The resizer may give each flop a stronger master, so the gap holds both twice over.
set need [expr {2 * $need + 2 * $site_width}]
set taken {}
foreach inst [$block getInsts] {
  # Standard cells are only roughly placed at this stage: the gap is judged against taps and macros.
  if {[lsearch -exact {FIXED FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    continue
  }
  if {[lsearch -exact $cells $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $row_y + [$row_box dy] && [$box yMax] > $row_y} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set x [expr {[$row_box xMin] + (($want_x - [$row_box xMin]) / $site_width) * $site_width}]
set placed 0
while {$x + $need <= [$row_box xMax]} {
  set clash ""
  foreach span $taken {
    lassign $span low high
    if {$low < $x + $need && $high > $x} {
      set clash $high
      break
    }
  }
  if {$clash eq ""} {
    set placed 1
    break
  }
  set x [expr {[$row_box xMin] + (($clash - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
}
if {!$placed} {
  error "no gap for the core reset synchronizer in the row at [expr {$row_y / double($dbu)}] um"
}
set cell_x [expr {$x + $site_width}]
foreach inst $cells {
  $inst setOrient [$row_found getOrient]
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus FIRM
  set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
}
puts [format "Core reset synchronizer: 2 flops firm at (%.3f, %.3f) um" [expr {($x + $site_width) / double($dbu)}] [expr {$row_y / double($dbu)}]]

# The pose columns helped timing and made global routing worse while M7 over the tiles is held as
# blockage (runs/rpu-place-20.rst), so they stand behind POSE_COLUMNS.
if {$::env(POSE_COLUMNS)} {
  source $::env(FLOW_LIBRARY)/rpu/pose_columns.tcl
}

# WEST POCKETS
# Each gap between two history SRAMs at the west edge takes west pins, the SRAMs' east pins and the
# mouth of a tile channel, and the router's last violations lay in one of them (runs/rpu-route-12.rst).
# A partial blockage from the core edge to the tile column keeps the cells there sparse.
if {$::env(WEST_POCKET_DENSITY) < 100} {
  set history {}
  set column_x ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64"} {
      lappend history [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMin]]
    } elseif {$master eq "rpu_tile"} {
      set column_x [[$inst getBBox] xMin]
    }
  }
  if {[llength $history] != 8 || $column_x eq ""} {
    error "west pockets: expected 8 history SRAMs and the tile column"
  }
  set history [lsort -integer -index 0 $history]
  set core_x [[$block getCoreArea] xMin]
  for {set i 1} {$i < [llength $history]} {incr i} {
    set below [lindex $history [expr {$i - 1}] 1]
    set above [lindex $history $i 0]
    set region [list [expr {$core_x / double($dbu)}] [expr {$below / double($dbu)}] \
      [expr {$column_x / double($dbu)}] [expr {$above / double($dbu)}]]
    create_blockage -region $region -max_density $::env(WEST_POCKET_DENSITY)
    puts [format "West pocket %d: (%.2f %.2f) to (%.2f %.2f) um at %s%%" $i {*}$region $::env(WEST_POCKET_DENSITY)]
  }
}

# ROUTING MODEL
# Global placement's routability mode estimates congestion with the global router, which sees the
# top through the same model as the routing stage (routing_model.tcl); the post-placement hook takes
# it off again.
source $::env(FLOW_LIBRARY)/rpu/routing_model.tcl
rpu_routing_model_apply
