# Slack of one stage's database at one corner in one sign-off mode, one corner per session as sign-off
# does. TIMING_STAGE is 3_place (ideal clocks, the default) or a later stage with a built tree, whose
# clocks are propagated; TIMING_CORNER is slow (the default) or fast.
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
if {$corner eq "slow"} {
  set libs $::env(SLOW_LIB_FILES)
} elseif {$corner eq "fast"} {
  set libs $::env(FAST_LIB_FILES)
} else {
  error "TIMING_CORNER is $corner, not slow or fast"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(FLOW_LIBRARY)/common/wire_rc.tcl

# The port budgets' reference registers are picked when the SDC is read, so the parasitics come
# first, as sign-off reads its SPEF ahead of the SDC.
estimate_parasitics -placement
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# SLACK BY CLOCK
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach delay {max min} {
    set path [find_timing_paths -path_group $name -path_delay $delay -sort_by_slack -group_path_count 1]
    if {$path ne ""} {
      puts [format "%s %-14s %9.1f ps" [expr {$delay eq "max" ? "setup" : "hold "}] $name [get_property $path slack]]
    }
  }
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
if {$stage ne "3_place"} {
  report_checks -path_delay min -group_path_count 20 -format end
  report_checks -path_delay min -fields {fanout cap slew}
}

# WORST DATA ENDPOINTS
# Scan inputs take only shift data, so the worst setup endpoints other than SI pins are listed too.
set listed 0
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  if {[string match */SI $pin]} {
    continue
  }
  puts [format "data endpoint %-70s %9.1f ps" $pin [get_property $path slack]]
  if {[incr listed] == 10} {
    break
  }
}
