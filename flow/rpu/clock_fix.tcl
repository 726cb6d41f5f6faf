# AXI divider and forwarded clocks after the tree is built. The tree builder balances the divider, the
# only register on the clock's own root, with the core registers, so the AXI tree that follows it
# clocks the register file about 400 ps after the core. The divider is moved up its delay chain by
# that much. The forwarded clocks leave the tree at its root, while the registers behind their ports
# sit at its leaves, so each forwarded clock is taken from a leaf near its output instead.

# FUNCTIONAL CLOCKS ONLY
# With test_mode free the core registers also see the shift phase, whose arrival would mix in.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no clock arrival on [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc distance {iterm x y} {
  lassign [[$iterm getInst] getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Clock nets of the given register clock pins, with each net's arrival at its driver.
proc leaf_nets {pins} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match *BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set leaves [$net getName] [list $net $driver [pin_arrival $driver]]
  }
  return $leaves
}

# The leaf net within reach of (x, y) whose arrival is nearest the target, or the nearest leaf if
# none is within reach.
proc pick_leaf {leaves x y reach target} {
  set best {}
  set best_error {}
  set nearest {}
  set nearest_distance {}
  dict for {name entry} $leaves {
    lassign $entry net driver arrival
    set d [distance $driver $x $y]
    if {$nearest eq {} || $d < $nearest_distance} {
      set nearest $net
      set nearest_distance $d
    }
    if {$d > $reach} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$best eq {} || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return [expr {$best ne {} ? $best : $nearest}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_pins [all_registers -clock clk -clock_pins]
set axi_pins [all_registers -clock axi_clk -clock_pins]
set core_mean [mean_arrival $core_pins]
set axi_mean [mean_arrival $axi_pins]
puts [format "Clock arrival before: core %.1f ps, AXI %.1f ps" $core_mean $axi_mean]

# AXI DIVIDER
set divider [$block findInst u_clkgen.u_axi_divider.u_cell]
set divider_clock [$divider findITerm CLK]
set divider_arrival [pin_arrival $divider_clock]
set target [expr {$divider_arrival - ($axi_mean - $core_mean)}]
set chain {}
set net [$divider_clock getNet]
while {$net ne "NULL"} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    lappend chain [list $net [expr {[llength $chain] ? 0.0 : $divider_arrival}]]
    break
  }
  lappend chain [list $net [pin_arrival $driver]]
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
set chosen {}
set chosen_error {}
foreach entry $chain {
  lassign $entry net arrival
  set error [expr {abs($arrival - $target)}]
  if {$chosen eq {} || $error < $chosen_error} {
    set chosen $net
    set chosen_error $error
  }
}
set old_net [$divider_clock getNet]
if {$chosen ne $old_net} {
  disconnect_pin [$old_net getName] [get_pins u_clkgen.u_axi_divider.u_cell/CLK]
  connect_pin [$chosen getName] [get_pins u_clkgen.u_axi_divider.u_cell/CLK]
  # Buffers of the chain that now drive nothing are removed.
  set net $old_net
  set removed 0
  while {$net ne $chosen && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    delete_instance [get_cells [$inst getName]]
    incr removed
    set net $next
  }
  puts [format "AXI divider moved to %s (target %.1f ps, %.1f ps off); %d chain buffers removed" \
    [$chosen getName] $target $chosen_error $removed]
}
estimate_parasitics -placement

# FORWARDED AXI CLOCK
set axi_mean [mean_arrival $axi_pins]
set port [$block findBTerm axi_clk_out]
set port_net [$port getNet]
set output_driver [driver_of $port_net]
lassign [[$output_driver getInst] getLocation] x y
set leaf [pick_leaf [leaf_nets $axi_pins] $x $y [expr {60 * $dbu}] $axi_mean]
if {[llength [$port_net getITerms]] == 1 && ![[$output_driver getInst] isDoNotTouch]} {
  set buffer [$output_driver getInst]
  disconnect_pin [[[$buffer findITerm A] getNet] getName] [get_pins [$buffer getName]/A]
  connect_pin [$leaf getName] [get_pins [$buffer getName]/A]
} else {
  # The port shares its net with the clock's own gate, so it gets a buffer of its own.
  set forward_net [odb::dbNet_create $block axi_clk_out_forward]
  $forward_net setSigType CLOCK
  $port disconnect
  $port connect $forward_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] axi_clk_out_forward_buffer]
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $forward_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
}
puts "axi_clk_out taken from [$leaf getName]"

