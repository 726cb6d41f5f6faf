# M8 JOINS
# pdngen ends the tile grid's M8 straps and the core grid's at the last M9 strap that each grid connects,
# which leaves M8 open between the tile column and the strips (7.6 um on the east side). The east
# strip's mesh then reached the bumps only through the north and south strips, and sat about 90 mV
# below the column's in the first sign-off run. Each M8 strap line is joined across gaps of at most
# 12 um. Every other tile's straps sit half a period off the core grid's, so a longer gap crosses a
# tile, where the other net's strap lies on the same line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]
set longest [expr {12 * $dbu}]
set shapes [dict create VDD {} VSS {}]
set lines [dict create VDD [dict create] VSS [dict create]]
foreach net_name {VDD VSS} {
  set net_lines [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m8} {
        dict lappend shapes $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        dict lappend net_lines "[$wire yMin] [$wire yMax]" [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  dict set lines $net_name $net_lines
}
set joins 0
foreach net_name {VDD VSS} other {VSS VDD} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  dict for {line segments} [dict get $lines $net_name] {
    lassign $line bottom top
    set segments [lsort -integer -index 0 $segments]
    set reach [lindex $segments 0 1]
    foreach segment [lrange $segments 1 end] {
      lassign $segment left right
      if {$left > $reach && $left - $reach <= $longest} {
        set x0 [expr {$reach - 100}]
        set x1 [expr {$left + 100}]
        foreach box [dict get $shapes $other] {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 < $x1 + $dbu && $bx1 > $x0 - $dbu && $by0 < $top + $dbu && $by1 > $bottom - $dbu} {
            error "an M8 join of $net_name at y [expr {$bottom / double($dbu)}] um would come within 1 um of $other"
          }
        }
        odb::dbSBox_create $swire $m8 $x0 $bottom $x1 $top STRIPE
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
