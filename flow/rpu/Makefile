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

# CLOCK ARRIVAL
# Clock arrival at the registers by clock and region, in one mode at one corner, from a stage with a
# built tree.
clock_spread:
	SIGNOFF_MODE=$(MODE) TIMING_STAGE=$(STAGE) TIMING_CORNER=$(CORNER_NAME) $(ORFS) run \
	  RUN_SCRIPT=$(FLOW_LIBRARY)/rpu/clock_spread.tcl RUN_LOG_NAME_STEM=$(STAGE)_clock_$(MODE)_$(CORNER_NAME)

# CONGESTION
# Overflow of the global route by layer, region and net group, and the tracks that each channel mouth and
# the east strip offer against the nets that cross them (congestion.py). It reads the route stage's
# database, guides, congestion report and log, and stops on a file that is missing or a line that it
# cannot read.
GRT_RESULTS ?= $(BUILD)/results/asap7/rpu/base
GRT_REPORTS ?= $(BUILD)/reports/asap7/rpu/base
CONGESTION_SUMMARY ?= $(GRT_REPORTS)/congestion_summary.txt

congestion:
	CONGESTION_ODB=$(GRT_RESULTS)/5_1_grt.odb CONGESTION_GUIDES=$(GRT_RESULTS)/route.guide \
	  CONGESTION_REPORT=$(GRT_REPORTS)/congestion.rpt CONGESTION_LOG=$(BUILD)/logs/asap7/rpu/base/5_1_grt.log \
	  CONGESTION_SUMMARY=$(CONGESTION_SUMMARY) \
	  openroad -python -threads 2 -exit $(FLOW_LIBRARY)/rpu/congestion.py

# LAYOUT PICTURE
# The placed top, one colour per unit, tiles light and SRAMs dark, drawn as SVG and converted to PNG.
top_picture:
	PICTURE_DB=$(BUILD)/results/asap7/rpu/base/3_place.odb PICTURE_SVG=$(BUILD)/rpu_placed.svg \
	  openroad -no_init -exit $(FLOW_LIBRARY)/rpu/picture.tcl
	magick $(BUILD)/rpu_placed.svg $(REPO)/doc/images/rpu_placed.png

# REPAIR AFTER THE TREE
# Electrical repair in the flow SDC, setup repair in functional mode at the slow corner, and hold repair
# in each sign-off mode at the fast corner, each pass in a session of its own with one corner loaded
# (cts_repair.tcl), rewriting 4_cts.odb for routing. REPAIR_HOLD_ITERATIONS goes to
# repair_timing -max_iterations. A functional-mode hold pass with both corners loaded once inserted
# 11,273 buffers in 8,090 iterations and spent them on an AXI output whose miss came from the two
# corners loaded together (+34 ps hold with the fast corner alone). A hold pass sees only the fast
# corner, so the last pass repairs setup again: the hold passes of the twentieth tree took functional
# setup at SS from -80 to -621 ps.
REPAIR_HOLD_ITERATIONS ?= 6000
REPAIR_PASSES ?= flow setup-func hold-shift hold-capture hold-func setup-func

cts_repair:
	set -e; for mode in $(REPAIR_PASSES); do \
	  REPAIR_MODE=$$mode REPAIR_HOLD_ITERATIONS=$(REPAIR_HOLD_ITERATIONS) $(ORFS) run \
	    RUN_SCRIPT=$(FLOW_LIBRARY)/rpu/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair_$$mode; \
	done

# ECO ON THE FINAL DATABASE
# Renames the AXI gate's net where an earlier tree stage left it under the port's name
# (eco_net_names.tcl); the GDS is unchanged.
eco_names:
	$(ORFS) run RUN_SCRIPT=$(FLOW_LIBRARY)/rpu/eco_net_names.tcl RUN_LOG_NAME_STEM=6_eco_names

# VIEWS
# The top's views time each tile by the tile's view at the same corner and the SRAMs by their typical
# view, which the SDC derates.
SRAM_VIEWS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
TILE_VIEWS ?= $(REPO)/build/views/rpu_tile
VIEW_LIBS_slow = $(SRAM_VIEWS) $(TILE_VIEWS)/rpu_tile_slow.lib
VIEW_LIBS_fast = $(SRAM_VIEWS) $(TILE_VIEWS)/rpu_tile_fast.lib
