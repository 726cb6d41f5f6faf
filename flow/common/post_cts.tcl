# Port budgets count from the mean register arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# CTS_REPAIR chooses what is repaired here: all (default), hold, or none where the misses need changes
# that repair cannot make and the run must still reach routing.
set repair all
if {[info exists ::env(CTS_REPAIR)]} {
  set repair $::env(CTS_REPAIR)
}
if {$repair eq "all"} {
  repair_timing_helper
} elseif {$repair eq "hold"} {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
