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
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$term getNet] getName]]
    $term disconnect
  }
}
puts "SRAM clock pins off the tree: [llength $::sram_clock_pins]"
