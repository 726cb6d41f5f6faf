# M8 JOINS
# pdngen ends the tile grid's M8 straps and the core grid's at the last M9 strap that each grid connects,
# which leaves M8 open between the tile column and the strips (7.6 um on the east side). The east
# strip's mesh then reached the bumps only through the north and south strips, and sat about 90 mV
# below the column's in the first sign-off run. Each M8 strap line is joined across its gaps here.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set joins 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set lines [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m8} {
        dict lappend lines "[$wire yMin] [$wire yMax]" [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  dict for {line segments} $lines {
    lassign $line bottom top
    set segments [lsort -integer -index 0 $segments]
    set reach [lindex $segments 0 1]
    foreach segment [lrange $segments 1 end] {
      lassign $segment left right
      if {$left > $reach} {
        odb::dbSBox_create $swire $m8 [expr {$reach - 100}] $bottom [expr {$left + 100}] $top STRIPE
        incr joins
      }
      set reach [expr {max($reach, $right)}]
    }
  }
}
puts "M8 joins: $joins"
if {$joins == 0} {
  error "no M8 gaps found; the grid has changed, so check this step"
}
