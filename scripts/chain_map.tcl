# Usage: openroad -no_init -exit scripts/chain_map.tcl
# Environment: CHAIN_TILE_ODB (rpu_tile database), CHAIN_TOP_ODB (rpu database, optional: without it the
# tile's own chains are mapped on its clk pin), CHAIN_CSV and CHAIN_SUMMARY (outputs).
set max_flops 500
set errors {}

proc fail {text} {
  global errors
  lappend errors $text
}

proc plain {name} {
  string map {\\ ""} $name
}

proc pin_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

# INPUTS
foreach variable {CHAIN_TILE_ODB CHAIN_CSV CHAIN_SUMMARY} {
  if {![info exists ::env($variable)]} {
    puts stderr "chain_map: set $variable"
    exit 2
  }
}
set tile_file $::env(CHAIN_TILE_ODB)
set top_file ""
if {[info exists ::env(CHAIN_TOP_ODB)] && $::env(CHAIN_TOP_ODB) ne ""} {
  set top_file $::env(CHAIN_TOP_ODB)
}
foreach file [concat $tile_file $top_file] {
  if {![file readable $file]} {
    puts stderr "chain_map: cannot read $file"
    exit 2
  }
}

proc load_block {file} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    puts stderr "chain_map: $file is not a database: $message"
    exit 2
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts stderr "chain_map: $file holds no block"
    exit 2
  }
  return [$chip getBlock]
}

