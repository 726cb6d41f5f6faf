# ROUTING MODEL
# Layers, default vias and adjustments as global placement's routability mode saw them
# (routing_model.tcl); the post-route hook takes them off again.
source $::env(FLOW_LIBRARY)/rpu/routing_model.tcl
rpu_routing_model_apply
set block [ord::get_db_block]

# NON-DEFAULT RULES
# The router drops the clock nets' wide rules one by one when it cannot remove overflow, and then
# starts its overflow iterations again (19 nets in the fourth run, over an hour of extra iterations).
# The clock nets route with the default rule from the start.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules taken off $ndr_nets nets"

# INCREMENTAL ROUTES
# After the first route the stock stage brackets its power recovery with an incremental route, which
# stops the run on the overflow that the first route was allowed to leave (GRT-0116), and with
# -allow_congestion leaves no routes behind (EST-0005). Repair after global routing and power recovery
# are both off here, so nothing changes between the two calls, and they are skipped.
if {$::env(RECOVER_POWER) != 0 || !$::env(SKIP_INCREMENTAL_REPAIR)} {
  error "incremental routes are skipped, so RECOVER_POWER must be 0 and SKIP_INCREMENTAL_REPAIR 1"
}
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "global_route $args skipped: nothing is repaired after global routing"
      return
    }
    ::global_route_stock {*}$args
  }
}
