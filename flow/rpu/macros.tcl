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

# CLOCK GENERATOR AND SCAN ENABLE
# The plan puts the clock generator, the reset synchronizers and the scan enable staging in the north
# strip, near clk and the register file; the reset synchronizers are left free (clock_fence.tcl). Left free, placement pulled the clock generator to the middle
# of the column (82, 330 um in the seventh attempt): clk then ran 340 um south through wire buffers
# (0.39 ns) and the register file's branch 340 um back north, and its registers were clocked 1.1 ns
# after the AXI clock (hold -1.05 ns from the shadow to the active pose sets, -1.16 ns from the scan
# enable staging in capture mode). A fence of 21.6 x 8.64 um in the north strip, above the column's
# west half, holds them from global placement on (clock_fence.tcl); clk enters above it (io.tcl).
# Global placement with the fence as a region diverged (GPL-0307), so only its box is kept here, as a
# property of the block.
set fence_width 21.6
set fence_height 8.64
set core_top [expr {[$core yMax] / double($dbu)}]
set tile0_top [expr {[dict get $tile_bottom 0] + $tile_height}]
set fence_bottom [expr {$tile0_top + $strap_period}]
if {$fence_bottom + $fence_height > $core_top - 2.0} {
  error "no room for the clock generator's fence above tile 0"
}
set fence_left [expr {$core_left + round(($::env(TILE_WEST_STRIP) + 25.0) / $site_width) * $site_width}]
set fence_box [list [expr {round($fence_left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
  [expr {round(($fence_left + $fence_width) * $dbu)}] [expr {round(($fence_bottom + $fence_height) * $dbu)}]]
odb::dbStringProperty_create $block clock_fence $fence_box
puts "Clock generator fence: ($fence_left, $fence_bottom) + $fence_width x $fence_height um"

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
