# REPAIR AFTER THE TREE
# A session of its own on the tree stage's database, so that the timer starts from the SDC as written
# after the tree and from nothing the tree stage's scripts left behind.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
source $::env(FLOW_LIBRARY)/common/wire_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# The clock definition gates were held for placement and the tree, and their input nets may now be
# buffered.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_clkgen\.u_(shift_gate[0-3]|axi_gate)\.u_cell$} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

report_worst_slack -max
report_worst_slack -min
# Electrical repair and hold repair only. Setup repair stalls on the skid buffer's clock gate enables,
# which stay about 370 ps short whatever it does, since their clock pins sit ahead of the registers
# that drive them (over 1,000 passes on the first 131 endpoints without a change in worst slack).
repair_design_helper
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
