# Usage: openroad -exit -no_init scripts/check_targets.tcl
# Environment: LEVEL (rpu_tile or rpu), ODB (placed database), CONFIG (the level's config.mk).
set level $::env(LEVEL)
set odb_file $::env(ODB)
set config_file $::env(CONFIG)
set failures 0

proc report {status item text} {
  global failures
  if {$status ne "pass"} {
    incr failures
  }
  puts [format "%-4s %-22s %s" $status $item $text]
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

foreach file [list $odb_file $config_file] {
  if {![file readable $file]} {
    puts "FAIL missing input: $file"
    exit 1
  }
}

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# FLOW SETTINGS
set config [read [open $config_file]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer]} {
  report fail routing_layers "MAX_ROUTING_LAYER is not set in $config_file"
} else {
  set wanted [expr {$level eq "rpu" ? "M7" : "M6"}]
  if {$top_layer eq $wanted} {
    report pass routing_layers "signals end on $top_layer"
  } else {
    report fail routing_layers "signals end on $top_layer, not $wanted"
  }
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

if {$level eq "rpu_tile"} {
  set ratio [expr {$die_width / $die_height}]
  if {[near $ratio 1.5 0.02]} {
    report pass aspect [format "%.2f x %.2f um, %.3f to 1" $die_width $die_height $ratio]
  } else {
    report fail aspect [format "%.2f x %.2f um, %.3f to 1" $die_width $die_height $ratio]
  }
  set rows [expr {$die_height / 0.27}]
  if {[near $rows [expr {round($rows)}] 0.001]} {
    report pass rows [format "%d rows of 0.27 um" [expr {round($rows)}]]
  } else {
    report fail rows [format "height %.3f um is not a whole number of rows" $die_height]
  }
}

# UTILIZATION
# Standard cells, taps included, over the core less the footprints of macros and partitions.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set wanted [expr {$level eq "rpu" ? 54.0 : 60.0}]
set text [format "%.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" $utilization $cell_area $core_area $macro_area]
if {[near $utilization $wanted 3.0]} {
  report pass utilization $text
} else {
  report fail utilization "$text, target $wanted%"
}

# PIN SIDES
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set tolerance 1000
  if {[$box xMin] - [$die xMin] < $tolerance} { return west }
  if {[$die xMax] - [$box xMax] < $tolerance} { return east }
  if {[$die yMax] - [$box yMax] < $tolerance} { return north }
  if {[$box yMin] - [$die yMin] < $tolerance} { return south }
  return inside
}

if {$level eq "rpu"} {
  set sides {fill_* west out_* east rr_* east s_axi_* north axi_clk_out north shift_clk_out north
             clk north rst_n north axi_rst_n north test_clk north test_mode north scan_en north
             scan_in* north scan_out* south}
} else {
  set sides {pix_* west res_* east cfg_* north clk north rst_n north test_mode north scan_en north
             scan_in* north scan_out* south}
}
set misplaced {}
set unplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend unplaced "$name (no side in the plan)"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  incr checked
  set side [pin_side $bterm]
  if {$side ne $wanted} {
    lappend misplaced "$name on $side, not $wanted"
  }
}
if {[llength $misplaced] == 0 && [llength $unplaced] == 0} {
  report pass pin_sides "$checked pins on their planned edges"
} else {
  report fail pin_sides "[llength $misplaced] misplaced, [llength $unplaced] unplaced or unplanned: [lrange [concat $misplaced $unplaced] 0 5]"
}

# MACROS AND PARTITIONS
if {$level eq "rpu"} {
  set tiles {}
  set history {}
  set banks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
      rpu_tile { lappend tiles $inst }
      fakeregfile_64x64 { lappend history $inst }
      fakeregfile_128x64 { lappend banks $inst }
    }
  }
  if {[llength $tiles] != 8 || [llength $history] != 8 || [llength $banks] != 8} {
    report fail macros "found [llength $tiles] tiles, [llength $history] history and [llength $banks] resolve SRAMs"
  } else {
    report pass macros "8 tiles, 8 history and 8 resolve SRAMs"
  }

  # Tile column: tile 0 at the north, one pitch of 77.76 um or another whole number of 4.32 um.
  set tops {}
  set lefts {}
  foreach inst $tiles {
    lappend tops [list [$inst getName] [ord::dbu_to_microns [[$inst getBBox] yMax]]]
    lappend lefts [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
  set tops [lsort -real -decreasing -index 1 $tops]
  set pitches {}
  for {set i 1} {$i < [llength $tops]} {incr i} {
    lappend pitches [expr {[lindex $tops [expr {$i - 1}] 1] - [lindex $tops $i 1]}]
  }
  set pitch [lindex $pitches 0]
  set even 1
  foreach value $pitches {
    if {![near $value $pitch 0.001]} { set even 0 }
  }
  set strap_multiple [expr {$pitch / 4.32}]
  set in_column [expr {[llength [lsort -unique -real $lefts]] == 1}]
  set north_first [regexp {lane\\?\[0\\?\]} [lindex $tops 0 0]]
  if {$even && $in_column && $north_first && [near $strap_multiple [expr {round($strap_multiple)}] 0.001]} {
    report pass tile_pitch [format "%.2f um, %d x 4.32 um, tile 0 at the north" $pitch [expr {round($strap_multiple)}]]
  } else {
    report fail tile_pitch "pitches $pitches, one column $in_column, tile 0 first $north_first"
  }

  # SRAM pins sit on the macro's left edge: history SRAMs are mirrored to face east, banks face west.
  set wrong {}
  set tile_west [lindex $lefts 0]
  foreach inst $history {
    if {[$inst getOrient] ne "MY" || [ord::dbu_to_microns [[$inst getBBox] xMax]] > $tile_west} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  foreach inst $banks {
    if {[$inst getOrient] ne "R0" || [ord::dbu_to_microns [[$inst getBBox] xMin]] < $tile_west} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  if {[llength $wrong] == 0} {
    report pass macro_orientation "history SRAMs west facing east, resolve banks east facing west"
  } else {
    report fail macro_orientation "$wrong"
  }

  # Keep-outs: no standard cell over a macro's halo of 1 um.
  set crowded 0
  foreach macro [concat $history $banks $tiles] {
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { continue }
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] - 1000 && [$cell xMin] < [$box xMax] + 1000 &&
          [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        incr crowded
      }
    }
  }
  if {$crowded == 0} {
    report pass keepouts "no cell within 1 um beside a macro or tile"
  } else {
    report fail keepouts "$crowded cells within 1 um beside a macro or tile"
  }
}

# SUPPLIES AND LEGALITY
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $floating] == 0} {
  report pass supplies "every supply pin is on a supply net"
} else {
  report fail supplies "[llength $floating] supply pins unconnected: [lrange $floating 0 5]"
}

