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
# Electrical repair in the flow SDC, then hold repair in each sign-off mode, each in a session of its
# own (cts_repair.tcl), rewriting 4_cts.odb for routing. Each mode's hold repair stops after
# REPAIR_HOLD_ITERATIONS endpoint repairs.
REPAIR_HOLD_ITERATIONS ?= 6000
REPAIR_PASSES ?= flow func shift capture

cts_repair:
	set -e; for mode in $(REPAIR_PASSES); do \
	  REPAIR_MODE=$$mode REPAIR_HOLD_ITERATIONS=$(REPAIR_HOLD_ITERATIONS) $(ORFS) run \
	    RUN_SCRIPT=$(FLOW_LIBRARY)/rpu/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair_$$mode; \
	done
