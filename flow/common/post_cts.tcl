# Port budgets count from the mean register arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# Where the setup misses left after the tree need RTL changes, only hold is repaired, so that the run
# reaches routing in its time.
if {[info exists ::env(CTS_HOLD_ONLY)] && $::env(CTS_HOLD_ONLY)} {
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
