# CLOCK GENERATOR FENCE
# After global placement, the clock generator and the scan enable staging move into the fence that the
# floorplan reserved in the north strip (macros.tcl), as an exclusive region, so that detailed
# placement legalizes them there and later legalizations keep them there. The scan chains are stitched
# after the move, by location (scan_stitch.tcl); none of these cells is a scan flop. The reset
# synchronizers stay free: in the fence, the core reset's last stage, which gates out_valid, rr_valid
# and fill_ready, was 340 um from their pins on the east edge, and those outputs missed setup by up to
# 128 ps at placement, where every other data endpoint missed by 11 ps at most.
set block [ord::get_db_block]
set fence_property [odb::dbStringProperty_find $block clock_fence]
if {$fence_property eq "NULL"} {
  error "no clock_fence property in the floorplan"
}
lassign [$fence_property getValue] x0 y0 x1 y1
set region [odb::dbRegion_create $block clock_generator]
if {$region eq "NULL"} {
  error "the region clock_generator exists already"
}
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region clock_generator]
set fenced {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_clkgen|u_scan_enable)\.} [$inst getName]]} {
    lappend fenced $inst
  }
}
if {[llength $fenced] < 20} {
  error "only [llength $fenced] cells of the clock generator and scan enable found"
}
# Spread over the fence in rows, so that legalization has little to do.
set site 54
set row 270
set x $x0
set y $y0
set area 0
foreach inst $fenced {
  $group addInst $inst
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $x1} {
    set x $x0
    incr y $row
    if {$y + $row > $y1} {
      set y $y0
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [expr {(($width + $site - 1) / $site) * $site + 2 * $site}]
  incr area [expr {$width * $row}]
}
puts [format "Clock generator fence: %d cells (%.1f um2) moved into %.1f x %.1f um" [llength $fenced] \
  [expr {$area / 1.0e6}] [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
