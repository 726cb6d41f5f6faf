# CLOCK INVERTERS
# The stock stage clones clock inverters next to their loads before the tree is built. At the top it
# leaves the timer's netlist behind the database, and the tree builder then crashes (signal 11 in
# checkFanoutPreamble). The few clock inverters here drive muxes and gates, not registers, so the step is
# left out.
proc repair_clock_inverters {args} {
  puts "repair_clock_inverters left out at the top"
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
