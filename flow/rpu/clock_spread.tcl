# Clock arrival at the registers of one stage's database, by clock and region, in one sign-off mode
# at one corner. TIMING_STAGE names a stage with a built tree (4_1_cts, 4_cts, 5_1_grt), TIMING_CORNER
# is slow or fast, SIGNOFF_MODE is func, shift or capture.
set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set mode $::env(SIGNOFF_MODE)
if {![regexp {^[4-6]_} $stage]} {
  error "TIMING_STAGE is $stage, which has no clock tree"
}
if {$mode ni {func shift capture}} {
  error "SIGNOFF_MODE is $mode, not func, shift or capture"
}
if {$corner eq "slow"} {
  set libs $::env(SLOW_LIB_FILES)
} elseif {$corner eq "fast"} {
  set libs $::env(FAST_LIB_FILES)
} else {
  error "TIMING_CORNER is $corner, not slow or fast"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_LIBRARY)/common/wire_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The timer passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode
# the staged scan enables are freed. The tree is the same, and the gates pass every edge in shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_pins {u_scan_enable.u_stage*.u_cell/QN}]
}

# REGIONS
# The tile column splits the core into the west strip, the east strip and the channels between the
# tiles; channel 0 lies below tile 0 and channel 8, the north strip, above tile 7.
set block [ord::get_db_block]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpu_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getName]]
  }
}
if {[llength $tile_boxes] != 8} {
  error "found [llength $tile_boxes] tiles, not 8"
}
set tile_boxes [lsort -integer -index 0 $tile_boxes]
set column_west [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 2}]]
set column_east [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 3}]]

proc region_of {x y} {
  global column_west column_east tile_boxes
  if {$x < $column_west} {
    return west
  }
  if {$x > $column_east} {
    return east
  }
  set below 0
  foreach box $tile_boxes {
    if {[lindex $box 1] <= $y} {
      incr below
    }
  }
  return channel$below
}

proc summary {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set p5 [lindex $values [expr {int(0.05 * ($count - 1))}]]
  set p95 [lindex $values [expr {int(0.95 * ($count - 1))}]]
  return [format "%7d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $count [lindex $values 0] $p5 \
    [expr {$total / $count}] $p95 [lindex $values end] [expr {$p95 - $p5}]]
}

# CLOCKS OF THE MODE
# A register reached by several of the mode's clocks (the register file's AXI side sees clk through the
# divider) is counted with the clock that reaches the fewest registers.
if {$mode eq "func"} {
  set mode_clocks [get_clocks {clk axi_clk}]
} else {
  set mode_clocks [get_clocks {test_clk shift_clk*}]
}
set owner [dict create]
set sizes {}
foreach clock $mode_clocks {
  lappend sizes [list [get_name $clock] [llength [all_registers -clock [get_name $clock] -clock_pins]]]
}
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
  foreach pin [all_registers -clock [lindex $entry 0] -clock_pins] {
    dict set owner [get_full_name $pin] [lindex $entry 0]
  }
}

# ARRIVAL BY CLOCK AND REGION
puts "Clock arrival, $stage, $mode mode, $corner corner (ps)"
puts [format "%-12s %-10s %7s %7s %7s %7s %7s %7s %7s" clock region count min p5 mean p95 max p95-p5]
set reported 0
foreach clock $mode_clocks {
  set name [get_name $clock]
  set arrivals [dict create]
  set all {}
  set missing 0
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[dict get $owner [get_full_name $pin]] ne $name} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      incr missing
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      set region tiles
    } else {
      lassign [$inst getLocation] x y
      set region [region_of $x $y]
    }
    dict lappend arrivals $region $arrival
    lappend all $arrival
  }
  if {[llength $all] == 0} {
    continue
  }
  if {$missing > 0} {
    error "$name: $missing register clock pins have no arrival"
  }
  foreach region [lsort -dictionary [dict keys $arrivals]] {
    puts [format "%-12s %-10s %s" $name $region [summary [dict get $arrivals $region]]]
  }
  puts [format "%-12s %-10s %s" $name all [summary $all]]
  incr reported
}
if {$reported == 0} {
  error "no register has a clock arrival in $mode mode"
}

# TILE CLOCK PINS
foreach box $tile_boxes {
  set tile [lindex $box 4]
  foreach pin [get_pins -quiet $tile/clk] {
    puts [format "tile pin %-24s %7.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
