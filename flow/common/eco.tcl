# ECO ON THE ROUTED DATABASE
# One session per pass, one corner loaded, as in the repair after the tree. ECO_PASS names the pass:
#   hold-MODE or setup-MODE   repair in sign-off mode MODE (func, shift or capture) at the fast or the
#                             slow corner, on the parasitics extracted from the present wiring;
#   route                     every signal net routed anew on its guides, then filler cells.
# A repair pass reads ECO_INPUT and writes ECO_OUTPUT. It unroutes the nets whose pins changed and
# gives them guides by incremental global routing. A net unrouted by an earlier pass carries no
# extracted load in a later one.
set pass $::env(ECO_PASS)
if {[regexp {^(setup|hold)-(func|shift|capture)$} $pass -> kind mode]} {
  set ::env(CORNERS) [expr {$kind eq "setup" ? "slow" : "fast"}]
  set ::env(SIGNOFF_MODE) $mode
} elseif {$pass eq "route"} {
  set kind route
  set ::env(CORNERS) slow
} else {
  error "ECO_PASS is '$pass', not setup-MODE, hold-MODE or route"
}
foreach name {ECO_INPUT ECO_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file exists $::env(ECO_INPUT)]} {
  error "no ECO input database $::env(ECO_INPUT)"
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(FLOW_LIBRARY)/common/wire_rc.tcl

if {$kind eq "route"} {
  # ROUTE PASS
  # In a session of its own the detailed router routes every net that has guides over the wiring
  # it already has (912,412 violations on the tile), and with the guides of the unchanged nets
  # cleared still 349,385. Every signal wire is therefore taken off, and the nets are routed anew
  # on their guides: the unchanged nets' from the first route, the changed nets' from the repair
  # passes' incremental global routes.
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      error "net [$net getName] has no guides"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr routed
  }
  puts "ECO route: $routed nets routed anew on their guides"
  set route_args {}
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1 {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  # PARASITICS FROM THE WIRING
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(ECO_OUTPUT)].spef
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(BLOCK_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  if {$kind eq "hold"} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  }

  remove_fillers

  # STATE BEFORE THE REPAIR
  # Each instance's master and location, and each net's pins, so that the pass can tell what it changed.
  set before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  }
  set before_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before_nets [$net getName] [net_pins $net]
    }
  }

  puts "ECO PASS $pass: $kind in $mode at the $::env(CORNERS) corner"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min

  # ROUTING MODEL
  # The block's own model of the router where it has one (the top's, routing_model.tcl), else the
  # flow's layer range.
  set model $::env(FLOW_LIBRARY)/$::env(DESIGN_NAME)/routing_model.tcl
  if {[file exists $model]} {
    source $model
    rpu_routing_model_apply
  } else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  global_route -start_incremental -allow_congestion
  if {$kind eq "setup"} {
    repair_timing_helper -setup
  } else {
    repair_timing_helper -hold
  }

  # LEGALIZATION
  # Only new and resized cells may move, so that the wiring of the rest stays valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGED NETS
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set moved 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $before_insts $inst_name] || [lrange [dict get $before_insts $inst_name] 1 2] ne [[$iterm getInst] getLocation]
          || [lindex [dict get $before_insts $inst_name] 0] ne [[[$iterm getInst] getMaster] getName]} {
        set moved 1
        break
      }
    }
    if {$moved || ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  global_route -end_incremental -allow_congestion
  if {[file exists $model]} {
    rpu_routing_model_remove
  }
  puts "ECO PASS $pass: [expr {[llength [$block getInsts]] - [dict size $before_insts]}] cells added, $changed nets to route"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
}
orfs_write_db $::env(ECO_OUTPUT)
