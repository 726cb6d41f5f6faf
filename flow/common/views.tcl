# One corner per session, because with several loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
foreach vt {L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
    if {![string match "*FAKE*" $lib] && ![string match "*250407*" $lib]} {
      read_liberty $lib
    }
  }
}
if {[info exists ::env(VIEW_LIBS)]} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}

# DESIGN
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set design [$block getName]
source $platform/setRC.tcl

# PARASITICS AND CONSTRAINTS
# A routed block is extracted, a block with a built tree gives its real insertion delay, and one
# without a tree an ideal clock. Parasitics come first, so that the port budgets count from the mean
# register arrival of this corner, as in sign-off.
if {[string match "*6_final*" $::env(VIEW_DB)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set ::clock_tree_built 1
} elseif {[string match "*4_cts*" $::env(VIEW_DB)]} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# HAND-OFF FILES
if {[info exists ::env(VIEW_SPEF)]} {
  write_spef $::env(VIEW_SPEF)
}

# Fill, tap and decap cells have only supply pins and stay out of the netlist.
if {[info exists ::env(VIEW_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
}

if {[info exists ::env(VIEW_SDC)]} {
  write_sdc -no_timestamp $::env(VIEW_SDC)
}

# ABSTRACT
if {[info exists ::env(VIEW_LEF)]} {
  set lef_file $::env(VIEW_LEF)
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The blockage covers every layer and reaches past the edge, so the top's router found no access
  # point for some M5 pins on the tile's north edge (DRT-0073). The M5 blockage leaves the strip of
  # the north and south pins open.
  set stream [open $lef_file]
  set text [read $stream]
  close $stream
  set height [ord::dbu_to_microns [[$block getDieArea] dy]]
  set start [string first "\n  OBS" $text]
  set blockage [string range $text $start end]
  if {$start < 0 || ![regsub {(LAYER M5 ;\s+RECT\s+\S+\s+)\S+(\s+\S+\s+)\S+} $blockage "\\1 0.26\\2 [format %.3f [expr {$height - 0.26}]]" blockage]} {
    error "no M5 blockage in $lef_file"
  }
  set text [string range $text 0 [expr {$start - 1}]]$blockage

  # M6 OVER THE TILE
  # The tile's own signals take 5.8% of M6's track length and its straps 13.3% of the area, so the
  # top may route west to east over the tile on M6 between them. Only the final database's abstract
  # opens M6: an earlier stage lacks the tile's M6 wiring, and its abstract keeps M6 whole. Each M6
  # shape is obstructed one track wider on either side, so that no top wire runs on the track next to
  # a tile wire, whose coupling neither level extracts. With M6 open the top could also drop vias
  # into the open M5 strips along the north and south edges, so the tile's M5 shapes there are
  # obstructed too, clipped to the strips.
  if {[info exists ::env(VIEW_LEF_OPEN_LAYERS)] && $::env(VIEW_LEF_OPEN_LAYERS) ne ""
      && [string match *6_final.odb $::env(VIEW_DB)]} {
    set detailed_file $lef_file.detailed
    write_abstract_lef $detailed_file
    set stream [open $detailed_file]
    set detailed [read $stream]
    close $stream
    file delete $detailed_file
    set detailed_start [string first "\n  OBS" $detailed]
    if {$detailed_start < 0} {
      error "no OBS in the detailed abstract"
    }
    set detailed [string range $detailed $detailed_start end]
    set width [ord::dbu_to_microns [[$block getDieArea] dx]]

    foreach layer $::env(VIEW_LEF_OPEN_LAYERS) {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
      set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
      if {![regexp "\n    LAYER $layer ;\n((?:\\s+RECT\[^\n\]*\n)+)" $detailed -> rects]} {
        error "no $layer shapes in the detailed abstract"
      }
      set widened ""
      foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $rects] {
        if {$horizontal} {
          set y0 [expr {max(0, $y0 - $pitch)}]
          set y1 [expr {min($height, $y1 + $pitch)}]
        } else {
          set x0 [expr {max(0, $x0 - $pitch)}]
          set x1 [expr {min($width, $x1 + $pitch)}]
        }
        append widened [format "     RECT  %.3f %.3f %.3f %.3f ;\n" $x0 $y0 $x1 $y1]
      }
      set whole "\n    LAYER $layer ;\n\\s+RECT\[^\n\]*\n"
      set obs_start [string first "\n  OBS" $text]
      set obs [string range $text $obs_start end]
      if {[regsub $whole $obs "\n    LAYER $layer ;\n$widened" obs] != 1} {
        error "no single $layer blockage in $lef_file"
      }
      set text [string range $text 0 [expr {$obs_start - 1}]]$obs
      puts "Abstract: $layer obstructed by [regexp -all {RECT} $widened] shapes, one track wider"
    }

    # M5 shapes in the pin strips
    if {![regexp "\n    LAYER M5 ;\n((?:\\s+RECT\[^\n\]*\n)+)" $detailed -> rects]} {
      error "no M5 shapes in the detailed abstract"
    }
    # A shape that touches an M5 pin is the pin's own wire, which the top may meet, and it stays open.
    set pin_rects {}
    foreach {pin_text} [regexp -all -inline {PIN [^\n]*\n(?:(?!  END )[^\n]*\n)*?\s+LAYER M5 ;\n\s+RECT[^\n]*} $text] {
      regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $pin_text -> px0 py0 px1 py1
      lappend pin_rects [list $px0 $py0 $px1 $py1]
    }
    if {[llength $pin_rects] == 0} {
      error "no M5 pins in $lef_file"
    }
    set strip_shapes ""
    set count 0
    foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $rects] {
      foreach {low high} [list 0 0.26 [expr {$height - 0.26}] $height] {
        set on_pin 0
        foreach pin $pin_rects {
          lassign $pin px0 py0 px1 py1
          if {$x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
            set on_pin 1
          }
        }
        if {!$on_pin && $y0 < $high && $y1 > $low} {
          append strip_shapes [format "     RECT  %s %.3f %s %.3f ;\n" $x0 [expr {max($y0, $low)}] $x1 [expr {min($y1, $high)}]]
          incr count
        }
      }
    }
    set obs_start [string first "\n  OBS" $text]
    set obs [string range $text $obs_start end]
    if {[regsub {(\n    LAYER M5 ;\n\s+RECT[^\n]*\n)} $obs "\\1$strip_shapes" obs] != 1} {
      error "no single M5 blockage in $lef_file"
    }
    set text [string range $text 0 [expr {$obs_start - 1}]]$obs
    puts "Abstract: $count M5 shapes obstructed in the pin strips, [llength $pin_rects] M5 pins left open"
  }
  set stream [open $lef_file w]
  puts -nonewline $stream $text
  close $stream
}

# TIMING VIEW
# The SDC leaves out its drivers while VIEW_LIB is set, since write_timing_model would count the
# clock driver's delay into every arc.
if {[info exists ::env(VIEW_LIB)]} {
  set view_file $::env(VIEW_LIB)
  write_timing_model -library_name [file rootname [file tail $view_file]] $view_file

  # The timing model carries no drive limits, and the top's clock tree builder stops without them,
  # so the kit's own defaults are added to its header.
  set stream [open $view_file]
  set text [read $stream]
  close $stream
  regsub {\n} $text "\n  default_max_transition : 320;\n  default_max_capacitance : 500;\n  default_fanout_load : 1;\n" text
  set stream [open $view_file w]
  puts -nonewline $stream $text
  close $stream
}