if {[catch {check_placement -verbose} message]} {
  report fail legality "check_placement: $message"
} else {
  report pass legality "check_placement is clean"
}

# SCAN FLOPS
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDFH*" $master]} {
    incr scan_flops
  } elseif {[string match "DFFHQ*" $master] || [string match "DFFL*" $master]} {
    lappend plain_flops [$inst getName]
  }
}
set allowed 0
foreach name $plain_flops {
  if {[regexp {_sync\.|u_sync|u_axi_divider|u_phase_|u_scan_enable|u_test_mode_sync|^scan_tail_} $name]} {
    incr allowed
  }
}
set stray [expr {[llength $plain_flops] - $allowed}]
if {$scan_flops > 0 && $stray == 0} {
  report pass scan_flops "$scan_flops scan flops, $allowed non-scan flops in synchronizers and clock generation"
} else {
  report fail scan_flops "$scan_flops scan flops, $stray plain flops outside synchronizers and clock generation"
}

# SCAN CHAINS
# At the top each chain is counted across both levels: its top flops, the segment of every tile it
# enters (traced in the tile's own database, TILE_ODB), its lockup latches and the tail flop.
source [file dirname [info script]]/scan_trace.tcl
set chains {}
if {![regexp -line {SCAN_CHAINS = ([0-9]+);} [read [open [file dirname [info script]]/../rtl/rpu_pkg.sv]] -> planned]} {
  scan_error "SCAN_CHAINS not found in rtl/rpu_pkg.sv"
} elseif {$level eq "rpu_tile"} {
  trace_tile $block
  set chains [tile_chains]
  check_chains $chains clk
} elseif {![info exists ::env(TILE_ODB)] || $::env(TILE_ODB) eq ""} {
  scan_error "TILE_ODB is not set, so the tile segments cannot be counted"
} elseif {[catch {load_block $::env(TILE_ODB)} tile_block]} {
  scan_error "TILE_ODB: $tile_block"
} else {
  trace_tile $tile_block
  set chains [top_chains $block]
  check_chains $chains shift_clk0
}
if {[llength $chains] && ([llength $chains] != $planned || [lindex $chains end] != $planned - 1)} {
  scan_error "[llength $chains] chains traced, not the $planned of SCAN_CHAINS"
}

if {[llength $chains] == 0} {
  report fail scan_chains "no chain traced"
} else {
  set lengths [lsort -integer $chain_lengths]
  set text "[llength $chains] chains of [lindex $lengths 0] to [lindex $lengths end] flops (limit $max_flops)"
  if {$level eq "rpu"} {
    set segments [lsort -integer [lmap index $tile_indices {llength $tile_segment($index)}]]
    set top_flops [lsort -integer $chain_top_flops]
    append text ", top share [lindex $top_flops 0] to [lindex $top_flops end],"
    append text " tile segments [lindex $segments 0] to [lindex $segments end] in [array size instance_phase] tiles"
  }
  append text ", [join [lsort -integer -unique $chain_lockups] " to "] lockup latches per chain"
  if {[llength $scan_errors] == 0} {
    report pass scan_chains $text
  } else {
    report fail scan_chains "$text, [llength $scan_errors] rule errors"
  }
}
foreach text [lrange $scan_errors 0 19] {
  puts "     scan_chains: $text"
}
if {[llength $scan_errors] > 20} {
  puts "     scan_chains: ... [expr {[llength $scan_errors] - 20}] more"
}

puts "TARGETS [expr {$failures ? "FAIL" : "PASS"}] $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
