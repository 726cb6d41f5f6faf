# ECO ON THE FINAL DATABASE: NET NAMES
# The tree stage of the sixth routing attempt moved axi_clk_out onto its buffer chain but left the
# AXI gate's net named axi_clk_out, so the written netlist drove the port from the gate and from the
# chain (sign-off structure: a loop through the chain and two drivers on axi_clk_out). The net is
# renamed; nothing is placed or routed anew. clock_fix.tcl renames it for later runs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set port [$block findBTerm axi_clk_out]
set port_net [$port getNet]
set renamed 0
foreach net [$block getNets] {
  if {[$net getName] eq "axi_clk_out" && $net ne $port_net} {
    $net rename axi_clk_divided
    incr renamed
  }
}
if {[$port_net getName] ne "axi_clk_out"} {
  puts "axi_clk_out is on net [$port_net getName]"
}
puts "eco_net_names: $renamed net renamed"
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
