# SCAN ENABLE
# Top flops shift on the first enable copy, which is the output of the gate after its staging flop.
# Synthesis renames that net, so it is found from the flop's output.
set block [ord::get_db_block]
set staged [$block findNet u_scan_enable.u_stage0.q]
if {$staged eq "NULL"} {
  error "no net u_scan_enable.u_stage0.q"
}
set enable_net NULL
foreach iterm [$staged getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      if {$enable_net eq "NULL" || [llength [[$output getNet] getITerms]] > [llength [$enable_net getITerms]]} {
        set enable_net [$output getNet]
      }
    }
  }
}
if {$enable_net eq "NULL"} {
  error "no scan enable gate after u_scan_enable.u_stage0"
}
set ::env(SCAN_ENABLE_NET) [$enable_net getName]

# SCAN FLOPS
# Synchronizers, the shift phase generator, the AXI divider and the enable staging stay plain flops.
set ::env(NONSCAN_INSTANCES) {u_rst.* u_scan_enable.* u_clkgen.*}
source $::env(FLOW_LIBRARY)/common/scan_swap.tcl

# CLOCK DEFINITION CELLS
# The generated clocks are defined on these gates' outputs. Placement repair once cloned the first
# shift phase's gate, and the clone fed the core clock mux, which left the core tree without the
# shift clock in the test modes. The gates are kept as they are.
set clock_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clkgen\.u_(shift_gate[0-3]|axi_gate)\.u_cell$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr clock_gates
    # The resizer stops (RSZ-3006) on a net whose load it may not touch, so the gates' input nets are
    # kept as well; they are the phase and divider flops' short outputs.
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
if {$clock_gates != 5} {
  error "expected 5 clock definition gates, found $clock_gates"
}
