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

# TRANSITION LAYERS
# The global router takes a layer for a transition layer when the default via up from it is wider
# than 0.8 of the layer's track pitch, and halves the layer's capacity wherever the layer below is
# obstructed, to leave the detailed router room beside the fat vias. VIA78 is 54 nm wide on M7's
# 64 nm pitch, and the tiles' abstract obstructs M6 over each whole tile, so every gcell over a tile
# kept floor(floor(9 x 0.5) x 0.95) = 3 of its 9 M7 tracks, and the column's traffic went to the
# channels and onto M6 (runs/rpu-place-20.rst). No signal takes a V7 via here, since M8 is closed
# to signals by the obstruction above, so M7 is not handled as a transition layer. The router takes
# its default vias from the vias tagged OR_DEFAULT when any is tagged, and otherwise the first via
# of each bottom layer; the hook tags that same via for every layer but M7. The other layers keep
# their transition handling. The post-route hook removes the tags before the database is written.
set ::transition_tags {}
set bottoms {}
foreach via [[ord::get_db_tech] getVias] {
  set bottom [$via getBottomLayer]
  if {$bottom eq "NULL" || [$bottom getRoutingLevel] == 0} { continue }
  if {[$bottom getName] in $bottoms} { continue }
  lappend bottoms [$bottom getName]
  if {[odb::dbStringProperty_find $via OR_DEFAULT] ne "NULL"} {
    error "[$via getName] is already tagged OR_DEFAULT; the default vias are not the router's fallback"
  }
  if {[$bottom getName] eq "M7"} { continue }
  lappend ::transition_tags [odb::dbStringProperty_create $via OR_DEFAULT 1]
}
if {"M7" ni $bottoms || [llength $::transition_tags] != [llength $bottoms] - 1} {
  error "default vias: bottom layers $bottoms, [llength $::transition_tags] tagged"
}
puts "Default vias tagged for the global router on [lsearch -all -inline -not $bottoms M7]; none on M7"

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
