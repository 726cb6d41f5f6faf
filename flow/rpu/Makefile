include ../common/flow.mk

# PLACED TIMING
# Slack in one sign-off mode (func, shift or capture) at one corner (slow or fast), from the placed
# database or, with STAGE, a later one.
MODE ?= func
STAGE ?= 3_place
CORNER_NAME ?= slow

timing:
	SIGNOFF_MODE=$(MODE) TIMING_STAGE=$(STAGE) TIMING_CORNER=$(CORNER_NAME) $(ORFS) run \
	  RUN_SCRIPT=$(FLOW_LIBRARY)/rpu/placed_timing.tcl RUN_LOG_NAME_STEM=$(STAGE)_timing_$(MODE)_$(CORNER_NAME)

# LAYOUT PICTURE
# The placed top, one colour per unit, tiles light and SRAMs dark, drawn as SVG and converted to PNG.
top_picture:
	PICTURE_DB=$(BUILD)/results/asap7/rpu/base/3_place.odb PICTURE_SVG=$(BUILD)/rpu_placed.svg \
	  openroad -no_init -exit $(FLOW_LIBRARY)/rpu/picture.tcl
	magick $(BUILD)/rpu_placed.svg $(REPO)/doc/images/rpu_placed.png

# REPAIR AFTER THE TREE
# Setup and hold repair on the tree stage's database, in a session of its own (cts_repair.tcl), which
# rewrites 4_cts.odb for routing.
cts_repair:
	$(ORFS) run RUN_SCRIPT=$(FLOW_LIBRARY)/rpu/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair
