# Usage: VT_TILE_DB=tile.odb VT_TOP_DB=top.odb openroad -no_init -exit scripts/vt_share.tcl
set limit_pct 35.0

proc fail {message} {
  puts stderr "vt_share: $message"
  puts "VT SHARE FAIL"
  exit 2
}

proc load {variable} {
  if {![info exists ::env($variable)]} {
    fail "set $variable to a final database"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$path is not a database: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  return [$chip getBlock]
}

# Fill, decap and tap cells have no function and are left out of the standard cells. A core cell
# whose name gives no kit flavour stops the count, since it could be either.
proc count {block} {
  set counts [dict create cells 0 slvt 0 physical 0 macros {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict lappend counts macros $name
      continue
    }
    if {[$master getType] ne "CORE"} {
      dict incr counts physical
      continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> flavour]} {
      fail "[$block getName]: cell [$inst getName] of $name has no ASAP7 flavour suffix"
    }
    dict incr counts cells
    if {$flavour eq "SL"} {
      dict incr counts slvt
    }
  }
  if {[dict get $counts cells] == 0} {
    fail "[$block getName] has no standard cells"
  }
  return $counts
}

proc share {slvt cells} {
  return [expr {100.0 * $slvt / $cells}]
}

# LEVELS
set tile_block [load VT_TILE_DB]
set top_block [load VT_TOP_DB]
set tile [count $tile_block]
set top [count $top_block]

set tile_name [$tile_block getName]
set copies [llength [lsearch -all -exact [dict get $top macros] $tile_name]]
if {$copies == 0} {
  fail "[$top_block getName] holds no instance of $tile_name"
}

# WHOLE DESIGN
set total_cells [expr {[dict get $top cells] + $copies * [dict get $tile cells]}]
set total_slvt [expr {[dict get $top slvt] + $copies * [dict get $tile slvt]}]

set rows [list \
  [list $tile_name [dict get $tile cells] [dict get $tile slvt] [dict get $tile physical]] \
  [list [$top_block getName] [dict get $top cells] [dict get $top slvt] [dict get $top physical]] \
  [list "design ($copies tiles)" $total_cells $total_slvt -]]

puts [format "%-20s %10s %10s %8s %10s" level cells slvt share physical]
set failed 0
foreach row $rows {
  lassign $row name cells slvt physical
  set percent [share $slvt $cells]
  set verdict ok
  if {$percent > $limit_pct} {
    set verdict "over $limit_pct%"
    set failed 1
  }
  puts [format "%-20s %10d %10d %7.2f%% %10s  %s" $name $cells $slvt $percent $physical $verdict]
}

if {$failed} {
  puts "VT SHARE FAIL"
  exit 1
}
puts "VT SHARE PASS"
