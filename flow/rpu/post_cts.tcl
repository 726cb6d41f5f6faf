# CLOCK DEFINITION CELLS
# The tree builder may copy the gates on whose outputs the generated clocks are defined, and a copy
# carries no clock. Loads of such a copy go back to the gate itself.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^clone_\d+_(u_clkgen\.u_(shift_gate[0-3]|axi_gate)\.u_cell)$} [$inst getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    error "no $original_name for its copy [$inst getName]"
  }
  set copy_net [[$inst findITerm Y] getNet]
  set original_net [[$original findITerm Y] getNet]
  foreach iterm [$copy_net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      disconnect_pin [$copy_net getName] $pin
      connect_pin [$original_net getName] $pin
    }
  }
  puts "Loads of [$inst getName] moved back to $original_name"
  delete_instance [get_cells [$inst getName]]
}

# SRAM CLOCK PINS
# Each SRAM takes the ungated leaf of its own wrapper: the clock pin of the port clock gate, or else the
# leaf that clocks most of the wrapper's write data registers, so that the macro is clocked with the
# registers that drive it.
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry name pin root
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set leaf NULL
  set gate [$block findInst $wrapper.u_port_gate.u_cell]
  if {$gate ne "NULL"} {
    set leaf [[$gate findITerm CLK] getNet]
  } else {
    set votes [dict create]
    foreach inst [$block getInsts] {
      if {[string first $wrapper.write_data_q [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
        dict incr votes [[[$inst findITerm CLK] getNet] getName]
      }
    }
    set best 0
    dict for {net_name count} $votes {
      if {$count > $best} {
        set best $count
        set leaf [$block findNet $net_name]
      }
    }
  }
  if {$leaf eq "NULL"} {
    error "no clock leaf found for $name/$pin"
  }
  # The macro's two clock pins loaded that leaf, which then reached the write data registers late
  # (116.7 ps slew at FF on the nineteenth placement, runs/rpu-place-19.rst). They take a copy of
  # the leaf's buffer on the same input net instead, so they keep the leaf's arrival without its load.
  # Both pins of a macro share the copy.
  set driver [$leaf getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set leaf_buffer [$driver getInst]
    set copy_name "[regsub -all {[^A-Za-z0-9_]} $name _]_clock_buffer"
    if {[$block findInst $copy_name] eq "NULL"} {
      set copy [odb::dbInst_create $block [$leaf_buffer getMaster] $copy_name]
      set copy_net [odb::dbNet_create $block ${copy_name}_clk]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      lassign [$leaf_buffer getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
    set leaf [[[$block findInst $copy_name] findITerm Y] getNet]
  }
  connect_pin [$leaf getName] [get_pins $name/$pin]
}


source $::env(FLOW_LIBRARY)/rpu/clock_fix.tcl
source $::env(FLOW_LIBRARY)/common/post_cts.tcl
