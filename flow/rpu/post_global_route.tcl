# ROUTING MODEL
# The M8 obstruction and the default-via tags of the routing model come off before the database is
# written, and the layer range goes back to the flow's (routing_model.tcl).
rpu_routing_model_remove
