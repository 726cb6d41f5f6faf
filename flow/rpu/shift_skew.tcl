# Usage: SKEW_DB=<database with a clock tree> SKEW_SDC=constraints/rpu.sdc SKEW_TILE_LIB=<tile fast view>
#        openroad -no_init -exit flow/rpu/shift_skew.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# FAST CORNER
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_*.lib*] {
  if {![string match "*FAKE*" $lib] && [regexp {_(LVT|SLVT)_} $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(SKEW_TILE_LIB)
read_db $::env(SKEW_DB)

# SHIFT MODE
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# LATENCY AND SKEW OF EACH COPY
# The tiles' insertion delay comes from their views, so the tiles' clock pins count with their
# internal latency.
foreach clock {shift_clk0 shift_clk1 shift_clk2 shift_clk3} {
  report_clock_latency -include_internal_latency -clock [get_clocks $clock]
}
