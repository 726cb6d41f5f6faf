# RULE ERRORS
set scan_errors {}
set max_flops 500 ;# flops a chain, the specification's limit

proc scan_error {text} {
  global scan_errors
  lappend scan_errors $text
}

# NAMES AND DATABASES
proc plain {name} {
  string map {\\ ""} $name
}

proc pin_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

proc load_block {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    error "$file is not a database: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$file holds no block"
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
# Only the tile's own chains accept a port as a clock source. A falling edge is refused.
proc element_phase {inst pin what} {
  global port_phase
  set source [clock_source [input_net $inst $pin]]
  if {[lindex $source 0] eq "error"} {
    scan_error "$what: [lindex $source 1]"
    return unknown
  }
  lassign $source kind phase inverted
  if {$kind eq "port"} {
    if {![info exists port_phase($phase)]} {
      scan_error "$what: clock comes from port $phase"
      return unknown
    }
  }
  if {$inverted} {
    scan_error "$what: clock is the inverse of $phase"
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
      scan_error "chain $chain is broken after $prefix$where"
      return [list $elements {}]
    }
    if {[llength $next] > 1} {
      scan_error "chain $chain forks after $prefix$where into [llength $next] scan loads"
      return [list $elements {}]
    }
    lassign [lindex $next 0] kind object inversion
    if {$kind in {port partition}} {
      return [list $elements [list $kind $object $inversion]]
    }
    set name [plain [$object getName]]
    if {[info exists visited($name)]} {
      scan_error "chain $chain loops back to $prefix$name (first seen on chain $visited($name))"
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
# Each tile scan_in[j] is walked once, and its segment is the same in every tile instance. Sets
# tile_segment, tile_exit and tile_indices, and returns the tile's scan flop count.
proc trace_tile {tile_block} {
  global tile_master port_phase visited clock_memo tile_segment tile_exit tile_indices
  set tile_master [$tile_block getName]
  array unset port_phase
  array unset visited
  array unset clock_memo
  array unset tile_segment
  array unset tile_exit
  set port_phase(clk) 1
  foreach bterm [$tile_block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} {
      continue
    }
    set index [pin_index [$bterm getName]]
    lassign [walk [$bterm getNet] 0 $index "$tile_master/" [$bterm getName]] elements end
    set tile_segment($index) $elements
    set tile_exit($index) ""
    if {$end eq ""} {
      continue
    }
    lassign $end kind object inversion
    if {$kind ne "port"} {
      scan_error "tile segment $index ends on [$object getName]"
      continue
    }
    set tile_exit($index) [list [pin_index [$object getName]] $inversion]
  }
  set tile_indices [lsort -integer [array names tile_segment]]

  set tile_flops 0
  foreach inst [$tile_block getInsts] {
    if {[cell_class [$inst getMaster]] eq "scan_flop"} {
      incr tile_flops
      if {![info exists visited([plain [$inst getName]])]} {
        scan_error "$tile_master/[plain [$inst getName]] is a scan flop on no chain"
      }
    }
  }
  return $tile_flops
}

# TILE ALONE
# Without a top database every tile segment is a chain of its own. Returns the chain indices.
proc tile_chains {} {
  global tile_segment tile_exit tile_indices chain_elements chain_end
  array unset chain_elements
  array unset chain_end
  foreach index $tile_indices {
    set chain_elements($index) $tile_segment($index)
    set chain_end($index) $tile_exit($index)
  }
  return $tile_indices
}

# TOP CHAINS
# Chain i starts at scan_in[i], and each tile instance it enters adds that tile's segment with the
# instance's phase and the inversion carried in. Sets chain_elements, chain_end and instance_phase,
# and returns the chain indices.
proc top_chains {top_block} {
  global port_phase visited clock_memo tile_segment tile_exit tile_indices
  global chain_elements chain_end instance_phase
  array unset port_phase
  array unset visited
  array unset clock_memo
  array unset chain_elements
  array unset chain_end
  array unset instance_phase

  foreach inst [$top_block getInsts] {
    if {[cell_class [$inst getMaster]] ne "partition"} {
      continue
    }
    set name [plain [$inst getName]]
    set instance_phase($name) [element_phase $inst clk $name]
  }

  set chains {}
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
        scan_error "chain $index enters $instance scan_in\[$segment_index\], already used by chain $used($instance,$segment_index)"
        break
      }
      set used($instance,$segment_index) $index
      if {![info exists tile_segment($segment_index)] || $tile_exit($segment_index) eq ""} {
        scan_error "chain $index enters $instance scan_in\[$segment_index\], which leads to no scan_out"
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
        scan_error "chain $index leaves $instance on an unconnected scan_out\[$exit_index\]"
        break
      }
    }
    set chain_elements($index) $elements
  }

  # every scan flop and tile segment on a chain
  foreach inst [$top_block getInsts] {
    set class [cell_class [$inst getMaster]]
    set name [plain [$inst getName]]
    if {$class eq "scan_flop" && ![info exists visited($name)]} {
      scan_error "$name is a scan flop on no chain"
    }
    if {$class eq "partition"} {
      foreach index $tile_indices {
        if {![info exists used($name,$index)]} {
          scan_error "segment $index of $name is on no chain"
        }
      }
    }
  }
  return [lsort -integer $chains]
}

