# Usage: FLAT_MODE=func|shift|capture FLAT_CORNER=SS|FF FLAT_TOP_NETLIST=... FLAT_TILE_NETLIST=...
#   FLAT_TOP_SPEF=... FLAT_TILE_SPEF=... [FLAT_REPORTS=folder] sta -no_init -exit scripts/flat_timing.tcl
proc fail {message} {
  puts stderr "flat_timing: $message"
  puts "FLAT TIMING ERROR"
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

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func shift capture}} {
  fail "FLAT_MODE is $mode, not func, shift or capture"
}
if {$corner ni {SS FF}} {
  fail "FLAT_CORNER is $corner, not SS or FF"
}
set top_netlist [readable FLAT_TOP_NETLIST]
set tile_netlist [readable FLAT_TILE_NETLIST]
set top_spef [readable FLAT_TOP_SPEF]
set tile_spef [readable FLAT_TILE_SPEF]
set root [file normalize [file join [file dirname [info script]] ..]]
set reports [file normalize [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "."}]]
file mkdir $reports

# LIBRARIES
# Every flavour of the corner is read, since the flow's repair may pick any. The register files
# have a typical view only, which the SDC derates by 10%.
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L SL R} {
  foreach lib [glob -nocomplain $platform/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
    if {![string match "*FAKE*" $lib] && ![string match "*250407*" $lib]} {
      lappend libraries $lib
    }
  }
}
lappend libraries $platform/fakeregfile_64x64.lib $platform/fakeregfile_128x64.lib
if {[llength $libraries] < 17} {
  fail "found only [llength $libraries] Liberty files of corner $corner under $platform"
}
suppress_msg 1212
foreach lib $libraries {
  if {![file readable $lib] || [catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}

# NETLISTS
# The tile's netlist defines module rpu_tile, so the top links it in place of a Liberty view.
if {[catch {read_verilog $tile_netlist} message]} {
  fail "cannot read $tile_netlist: $message"
}
if {[catch {read_verilog $top_netlist} message]} {
  fail "cannot read $top_netlist: $message"
}
if {![link_design rpu]} {
  fail "rpu does not link"
}

set tiles {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "rpu_tile"} {
    if {![get_property $inst is_hierarchical]} {
      fail "[get_full_name $inst] is a leaf cell, so the tile netlist was not linked"
    }
    lappend tiles [get_full_name $inst]
  }
}
if {[llength $tiles] != 8} {
  fail "found [llength $tiles] tile instances in rpu, not 8"
}

# PARASITICS
# The top's SPEF goes first. A tile's SPEF read under its instance adds the tile's side of each
# boundary net to the network that the top's SPEF made for it. Both are read before any timing
# query, because a net reduced once keeps its model when a later SPEF adds to its network.
if {![read_spef $top_spef]} {
  fail "cannot read $top_spef"
}
foreach tile $tiles {
  if {![read_spef -path $tile $tile_spef]} {
    fail "cannot read $tile_spef under $tile"
  }
}

# ANNOTATION
# Drivers that load nothing, such as the tree's dummy loads and unused adder or macro outputs, have
# no parasitics. Any other unannotated driver means that a SPEF does not fit its netlist.
proc loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the parasitic annotation report"
}
if {$partial > 0} {
  fail "$partial drivers have loads outside their parasitic network"
}
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::find_pin $name]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    fail "cannot find the unannotated driver $name"
  }
  if {[loads $pin] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  fail "[llength $loaded] loaded drivers have no parasitics, such as [lrange $loaded 0 4]"
}
puts "annotation: $unannotated drivers without parasitics, none of them loaded"

# CONSTRAINTS
# The top's SDC reads the mode from SIGNOFF_MODE and measures port budgets on the built tree.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set here [pwd]
cd $root
if {[catch {uplevel #0 [list source constraints/rpu.sdc]} message]} {
  cd $here
  fail "constraints/rpu.sdc in mode $mode: $message"
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
# The clock muxes are plain gates, so their enables are checked as clock gates.
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1

# SLACK
set tag "$mode $corner"
set failed 0
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || abs($wns) > 1e6} {
    fail "$tag: no $check path is timed (worst slack $wns)"
  }
  set verdict ok
  if {$wns < 0} {
    set verdict negative
    set failed 1
  }
  puts [format "FLAT %-8s %-3s %-6s wns %9.1f ps  tns %11.1f ps  %s" $mode $corner $check $wns $tns $verdict]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap} \
    -digits 1 > $reports/${mode}_${corner}_${check}.rpt

  # The worst path through each tile's edge, which only a flat run sees with both sides extracted.
  sta::redirect_file_begin $reports/${mode}_${corner}_${check}_edges.rpt
  foreach tile $tiles {
    puts "TILE $tile"
    report_checks -path_delay $side -through [get_pins $tile/*] -fields {slew cap} -digits 1
  }
  sta::redirect_file_end
}

if {$failed} {
  exit 1
}
exit 0
