SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD := build
THREADS ?= 8

.PHONY: ci lock function function-tile early early-tile early-top targets targets-top \
        bench tile-check formal tile-place tile-views top-synth top-place place clean \
        tile-final tile-views-final top-final top-views-final views views-tile views-top \
        signoff signoff-tile signoff-top checks tile-coupling drop-maps

# CONTINUOUS INTEGRATION
ci: lock function tile-place early targets

lock:
	signoff lock

# Bench, coverage and mutants at the top. The tile is tested where it stands, by the top's bench.
function:
	signoff run signoff/rpu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-rpu

function-tile:
	signoff run signoff/rpu_tile.toml --only lock,design,bench --out $(BUILD)/signoff/ci-rpu_tile

# Constraints and taps on the placed tile, and on the top's synthesized netlist.
early: early-tile early-top

early-tile: tile-place
	signoff run signoff/rpu_tile.toml --early $(TILE_RESULTS)/3_place.odb

early-top: top-synth
	signoff run signoff/rpu.toml --early $(TOP_RESULTS)/1_2_yosys.v

TILE_RESULTS := $(BUILD)/rpu_tile/results/asap7/rpu_tile/base
TOP_RESULTS := $(BUILD)/rpu/results/asap7/rpu/base

targets: tile-place
	LEVEL=rpu_tile ODB=$(TILE_RESULTS)/3_place.odb CONFIG=flow/rpu_tile/config.mk \
	  openroad -exit -no_init scripts/check_targets.tcl

# The top's chains are counted with the segments of the tile database that the top was placed on.
targets-top: top-place
	LEVEL=rpu ODB=$(TOP_RESULTS)/3_place.odb TILE_ODB=$(TILE_RESULTS)/4_cts.odb CONFIG=flow/rpu/config.mk \
	  openroad -exit -no_init scripts/check_targets.tcl

# OWN BENCH AND UNIT CHECKS
bench:
	tests/bench/run.sh

tile-check:
	python3 tests/tile/run.py

formal:
	tests/formal/run.sh

# FLOW
tile-place:
	$(MAKE) -C flow/rpu_tile place NUM_CORES=$(THREADS)

# CI needs the views only to synthesize the top, so they come from the placed tile there.
VIEW_STAGE ?= 3_place

tile-views: tile-place
	$(MAKE) -C flow/rpu_tile views VIEW_STAGE=$(VIEW_STAGE)

top-synth: tile-views
	$(MAKE) -C flow/rpu synth NUM_CORES=$(THREADS)

top-place:
	$(MAKE) -C flow/rpu_tile cts NUM_CORES=$(THREADS)
	$(MAKE) -C flow/rpu_tile views VIEW_STAGE=4_cts
	$(MAKE) -C flow/rpu place NUM_CORES=$(THREADS)

place: tile-place top-place

# HAND-OFF VIEWS
# Each level's views from its final database, one corner and mode per session, in build/views/LEVEL:
# GDS, abstract, netlist, SPEF at each corner, and the SDC and timing views of each mode. The top
# reads the tile's from there.
views: views-tile views-top

views-tile:
	$(MAKE) -C flow/rpu_tile views VIEW_STAGE=6_final VIEW_RESULTS=$(abspath $(TILE_RESULTS))

views-top: views-tile
	$(MAKE) -C flow/rpu views VIEW_STAGE=6_final VIEW_RESULTS=$(abspath $(TOP_RESULTS))

# FULL FLOW AND SIGN-OFF
# Both levels from synthesis to GDS: the top is built on the routed tile's views.
tile-final:
	$(MAKE) -C flow/rpu_tile finish NUM_CORES=$(THREADS)

tile-views-final: tile-final
	$(MAKE) views-tile

top-final: tile-views-final
	$(MAKE) -C flow/rpu cts NUM_CORES=$(THREADS)
	$(MAKE) -C flow/rpu cts_repair NUM_CORES=$(THREADS)
	$(MAKE) -C flow/rpu finish NUM_CORES=$(THREADS)

top-views-final: top-final
	$(MAKE) views-top

SIGNOFF_OUT := $(BUILD)/signoff

# Each check is a target of its own, so that `make -k checks` runs all of them and fails if any fails.
signoff: signoff-tile signoff-top top-views-final
	$(MAKE) -k checks

# The project's own checks of what the sign-off does not measure.
CHECKS := check-reset check-abstract check-flat check-coupling check-vt check-ir check-targets-tile \
          check-targets-top check-chains check-flush