# CHAIN RULES
# A phase change between two flops needs a lockup latch on the launching phase, and a latch needs a
# phase change. The scan ports count as flops on the port phase (shift_clk0 at the top, clk in the
# tile), because the tester launches and captures on it. The map holds the polarity at element
# outputs only, so scan_out must carry the last element's polarity. Sets chain_lengths,
# chain_lockups and chain_top_flops, in the order of the chains.
proc check_chains {chains port_clock} {
  global max_flops chain_elements chain_end chain_lengths chain_lockups chain_top_flops
  set chain_lengths {}
  set chain_lockups {}
  set chain_top_flops {}
  foreach index $chains {
    set flops 0
    set lockups 0
    set top_flops 0
    set launch [list "scan_in\[$index\]" $port_clock]
    set latch ""
    set elements $chain_elements($index)
    if {$chain_end($index) ne ""} {
      lappend elements [list "scan_out\[$index\]" port $port_clock 0]
    }
    foreach element $elements {
      lassign $element name kind phase inversion
      if {$kind eq "lockup"} {
        incr lockups
        if {$phase ne [lindex $launch 1]} {
          scan_error "chain $index: lockup $name is on $phase, after [lindex $launch 0] on [lindex $launch 1]"
        }
        set latch $name
        continue
      }
      if {$phase ne [lindex $launch 1] && $latch eq ""} {
        scan_error "chain $index: [lindex $launch 0] on [lindex $launch 1] feeds $name on $phase without a lockup latch"
      }
      if {$phase eq [lindex $launch 1] && $latch ne ""} {
        scan_error "chain $index: lockup $latch sits between [lindex $launch 0] and $name, both on $phase"
      }
      set launch [list $name $phase]
      set latch ""
      if {$kind eq "port"} {
        continue
      }
      incr flops
      if {$kind eq "flop" && [string first / $name] < 0} {
        incr top_flops
      }
    }
    if {$flops > $max_flops} {
      scan_error "chain $index has $flops flops, more than $max_flops"
    }
    if {$chain_end($index) ne ""} {
      lassign $chain_end($index) exit_index exit_inversion
      if {$exit_index != $index} {
        scan_error "chain $index from scan_in\[$index\] ends at scan_out\[$exit_index\]"
      }
      if {[llength $chain_elements($index)] && $exit_inversion != [lindex $chain_elements($index) end 3]} {
        scan_error "chain $index: an inverter between its last element and scan_out\[$index\]"
      }
    }
    lappend chain_lengths $flops
    lappend chain_lockups $lockups
    lappend chain_top_flops $top_flops
  }
}
