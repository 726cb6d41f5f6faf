# Usage: COUPLING_STEP=load|timing ... openroad -no_init -exit scripts/tile_coupling.tcl
#   (scripts/tile_coupling.sh sets the rest)
proc fail {message} {
  puts stderr "tile_coupling: $message"
  puts "TILE COUPLING ERROR"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
  return $::env($name)
}

proc readable {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "$name: cannot read $path"
  }
  return $path
}

set step [setting COUPLING_STEP]
set corner [setting COUPLING_CORNER]
set reports [file normalize [setting COUPLING_REPORTS]]
set database [readable COUPLING_DB]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
if {$step ni {load timing}} {
  fail "COUPLING_STEP is $step, not load or timing"
}
if {$corner ni {SS FF}} {
  fail "COUPLING_CORNER is $corner, not SS or FF"
}
file mkdir $reports

# LIBRARIES
# Every flavour of the corner is read, as in sign-off. The register files have a typical view only.
set libraries {}
foreach vt {L SL R} {
  foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
    if {![string match "*FAKE*" $lib] && ![string match "*250407*" $lib]} {
      lappend libraries $lib
    }
  }
}
lappend libraries $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
if {[llength $libraries] < 17} {
  fail "found only [llength $libraries] Liberty files of corner $corner"
}
suppress_message STA 1212
foreach lib $libraries {
  if {![file readable $lib] || [catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]

if {$step eq "load"} {
  # ABSTRACT
  # Every rectangle of the layer in the abstract, pins and obstructions alike, keeps a top wire away.
  set layer_name [setting COUPLING_LAYER]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    fail "no layer $layer_name in the technology"
  }
  if {[$layer getDirection] ne "HORIZONTAL"} {
    fail "$layer_name is not a horizontal layer"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set spacing [expr {[$layer getSpacing] / double($dbu)}]
  set pitch [expr {[$layer getPitch] / double($dbu)}]

  set lef [readable COUPLING_LEF]
  set stream [open $lef]
  set current ""
  set obstacles {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> current]} {
      continue
    }
    if {[regexp {^\s*RECT\s} $line]} {
      if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
        fail "unparsed line in $lef: $line"
      }
      if {$current eq $layer_name} {
        lappend obstacles [list $x0 $y0 $x1 $y1]
      }
    }
  }
  close $stream
  if {[llength $obstacles] == 0} {
    fail "no $layer_name rectangles in $lef"
  }
  puts "abstract: [llength $obstacles] $layer_name rectangles in $lef"

  # COUPLING TABLE
  # Coupling per micron against edge spacing, from the first table of the layer alone (no metal
  # below or above within the pattern), which is the largest of the layer's tables at every spacing.
  set rules [readable COUPLING_RULES]
  set stream [open $rules]
  set text [read $stream]
  close $stream
  set table_number [string range $layer_name 1 end]
  set start [string first "\nMetal $table_number OVER 0\nDIST count" $text]
  set end [string first "\nEND DIST" $text $start]
  if {$start < 0 || $end < 0} {
    fail "no Metal $table_number OVER 0 table in $rules"
  }
  set rows [lrange [split [string range $text $start $end] "\n"] 3 end-1]
  set table {}
  foreach row $rows {
    lassign $row distance coupling
    if {![string is double -strict $distance] || ![string is double -strict $coupling]} {
      fail "unparsed row of Metal $table_number OVER 0 in $rules: $row"
    }
    lappend table [list $distance [expr {$coupling * 1000.0}]]
  }
  if {[llength $table] < 2} {
    fail "Metal $table_number OVER 0 in $rules has [llength $table] rows"
  }
  set farthest [lindex $table end 0]

  proc coupling_at {distance} {
    set previous [lindex $::table 0]
    if {$distance <= [lindex $previous 0]} {
      return [lindex $previous 1]
    }
    foreach row [lrange $::table 1 end] {
      lassign $previous d0 c0
      lassign $row d1 c1
      if {$distance <= $d1} {
        return [expr {$c0 + ($c1 - $c0) * ($distance - $d0) / ($d1 - $d0)}]
      }
      set previous $row
    }
    return 0.0
  }
  set nearest [expr {2 * $pitch - $width}]
  puts [format "coupling: %.5f fF/um at %.3f um (Metal %s OVER 0 of %s)" [coupling_at $nearest] $nearest $table_number $rules]

  # EXPOSED WIRE
  # For each stretch of a tile wire, the nearest position of a top wire of minimum width that keeps
  # the minimum spacing to every abstract rectangle, above and below, and its coupling per micron.
  proc exposure {x0 y0 x1 y1} {
    set w $::width
    set s $::spacing
    set reach [expr {$::farthest + $w + $s}]
    set near {}
    set edges [list $x0 $x1]
    foreach obstacle $::obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 + $reach && $oy1 > $y0 - $reach} {
        lappend near $obstacle
        if {$ox0 > $x0} { lappend edges $ox0 }
        if {$ox1 < $x1} { lappend edges $ox1 }
      }
    }
    set edges [lsort -real -unique $edges]
    set capacitance 0.0
    set two_pitch 0.0
    set exposed 0.0
    foreach a [lrange $edges 0 end-1] b [lrange $edges 1 end] {
      set length [expr {$b - $a}]
      set here {}
      foreach obstacle $near {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$ox0 < $b && $ox1 > $a} {
          lappend here $obstacle
        }
      }

      # above
      set low [expr {$y1 + $s}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach obstacle $here {
          lassign $obstacle ox0 oy0 ox1 oy1
          if {$low > $oy0 - $s - $w && $low < $oy1 + $s} {
            set low [expr {$oy1 + $s}]
            set moved 1
          }
        }
      }

      # below
      set high [expr {$y0 - $s}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach obstacle $here {
          lassign $obstacle ox0 oy0 ox1 oy1
          if {$high > $oy0 - $s && $high < $oy1 + $s + $w} {
            set high [expr {$oy0 - $s}]
            set moved 1
          }
        }
      }

      foreach distance [list [expr {$low - $y1}] [expr {$y0 - $high}]] {
        set per_um [coupling_at $distance]
        set capacitance [expr {$capacitance + $per_um * $length}]
        if {$per_um > 0} {
          set exposed [expr {$exposed + $length}]
        }
        if {$distance < $::nearest + 0.0005} {
          set two_pitch [expr {$two_pitch + $length}]
        }
      }
    }
    return [list $capacitance $exposed $two_pitch]
  }

  # EXTRACTION
  # The flow's own extraction (views.tcl), so that the loaded network differs from the hand-off SPEF
  # only by the added capacitance, which the wrapper checks.
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $reports/extracted.spef

  # LOADED NETS
  # The extraction merges short shapes into the resistor segment that follows them on the path, so
  # each shape's load goes on the first segment at or after it, on the segment's target node, which
  # the SPEF writer shares between the segment's two ends.
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set segments {}
  set nets {}
  set tall_length 0.0
  set tall_count 0
  set merged 0
  set per_um {}
  set merged_segments {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [odb::dbWirePathShape_junction_id_get $path_shape] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    if {[llength $shapes] == 0} {
      continue
    }
    set rsegs {}
    foreach rseg [$net getRSegs] {
      lappend rsegs [list [$rseg getShapeId] $rseg]
    }
    set rsegs [lsort -integer -index 0 $rsegs]

    set total 0.0
    set total_exposed 0.0
    set total_two_pitch 0.0
    set length 0.0
    foreach item $shapes {
      lassign $item id x0 y0 x1 y1
      set x0 [expr {$x0 / double($dbu)}]
      set y0 [expr {$y0 / double($dbu)}]
      set x1 [expr {$x1 / double($dbu)}]
      set y1 [expr {$y1 / double($dbu)}]
      set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
      if {$y1 - $y0 > $x1 - $x0} {
        # A wrong-way jog lies across the top's tracks and takes no load here.
        set tall_length [expr {$tall_length + $y1 - $y0}]
        incr tall_count
        continue
      }
      set target ""
      foreach pair $rsegs {
        if {[lindex $pair 0] >= $id} {
          set target [lindex $pair 1]
          break
        }
      }
      if {$target eq ""} {
        fail "no resistor segment of [$net getName] at or after its $layer_name shape $id"
      }
      set run [expr {$x1 - $x0 - $width}]
      if {[$target getShapeId] == $id} {
        lappend per_um [expr {[$target getResistance 0] / $run}]
      } else {
        incr merged
        lappend merged_segments [list $target [$net getName] $id $run]
      }
      lassign [exposure $x0 $y0 $x1 $y1] capacitance exposed two_pitch
      set total [expr {$total + $capacitance}]
      set total_exposed [expr {$total_exposed + $exposed}]
      set total_two_pitch [expr {$total_two_pitch + $two_pitch}]
      lappend segments [list $target $capacitance]
    }
    lappend nets [list [$net getName] [$net getSigType] $length $total_exposed $total_two_pitch $total]
  }
  if {[llength $nets] == 0} {
    fail "no signal net has wire on $layer_name"
  }

  # A merged segment must hold at least most of its shape's own resistance.
  if {[llength $per_um] == 0} {
    fail "no $layer_name shape has a resistor segment of its own"
  }
  set ohms_per_um [lindex [lsort -real $per_um] [expr {[llength $per_um] / 2}]]
  foreach item $merged_segments {
    lassign $item target name id run
    set ohms [expr {0.8 * $ohms_per_um * $run}]
    if {[$target getResistance 0] < $ohms} {
      fail [format "segment %d of %s has %.1f ohm, below the %.1f ohm of its %s shape %d" \
        [$target getShapeId] $name [$target getResistance 0] $ohms $layer_name $id]
    }
  }
  puts [format "segments: %.2f ohm/um on %s, %d shapes merged into a following segment" $ohms_per_um $layer_name $merged]

  set stream [open $reports/nets.tsv w]
  puts $stream "net\ttype\tlength_um\texposed_side_um\ttwo_pitch_side_um\tcoupling_ff"
  set sum_length 0.0
  set sum_exposed 0.0
  set sum_two_pitch 0.0
  set sum_coupling 0.0
  set loaded 0
  foreach row [lsort -real -decreasing -index 5 $nets] {
    lassign $row name type length exposed two_pitch coupling
    puts $stream [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.6f" $name $type $length $exposed $two_pitch $coupling]
    set sum_length [expr {$sum_length + $length}]
    set sum_exposed [expr {$sum_exposed + $exposed}]
    set sum_two_pitch [expr {$sum_two_pitch + $two_pitch}]
    set sum_coupling [expr {$sum_coupling + $coupling}]
    if {[format %.6f $coupling] > 0} {
      incr loaded
    }
    if {$type eq "CLOCK" && $coupling > 0} {
      puts "clock net: $name takes [format %.3f $coupling] fF"
    }
  }
  close $stream
  lassign [lindex [lsort -real -decreasing -index 5 $nets] 0] worst_name - worst_length worst_exposed - worst_coupling
  puts [format "nets: %d with %s wire, %.1f um, %d loaded, %.1f um of exposed side (%.1f um at two pitches), %.2f fF in all" \
    [llength $nets] $layer_name $sum_length $loaded $sum_exposed $sum_two_pitch $sum_coupling]
  puts [format "worst net: %s, %.1f um of %s, %.1f um of exposed side, %.3f fF" $worst_name $worst_length $layer_name $worst_exposed $worst_coupling]
  puts [format "wrong-way shapes: %d, %.2f um, not loaded" $tall_count $tall_length]

  # LOADED SPEF
  # Once the coupling as ground load (hold bound), twice for an aggressor switching the other way.
  foreach {name} {once twice} {
    foreach segment $segments {
      lassign $segment rseg capacitance
      [$rseg getTargetCapNode] addCapacitance $capacitance 0
    }
    write_spef $reports/coupling_$name.spef
  }
  puts "TILE COUPLING LOAD DONE"
  exit 0
}

