# REPAIR AFTER THE TREE
# One session per pass, on the tree stage's database, so that the timer starts from the SDC as read here
# and from nothing the tree stage's scripts left behind. Each pass loads one corner, as sign-off does:
# with both corners loaded, the fast corner took the slow corner's latency up to the AXI divider and
# repair chased AXI port misses that the fast corner alone does not have (-450 ps against +34 ps).
# REPAIR_MODE names the pass:
#   flow           the flow SDC (test_mode and scan_en free): electrical repair from 4_1_cts.odb at the
#                  slow corner, and the flow SDC written as 4_cts.sdc for the later stages;
#   setup-func     setup repair in functional mode at the slow corner;
#   hold-MODE      hold repair in sign-off mode MODE (func, shift or capture) at the fast corner,
#                  bounded by REPAIR_HOLD_ITERATIONS.
# Hold is repaired mode by mode, since the flow SDC with test_mode free times paths that no mode has
# (the worst flow-only hold miss was 632 ps at a scan output) and repair spent its passes on them.
set pass $::env(REPAIR_MODE)
if {$pass eq "flow"} {
  set kind design
  set mode flow
  set repair_corner slow
} elseif {[regexp {^(setup|hold)-(func|shift|capture)$} $pass -> kind mode]} {
  set repair_corner [expr {$kind eq "setup" ? "slow" : "fast"}]
} else {
  error "REPAIR_MODE is '$pass', not flow, setup-MODE or hold-MODE"
}
set ::env(CORNERS) $repair_corner
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$kind eq "design"} {
  read_db $::env(RESULTS_DIR)/4_1_cts.odb
} else {
  read_db $::env(RESULTS_DIR)/4_cts.odb
  set ::env(SIGNOFF_MODE) $mode
}
source $::env(FLOW_LIBRARY)/common/wire_rc.tcl

# PARASITICS AHEAD OF THE SDC
# at_mean_arrival picks its reference register when the SDC is read, and sign-off reads the SDC after
# its SPEF. Read before the parasitics, the SDC took a register 4.6 ps ahead of clk's mean at FF and
# 6.4 ps at SS on the twentieth tree. Read after them, it takes sign-off's register, at the mean.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# HOLD DELAY CELLS
# The platform's list bars every *xp* cell, and with it the HB delay cells, so hold repair built its
# delay from plain buffers, several to a path. A hold pass may use them.
if {$kind eq "hold"} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
}

# The clock definition gates and their input nets were held for placement and the tree, and may now be
# buffered.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_clkgen\.u_(shift_gate[0-3]|axi_gate)\.u_cell$} [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}

puts "REPAIR PASS $pass: $kind in $mode at the $repair_corner corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
if {$kind eq "design"} {
  repair_design_helper
} elseif {$kind eq "setup"} {
  repair_timing_helper -setup
} else {
  repair_timing_helper -hold -max_iterations $::env(REPAIR_HOLD_ITERATIONS)
}
# The west strip is 13 um wide beside the history SRAMs, and the stock window of 27 um above and below
# found no free site for some repair buffers there (DPL-0036).
detailed_placement -max_displacement {60 60}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
if {$kind eq "design"} {
  orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
}
