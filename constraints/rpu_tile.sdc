# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without it and then times the
# functional clock with scan_en free, so that shift paths are repaired too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode in {shift capture}} {
  set period 10000
} else {
  set period 889
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The tile's ports face top flops a few microns away, so a small buffer and 10 fF stand for them.
set data_inputs [get_ports {rst_n test_mode scan_en scan_in* cfg_pose* pix_*}]
set data_outputs [get_ports {res_* scan_out*}]

set_load 10 $data_outputs

# SLEW
# The flow repairs to 0.28 ns, so that the longest nets stay under the 0.32 ns limit after extraction.
# Sign-off judges the limit itself.
if {$mode eq "flow"} {
  set_max_transition 280 [current_design]
}

# Timing views are written without drivers, because write_timing_model would add the driver's delay to
# every arc and the top already times its own driver.
if {![info exists ::env(VIEW_LIB)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
}

# MODE PINS
# The top holds scan_en low in functional mode, so the scan inputs of the flops carry no path.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# scan_en selects the scan inputs for the whole shift, and in capture it is timed as data on clk.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# PORT BUDGETS
# Every port is registered at the tile edge, and the top's flops on the other side see their clock
# within 5% of the period of the mean arrival. Each side therefore gets half the period less that skew,
# counted from the mean arrival at the registers.
source /opt/signoff/sdc.tcl

set port_skew [expr {0.05 * $period}]
set outside [expr {$period / 2.0 + $port_skew}]
set reference [at_mean_arrival clk]

set_input_delay {*}$reference -max $outside $data_inputs
set_input_delay {*}$reference -min 0 $data_inputs
set_output_delay {*}$reference -max $outside $data_outputs
set_output_delay {*}$reference -min 0 $data_outputs
