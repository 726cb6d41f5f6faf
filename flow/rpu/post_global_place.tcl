# CORE RESET SYNCHRONIZER
# The core reset's synchronizer gates fill_ready, out_valid and rr_valid, whose pins stand level with
# the channel between tiles 3 and 4 on the west and east edges (io.tcl), and each port leaves about
# 460 ps of the period for the path from its last stage. Global placement drew the synchronizer to the
# north-west corner, 480 um from out_valid and rr_valid (placed setup -99 ps at rr_valid,
# runs/rpu-place-12.rst), so its flops move to the middle of that channel before the repair and the
# legalization that follow; the reset copies that it feeds are registered, with a whole period each.
set block [ord::get_db_block]
set tile3 [$block findInst {g_lane[3].u_tile}]
if {$tile3 eq "NULL"} {
  set tile3 [$block findInst {g_lane\[3\].u_tile}]
}
if {$tile3 eq "NULL"} {
  error "no instance g_lane\[3\].u_tile"
}
set box [$tile3 getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMin] - 4320 / 2}]
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_rst.u_core_reset_sync.* [$inst getName]]} {
    $inst setLocation [expr {$x + 1080 * $moved}] $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
if {$moved == 0} {
  error "no cell of u_rst.u_core_reset_sync found"
}
puts [format "Core reset synchronizer: %d cells moved to (%.2f, %.2f) um" $moved [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

source $::env(FLOW_LIBRARY)/common/scan_stitch.tcl
