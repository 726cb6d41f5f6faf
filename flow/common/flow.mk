# STAGES
# Each stage is a target of the stock flow, run on this block's config.mk with the build kept under
# build/BLOCK.
REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_LIBRARY := $(REPO)/flow
BLOCK ?= $(notdir $(CURDIR))
BUILD ?= $(REPO)/build/$(BLOCK)
FLOW_HOME ?= /opt/orfs/flow

# The platform file assigns its own list after the block's config, so ours goes on the command line.
# DFFHQx4 has no scan twin, so synthesis must use DFFHQN flops.
DONT_USE_LIST = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The stock flow writes some stage files as side products of another rule, so it runs one job at a
# time even when the project's make runs several targets side by side.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/config.mk \
  WORK_HOME=$(BUILD) \
  FLOW_LIBRARY=$(FLOW_LIBRARY) \
  REPO=$(REPO) \
  DONT_USE_CELLS="$(DONT_USE_LIST)"

.PHONY: synth floorplan place cts route finish picture clean clean_floorplan clean_place

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# PICTURE
# A PNG of the placed block, one colour per unit, drawn by picture.py from the boxes that picture.tcl
# reads from the database.
PICTURE ?= $(REPO)/doc/images/$(BLOCK)_placed.png

picture:
	PICTURE_ODB=$(BUILD)/results/asap7/$(BLOCK)/base/3_place.odb PICTURE_BOXES=$(BUILD)/picture_boxes.txt \
	  openroad -no_init -exit $(FLOW_LIBRARY)/common/picture.tcl
	klayout -zz -rd boxes=$(BUILD)/picture_boxes.txt -rd image=$(PICTURE) -rd width=720 -rd height=480 \
	  -r $(FLOW_LIBRARY)/common/picture.py

# CLEANING
# The stock flow does not see a change of config.mk, so a new outline needs its stages cleaned first.
clean_floorplan clean_place:
	$(ORFS) $@

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects

# SINGLE STAGES
# A stage on the database already built, without remaking the stages before it (do-cts, do-route, ...).
do-%:
	$(ORFS) do-$*
