# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without it and then leaves
# test_mode and scan_en free, so that the shift paths through the clock muxes are repaired too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set test_modes {shift capture}

# CORE CLOCK
create_clock -name clk -period 889 [get_ports clk]

# AXI CLOCK
# The divider flop toggles on clk, and the clock is defined on the buffer after it.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins u_clkgen.u_axi_gate.u_cell/Y]
# The forwarded copy times the AXI ports at the axi_clk_out pin. It is taken ahead of the AXI clock
# mux, so it carries axi_clk in every mode.
create_generated_clock -name axi_clk_out -source [get_pins u_clkgen.u_axi_gate.u_cell/Y] \
  -combinational [get_ports axi_clk_out]

# TEST CLOCK AND SHIFT PHASES
# The Johnson counter on test_clk steps through 00, 01, 11, 10, so each phase is test_clk divided
# by four, its rising edge a quarter period after the previous phase. Each is defined on its gate.
create_clock -name test_clk -period 2500 [get_ports test_clk]
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 5 9} \
  [get_pins u_clkgen.u_shift_gate0.u_cell/Y]
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {3 7 11} \
  [get_pins u_clkgen.u_shift_gate1.u_cell/Y]
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {5 9 13} \
  [get_pins u_clkgen.u_shift_gate2.u_cell/Y]
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {7 11 15} \
  [get_pins u_clkgen.u_shift_gate3.u_cell/Y]
# The forwarded copy times the scan ports at the shift_clk_out pin. Its mux holds the pin low in
# functional mode, where the copy does not exist.
if {$mode ne "func"} {
  create_generated_clock -name shift_clk_out -source [get_pins u_clkgen.u_shift_gate0.u_cell/Y] \
    -combinational [get_ports shift_clk_out]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK MUXES
# test_mode selects clk and axi_clk at the root and tile muxes in functional mode, and the shift
# phases in both test modes.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
}
# test_mode selects the shift phases at the root and tile muxes in both test modes.
if {$mode in $test_modes} {
  set_case_analysis 1 [get_ports test_mode]
}
# With test_mode free in the flow, both clocks pass every mux, but a mux passes only one at a time.
if {$mode eq "flow"} {
  set_clock_groups -physically_exclusive -group {clk axi_clk axi_clk_out} \
    -group {shift_clk0 shift_clk1 shift_clk2 shift_clk3 shift_clk_out}
}

# TEST INPUTS OF THE AXI AND FORWARDED CLOCK MUXES
# These take the shift phase from the core tree. With test_mode free, the core tree also carries clk
# into them, which no mode passes, and the flow would time clk into the register file on that path.
if {$mode eq "flow"} {
  set_sense -type clock -stop_propagation -clocks [get_clocks clk] \
    [get_pins {u_clkgen.u_axi_clock_mux.u_cell/B1 u_clkgen.u_shift_out_mux.u_cell/B1}]
}

# FUNCTIONAL INPUTS OF THE TILE CLOCK MUXES
# These take clk from the core tree, which with test_mode free also carries the first shift phase.
# No mode passes a shift phase there, and the flow would time tiles 2 to 7 on it.
if {$mode eq "flow"} {
  set_sense -type clock -stop_propagation -clocks [get_clocks shift_clk0] \
    [get_pins u_clkgen.u_tile_clock_mux*.u_cell/A1]
}

# SCAN ENABLE
# scan_en reaches the flops only through one non-scan flop on each phase, so shift mode holds
# those flops' outputs high. In capture the staged enables are timed as data on the shift phases.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_pins {u_scan_enable.u_stage*.u_cell/QN}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# DRIVERS AND LOADS
set clock_inputs [get_ports {clk test_clk}]
set data_inputs [all_inputs -no_clocks]
set data_outputs [get_ports {fill_ready out_valid out_data* rr_valid rr_data* s_axi_*ready s_axi_bvalid s_axi_bresp* s_axi_rvalid s_axi_rdata* s_axi_rresp* scan_out*}]
set clock_outputs [get_ports {axi_clk_out shift_clk_out}]

