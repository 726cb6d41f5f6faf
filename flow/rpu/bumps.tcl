# Usage: BUMPS_DB=build/rpu/results/asap7/rpu/base/6_final.odb openroad -no_init -exit flow/rpu/bumps.tcl
if {![info exists ::env(BUMPS_DB)] || ![file readable $::env(BUMPS_DB)]} {
  puts stderr "bumps: set BUMPS_DB to a readable database with the supply grid"
  exit 2
}
read_db $::env(BUMPS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# M9 STRAPS
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts stderr "bumps: no net $net_name"
    exit 2
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {[dict get $straps $net_name] eq {}} {
    puts stderr "bumps: $net_name has no M9 straps"
    exit 2
  }
}

# BUMP ARRAY
# VDD and VSS alternate in a checkerboard at 50 um, one bump in the middle of each 50 um square of the
# die. Each bump feeds the straps of its net under a pad of 16 um at seven points, 2.5 um apart, along
# each strap.
set pitch 50.0
set pad 16.0
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set columns [expr {max(1, round($width / $pitch))}]
set rows [expr {max(1, round($height / $pitch))}]
set x0 [expr {[$die xMin] / $dbu + ($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$die yMin] / $dbu + ($height - ($rows - 1) * $pitch) / 2}]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set points 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap left bottom right top
      set centre [expr {($left + $right) / 2.0 / $dbu}]
      if {abs($centre - $x) > $pad / 2} {
        continue
      }
      foreach offset {-7.5 -5.0 -2.5 0.0 2.5 5.0 7.5} {
        set point_y [expr {$y + $offset}]
        if {$point_y * $dbu >= $bottom && $point_y * $dbu <= $top} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $centre $point_y]
          incr points
        }
      }
    }
    if {$points == 0} {
      puts stderr [format "bumps: no %s strap under the bump at %.1f, %.1f" $net_name $x $y]
      exit 2
    }
    dict incr bumps $net_name
  }
}

puts "# [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps at $pitch um, written by flow/rpu/bumps.tcl"
# One point a line: the tool's output breaks lines of more than 4,096 characters.
foreach net_name {VDD VSS} {
  puts "sources.$net_name = \["
  foreach point [dict get $sources $net_name] {
    puts "  $point,"
  }
  puts "\]"
}
