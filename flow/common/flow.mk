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

.PHONY: synth floorplan place cts route finish picture views eco clean clean_floorplan clean_place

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

# ECO ON THE ROUTED DATABASE
# Repair passes on the routed database, each in a session of its own on parasitics extracted in the
# session before it, and the changed nets routed after each pass (eco.sh, eco.tcl). The finishing
# stages then run again in the flow variant eco. The pre-ECO final files are kept as
# 6_final_pre_eco.* and the variant's final files take their place in the base results.
ECO_PASSES ?= hold-shift hold-capture hold-func setup-func
ECO_ROUTE_AFTER ?=
ECO_BASE = $(BUILD)/results/asap7/$(BLOCK)/base
ECO_RESULTS = $(BUILD)/results/asap7/$(BLOCK)/eco
ECO_LOGS = $(BUILD)/logs/asap7/$(BLOCK)/eco
ECO_FINAL = 6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds

eco:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/5_route.odb $(ECO_RESULTS)/5_eco_0.odb
	cp $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_ORFS='$(ORFS) FLOW_VARIANT=eco' ECO_SCRIPT=$(FLOW_LIBRARY)/common/eco.tcl ECO_RESULTS=$(ECO_RESULTS) \
	  ECO_LOGS=$(ECO_LOGS) ECO_PASSES="$(ECO_PASSES)" ECO_ROUTE_AFTER="$(ECO_ROUTE_AFTER)" \
	  $(FLOW_LIBRARY)/common/eco.sh
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds
	for file in $(ECO_FINAL); do \
	  test -f $(ECO_RESULTS)/$$file || exit 1; \
	  if [ -f $(ECO_BASE)/$$file ]; then cp $(ECO_BASE)/$$file $(ECO_BASE)/$$(echo $$file | sed 's/6_final/6_final_pre_eco/'); fi; \
	  cp $(ECO_RESULTS)/$$file $(ECO_BASE)/$$file; \
	done

# VIEWS
# The abstract and timing views of the block, and from its final database the hand-off files, in
# build/views/BLOCK. Each session loads one corner and reads the SDC in one mode; the mode "flow" is
# the SDC as the flow reads it, with every mode's arcs. The first mode's session at each corner also
# writes that corner's SPEF, and at the slow corner the abstract and the netlist. The other modes
# and the SDC of each mode are written only from the final database.
VIEW_STAGE ?= 4_cts
VIEW_RESULTS ?= $(BUILD)/results/asap7/$(BLOCK)/base
VIEWS ?= $(REPO)/build/views/$(BLOCK)
VIEW_MODES ?= func shift capture
VIEW_CORNERS ?= slow fast
VIEW_THREADS ?= 2
VIEW_DB = $(VIEW_RESULTS)/$(VIEW_STAGE).odb
HANDOFF = $(filter 6_final,$(VIEW_STAGE))
# VIEW_LEF_OPEN_LAYERS names the layers that the abstract obstructs shape by shape (views.tcl).
VIEW_LEF_OPEN_LAYERS ?=
VIEW_ENV = VIEW_DB=$(VIEW_DB) SDC_FILE=$(REPO)/constraints/$(BLOCK).sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  VIEW_LEF_OPEN_LAYERS="$(VIEW_LEF_OPEN_LAYERS)"
VIEW_RUN = openroad -threads $(VIEW_THREADS) -no_init -exit $(FLOW_LIBRARY)/common/views.tcl

view_lib = $(VIEWS)/$(BLOCK)_$(if $(filter flow,$1),,$1_)$2.lib
view_corner = $(if $(filter slow,$1),SS,$(if $(filter fast,$1),FF,TT))
view_extras = $(if $(filter $(firstword $(VIEW_MODES)),$1),$(if $(filter slow,$2),VIEW_LEF=$(VIEWS)/$(BLOCK).lef \
  $(if $(HANDOFF),VIEW_NETLIST=$(VIEWS)/$(BLOCK).v)) $(if $(HANDOFF),VIEW_SPEF=$(VIEWS)/$(BLOCK)_$2.spef))
view_files = $(foreach extra,$1,$(lastword $(subst =, ,$(extra))))

# One session: the timing view of a mode at a corner, with its side products. VIEW_LIBS_CORNER names
# the views of the macros inside the block.
define view_session
$(call view_lib,$1,$2) $(call view_files,$(call view_extras,$1,$2)) &: $(VIEW_DB)
	mkdir -p $(VIEWS)
	$(VIEW_ENV) VIEW_CORNER=$(call view_corner,$2) VIEW_LIBS="$$(VIEW_LIBS_$2)" $(if $(filter-out flow,$1),SIGNOFF_MODE=$1) \
	  VIEW_LIB=$(call view_lib,$1,$2) $(call view_extras,$1,$2) $(VIEW_RUN)
endef

define sdc_session
$(VIEWS)/$(BLOCK)_$1.sdc: $(VIEW_DB)
	mkdir -p $(VIEWS)
	$(VIEW_ENV) VIEW_CORNER=SS VIEW_LIBS="$$(VIEW_LIBS_slow)" SIGNOFF_MODE=$1 VIEW_SDC=$$@ $(VIEW_RUN)
endef

FIRST_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(firstword $(VIEW_MODES)),$(corner)))
MODE_VIEWS = $(foreach mode,$(wordlist 2,9,$(VIEW_MODES)),$(foreach corner,slow fast,$(call view_lib,$(mode),$(corner))))
SDC_VIEWS = $(foreach mode,func shift capture,$(VIEWS)/$(BLOCK)_$(mode).sdc)

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_session,$(firstword $(VIEW_MODES)),$(corner))))
$(foreach mode,$(wordlist 2,9,$(VIEW_MODES)),$(foreach corner,slow fast,$(eval $(call view_session,$(mode),$(corner)))))
$(foreach mode,func shift capture,$(eval $(call sdc_session,$(mode))))

$(VIEWS)/$(BLOCK).gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

views: $(FIRST_VIEWS) $(if $(HANDOFF),$(MODE_VIEWS) $(SDC_VIEWS) $(VIEWS)/$(BLOCK).gds)
