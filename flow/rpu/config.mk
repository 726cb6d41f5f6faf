export DESIGN_NAME = rpu
export DESIGN_NICKNAME = rpu
include $(FLOW_LIBRARY)/common/asap7.mk

# SYNTHESIS
# The tile is a hardened block, so its RTL stays out and its Liberty view makes it a black box.
export VERILOG_FILES = $(REPO)/rtl/rpu_pkg.sv \
                       $(sort $(wildcard $(REPO)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(REPO)/rtl/ctrl/*.sv)) \
                       $(sort $(wildcard $(REPO)/rtl/top/*.sv)) \
                       $(REPO)/rtl/rpu.sv
export SDC_FILE = $(REPO)/constraints/rpu.sdc
# The kit's half adders (HAxp5) made the crossbar's counters the slowest paths after placement, so the
# top maps its adders to ordinary gates.
export ADDER_MAP_FILE =
export BLOCK_SDC_FILE = $(SDC_FILE)

# HARDENED TILE AND SRAMS
TILE_VIEWS ?= $(REPO)/build/views/rpu_tile
export TILE_LEF ?= $(TILE_VIEWS)/rpu_tile.lef
export TILE_SLOW_LIB ?= $(TILE_VIEWS)/rpu_tile_slow.lib
export TILE_FAST_LIB ?= $(TILE_VIEWS)/rpu_tile_fast.lib
# The top's scan stitching sizes each chain's share by the tile segments that it passes through.
export TILE_NETLIST ?= $(TILE_VIEWS)/rpu_tile.v
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The SRAMs have one typical view. The timer keeps only the first library of a name, so the fast corner
# reads a run-time copy under its own name; without it the fast corner has no SRAM cells and the clock
# tree builder crashes. Every make that reads this file writes the copy again, while a tool of another
# may be reading it, so each copy is written beside and moved into place only when it changed.
# ORFS reads this file before it sets FLOW_HOME, so where that is not in the environment the platform
# is found from ORFS's own Makefile, the first one read.
SRAM_NLDM_DIR := $(if $(FLOW_HOME),$(FLOW_HOME),$(abspath $(dir $(firstword $(MAKEFILE_LIST)))))/platforms/asap7/lib/NLDM
SRAM_FAST_DIR = $(REPO)/build/rpu_sram_views
SRAM_FAST_LIBS = $(SRAM_FAST_DIR)/fakeregfile_64x64_fast.lib $(SRAM_FAST_DIR)/fakeregfile_128x64_fast.lib
$(shell mkdir -p $(SRAM_FAST_DIR) && for lib in $(SRAM_NLDM_DIR)/fakeregfile_64x64.lib $(SRAM_NLDM_DIR)/fakeregfile_128x64.lib; do \
  copy=$(SRAM_FAST_DIR)/$$(basename $$lib .lib)_fast.lib; \
  sed -E '1,5s/library *\( *(fakeregfile_[0-9x]+) *\)/library (\1_fast)/' $$lib > $$copy.$$$$ && \
  { if cmp -s $$copy.$$$$ $$copy; then rm -f $$copy.$$$$; else mv -f $$copy.$$$$ $$copy; fi; } || rm -f $$copy.$$$$; done)
# The SRAMs' Liberty gives each macro 6.05 mW of clock pin power, whatever its size, while the
# specification takes them at 2 mW (64x64) and 3 mW (128x64), which sign-off adds to the view's own
# power. Sign-off's power and IR checks therefore read a copy without the internal power, so that each
# SRAM counts with its leakage and the specified figure.
SRAM_POWER_LIBS = $(SRAM_FAST_DIR)/fakeregfile_64x64_power.lib $(SRAM_FAST_DIR)/fakeregfile_128x64_power.lib
$(shell for lib in $(SRAM_NLDM_DIR)/fakeregfile_64x64.lib $(SRAM_NLDM_DIR)/fakeregfile_128x64.lib; do \
  name=$$(basename $$lib .lib)_power; copy=$(SRAM_FAST_DIR)/$$name.lib; \
  awk -v name=$$name -f $(FLOW_LIBRARY)/rpu/sram_power_view.awk $$lib > $$copy.$$$$ && \
  { if cmp -s $$copy.$$$$ $$copy; then rm -f $$copy.$$$$; else mv -f $$copy.$$$$ $$copy; fi; } || rm -f $$copy.$$$$; done)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_SLOW_LIB)
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS) $(TILE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIBS) $(TILE_FAST_LIB)
export ADDITIONAL_GDS = $(TILE_VIEWS)/rpu_tile.gds
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The outline holds the standard cells at 54% of the core left free by the tiles and SRAMs
# (doc/plan.rst, Floorplan). The core sits two rows and ten sites inside the die, so the outer
# rails keep their vias.
# The width is 3,034 sites: 21,243 um2 of placed cells (runs/rpu-place-11.rst) at 52% of the free
# core, within the targets' 3 points of 54%, which leaves room for the 11% that the cells grew by
# routing in runs/rpu-route-6.rst.
# The strips are sized by the area each side's logic took in that run: the west strip's fill, issue
# and history logic about 1,050 um2, the east strip's lane FIFOs, crossbar, banks, output and
# scheduler about 18,400 um2. The west strip is the history SRAM, its halo and a channel of about
# 3 um to the tiles; the east strip is the rest, 41.3 um.
export DIE_AREA = 0 0 164.916 670.68
export CORE_AREA = 0.54 0.54 164.376 670.14
export TILE_WEST_STRIP = 12.42
export POST_FLOORPLAN_TCL = $(FLOW_LIBRARY)/rpu/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LIBRARY)/rpu/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_LIBRARY)/rpu/pdn.tcl
export POST_PDN_TCL = $(FLOW_LIBRARY)/rpu/pdn_joins.tcl

# PLACEMENT
# The core reset synchronizer is made firm between the handshake pins before global placement.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_LIBRARY)/rpu/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIBRARY)/rpu/post_global_place.tcl
# Pose flops under their tile pins before global placement (pose_columns.tcl): 1 to apply them. The
# trial of runs/rpu-place-20.rst (twenty-fourth run) was made with POSE_COLUMNS=1.
export POSE_COLUMNS ?= 0
# Density limit in percent for the pockets between the history SRAMs at the west edge, where the last
# detailed routing violations lay (runs/rpu-route-12.rst); 100 leaves them open. At 30 the west strip's
# global-route overflow fell from 92 to 0 tracks, and the total rose from 805 to 1,514, most of it in
# the channels of tiles 0 to 3 (runs/rpu-cts-34.rst).
export WEST_POCKET_DENSITY ?= 100
export PRE_IO_PLACEMENT_TCL = $(FLOW_LIBRARY)/rpu/io.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# At 0.62 more of the east strip's logic spread into the channels, and global routing of the placed
# top left 8,359 tracks of overflow against 7,746 at 0.70 (runs/rpu-place-11.rst). At 0.80 the lane
# FIFOs beside the crossbar left the west strip for the channels, setup after repair improved from
# -114.4 to -94.3 ps, and global routing overflowed by 75,957 tracks against 38,987
# (runs/rpu-place-20.rst).
export PLACE_DENSITY ?= 0.70

# CLOCK TREE
# Repair after the tree works on the worst 5% of failing endpoints: on 7,000 failing endpoints a full pass
# stayed at the same worst slack for over ten minutes.
export TNS_END_PERCENT = 5
# The tree stage itself repairs nothing. Repair inside it stalled at -5.3 ns on result FIFO words, a
# figure that no fresh session on the same database reproduces (-1.15 ns there), so repair runs in a
# stage of its own (make cts_repair).
export CTS_REPAIR = none
export PRE_CTS_TCL = $(FLOW_LIBRARY)/rpu/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_LIBRARY)/rpu/post_cts.tcl

# ROUTING
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIBRARY)/rpu/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIBRARY)/rpu/post_global_route.tcl
# Congestion that remains after the overflow iterations is left to the detailed router. On the old
# floorplan three iterations left 61,070 tracks of overflow and twenty 184,676 (runs/rpu-route-6.rst);
# the placed top of the present floorplan left 7,746 after three (runs/rpu-place-11.rst).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -allow_congestion -verbose

# Repair after global routing is left out, so the route starts from the tree stage's result.
export SKIP_INCREMENTAL_REPAIR = 1
# The kit has no antenna diode (GRT-0246), and the stock stage's antenna repair then dropped the global
# routes, so that the next parasitics estimate stopped the sixth attempt after 48 minutes of global
# routing (EST-0005). Antennas are judged by the sign-off run.
export SKIP_ANTENNA_REPAIR = 1
# After detailed routing the stock stage routes again after each antenna repair while violations
# remain, and without a diode none is repaired.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Detailed routing stops after at most 31 passes, so that a route that does not converge still reaches
# a routed database within the session; its violations stand in the run's record. The rebuilt top fell
# from 122,024 to 6,441 violations in its first four passes, the fourth cutting most, as on the tile
# (runs/rpu-route-11.rst), and five passes were too few to finish it.
export DETAILED_ROUTE_END_ITERATION = 30

# REPORTS
# The metric reports time every path from each port and take longer than the stage itself at the top.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_LIBRARY)/rpu/layer_rc.tcl
