# ROUTING MODEL OF THE TOP
# The global router's view of the top: its layers, its default vias and its capacity adjustments.
# Global routing applies it (pre_global_route.tcl), and so does global placement, whose routability
# mode estimates congestion with the same router: with the floorplan's settings (M2 to M7, 25% on
# every layer, M7 halved over the tiles) 57% of its gcells overflowed in every routability iteration
# of the twenty-first placement, the tile column among them, where no cell can move. Each user takes
# the model off again before its database is written.

# ROUTING LAYERS
# Signals route on M2 to M7. With M7 as the router's top layer, the global router takes M7 over the
# tiles as unusable, since the tiles block M6 below it, and then has no vertical layer over 59% of
# the core (second and third routing runs). The router gets M8 as well, so that M7 stays open over
# the tiles, and an obstruction over the whole die on M8 keeps every signal off it.
#
# TRANSITION LAYERS
# The global router takes a layer for a transition layer when the default via up from it is wider
# than 0.8 of the layer's track pitch, and halves the layer's capacity wherever the layer below is
# obstructed, to leave the detailed router room beside the fat vias. VIA78 is 54 nm wide on M7's
# 64 nm pitch, and the tiles' abstract obstructed M6 over each whole tile, so every gcell over a tile
# kept floor(floor(9 x 0.5) x 0.95) = 3 of its 9 M7 tracks, and the column's traffic went to the
# channels (runs/rpu-route-8.rst). M6 over the tiles, now open between the tile's own shapes, keeps
# the rule, since top wires there may take V6 vias up to M7. No signal takes a V7 via here, since M8 is closed
# to signals by the obstruction, so M7 is not handled as a transition layer. The router takes its
# default vias from the vias tagged OR_DEFAULT when any is tagged, and otherwise the first via of each
# bottom layer; the model tags that same via for every layer but M7. The other layers keep their
# transition handling.
#
# ADJUSTMENTS
# The lower layers keep the platform's 25% for pin access and vias. The upper layers run long and
# straight over the tiles and the SRAMs, where 15% is enough. M7 is the only layer over the column,
# and the pose broadcast that found too few tracks there detoured through the channel mouths
# (runs/rpu-congestion-18.rst), so M7 keeps 5%.
proc rpu_routing_model_apply {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[info exists ::m8_obstruction]} {
    error "the routing model is applied already"
  }
  set die [$block getDieArea]
  set ::m8_obstruction [odb::dbObstruction_create $block [$tech findLayer M8] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set_routing_layers -clock M2-M8
  set_routing_layers -signal M2-M8

  set ::transition_tags {}
  set bottoms {}
  foreach via [$tech getVias] {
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
  puts "Routing model: M2-M8 with M8 obstructed; default vias tagged on\
    [lsearch -all -inline -not $bottoms M7], none on M7"

  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M6 0.15
  set_global_routing_layer_adjustment M7 0.05
}

# Takes the obstruction and the tags off and gives the layer range back, and fails if either is left.
proc rpu_routing_model_remove {} {
  set block [ord::get_db_block]
  if {![info exists ::m8_obstruction]} {
    error "the routing model was not applied"
  }
  odb::dbObstruction_destroy $::m8_obstruction
  unset ::m8_obstruction
  set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {[llength [$block getObstructions]] != 0} {
    error "routing obstructions left in the database"
  }
  foreach prop $::transition_tags {
    odb::dbProperty_destroy $prop
  }
  set ::transition_tags {}
  foreach via [[ord::get_db_tech] getVias] {
    if {[odb::dbStringProperty_find $via OR_DEFAULT] ne "NULL"} {
      error "OR_DEFAULT tag left on [$via getName]"
    }
  }
  puts "Routing model taken off"
}
