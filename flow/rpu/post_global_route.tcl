# ROUTING LAYERS
odb::dbObstruction_destroy $::m8_obstruction
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[llength [[ord::get_db_block] getObstructions]] != 0} {
  error "routing obstructions left in the database"
}

# TRANSITION LAYERS
foreach prop $::transition_tags {
  odb::dbProperty_destroy $prop
}
foreach via [[ord::get_db_tech] getVias] {
  if {[odb::dbStringProperty_find $via OR_DEFAULT] ne "NULL"} {
    error "OR_DEFAULT tag left on [$via getName]"
  }
}
