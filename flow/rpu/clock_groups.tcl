# Splits items {object x y} in halves across their longer side until no part holds more than limit.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

# The tile column splits the core into the west strip, the east strip and the channels between the
# tiles: channel 0 lies below tile 0 and channel 8, the north strip, above tile 7.
proc tile_column {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rpu_tile"} {
      set box [$inst getBBox]
      lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  if {[llength $boxes] != 8} {
    error "found [llength $boxes] tiles, not 8"
  }
  return [lsort -integer -index 0 $boxes]
}

proc region_of {column x y} {
  set west [tcl::mathfunc::min {*}[lmap box $column {lindex $box 2}]]
  set east [tcl::mathfunc::max {*}[lmap box $column {lindex $box 3}]]
  if {$x < $west} {
    return west
  }
  if {$x > $east} {
    return east
  }
  set below 0
  foreach box $column {
    if {[lindex $box 1] <= $y} {
      incr below
    }
  }
  return channel$below
}

# Groups of at most limit items, by region first, so that no group spans a tile.
proc clock_groups {column items limit} {
  set regions [dict create]
  foreach item $items {
    dict lappend regions [region_of $column [lindex $item 1] [lindex $item 2]] $item
  }
  set groups {}
  foreach region [lsort [dict keys $regions]] {
    lappend groups {*}[split_by_location [dict get $regions $region] $limit]
  }
  return $groups
}
