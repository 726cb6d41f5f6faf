# AXI divider and forwarded clocks after the tree is built. The tree builder balances the divider, the
# only register on the clock's own root, with the core registers, so the AXI tree that follows it
# clocks the register file about 400 ps after the core. The divider is moved up its delay chain by
# that much, less the register file's own lateness on the core tree. The forwarded clocks would leave their trees at the root, while the registers behind their
# ports sit at the leaves, so each forwarded clock is brought to the registers' arrival: axi_clk_out by
# a buffer chain, shift_clk_out from a leaf near its mux.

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
# The AXI registers meet the core clock only in the register file, where the shadow pose sets feed the
# active ones and the core side's status feeds the read data. The AXI tree is aligned with the register
# file's own core registers: aligned with the mean of every core register, it left the shadow sets 160
# ps ahead of the active sets at FF, which the register file's branch reaches late (hold -210 ps on
# the sixteenth placed top's tree, runs/rpu-place-16.rst).
set regs_core_pins {}
foreach pin $core_pins {
  if {[string match u_regs.* [get_full_name $pin]]} {
    lappend regs_core_pins $pin
  }
}
set regs_core_mean [mean_arrival $regs_core_pins]
puts [format "Register file core registers: %d, clock arrival %.1f ps" [llength $regs_core_pins] $regs_core_mean]
set divider [$block findInst u_clkgen.u_axi_divider.u_cell]
set divider_clock [$divider findITerm CLK]
set divider_arrival [pin_arrival $divider_clock]
set target [expr {$divider_arrival - ($axi_mean - $regs_core_mean)}]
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
# axi_clk_out is taken ahead of the AXI clock mux, so that it carries axi_clk in the test modes too,
# where the AXI tree carries the first shift phase. A chain of buffers from the clock's gate to the
# port stands in for the tree: its length is set so that the port's clock arrives with the mean of
# the AXI registers, from which the AXI port budgets count. This file is sourced inside the flow's
# procedure, so the chain's state is kept in ::forward.
set axi_mean [mean_arrival $axi_pins]
set gate [$block findInst u_clkgen.u_axi_gate.u_cell]
set gate_output [$gate findITerm Y]
set gate_arrival [pin_arrival $gate_output]
set port [$block findBTerm axi_clk_out]
set port_net [$port getNet]
set output_driver [driver_of $port_net]
lassign [$gate getLocation] gate_x gate_y
lassign [$port getFirstPinLocation] found port_x port_y
if {!$found} {
  error "axi_clk_out has no placed pin"
}
$port disconnect
if {$output_driver ne "NULL" && [$output_driver getInst] ne $gate} {
  # The port's own output buffer is replaced by the chain.
  set old_buffer [$output_driver getInst]
  odb::dbInst_destroy $old_buffer
  odb::dbNet_destroy $port_net
}
array unset ::forward
array set ::forward [list block $block source [$gate_output getNet] port $port \
  master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] buffers {} nets {} \
  from [list $gate_x $gate_y] to [list $port_x $port_y]]

# The chain is built anew for a given length, its buffers spaced from the gate to the port.
proc build_forward_chain {length} {
  if {[$::forward(port) getNet] ne "NULL"} {
    $::forward(port) disconnect
  }
  foreach inst $::forward(buffers) {
    odb::dbInst_destroy $inst
  }
  foreach net $::forward(nets) {
    odb::dbNet_destroy $net
  }
  set ::forward(buffers) {}
  set ::forward(nets) {}
  lassign $::forward(from) x0 y0
  lassign $::forward(to) x1 y1
  set input $::forward(source)
  for {set i 0} {$i < $length} {incr i} {
    set net [odb::dbNet_create $::forward(block) axi_clk_out_forward_$i]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $::forward(block) $::forward(master) axi_clk_out_forward_buffer_$i]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    set f [expr {($i + 1.0) / $length}]
    $inst setLocation [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]
    $inst setPlacementStatus PLACED
    lappend ::forward(buffers) $inst
    lappend ::forward(nets) $net
    set input $net
  }
  $::forward(port) connect $input
  global_connect
  estimate_parasitics -placement
  return [pin_arrival [[lindex $::forward(buffers) end] findITerm Y]]
}

