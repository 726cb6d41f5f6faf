# SRAM CLOCK PINS
# Each SRAM takes the ungated leaf of its own wrapper: the clock pin of the port clock gate, or else the
# clock pin of a wrapper register on the ungated clock.
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry name pin root
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set leaf NULL
  set gate [$block findInst $wrapper.u_port_gate.u_cell]
  if {$gate ne "NULL"} {
    set leaf [[$gate findITerm CLK] getNet]
  } else {
    foreach inst [$block getInsts] {
      if {[string first $wrapper. [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
        set leaf [[$inst findITerm CLK] getNet]
        break
      }
    }
  }
  if {$leaf eq "NULL"} {
    error "no clock leaf found for $name/$pin"
  }
  connect_pin [$leaf getName] [get_pins $name/$pin]
}

source $::env(FLOW_LIBRARY)/common/post_cts.tcl
