# VIEWS FOR THE TOP
# The top reads the tile's views in the flow's mode, which hold every mode's arcs: from the tile's clock
# tree stage for the top's placement, or from its placement where only the top's synthesis needs them,
# until the routed tile exists. The functional view differs only in holding scan_en, as shift does too.
VIEW_MODES = flow func
VIEW_CORNERS = slow fast typical
# The top routes west to east over the tile on M6, between the tile's own M6 shapes (views.tcl).
VIEW_LEF_OPEN_LAYERS = M6

include ../common/flow.mk