# CELL CLASSES
proc cell_class {master} {
  global tile_master
  set name [$master getName]
  if {$name eq $tile_master} {
    return partition
  }
  if {[$master isBlock]} {
    return macro
  }
  switch -regexp -- $name {
    {^SDFH}           { return scan_flop }
    {^DFF}            { return plain_flop }
    {^DLL|^DHL}       { return latch }
    {^ICG}            { return clock_gate }
    {^(CK)?INV}       { return inverter }
    {^BUF|^HB}        { return buffer }
    {^AO22x}          { return and_or }
  }
  return other
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc signal_io {pin} {
  if {[$pin getSigType] ni {SIGNAL CLOCK}} {
    return ""
  }
  return [$pin getIoType]
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[signal_io $iterm] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[signal_io $iterm] eq "INPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# SCAN PATH SUCCESSORS
# A scan path runs through buffers and inverters only. A load that is not an SI pin, a lockup's D, the
# tail flop's D, a partition's scan_in or a scan_out port is functional and is not followed.
proc scan_successors {net inversion {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 64} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversion]
    }
  }
  foreach iterm [$net getITerms] {
    if {[signal_io $iterm] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [cell_class [$inst getMaster]] {
      scan_flop {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inversion]
        }
      }
      latch {
        if {$pin eq "D"} {
          lappend found [list lockup $inst $inversion]
        }
      }
      plain_flop {
        if {$pin eq "D" && [string match scan_tail* [$inst getName]]} {
          lappend found [list tail $inst $inversion]
        }
      }
      partition {
        if {[string match scan_in* $pin]} {
          lappend found [list partition $iterm $inversion]
        }
      }
      buffer {
        lappend found {*}[scan_successors [single_output $inst] $inversion [expr {$depth + 1}]]
      }
      inverter {
        lappend found {*}[scan_successors [single_output $inst] [expr {1 - $inversion}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# CLOCK SOURCES
# A clock pin is traced back through buffers, inverters, clock gates and the test muxes. A mux
# follows the input that test_mode = 1 selects. The trace ends at a shift phase gate of the clock
# generator (top) or at the clk port (tile).
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[signal_io $iterm] eq "OUTPUT"} {
      return [list cell $iterm]
    }
  }
  return {}
}

proc test_mode_value {net {depth 0}} {
  if {$net eq "NULL" || $depth > 32} {
    return ""
  }
  set source [driver $net]
  if {[lindex $source 0] eq "port"} {
    return [expr {[[lindex $source 1] getName] eq "test_mode" ? 1 : ""}]
  }
  if {[lindex $source 0] ne "cell"} {
    return ""
  }
  set inst [[lindex $source 1] getInst]
  switch [cell_class [$inst getMaster]] {
    buffer {
      return [test_mode_value [single_input $inst] [expr {$depth + 1}]]
    }
    inverter {
      set value [test_mode_value [single_input $inst] [expr {$depth + 1}]]
      return [expr {$value eq "" ? "" : 1 - $value}]
    }
  }
  return ""
}

proc clock_source {net} {
  global clock_memo
  if {$net eq "NULL"} {
    return {error "unconnected clock"}
  }
  set key [$net getId]
  if {[info exists clock_memo($key)]} {
    return $clock_memo($key)
  }
  set result [trace_clock $net]
  set clock_memo($key) $result
  return $result
}

proc trace_clock {net} {
  if {$net eq "NULL"} {
    return {error "unconnected clock"}
  }
  set source [driver $net]
  if {$source eq ""} {
    return [list error "clock net [plain [$net getName]] has no driver"]
  }
  if {[lindex $source 0] eq "port"} {
    return [list port [[lindex $source 1] getName] 0]
  }
  set inst [[lindex $source 1] getInst]
  set name [plain [$inst getName]]
  if {[regexp {^u_clkgen\.u_shift_gate([0-3])\.u_cell$} $name -> phase]} {
    return [list phase shift_clk$phase 0]
  }
  switch [cell_class [$inst getMaster]] {
    buffer {
      return [clock_source [single_input $inst]]
    }
    inverter {
      set upstream [clock_source [single_input $inst]]
      if {[lindex $upstream 0] eq "error"} {
        return $upstream
      }
      return [lreplace $upstream 2 2 [expr {1 - [lindex $upstream 2]}]]
    }
    clock_gate {
      return [clock_source [input_net $inst CLK]]
    }
    and_or {
      set select_a [test_mode_value [input_net $inst A2]]
      set select_b [test_mode_value [input_net $inst B2]]
      if {$select_a eq "0" && $select_b eq "1"} {
        return [clock_source [input_net $inst B1]]
      }
      if {$select_a eq "1" && $select_b eq "0"} {
        return [clock_source [input_net $inst A1]]
      }
      return [list error "clock mux $name is not selected by test_mode"]
    }
  }
  return [list error "clock passes [[$inst getMaster] getName] $name"]
}

# PHASE OF AN ELEMENT
# Only the tile's own map accepts a port as a clock source. A falling edge is refused.
proc element_phase {inst pin what} {
  global port_phase
  set source [clock_source [input_net $inst $pin]]
  if {[lindex $source 0] eq "error"} {
    fail "$what: [lindex $source 1]"
    return unknown
  }
  lassign $source kind phase inverted
  if {$kind eq "port"} {
    if {![info exists port_phase($phase)]} {
      fail "$what: clock comes from port $phase"
      return unknown
    }
  }
  if {$inverted} {
    fail "$what: clock is the inverse of $phase"
  }
  return $phase
}

# CHAIN WALK
# Walks one chain from a start net, returns its elements as {instance kind phase inversion} and the
# object where it ends. The visited array catches loops, also across chains.
proc walk {start_net inversion chain prefix start} {
  global visited
  set elements {}
  set net $start_net
  while 1 {
    set next [scan_successors $net $inversion]
    set where [expr {[llength $elements] ? [lindex $elements end 0] : $start}]
    if {[llength $next] == 0} {
      fail "chain $chain is broken after $prefix$where"
      return [list $elements {}]
    }
    if {[llength $next] > 1} {
      fail "chain $chain forks after $prefix$where into [llength $next] scan loads"
      return [list $elements {}]
    }
    lassign [lindex $next 0] kind object inversion
    if {$kind in {port partition}} {
      return [list $elements [list $kind $object $inversion]]
    }
    set name [plain [$object getName]]
    if {[info exists visited($name)]} {
      fail "chain $chain loops back to $prefix$name (first seen on chain $visited($name))"
      return [list $elements {}]
    }
    set visited($name) $chain
    set phase [element_phase $object CLK "$prefix$name"]
    if {$kind eq "lockup"} {
      set net [single_output $object]
    } else {
      set net [input_net $object QN]
      set inversion [expr {1 - $inversion}]
    }
    lappend elements [list $name $kind $phase $inversion]
  }
}

# TILE SEGMENTS
# Each tile scan_in[j] is walked once; its segment is the same in every tile instance.
set tile_block [load_block $tile_file]
set tile_master [$tile_block getName]
set port_phase(clk) 1
array unset visited
foreach bterm [$tile_block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
    set index [pin_index [$bterm getName]]
    lassign [walk [$bterm getNet] 0 $index "rpu_tile/" [$bterm getName]] elements end
    set tile_segment($index) $elements
    if {$end eq ""} {
      set tile_exit($index) ""
      continue
    }
    lassign $end kind object inversion
    if {$kind ne "port"} {
      fail "tile segment $index ends on [$object getName]"
      set tile_exit($index) ""
      continue
    }
    set tile_exit($index) [list [pin_index [$object getName]] $inversion]
  }
}
set tile_indices [lsort -integer [array names tile_segment]]
set tile_flops 0
foreach inst [$tile_block getInsts] {
  if {[cell_class [$inst getMaster]] eq "scan_flop"} {
    incr tile_flops
    if {![info exists visited([plain [$inst getName]])]} {
      fail "rpu_tile/[plain [$inst getName]] is a scan flop on no chain"
    }
  }
}

# TOP CHAINS
# Chain i starts at scan_in[i], and each tile instance it enters adds that tile's segment with the
# instance's phase and the inversion carried in. Without a top database the tile's chains stand alone.
set chains {}
if {$top_file eq ""} {
  foreach index $tile_indices {
    set chain_elements($index) {}
    foreach element $tile_segment($index) {
      lassign $element name kind phase inversion
      lappend chain_elements($index) [list $name $kind $phase $inversion]
    }
    set chain_end($index) $tile_exit($index)
    lappend chains $index
  }
  set level rpu_tile
} else {
  array unset visited
  array unset port_phase
  array unset clock_memo
  set top_block [load_block $top_file]
  set level rpu

  foreach inst [$top_block getInsts] {
    if {[cell_class [$inst getMaster]] ne "partition"} {
      continue
    }
    set name [plain [$inst getName]]
    set instance_phase($name) [element_phase $inst clk $name]
  }

  foreach bterm [$top_block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} {
      continue
    }
    set index [pin_index [$bterm getName]]
    lappend chains $index
    set elements {}
    set net [$bterm getNet]
    set inversion 0
    set chain_end($index) ""
    set start [$bterm getName]
    while 1 {
      lassign [walk $net $inversion $index "" $start] segment end
      lappend elements {*}$segment
      if {$end eq ""} {
        break
      }
      lassign $end kind object inversion
      if {$kind eq "port"} {
        set chain_end($index) [list [pin_index [$object getName]] $inversion]
        break
      }

      # into a tile
      set inst [$object getInst]
      set instance [plain [$inst getName]]
      set segment_index [pin_index [[$object getMTerm] getName]]
      if {[info exists used($instance,$segment_index)]} {
        fail "chain $index enters $instance scan_in\[$segment_index\], already used by chain $used($instance,$segment_index)"
        break
      }
      set used($instance,$segment_index) $index
      if {![info exists tile_segment($segment_index)] || $tile_exit($segment_index) eq ""} {
        fail "chain $index enters $instance scan_in\[$segment_index\], which leads to no scan_out"
        break
      }
      foreach element $tile_segment($segment_index) {
        lassign $element name kind phase tile_inversion
        lappend elements [list $instance/$name $kind $instance_phase($instance) [expr {$tile_inversion ^ $inversion}]]
      }
      lassign $tile_exit($segment_index) exit_index exit_inversion
      set inversion [expr {$inversion ^ $exit_inversion}]
      set net [[$inst findITerm "scan_out\[$exit_index\]"] getNet]
      set start "$instance/scan_out\[$exit_index\]"
      if {$net eq "NULL"} {
        fail "chain $index leaves $instance on an unconnected scan_out\[$exit_index\]"
        break
      }
    }
    set chain_elements($index) $elements
  }
  set chains [lsort -integer $chains]

  # every scan flop and tile segment on a chain
  foreach inst [$top_block getInsts] {
    set class [cell_class [$inst getMaster]]
    set name [plain [$inst getName]]
    if {$class eq "scan_flop" && ![info exists visited($name)]} {
      fail "$name is a scan flop on no chain"
    }
    if {$class eq "partition"} {
      foreach index $tile_indices {
        if {![info exists used($name,$index)]} {
          fail "segment $index of $name is on no chain"
        }
      }
    }
  }
}

