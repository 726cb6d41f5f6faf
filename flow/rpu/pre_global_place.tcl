# Cells that global placement must not move are placed here, after the pins and before it.

# FIRM PLACEMENT
# Each cell goes to the free gap on a row nearest the wanted point, with room for a stronger master,
# and is made firm. Standard cells are only roughly placed at this stage, so gaps are judged against
# taps, macros and the cells made firm here.
proc place_firm {inst want_x want_y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set need [expr {2 * $width + 2 * $site_width}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $want_y)}]
    if {$best_cost ne {} && $dy >= $best_cost} {
      continue
    }
    set taken {}
    foreach span [dict get $::firm_taken spans] {
      lassign $span low high row_y
      if {$row_y == [$box yMin]} {
        lappend taken [list $low $high]
      }
    }
    if {[dict exists $::firm_fixed [$box yMin]]} {
      lappend taken {*}[dict get $::firm_fixed [$box yMin]]
    }
    # Candidate starts: the wanted point and the ends of taken spans, on sites.
    set starts [list $want_x]
    foreach span $taken {
      lappend starts [lindex $span 1] [expr {[lindex $span 0] - $need}]
    }
    foreach start $starts {
      set x [expr {[$box xMin] + (($start - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$x < [$box xMin] || $x + $need > [$box xMax]} {
        continue
      }
      set clash 0
      foreach span $taken {
        lassign $span low high
        if {$low < $x + $need && $high > $x} {
          set clash 1
          break
        }
      }
      if {$clash} {
        continue
      }
      set cost [expr {$dy + abs($x + $need / 2 - $want_x)}]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best [list $row $x $need]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    error "no gap for [$inst getName]"
  }
  lassign $best row x need
  set site_width [[$row getSite] getWidth]
  set row_y [[$row getBBox] yMin]
  dict lappend ::firm_taken spans [list $x [expr {$x + $need}] $row_y]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x + $site_width}] $row_y
  $inst setPlacementStatus FIRM
  set dbu [$block getDbUnitsPerMicron]
  return [format "(%.3f, %.3f)" [expr {($x + $site_width) / double($dbu)}] [expr {$row_y / double($dbu)}]]
}
set ::firm_taken [dict create spans {}]

# Spans of taps and macros on each row, by the row's lower edge.
set ::firm_fixed [dict create]
set firm_row_low {}
set firm_row_height 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {$firm_row_low eq {} || [$box yMin] < $firm_row_low} {
    set firm_row_low [$box yMin]
  }
  set firm_row_height [$box dy]
}
foreach other [[ord::get_db_block] getInsts] {
  if {[lsearch -exact {FIXED LOCKED COVER} [$other getPlacementStatus]] < 0} {
    continue
  }
  set obox [$other getBBox]
  set first [expr {max(0, ([$obox yMin] - $firm_row_low) / $firm_row_height - 1)}]
  set last [expr {([$obox yMax] - $firm_row_low) / $firm_row_height + 1}]
  for {set k $first} {$k <= $last} {incr k} {
    set low [expr {$firm_row_low + $k * $firm_row_height}]
    if {[$obox yMin] < $low + $firm_row_height && [$obox yMax] > $low} {
      dict lappend ::firm_fixed $low [list [$obox xMin] [$obox xMax]]
    }
  }
}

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
set firm {}
foreach inst $cells {
  lappend firm [place_firm $inst $want_x $want_y]
}
puts [format "Core reset synchronizer: 2 flops firm at %s um" [join $firm {, }]]

# CLOCK GENERATOR
# The plan puts the clock generator in the north strip beside clk. Left free, placement put its core
# clock mux 175 um south of the pin and, in the seventh attempt, in the middle of the column, from
# where the register file's branch of the core tree ran back north (hold -1.05 ns from the shadow to
# the active pose sets, runs/signoff-5.rst). Its cells are made firm next to the clk pin, except the
# tile clock muxes: each one's output is its tile's clock, so placement keeps it beside its tile and
# the core tree reaches it as a leaf. A fence that held the tile clock muxes too left the tile clocks
# 1.2 ns apart (runs/rpu-place-12.rst).
set clk_pin [$block findBTerm clk]
lassign [$clk_pin getFirstPinLocation] found pin_x pin_y
if {!$found} {
  error "clk has no placed pin"
}
set generator {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clkgen.* $name] && ![string match u_clkgen.u_tile_clock_mux* $name]} {
    lappend generator $inst
  }
}
if {[llength $generator] < 10} {
  error "only [llength $generator] cells of the clock generator found"
}
set firm {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $generator] {
  lappend firm [place_firm $inst $pin_x $pin_y]
}
puts [format "Clock generator: %d cells firm beside clk, from %s to %s um" [llength $generator] \
  [lindex $firm 0] [lindex $firm end]]
