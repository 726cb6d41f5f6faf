source $::env(FLOW_LIBRARY)/rpu/clock_fence.tcl
source $::env(FLOW_LIBRARY)/common/scan_stitch.tcl