# CHAIN RULES
# A phase change between two flops needs a lockup latch on the launching phase. The map holds the
# polarity at element outputs only, so scan_out must carry the last element's polarity.
set lengths {}
set lockup_counts {}
set top_lengths {}
foreach index $chains {
  set flops 0
  set lockups 0
  set launch ""
  set latch ""
  foreach element $chain_elements($index) {
    lassign $element name kind phase inversion
    if {$kind eq "lockup"} {
      incr lockups
      if {$launch ne "" && $phase ne [lindex $launch 1]} {
        fail "chain $index: lockup $name is on $phase, after [lindex $launch 0] on [lindex $launch 1]"
      }
      set latch $name
      continue
    }
    incr flops
    if {$launch ne "" && $phase ne [lindex $launch 1] && $latch eq ""} {
      fail "chain $index: [lindex $launch 0] on [lindex $launch 1] feeds $name on $phase without a lockup latch"
    }
    set launch [list $name $phase]
    set latch ""
  }
  if {$flops > $max_flops} {
    fail "chain $index has $flops flops, more than $max_flops"
  }
  if {$chain_end($index) ne ""} {
    lassign $chain_end($index) exit_index exit_inversion
    if {$exit_index != $index} {
      fail "chain $index from scan_in\[$index\] ends at scan_out\[$exit_index\]"
    }
    if {[llength $chain_elements($index)] && $exit_inversion != [lindex $chain_elements($index) end 3]} {
      fail "chain $index: an inverter between its last element and scan_out\[$index\]"
    }
  }
  lappend lengths $flops
  lappend lockup_counts $lockups
  set top_flops 0
  foreach element $chain_elements($index) {
    if {[lindex $element 1] eq "flop" && [string first / [lindex $element 0]] < 0} {
      incr top_flops
    }
  }
  lappend top_lengths $top_flops
}
set segment_lengths {}
foreach index $tile_indices {
  lappend segment_lengths [llength $tile_segment($index)]
}

# CHAIN MAP
set csv [open $::env(CHAIN_CSV) w]
puts $csv "# Generated by scripts/chain_map.tcl from [file tail $tile_file][expr {$top_file eq "" ? "" : " and [file tail $top_file]"}] ($level)."
puts $csv "chain,order,instance,kind,phase,inversion"
foreach index $chains {
  set order 0
  foreach element $chain_elements($index) {
    lassign $element name kind phase inversion
    puts $csv "$index,$order,$name,$kind,$phase,$inversion"
    incr order
  }
}
close $csv

# SUMMARY
set sorted [lsort -integer $lengths]
set lockup_values [lsort -integer -unique $lockup_counts]
set summary [open $::env(CHAIN_SUMMARY) w]
set title "Scan chains of $level"
puts $summary ".. Generated by scripts/chain_map.tcl from [file tail $tile_file][expr {$top_file eq "" ? "" : " and [file tail $top_file]"}]."
puts $summary ""
puts $summary $title
puts $summary [string repeat = [string length $title]]
puts $summary ""
puts $summary "The chain map in scan_chains.csv lists every element of every chain in shift order, with its"
puts $summary "shift phase and the polarity of the scan data at its output relative to scan_in."
puts $summary ""
puts $summary "============================== ================"
puts $summary "item                           value"
puts $summary "============================== ================"
puts $summary [format "%-30s %s" chains [llength $chains]]
puts $summary [format "%-30s %s" "flops per chain, min" [lindex $sorted 0]]
puts $summary [format "%-30s %s" "flops per chain, max" [lindex $sorted end]]
puts $summary [format "%-30s %s" "lockup latches per chain" [join $lockup_values " to "]]
proc span {values} {
  set sorted [lsort -integer $values]
  expr {[lindex $sorted 0] == [lindex $sorted end] ? [lindex $sorted 0] : "[lindex $sorted 0] to [lindex $sorted end]"}
}
puts $summary [format "%-30s %s" "scan flops per tile" $tile_flops]
puts $summary [format "%-30s %s" "flops per tile segment" [span $segment_lengths]]
if {$top_file ne ""} {
  puts $summary [format "%-30s %s" "top flops per chain" [span $top_lengths]]
  set phases {}
  foreach name [lsort -dictionary [array names instance_phase]] {
    lappend phases "$name $instance_phase($name)"
  }
  puts $summary [format "%-30s %s" "tile instances" [llength $phases]]
}
puts $summary [format "%-30s %s" "rule errors" [llength $errors]]
puts $summary "============================== ================"
if {$top_file ne ""} {
  puts $summary ""
  puts $summary "The tiles shift on these phases:"
  puts $summary ""
  foreach phase $phases {
    puts $summary "- ``[lindex $phase 0]`` on ``[lindex $phase 1]``"
  }
}
close $summary

# RESULT
foreach text [lrange $errors 0 49] {
  puts "chain_map: $text"
}
if {[llength $errors] > 50} {
  puts "chain_map: ... [expr {[llength $errors] - 50}] more"
}
puts "chain_map: $level, [llength $chains] chains of [lindex $sorted 0] to [lindex $sorted end] flops, [llength $errors] errors"
if {[llength $errors] > 0 || [llength $chains] == 0} {
  exit 1
}
