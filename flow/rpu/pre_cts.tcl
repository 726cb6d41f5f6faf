# CLOCK DEFINITION GATES' INPUT NETS
# The floorplan holds these nets for placement's repair, but the tree builder connects to the
# shift phase nets behind the gates (ODB-0373 on a held net), so they are freed here. The gates
# themselves stay held until the repair stage.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_clkgen\.u_(shift_gate[0-3]|axi_gate)\.u_cell$} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        incr freed
      }
    }
  }
}
if {$freed == 0} {
  error "no input nets of the clock definition gates found"
}

# CLOCK INVERTERS
# The stock stage clones clock inverters next to their loads before the tree is built. At the top it
# leaves the timer's netlist behind the database, and the tree builder then crashes (signal 11 in
# checkFanoutPreamble). The few clock inverters here drive muxes and gates, not registers, so the step is
# left out.
proc repair_clock_inverters {args} {
  puts "repair_clock_inverters left out at the top"
}

# CLOCK GATE COPIES
# A gate with hundreds of registers heads a deep branch of its own, so its clock pin runs far ahead of
# the registers that drive its enable. With one gate for the 481 registers of a skid entry, the enable
# missed setup by 580 ps after the tree. Such gates are copied, and each copy takes a group of at most
# 128 registers, split by location, and stands at the group's centre.
set block [ord::get_db_block]
set max_gate_fanout 128

proc split_by_location {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [split_by_location $low $limit] [split_by_location $high $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $max_gate_fanout} {
      lappend gates $inst
    }
  }
}
set copies 0
foreach gate $gates {
  set name [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [split_by_location $loads $max_gate_fanout]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set copy_name "${name}_copy$index"
    set copy_net "${name}_gclk_copy$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
    set net [odb::dbNet_create $block $copy_net]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      set source [[$gate findITerm $pin] getNet]
      if {$source ne "NULL"} {
        [$copy findITerm $pin] connect $source
      }
    }
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $groups $index] {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [lindex $groups $index]]
    if {[llength [$net getITerms]] != $count + 1} {
      error "clock gate copy $copy_name drives [expr {[llength [$net getITerms]] - 1}] of $count registers"
    }
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  set sum_x 0
  set sum_y 0
  foreach iterm [lindex $groups 0] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [lindex $groups 0]]
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
puts "Clock gates copied: [llength $gates] gates, $copies copies"
if {$copies > 0} {
  global_connect
  detailed_placement
}

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead of the flops around
# them. Their clock pins leave the tree here and join a leaf of the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set term [$inst findITerm $pin]
    set net [[$term getNet] getName]
    lappend ::sram_clock_pins [list [$inst getName] $pin $net]
    # Through the timer's own command, so that its netlist stays in step with the database.
    disconnect_pin $net [get_pins [$inst getName]/$pin]
  }
}
puts "SRAM clock pins off the tree: [llength $::sram_clock_pins]"

# FORWARDED CLOCKS
# The tree builder stops on a generated clock that overlaps another on the same path (CTS-0114). The
# forwarded clocks need no tree, so they leave until the SDC is read again after the tree.
foreach name {axi_clk_out shift_clk_out} {
  set clock [get_clocks -quiet $name]
  if {$clock ne ""} {
    delete_generated_clock $clock
  }
}
