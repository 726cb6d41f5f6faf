# OUTLINE CHECK
# The tiles are stacked at a pitch of whole 4.32 um top straps, so the outline holds rows in sets of 16,
# of which the core leaves one free at each edge.
set block [ord::get_db_block]
set rows [expr {[llength [$block getRows]] + 2}]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
if {$rows % 16 != 0 || [$die dy] != $rows * [$site getHeight]} {
  error "tile outline of [ord::dbu_to_microns [$die dy]] um holds $rows rows, not a whole number of 16-row sets"
}
if {[$die dx] * 2 != [$die dy] * 3 || [$die dx] % [$site getWidth] != 0} {
  error "tile outline [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um is not 1.5 to 1 in whole sites"
}

# SCAN FLOPS
source $::env(FLOW_LIBRARY)/common/scan_swap.tcl
