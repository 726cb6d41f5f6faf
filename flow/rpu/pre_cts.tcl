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
# 128 registers, split by region and location as the scan chains were, and stands at the group's centre.
set block [ord::get_db_block]
set max_gate_fanout 128

source $::env(FLOW_LIBRARY)/rpu/clock_groups.tcl
set column [tile_column $block]

proc located {iterms} {
  lmap iterm $iterms {list $iterm {*}[[$iterm getInst] getLocation]}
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
  set groups [lmap group [clock_groups $column [located $loads] $max_gate_fanout] {lmap item $group {lindex $item 0}}]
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

# LEGALIZATION WINDOW
# The west strip is 13 um wide beside the history SRAMs, and in its middle the stock window of 27 um
# above and below found no free site for a few tree buffers (DPL-0036), so legalization after the tree
# may look 60 um away.
rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
  detailed_placement_stock -max_displacement {60 60} {*}$args
}

# REGISTER TAPS
# The tree builder hangs the core clock's ungated registers on one register tree, whose H-tree leaves
# in the narrow strips, the channels and the north strip reached them up to 100 ps after the rest,
# while the gated registers, each group behind its own clock gate, stayed within 44 ps at FF. The
# ungated registers are therefore grouped the same way: by region first, so that no group spans a
# tile, then by location into groups of at most 128, each behind a tap buffer at its centre. The core
# clock then drives only clock gates and taps, and each gate or tap gets a small tree of its own.
set core_clock_net [$block findNet core_clk]
if {$core_clock_net eq "NULL"} {
  error "no core_clk net"
}
set registers {}
foreach iterm [$core_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend registers $iterm
  }
}
set tap_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set taps 0
foreach group [clock_groups $column [located $registers] $max_gate_fanout] {
  set tap [odb::dbInst_create $block $tap_master core_clk_tap_$taps]
  set net [odb::dbNet_create $block core_clk_tap_${taps}_clk]
  $net setSigType CLOCK
  [$tap findITerm A] connect $core_clock_net
  [$tap findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach item $group {
    lassign $item iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  $tap setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $tap setPlacementStatus PLACED
  incr taps
}
puts "Register taps: $taps"
global_connect
detailed_placement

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
