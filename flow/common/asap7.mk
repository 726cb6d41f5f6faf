# PLATFORM
export PLATFORM = asap7
export NUM_CORES ?= 8

# VT AND CORNERS
# LVT comes first, so flops and clock buffers are LVT and repair may reach for SLVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_LIBRARY)/common/wire_rc.tcl

# SYNTHESIS
# Yosys's own ABC pass is left out, and ORFS's delay-driven one maps the logic. The kit's full adders
# were kept: on the tile's multipliers they gave less area and a faster tree than generic gates or
# Booth encoding.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_LAST_GASP = 1

# SCAN
# Chains are stitched by location once global placement has spread the flops.
export SCAN_CHAINS := $(shell sed -n 's/.*SCAN_CHAINS = \([0-9]*\);.*/\1/p' $(REPO)/rtl/rpu_pkg.sv)
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIBRARY)/common/scan_stitch.tcl

# SUPPLIES
export POST_DETAIL_PLACE_TCL = $(FLOW_LIBRARY)/common/connect_supplies.tcl

# CLOCK TREE
# The tree is built on ideal port budgets; the SDC is read again once latencies exist.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_LIBRARY)/common/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 0

# REPORTS
export SKIP_REPORT_METRICS ?= 0