# FORWARDED SHIFT CLOCK
# The shift phase reaches the core registers through the core tree in both test modes, so the
# forwarded copy takes a core leaf next to its mux. In functional mode the mux holds the port low.
set mux [$block findInst u_clkgen.u_shift_out_mux.u_cell]
lassign [$mux getLocation] x y
set core_leaves [dict create]
dict for {name entry} [leaf_nets $core_pins] {
  set net [lindex $entry 0]
  set trace $net
  set on_core 0
  for {set level 0} {$level < 40} {incr level} {
    set driver [driver_of $trace]
    if {$driver eq "NULL"} {
      break
    }
    if {[[$driver getInst] getName] eq "u_clkgen.u_core_clock_mux.u_cell"} {
      set on_core 1
      break
    }
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq {}} {
      break
    }
    set trace [$input getNet]
  }
  if {$on_core} {
    dict set core_leaves $name $entry
  }
}
if {[dict size $core_leaves] == 0} {
  error "no leaf of the core tree found"
}
set leaf [pick_leaf $core_leaves $x $y [expr {60 * $dbu}] $core_mean]
set shift_input [$mux findITerm B1]
disconnect_pin [[$shift_input getNet] getName] [get_pins u_clkgen.u_shift_out_mux.u_cell/B1]
connect_pin [$leaf getName] [get_pins u_clkgen.u_shift_out_mux.u_cell/B1]
puts "shift_clk_out taken from [$leaf getName]"

estimate_parasitics -placement
puts [format "Clock arrival after: core %.1f ps, AXI %.1f ps" [mean_arrival $core_pins] [mean_arrival $axi_pins]]
unset_case_analysis [get_ports test_mode]

# AXI CLOCK IN THE TEST MODES
# In both test modes the AXI clock mux passes the first shift phase straight from its gate, so the
# register file shifts about 400 ps ahead of the core registers. Its input moves to a net of the core
# tree that is later by that much.
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set test_core_mean [mean_arrival $core_pins]
set test_axi_mean [mean_arrival $axi_pins]
set axi_mux [$block findInst u_clkgen.u_axi_clock_mux.u_cell]
set shift_input [$axi_mux findITerm B1]
set shift_arrival [pin_arrival $shift_input]
set target [expr {$shift_arrival + $test_core_mean - $test_axi_mean}]
lassign [$axi_mux getLocation] x y
set best {}
set best_error {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_*core_clk* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [distance $driver $x $y] > 80 * $dbu} {
    continue
  }
  set error [expr {abs([pin_arrival $driver] - $target)}]
  if {$best eq {} || $error < $best_error} {
    set best $net
    set best_error $error
  }
}
if {$best eq {}} {
  error "no core tree net near the AXI clock mux"
}
disconnect_pin [[$shift_input getNet] getName] [get_pins u_clkgen.u_axi_clock_mux.u_cell/B1]
connect_pin [$best getName] [get_pins u_clkgen.u_axi_clock_mux.u_cell/B1]
estimate_parasitics -placement
puts [format "AXI clock mux test input moved to %s (target %.1f ps, %.1f ps off); test arrival core %.1f ps, register file %.1f ps before, %.1f ps after" \
  [$best getName] $target $best_error $test_core_mean $test_axi_mean [mean_arrival $axi_pins]]
unset_case_analysis [get_ports test_mode]
