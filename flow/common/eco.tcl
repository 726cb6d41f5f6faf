# ECO ON THE ROUTED DATABASE
# One session per pass, one corner loaded, as in the repair after the tree. ECO_PASS names the pass:
#   extract                   parasitics of ECO_INPUT's wiring into ECO_SPEF; no database is written,
#                             because extraction re-encodes the wiring that it reads (on the routed
#                             tile 5,181 of 45,006 nets, two of them with other shapes);
#   hold-MODE or setup-MODE   repair in sign-off mode MODE (func, shift or capture) at the fast or the
#                             slow corner, on the parasitics in ECO_SPEF;
#   route                     the nets without wiring routed on their guides, the rest kept, then
#                             filler cells.
# A repair pass reads ECO_INPUT and writes ECO_OUTPUT. It unroutes the nets whose pins changed and
# gives them guides by incremental global routing; the stage routes them before the next pass
# extracts, so that every pass sees the wiring of the one before.
set pass $::env(ECO_PASS)
if {[regexp {^(setup|hold)-(func|shift|capture)$} $pass -> kind mode]} {
  set ::env(CORNERS) [expr {$kind eq "setup" ? "slow" : "fast"}]
  set ::env(SIGNOFF_MODE) $mode
} elseif {$pass in {route extract}} {
  set kind $pass
  set ::env(CORNERS) slow
} else {
  error "ECO_PASS is '$pass', not extract, setup-MODE, hold-MODE or route"
}
set required [expr {$kind eq "extract" ? {ECO_INPUT ECO_SPEF} : ($kind eq "route" ? {ECO_INPUT ECO_OUTPUT}
  : {ECO_INPUT ECO_OUTPUT ECO_SPEF})}]
foreach name $required {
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

if {$kind eq "extract"} {
  # PARASITICS
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  puts "ECO extract: [llength [$block getNets]] nets into $::env(ECO_SPEF)"
  exit
} elseif {$kind eq "route"} {
  # ROUTE PASS
  # The router keeps the wiring that a net has and routes the nets without wiring on their guides.
  # A pin that gets no access point beside the kept wiring stops it (DRT-1231); the stage then lists
  # the pin in ECO_UNROUTE_PINS and runs the pass again with that pin's net unrouted as well.
  set unrouted 0
  if {[info exists ::env(ECO_UNROUTE_PINS)] && [file exists $::env(ECO_UNROUTE_PINS)]} {
    set stream [open $::env(ECO_UNROUTE_PINS)]
    foreach pin [split [string trim [read $stream]] "\n"] {
      # The router's message escapes the brackets of a bus bit; the database may hold either form.
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO route: no connected pin $pin"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
    close $stream
  }
  set to_route 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getGuides]] == 0} {
        error "net [$net getName] has neither wiring nor guides"
      }
      incr to_route
    }
  }
  puts "ECO route: $to_route nets to route ($unrouted unrouted for pins without access)"
  set route_args {}
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1 {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  # PARASITICS FROM THE WIRING, extracted in a session of their own
  if {![file exists $::env(ECO_SPEF)]} {
    error "no parasitics $::env(ECO_SPEF)"
  }
  read_spef $::env(ECO_SPEF)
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
  proc net_guides {net} {
    lsort [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  set before_nets [dict create]
  set before_guides [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before_nets [$net getName] [net_pins $net]
      dict set before_guides [$net getName] [net_guides $net]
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
  # Only new and resized cells may move, so that the wiring of the rest stays valid. Where the
  # legalizer finds no site for a cell among the locked ones (DPL-0036; on the routed top two hold
  # buffers of the shift pass), the locked cells within ECO_FREE_RADIUS um of each failed cell are freed
  # too and the legalizer runs again, the radius doubling each round, up to ECO_FREE_ROUNDS rounds.
  # A freed cell that moves has its nets routed again (CHANGED NETS below).
  set locked [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set locked $name $inst
    }
  }
  package require json
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {[info exists ::env(ECO_FREE_RADIUS)] ? $::env(ECO_FREE_RADIUS) : 5.0}]
  set rounds [expr {[info exists ::env(ECO_FREE_ROUNDS)] ? $::env(ECO_FREE_ROUNDS) : 4}]
  set dpl_report [file rootname $::env(ECO_OUTPUT)]_dpl.json
  for {set round 0} {1} {incr round} {
    file delete -force $dpl_report
    if {![catch {detailed_placement -report_file_name $dpl_report} message]} {
      break
    }
    if {![string match *DPL-0036* $message] || ![file exists $dpl_report]} {
      error "ECO legalization: $message"
    }
    if {$round >= $rounds} {
      error "ECO legalization: cells still without a site after $rounds rounds of freeing neighbours"
    }
    set stream [open $dpl_report]
    set report [json::json2dict [read $stream]]
    close $stream
    set failed {}
    foreach violation [dict get $report DPL category Placement_failures violations] {
      foreach source [dict get $violation sources] {
        if {[dict get $source type] eq "inst"} {
          lappend failed [dict get $source name]
        }
      }
    }
    if {[llength $failed] == 0} {
      error "ECO legalization: DPL-0036 with no failed instance in $dpl_report"
    }
    set boxes {}
    foreach name $failed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO legalization: failed instance $name is not in the block"
      }
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts "ECO legalization round $round: no site for $name ([[$inst getMaster] getName]) at\
        ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) um"
    }
    set reach [expr {round($radius * $dbu)}]
    set freed 0
    dict for {name inst} $locked {
      set box [$inst getBBox]
      foreach b $boxes {
        lassign $b x0 y0 x1 y1
        if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach
            && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
          $inst setPlacementStatus PLACED
          dict unset locked $name
          incr freed
          break
        }
      }
    }
    puts "ECO legalization round $round: [llength $failed] cells without a site, $freed locked cells within $radius um freed"
    set radius [expr {$radius * 2}]
  }
  dict for {name inst} $locked {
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

  # NETS WITH NEW GUIDES
  # The incremental global route may also move nets that pass through congested cells. The router
  # keeps a net's wiring only inside its guides, so a net with new guides is routed again as well.
  set reguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before_guides $name] || [dict get $before_guides $name] ne [net_guides $net]} {
      odb::dbWire_destroy [$net getWire]
      incr reguided
    }
  }
  if {[file exists $model]} {
    rpu_routing_model_remove
  }
  puts "ECO PASS $pass: $reguided unchanged nets got new guides and are routed again"
  puts "ECO PASS $pass: [expr {[llength [$block getInsts]] - [dict size $before_insts]}] cells added, $changed nets to route"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
}
orfs_write_db $::env(ECO_OUTPUT)