# Timing views are written without drivers, because write_timing_model would add the driver's delay to
# every arc, and the integrator times its own driver.
if {![info exists ::env(VIEW_LIB)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
}

set_load 10 $data_outputs
set_load 10 $clock_outputs

# SLEW
# The flow repairs to 0.28 ns, so that the longest nets stay under the 0.32 ns limit after extraction.
# Sign-off judges the limit itself.
if {$mode eq "flow"} {
  set_max_transition 280 [current_design]
}

# RESETS
# rst_n and axi_rst_n are asynchronous to every clock and enter two-flop synchronizers, so they are
# bounded to one period of the clock that samples them and have no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins u_rst.u_core_reset_sync.u_stage1/D]
set_max_delay 1778 -ignore_clock_latency -from [get_ports axi_rst_n] \
  -to [get_pins u_rst.u_axi_reset_sync.u_stage1/D]
# Hold on the asynchronous reset inputs is covered by their synchronizers.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# TEST MODE INPUT
# test_mode is static, and sign-off holds it by case analysis in every mode. The flow leaves it free so
# that both clock sets are repaired, and there its paths into the phase generator's synchronizer, the
# scan enables and the clock gates are not timed.
set_input_delay -clock test_clk 0 [get_ports test_mode]
if {$mode eq "flow"} {
  set_false_path -from [get_ports test_mode]
}

# AXI DIVIDER IN TEST
# In both test modes the core reset comes from a shift phase, while the AXI divider still runs on clk,
# which is unrelated to test_clk. The reset is bounded to one clk period there.
if {$mode in $test_modes} {
  set_max_delay 889 -ignore_clock_latency -from [get_clocks shift_clk0] -to [get_clocks clk]
}
# Hold from the shift phase into the divider is not checked, because the two clocks are unrelated.
if {$mode in $test_modes} {
  set_false_path -hold -from [get_clocks shift_clk0] -to [get_clocks clk]
}

# ACTIVE POSE SETS
# Hold from the shadow sets on axi_clk to the active sets on clk is not checked in functional mode.
# A shadow set is written only while its swap is not pending, so at that edge swap_now is low and
# the active set keeps its value, and after it pending_core is clear and request_seen equals
# request_toggle, so swap_now stays low. The active set therefore never loads at an edge where its
# shadow set changes. Setup on these paths, and every path through swap_now, stay timed.
# The scan swap after the floorplan replaces these flops, and an exception on the synthesized cells
# left an empty -from in the floorplan's written SDC, which stopped the next stage (STA-0560). It
# therefore applies once they are scan flops, from the tree stage on.
set shadow_cells [get_cells -quiet u_regs.shadow*]
if {$mode in {func flow} && [llength $shadow_cells] > 0
    && [string match SDFH* [get_property [lindex $shadow_cells 0] ref_name]]} {
  set_false_path -hold -from $shadow_cells -to [get_pins u_regs.active*/D]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl

if {$mode ni $test_modes} {
  # HISTORY FILL
  set reference [at_mean_arrival clk]
  set_input_delay {*}$reference -max 445 [get_ports {fill_valid fill_data*}]
  set_input_delay {*}$reference -min 0 [get_ports {fill_valid fill_data*}]
  set_output_delay {*}$reference -max 445 [get_ports fill_ready]
  set_output_delay {*}$reference -min 0 [get_ports fill_ready]

  # RESOLVED OUTPUT AND RE-RASTER QUEUE
  set_output_delay {*}$reference -max 400 [get_ports {out_valid out_data* rr_valid rr_data*}]
  set_output_delay {*}$reference -min 0 [get_ports {out_valid out_data* rr_valid rr_data*}]
  set_input_delay {*}$reference -max 400 [get_ports {out_ready rr_ready}]
  set_input_delay {*}$reference -min 0 [get_ports {out_ready rr_ready}]

  # REGISTER FILE
  set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
  set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
  set_input_delay -clock axi_clk_out -max 710 $axi_inputs
  set_input_delay -clock axi_clk_out -min 0 $axi_inputs
  set_output_delay -clock axi_clk_out -max 710 $axi_outputs
  set_output_delay -clock axi_clk_out -min 0 $axi_outputs
} else {
  # FUNCTIONAL PORTS IN TEST
  # Every data output is launched on shift_clk0, which leaves on shift_clk_out, so the tester times
  # both directions at that pin with 40% of the shift period.
  set tester_inputs [get_ports {fill_valid fill_data* out_ready rr_ready s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
  set tester_outputs [get_ports {fill_ready out_valid out_data* rr_valid rr_data* s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
  set_input_delay -clock shift_clk_out -max 4000 $tester_inputs
  set_input_delay -clock shift_clk_out -min 0 $tester_inputs
  set_output_delay -clock shift_clk_out -max 4000 $tester_outputs
  set_output_delay -clock shift_clk_out -min 0 $tester_outputs
}

# SCAN PORTS
# Every chain starts and ends on shift_clk0, so the scan ports take 40% of the shift period at the
# shift_clk_out pin. In functional mode the end flops run on clk and scan_en meets only the first
# staging flop on shift_clk0, so the same share of the period is kept against those clocks.
if {$mode eq "func"} {
  # Counted from the staging flop's own clock arrival, as the other port budgets count from theirs.
  set stage_reference [at_mean_arrival shift_clk0]
  set_input_delay {*}$stage_reference -max 4000 [get_ports scan_en]
  set_input_delay {*}$stage_reference -min 0 [get_ports scan_en]
  set_input_delay {*}$reference -max 356 [get_ports scan_in*]
  set_input_delay {*}$reference -min 0 [get_ports scan_in*]
  set_output_delay {*}$reference -max 356 [get_ports scan_out*]
  set_output_delay {*}$reference -min 0 [get_ports scan_out*]
} else {
  set scan_inputs [get_ports {scan_en scan_in*}]
  set_input_delay -clock shift_clk_out -max 4000 $scan_inputs
  set_input_delay -clock shift_clk_out -min 0 $scan_inputs
  set_output_delay -clock shift_clk_out -max 4000 [get_ports scan_out*]
  set_output_delay -clock shift_clk_out -min 0 [get_ports scan_out*]
}