# TIMING
set mode [setting COUPLING_MODE]
set load [setting COUPLING_LOAD]
set spef [readable COUPLING_SPEF]
if {$mode ni {func shift capture}} {
  fail "COUPLING_MODE is $mode, not func, shift or capture"
}
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]

# The SDC asks for the mean register arrival, so the SPEF is read before it, and again after it
# because the timer keeps the nets reduced before the constraints.
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set here [pwd]
cd $root
if {[catch {uplevel #0 [list source constraints/rpu_tile.sdc]} message]} {
  fail "constraints/rpu_tile.sdc in mode $mode: $message"
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef again: $message"
}

# Every net of the table must be in the design, loaded or not.
set table [readable COUPLING_NETS]
set stream [open $table]
gets $stream
set loaded_nets {}
set coupling_of {}
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name - - - - coupling
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    fail "net $name of $table is not in the design"
  }
  if {$coupling > 0} {
    lappend loaded_nets $net
    dict set coupling_of [get_full_name $net] $coupling
  }
}
close $stream
if {[llength $loaded_nets] == 0} {
  fail "$table lists no loaded net"
}

# SLACK
set wns [worst_slack -$side]
set tns [total_negative_slack -$side]
if {![string is double -strict $wns] || abs($wns) > 1e6} {
  fail "$mode $corner: no $check path is timed (worst slack $wns)"
}
set tag ${mode}_${corner}_$load
set stream [open $reports/$tag.endpoints w]
set count 0
foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
  puts $stream "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
  incr count
}
close $stream
if {$count == 0} {
  fail "$mode $corner: no endpoint reported"
}
report_checks -path_delay $side -fields {slew cap} -digits 2 > $reports/$tag.rpt
report_checks -path_delay $side -through $loaded_nets -fields {slew cap net} -digits 2 > $reports/${tag}_loaded_nets.rpt
set worst_loaded [find_timing_paths -path_delay $side -through $loaded_nets]
if {[llength $worst_loaded] != 1} {
  fail "$mode $corner: no path through a loaded net"
}
set through [get_property [lindex $worst_loaded 0] slack]
set on_path {}
foreach point [get_property [lindex $worst_loaded 0] points] {
  set pin [get_property $point pin]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  # A port's net is also the net of the instance pin beside it on the path.
  if {[$pin is_top_level_port]} {
    continue
  }
  set name [get_full_name [get_nets -of_objects $pin]]
  set entry [format "%s (%.3f fF)" $name [expr {[dict exists $coupling_of $name] ? [dict get $coupling_of $name] : 0}]]
  if {[dict exists $coupling_of $name] && $entry ni $on_path} {
    lappend on_path $entry
  }
}
puts [format "COUPLING %-7s %s %-6s %-5s wns %8.2f ps  tns %9.2f ps  endpoints %d  worst through a loaded net %8.2f ps" \
  $mode $corner $load $check $wns $tns $count $through]
puts "LOADED ON PATH $mode $corner $load: [join $on_path {, }]"
exit 0