# Synthesis names the gate's net after the port it drove. Once the port hangs on the chain, that name
# would make the written netlist drive the port twice (a loop and two drivers at sign-off).
if {[$::forward(source) getName] eq "axi_clk_out"} {
  $::forward(source) rename axi_clk_divided
}

set trial 8
set trial_arrival [build_forward_chain $trial]
set per_buffer [expr {($trial_arrival - $gate_arrival) / $trial}]
set length [expr {max(1, round(($axi_mean - $gate_arrival) / $per_buffer))}]
set port_arrival [build_forward_chain $length]
puts [format "axi_clk_out: %d buffers from the AXI gate (%.1f ps each), port arrival %.1f ps against AXI registers %.1f ps" \
  $length $per_buffer $port_arrival $axi_mean]
if {abs($port_arrival - $axi_mean) > 2 * $per_buffer} {
  error "axi_clk_out arrives at $port_arrival ps, more than two buffers off the AXI registers' $axi_mean ps"
}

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
    # A leaf behind a clock gate stops in capture mode, where scan_en is low.
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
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

# CLOCK DELAY CHAINS
# A chain of BUFx4 buffers at a pin's cell, from a source net to the pin, built anew for a given
# length; the tag keeps the chains of one cell's two inputs apart. With spread set, the buffers stand
# evenly from the source's driver to the cell, so that no long wire hangs on one of them. It returns
# the pin's arrival.
proc build_tile_delay {mux source length {pin B1} {tag delay} {spread 0}} {
  set block [ord::get_db_block]
  set input_pin [$mux findITerm $pin]
  set name [regsub -all {[^A-Za-z0-9]} [$mux getName] _]
  foreach inst [$block getInsts] {
    if {[string match ${name}_${tag}_buffer_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match ${name}_${tag}_\[0-9\]* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  if {[$input_pin getNet] ne "NULL"} {
    $input_pin disconnect
  }
  lassign [$mux getLocation] mx my
  lassign [list $mx $my $mx $my] x y from_x from_y
  if {$spread} {
    lassign [[[$source getFirstOutput] getInst] getLocation] from_x from_y
  }
  set input $source
  for {set i 0} {$i < $length} {incr i} {
    if {$spread} {
      set x [expr {$from_x + round(($mx - $from_x) * ($i + 0.5) / $length)}]
      set y [expr {$from_y + round(($my - $from_y) * ($i + 0.5) / $length)}]
    }
    set net [odb::dbNet_create $block ${name}_${tag}_$i]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_${tag}_buffer_$i]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set input $net
  }
  $input_pin connect $input
  global_connect
  estimate_parasitics -placement
  return [pin_arrival $input_pin]
}

# TILE CLOCKS IN FUNCTIONAL MODE
# The tree builder hangs each tile clock mux on clk beside the core clock mux, so a tile's clock leaves
# the core registers' clock at the root buffer (145 ps at FF), and the 5% derating on the rest of both
# paths, about 450 ps on the top's side, costs the tile's inputs 40 to 60 ps of hold at FF: 1,313 hold
# cells sat at cfg_pose on the twenty-first placement. In functional mode clk also reaches the core
# tree, so each mux's functional input is moved into that tree, to the deepest net that clocks every
# pose flop of its own lane, with a chain of buffers that keeps the mux's arrival. In the test modes
# the mux selects its shift phase, so the function of each tile clock is unchanged.
# The clock nets from a pin up to the core clock mux, above the last clock gate on the way, so that a
# mux never takes a gated clock.
proc clock_path_nets {iterm} {
  set nets {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    lappend nets $net
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set nets {}
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $nets
}

set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
for {set tile 0} {$tile < 8} {incr tile} {
  set mux [$block findInst u_clkgen.u_tile_clock_mux$tile.u_cell]
  if {$mux eq "NULL"} {
    error "no tile clock mux u_clkgen.u_tile_clock_mux$tile.u_cell"
  }
  set input_pin [$mux findITerm A1]
  set old_net [$input_pin getNet]
  set target [pin_arrival $input_pin]
  # The nets that clock every pose flop of the lane, deepest first.
  set common {}
  set flops 0
  foreach inst [$block getInsts] {
    if {![regexp "^g_lane\\\\?\\\[$tile\\\\?\\\]\\.u_pose_stage\\." [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set nets [clock_path_nets $clock_pin]
    if {$flops == 0} {
      set common $nets
    } else {
      set common [lmap net $common {if {$net ni $nets} continue; set net}]
    }
    incr flops
  }
  if {$flops == 0} {
    error "no pose flops found for tile $tile"
  }
  # The deepest such net from which the mux is reached no later than 10 ps after its present arrival,
  # through at least one buffer for each 60 um between the net's driver and the mux. Where none is,
  # the earliest reached within 20 ps is taken, and failing that the mux keeps its branch.
  disconnect_pin [$old_net getName] [get_pins [$mux getName]/A1]
  set tap {}
  set earliest {}
  foreach net $common {
    set tap_arrival [pin_arrival [driver_of $net]]
    if {$tap_arrival > $target} {
      continue
    }
    lassign [$mux getLocation] mx my
    set min_length [expr {max(1, int(ceil([distance [driver_of $net] $mx $my] / (60.0 * $dbu))))}]
    set before [build_tile_delay $mux $net $min_length A1 tap 1]
    if {$before <= $target + 10.0} {
      set tap $net
      break
    }
    if {$earliest eq {} || $before < [lindex $earliest 1]} {
      set earliest [list $net $before $min_length $tap_arrival]
    }
  }
  if {$tap eq {} && $earliest ne {} && [lindex $earliest 1] <= $target + 20.0} {
    lassign $earliest tap before min_length tap_arrival
    set before [build_tile_delay $mux $tap $min_length A1 tap 1]
  }
  if {$tap eq {}} {
    build_tile_delay $mux $old_net 0 A1 tap
    puts [format "%s functional input: no net of its %d pose flops reaches it by %.1f ps; branch kept" \
      [$mux getName] $flops $target]
    continue
  }
  set trial 4
  set per_buffer [expr {([build_tile_delay $mux $tap [expr {$min_length + $trial}] A1 tap 1] - $before) / $trial}]
  set length [expr {max($min_length, $min_length + round(($target - $before) / $per_buffer))}]
  set after [build_tile_delay $mux $tap $length A1 tap 1]
  for {set round 0} {$round < 3 && abs($after - $target) > $per_buffer} {incr round} {
    set length [expr {max($min_length, $length + round(($target - $after) / $per_buffer))}]
    set after [build_tile_delay $mux $tap $length A1 tap 1]
  }
  # Buffers of the old branch that now drive nothing are removed.
  set net $old_net
  set removed 0
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    delete_instance [get_cells [$inst getName]]
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  puts [format "%s functional input: tapped at %s (%.1f ps), which clocks its %d pose flops, %d buffers (%.1f ps each), arrival %.1f ps, target %.1f ps; %d old branch buffers removed" \
    [$mux getName] [$tap getName] $tap_arrival $flops $length $per_buffer $after $target $removed]
  if {abs($after - $target) > 2 * $per_buffer} {
    error "[$mux getName] functional input arrives at $after ps, more than two buffers off its target of $target ps"
  }
}
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]

# TILE CLOCKS IN THE TEST MODES
# In functional mode clk reaches each tile clock mux through the tree's delay buffers, while the mux's
# test input takes its shift phase straight from the phase gate. In both test modes every tile then
# clocked about 500 ps ahead of the core registers, and capture-mode hold missed by 314 ps at the
# lane FIFOs. A chain of buffers ahead of each mux's test input brings the tile to the core's
# test-mode arrival.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set func_core_mean [mean_arrival $core_pins]
set tile_muxes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clkgen\.u_tile_clock_mux[0-7]\.u_cell$} [$inst getName]]} {
    lappend tile_muxes [list $inst [pin_arrival [$inst findITerm A1]]]
  }
}
if {[llength $tile_muxes] != 8} {
  error "expected 8 tile clock muxes, found [llength $tile_muxes]"
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set test_core_mean [mean_arrival $core_pins]
# Tiles 2k and 2k+1 take shift phase k, whose arrival counts from its own edge, k quarters of the shift
# period after the first phase's.
set quarter [expr {[get_property [get_clocks shift_clk0] period] / 4.0}]
foreach entry $tile_muxes {
  lassign $entry inst func_arrival
  regexp {mux([0-7])} [$inst getName] -> tile
  set phase_offset [expr {($tile / 2) * $quarter}]
  set input_pin [$inst findITerm B1]
  set source [$input_pin getNet]
  set before [pin_arrival $input_pin]
  set target [expr {$func_arrival + $test_core_mean - $func_core_mean + $phase_offset}]
  set trial 8
  set per_buffer [expr {([build_tile_delay $inst $source $trial] - $before) / $trial}]
  set length [expr {max(0, round(($target - $before) / $per_buffer))}]
  set after [build_tile_delay $inst $source $length]
  # A buffer's delay depends on its load, so the length is corrected from the chain as built.
  for {set round 0} {$round < 3 && abs($after - $target) > $per_buffer} {incr round} {
    set length [expr {max(0, $length + round(($target - $after) / $per_buffer))}]
    set after [build_tile_delay $inst $source $length]
  }
  puts [format "%s test input: %d buffers (%.1f ps each), arrival %.1f ps before, %.1f ps after, target %.1f ps" \
    [$inst getName] $length $per_buffer $before $after $target]
  # A phase that already arrives late cannot be brought earlier here; it stands in the stage's log.
  if {$target - $after > 2 * $per_buffer} {
    error "[$inst getName] test input arrives at $after ps, more than two buffers ahead of its target of $target ps"
  }
}
unset_case_analysis [get_ports test_mode]

# SCAN ENABLE STAGING IN THE TEST MODES
# The first staging flop of scan_en takes the first shift phase straight from its gate, while the top
# registers whose scan enables it drives take the same phase through the core tree. In capture mode,
# where the enable is timed as data, it launched 720 ps ahead of their mean arrival in the seventh
# attempt (hold -1.16 ns at the register file's scan enables). A chain of buffers ahead of its clock
# pin brings it to the core's test-mode arrival.
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set test_core_mean [mean_arrival $core_pins]
set stage [$block findInst u_scan_enable.u_stage0.u_cell]
if {$stage eq "NULL"} {
  error "no scan enable staging flop u_scan_enable.u_stage0.u_cell"
}
set clock_pin [$stage findITerm CLK]
set source [$clock_pin getNet]
set before [pin_arrival $clock_pin]
set target $test_core_mean
set trial 8
set per_buffer [expr {([build_tile_delay $stage $source $trial CLK] - $before) / $trial}]
set length [expr {max(0, round(($target - $before) / $per_buffer))}]
set after [build_tile_delay $stage $source $length CLK]
for {set round 0} {$round < 3 && abs($after - $target) > $per_buffer} {incr round} {
  set length [expr {max(0, $length + round(($target - $after) / $per_buffer))}]
  set after [build_tile_delay $stage $source $length CLK]
}
puts [format "u_scan_enable.u_stage0 clock: %d buffers (%.1f ps each), arrival %.1f ps before, %.1f ps after, target %.1f ps" \
  $length $per_buffer $before $after $target]
if {abs($target - $after) > 2 * $per_buffer} {
  error "u_scan_enable.u_stage0 clock arrives at $after ps, more than two buffers off its target of $target ps"
}
unset_case_analysis [get_ports test_mode]
