set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set site_width 0.054

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 8} {
    error "expected 8 instances of $master_name, found [llength $found]"
  }
  return $found
}

proc lane_of {inst} {
  set name [$inst getName]
  if {![regexp {\[(\d+)\\?\]} $name -> lane] && ![regexp {(\d+)$} $name -> lane]} {
    error "no lane index in $name"
  }
  return $lane
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[$master getLib] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# TILE COLUMN
# The column stands TILE_WEST_STRIP from the core's west edge, so the east strip, which holds the lane
# FIFOs, the crossbar, the banks' pipelines and the output, takes the rest of the width.
# Tile 0 is at the north. The tile height and the channel are whole numbers of the 4.32 um period of
# the tile's M6 supply straps, so every tile meets the top's M8 straps alike.
set strap_period 4.32
set channel 8.64
set south_strip 4.32
set tiles [instances_of $block rpu_tile]
lassign [master_size [lindex $tiles 0]] tile_width tile_height
set periods [expr {$tile_height / $strap_period}]
if {abs($periods - round($periods)) > 1e-6} {
  error "tile height $tile_height um is not a whole number of $strap_period um"
}
set tile_pitch [expr {$tile_height + $channel}]
set tile_bottom [dict create]
foreach tile $tiles {
  set lane [lane_of $tile]
  set x [expr {$core_left + round($::env(TILE_WEST_STRIP) / $site_width) * $site_width}]
  set y [expr {$core_bottom + $south_strip + (7 - $lane) * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation R0
  dict set tile_bottom $lane $y
}

# HISTORY SRAMS
# West strip, level with the tile of the same lane. Mirrored about the y axis, so the pins on the
# master's left edge face east towards the fill and issue logic.
foreach sram [instances_of $block fakeregfile_64x64] {
  lassign [master_size $sram] sram_width sram_height
  set lane [lane_of $sram]
  set y [expr {[dict get $tile_bottom $lane] + ($tile_height - $sram_height) / 2.0}]
  place_macro -macro_name [$sram getName] -location [list $core_left $y] -orientation MY
}

# RESOLVE BANKS
# East strip, level with the tile of the same lane, pins facing west in R0.
foreach sram [instances_of $block fakeregfile_128x64] {
  lassign [master_size $sram] sram_width sram_height
  set lane [lane_of $sram]
  set y [expr {[dict get $tile_bottom $lane] + ($tile_height - $sram_height) / 2.0}]
  place_macro -macro_name [$sram getName] -location [list [expr {$core_right - $sram_width}] $y] -orientation R0
}

# MACRO CHECKS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "[$inst getName] is not placed by the floorplan"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
