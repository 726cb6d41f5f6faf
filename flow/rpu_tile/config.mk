export DESIGN_NAME = rpu_tile
export DESIGN_NICKNAME = rpu_tile
include $(FLOW_LIBRARY)/common/asap7.mk

# SYNTHESIS
export VERILOG_FILES = $(REPO)/rtl/rpu_pkg.sv $(sort $(wildcard $(REPO)/rtl/tile/*.sv))
export SDC_FILE = $(REPO)/constraints/rpu_tile.sdc
export BLOCK_SDC_FILE = $(SDC_FILE)

# FLOORPLAN
# The rows fill the outline, which is 1.5 to 1. The height is a whole number of 4.32 um (16 rows), the
# top's strap pitch, and the width is 7.5 sites of 0.054 um for each row of 0.27 um.
export TILE_ROWS ?= 272
TILE_HEIGHT := $(shell echo "$(TILE_ROWS) * 0.27" | bc)
TILE_WIDTH := $(shell echo "$(TILE_ROWS) * 7.5 * 0.054" | bc)
# The core leaves one row free at the north and south edges: a rail on the die's edge gets no via to the
# straps, and the whole bottom row's VSS was left unconnected that way.
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = 0 0.27 $(TILE_WIDTH) $(shell echo "$(TILE_HEIGHT) - 0.27" | bc)
export FOOTPRINT_TCL = $(FLOW_LIBRARY)/rpu_tile/io.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIBRARY)/rpu_tile/floorplan.tcl
export SCAN_ENABLE_NET = scan_en
export PDN_TCL = $(FLOW_LIBRARY)/rpu_tile/pdn.tcl
export POST_PDN_TCL = $(FLOW_LIBRARY)/rpu_tile/pdn_edges.tcl

# M5 strap pairs, shared by the grid and by the pin placer, which keeps the north and south pins off them
export STRAP_M5_OFFSET = 2.7
export STRAP_M5_PITCH = 5.4

# PLACEMENT
export PLACE_DENSITY = 0.70

# REPAIR
# Repair after the clock tree and after global routing works to 15 ps of setup slack, because detailed
# routing and extraction took about 5 ps from the paths out of the reciprocal.
export SETUP_SLACK_MARGIN = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