.PHONY: $(CHECKS)

checks: $(CHECKS)

check-reset:
	tests/reset/run.sh

check-abstract:
	python3 scripts/check_abstract.py --def $(TILE_RESULTS)/6_final.def --lef build/views/rpu_tile/rpu_tile.lef \
	  --tech /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef --layer M6

check-flat:
	scripts/flat_timing.sh

check-coupling:
	scripts/tile_coupling.sh

check-vt:
	VT_TILE_DB=$(TILE_RESULTS)/6_final.odb VT_TOP_DB=$(TOP_RESULTS)/6_final.odb \
	  openroad -no_init -exit -threads 1 scripts/vt_share.tcl

check-ir:
	python3 scripts/ir_sum.py --signoff $(SIGNOFF_OUT) \
	  --workload func 1.25 rpu_tile rpu --workload shift 1.0 rpu_tile-shift rpu_shift

check-targets-tile:
	LEVEL=rpu_tile ODB=$(TILE_RESULTS)/6_final.odb CONFIG=flow/rpu_tile/config.mk \
	  openroad -exit -no_init scripts/check_targets.tcl

check-targets-top:
	LEVEL=rpu ODB=$(TOP_RESULTS)/6_final.odb TILE_ODB=$(TILE_RESULTS)/6_final.odb CONFIG=flow/rpu/config.mk \
	  openroad -exit -no_init scripts/check_targets.tcl

# The chain map of both final databases, and the flush through every chain that it lists.
check-chains:
	mkdir -p $(BUILD)/checks
	CHAIN_TILE_ODB=$(TILE_RESULTS)/6_final.odb CHAIN_TOP_ODB=$(TOP_RESULTS)/6_final.odb \
	  CHAIN_CSV=$(BUILD)/checks/scan_chains.csv CHAIN_SUMMARY=$(BUILD)/checks/scan_chains.rst \
	  openroad -no_init -exit scripts/chain_map.tcl

check-flush: check-chains
	tests/scan/run.sh --top $(TOP_RESULTS)/6_final.odb --tile $(TILE_RESULTS)/6_final.odb \
	  --map $(BUILD)/checks/scan_chains.csv --out $(BUILD)/checks/scan_flush

# Tile timing with the load of a top wire on each free M6 track beside the tile's M6 wires, which
# neither level extracts (build/checks/coupling).
tile-coupling:
	scripts/tile_coupling.sh

signoff-tile: tile-views-final
	signoff run signoff/rpu_tile.toml --out $(SIGNOFF_OUT)/rpu_tile
	signoff run signoff/rpu_tile.toml -D suffix=-shift -D workload=shift -D power_mode=shift \
	  -D window_from=shift_start_ns -D window_to=shift_end_ns --out $(SIGNOFF_OUT)/rpu_tile-shift

signoff-top: top-final signoff-tile
	signoff run signoff/rpu.toml --out $(SIGNOFF_OUT)/rpu
	signoff run signoff/rpu_shift.toml --out $(SIGNOFF_OUT)/rpu_shift

# Drop maps of doc/results.rst from the sign-off runs' own voltage files. The committed pictures of the
# top came from the seventh routed top's runs: make drop-maps TOP_RUN=rpu-full TOP_SHIFT_RUN=rpu-shift
TOP_RUN ?= rpu
TOP_SHIFT_RUN ?= rpu_shift

drop-maps:
	python3 scripts/drop_map.py --run $(SIGNOFF_OUT)/rpu_tile --limits signoff/rpu_tile.limits.toml \
	  --bins 80 --scale 4 --out doc/images/drop_rpu_tile_func.png
	python3 scripts/drop_map.py --run $(SIGNOFF_OUT)/rpu_tile-shift --limits signoff/rpu_tile.limits.toml \
	  --bins 80 --scale 4 --out doc/images/drop_rpu_tile_shift.png
	python3 scripts/drop_map.py --run $(SIGNOFF_OUT)/$(TOP_RUN) --limits signoff/rpu.limits.toml \
	  --bins 160 --scale 3 --out doc/images/drop_rpu_func.png
	python3 scripts/drop_map.py --run $(SIGNOFF_OUT)/$(TOP_SHIFT_RUN) --limits signoff/rpu_shift.limits.toml \
	  --bins 160 --scale 3 --out doc/images/drop_rpu_shift.png

clean:
	rm -rf $(BUILD)/rpu_tile $(BUILD)/rpu $(BUILD)/views $(BUILD)/signoff
