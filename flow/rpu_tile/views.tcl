# Environment: VIEW_CORNER (SS, FF or TT), VIEW_NAME (slow, fast or typical), VIEW_DB, RESULTS, VIEWS,
# SDC_FILE.
# One corner per session, because with several loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
foreach vt {L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
    if {![string match "*FAKE*" $lib] && ![string match "*250407*" $lib]} {
      read_liberty $lib
    }
  }
}

# DESIGN
read_db $::env(VIEW_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# A routed tile is extracted, a tile with a built tree gives its real insertion delay, and one without
# a tree an ideal clock.
if {[string match "*6_final*" $::env(VIEW_DB)]} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} elseif {[string match "*4_cts*" $::env(VIEW_DB)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}

# VIEWS
file mkdir $::env(VIEWS)
if {$name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/rpu_tile.lef

  # The blockage covers every layer up to M6 and reaches past the edge, so the top's router found no
  # access point for some M5 pins on the north edge (DRT-0073). The M5 blockage leaves the strip of
  # the north and south pins open.
  set lef_file $::env(RESULTS)/rpu_tile.lef
  set stream [open $lef_file]
  set text [read $stream]
  close $stream
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  set start [string first "\n  OBS" $text]
  set blockage [string range $text $start end]
  if {$start < 0 || ![regsub {(LAYER M5 ;\s+RECT\s+\S+\s+)\S+(\s+\S+\s+)\S+} $blockage "\\1 0.26\\2 [format %.3f [expr {$height - 0.26}]]" blockage]} {
    error "no M5 blockage in $lef_file"
  }
  set text [string range $text 0 [expr {$start - 1}]]$blockage
  set stream [open $lef_file w]
  puts -nonewline $stream $text
  close $stream
}
write_timing_model -library_name rpu_tile_$name $::env(VIEWS)/rpu_tile_$name.lib

# The timing model carries no drive limits, and the top's clock tree builder stops without them, so the
# kit's own defaults are added to its header.
set view_file $::env(VIEWS)/rpu_tile_$name.lib
set stream [open $view_file]
set text [read $stream]
close $stream
regsub {\n} $text "\n  default_max_transition : 320;\n  default_max_capacitance : 500;\n  default_fanout_load : 1;\n" text
set stream [open $view_file w]
puts -nonewline $stream $text
close $stream
