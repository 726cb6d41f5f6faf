# REPAIR AFTER THE TREE
# One session per pass, on the tree stage's database, so that the timer starts from the SDC as read here
# and from nothing the tree stage's scripts left behind. REPAIR_MODE names the constraints:
#   flow     the flow SDC (test_mode and scan_en free): electrical repair, from 4_1_cts.odb, and the
#            flow SDC written as 4_cts.sdc for the later stages;
#   func, shift, capture
#            that sign-off mode's constraints: hold repair on 4_cts.odb, bounded by
#            REPAIR_HOLD_ITERATIONS, both corners loaded.
# Hold is repaired mode by mode, since the flow SDC with test_mode free times paths that no mode has
# (the worst flow-only hold miss was 632 ps at a scan output) and repair spent its passes on them.
set mode $::env(REPAIR_MODE)
if {$mode ni {flow func shift capture}} {
  error "REPAIR_MODE is '$mode', not flow, func, shift or capture"
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$mode eq "flow"} {
  read_db $::env(RESULTS_DIR)/4_1_cts.odb
} else {
  read_db $::env(RESULTS_DIR)/4_cts.odb
  set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
source $::env(FLOW_LIBRARY)/common/wire_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# The clock definition gates and their input nets were held for placement and the tree, and may now be
# buffered.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_clkgen\.u_(shift_gate[0-3]|axi_gate)\.u_cell$} [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}

puts "REPAIR MODE $mode"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
if {$mode eq "flow"} {
  # Setup repair is left out: it stalls on the skid buffer's clock gate enables, which stay about
  # 370 ps short whatever it does, since their clock pins sit ahead of the registers that drive them.
  repair_design_helper
} else {
  repair_timing_helper -hold -max_iterations $::env(REPAIR_HOLD_ITERATIONS)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
if {$mode eq "flow"} {
  orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
}
