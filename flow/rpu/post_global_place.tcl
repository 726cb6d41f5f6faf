# AFTER GLOBAL PLACEMENT
# The routing model that routability mode used comes off (routing_model.tcl).
# The scan chains are stitched by location (common/scan_stitch.tcl). With POSE_COLUMNS set, the pose
# columns' flops were firm for global placement (pose_columns.tcl) and are released, so that resizing
# and legalization may move them; the core reset synchronizer stays firm.
rpu_routing_model_remove
source $::env(FLOW_LIBRARY)/common/scan_stitch.tcl

# The west pockets' partial blockages steer global placement only, because legalization treats every
# placement blockage as hard and stopped on the cells inside them (DPL-0036).
if {$::env(WEST_POCKET_DENSITY) < 100} {
  set pockets {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] == $::env(WEST_POCKET_DENSITY)} {
      lappend pockets $blockage
    }
  }
  if {[llength $pockets] != 7} {
    error "expected 7 west pocket blockages, found [llength $pockets]"
  }
  foreach blockage $pockets {
    odb::dbBlockage_destroy $blockage
  }
}

if {!$::env(POSE_COLUMNS)} {
  return
}
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(g_lane\[\d+\]\.u_pose_stage\.pose_n|u_regs\.pose_active_n)\[\d+\]} $name]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "[$inst getName] is [$inst getPlacementStatus] after global placement, not FIRM"
    }
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released != 9 * 288} {
  error "released $released pose flops, not [expr {9 * 288}]"
}
puts "Pose columns: $released flops released after global placement"
