# ROUTING LAYERS
# Signals route on M2 to M7. With M7 as the router's top layer, the global router takes M7 over the
# tiles as unusable, since the tiles block M6 below it, and then has no vertical layer over 59% of
# the core (second and third routing runs). The router gets M8 as well, so that M7 stays open over
# the tiles, and an obstruction over the whole die on M8 keeps every signal off it. The post-route
# hook removes the obstruction and restores the range before the database is written.
set block [ord::get_db_block]
set die [$block getDieArea]
set ::m8_obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set_routing_layers -clock M2-M8
set_routing_layers -signal M2-M8

# ADJUSTMENTS
# The lower layers keep the platform's 25% for pin access and vias. The upper layers run long and
# straight over the tiles and the SRAMs, where 15% is enough. M7 is the only layer over the column,
# where the router already holds most of its tracks, and the pose broadcast that found too few there
# detoured through the channel mouths (runs/rpu-congestion-18.rst), so M7 keeps 5%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
set_global_routing_layer_adjustment M7 0.05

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
