# Build of ogd from RTL through placement, and the checks that CI runs

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan macros pins power_grid scan global_place place image check_floorplan early bumps check_bumps \
	prove_bin_order fourstate signoff_ci ci test clean FORCE

BUILD_DIR  ?= build/$(DESIGN)$(if $(filter-out 4,$(LANES)),-lanes$(LANES))
REPORT_DIR  = $(BUILD_DIR)/reports
LOG_DIR     = $(BUILD_DIR)/logs
IMAGE       = runs/ogd_layout.png
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

export DESIGN LANES BUILD_DIR REPORT_DIR RTL_FILES FLOW_HOME PLATFORM_DIR
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS DONT_USE
export SYNTH_LIBS SYNTH_FLOP_LIB SYNTH_PERIOD_PS SYNTH_DRIVER SYNTH_LOAD_FF TIE_HIGH TIE_LOW SYNTH_BUFFER
export DIE_SIZE NOTCH_SIZE CORE_MARGIN SITE TAP_CELL TAP_DISTANCE MACRO_CHANNEL MACRO_HALO
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL POINT_PIN_SPAN
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
export RAIL_PITCH STRAP_PITCH M5_STRAP_PITCH SRAM_STRAP_PITCH MESH_PITCH MESH_WIDTH V6_CUT_PITCH SCAN_CELL PLACE_DENSITY UTILIZATION_MAX
export OMP_NUM_THREADS = $(NUM_THREADS)

YOSYS    = yosys -q -l
# OpenROAD with $(1) threads
openroad_threads = openroad -no_init -no_splash -exit -threads $(1)
OPENROAD = $(call openroad_threads,$(NUM_THREADS))

all: place

# A stage runs only when the hash of its input files and settings changes. Its key is rewritten only then, so
# make sees the key as new only then.
define key
	@mkdir -p $(@D) $(REPORT_DIR) $(LOG_DIR)
	@{ sha256sum $(1); printf '%s\n' $(foreach setting,$(2),'$(setting)=$($(setting))'); } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# Synthesis
SYNTH_INPUTS   = $(RTL_FILES) flow/synth.tcl
SYNTH_SETTINGS = DESIGN LANES SYNTH_LIBS SYNTH_FLOP_LIB MACRO_LIBS SYNTH_PERIOD_PS SYNTH_DRIVER SYNTH_LOAD_FF \
	TIE_HIGH TIE_LOW SYNTH_BUFFER DONT_USE

synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/synth.key: $(SYNTH_INPUTS) FORCE
	$(call key,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.key
	$(YOSYS) $(LOG_DIR)/1_synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(REPORT_DIR)/synth_stat.txt | tail -2

# Physical stages, each on the database of the stage before
KIT_SETTINGS = TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS

floorplan_INPUTS   = $(BUILD_DIR)/1_synth.v
floorplan_SETTINGS = DESIGN DIE_SIZE NOTCH_SIZE CORE_MARGIN SITE PLATFORM_DIR

macros_INPUTS   = $(BUILD_DIR)/2_floorplan.odb
macros_SETTINGS = DIE_SIZE NOTCH_SIZE CORE_MARGIN MACRO_CHANNEL MACRO_HALO TAP_CELL TAP_DISTANCE

pins_INPUTS   = $(BUILD_DIR)/3_macros.odb
pins_SETTINGS = DIE_SIZE NOTCH_SIZE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL POINT_PIN_SPAN

power_grid_INPUTS   = $(BUILD_DIR)/4_pins.odb
power_grid_SETTINGS = RAIL_PITCH STRAP_PITCH M5_STRAP_PITCH SRAM_STRAP_PITCH MESH_PITCH MESH_WIDTH V6_CUT_PITCH

scan_INPUTS   = $(BUILD_DIR)/5_power_grid.odb
scan_SETTINGS = SCAN_CELL

global_place_INPUTS   = $(BUILD_DIR)/6_scan.odb constraints/func.sdc constraints/common.sdc
global_place_SETTINGS = DONT_USE PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLATFORM_DIR

detail_place_INPUTS   = $(BUILD_DIR)/7_global_place.odb constraints/func.sdc constraints/common.sdc flow/fanout_tree.tcl
detail_place_SETTINGS = DONT_USE TIE_HIGH TIE_LOW MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLATFORM_DIR

# One OpenROAD stage: the script flow/NAME.tcl writes the database DATABASE.odb
define openroad_stage
$(1): $(BUILD_DIR)/$(2).odb

$(BUILD_DIR)/$(1).key: $($(1)_INPUTS) flow/kit.tcl flow/$(1).tcl FORCE
	$$(call key,$($(1)_INPUTS) flow/kit.tcl flow/$(1).tcl,$(KIT_SETTINGS) $($(1)_SETTINGS))

$(BUILD_DIR)/$(2).odb: $(BUILD_DIR)/$(1).key
	$(OPENROAD) flow/$(1).tcl > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(LOG_DIR)/$(2).log; exit 1; }
	@grep -E "^(worst slack|tns|cells:|flavour|scan flops|flops kept|rows:)" $(LOG_DIR)/$(2).log || true
endef

$(eval $(call openroad_stage,floorplan,2_floorplan))
$(eval $(call openroad_stage,macros,3_macros))
$(eval $(call openroad_stage,pins,4_pins))
$(eval $(call openroad_stage,power_grid,5_power_grid))
$(eval $(call openroad_stage,scan,6_scan))
$(eval $(call openroad_stage,global_place,7_global_place))
$(eval $(call openroad_stage,detail_place,8_placed))

place: detail_place

# Checks of the placed design
PLACED     = $(BUILD_DIR)/8_placed
PLACED_DEF = $(PLACED).def
LEFS       = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
export PLACED_DEF LEFS UTILIZATION_MAX

image: $(IMAGE)

$(IMAGE): $(PLACED).odb flow/image.py
	klayout -b -r flow/image.py -rd kind=placed -rd design=$(PLACED_DEF) -rd image=$@ -rd size=600 -rd lefs="$(LEFS)"

check_floorplan: $(PLACED).odb
	python3 scripts/check_floorplan.py $(PLACED_DEF) --lef $(LEFS)

# Bump feed points of the static drop analysis, read from the placed design's supply straps
BUMPS = signoff/ogd_bumps.toml

bumps: $(PLACED).odb
	python3 scripts/bump_sources.py $(PLACED_DEF) --pitch $(BUMP_PITCH) --first $(BUMP_FIRST) --out $(BUMPS)

check_bumps: $(PLACED).odb
	python3 scripts/bump_sources.py $(PLACED_DEF) --pitch $(BUMP_PITCH) --first $(BUMP_FIRST) --check $(BUMPS)

test: $(PLACED).odb
	python3 -m unittest discover -v -s tests -p 'test_*.py'

early: $(PLACED).odb
	signoff run signoff/ogd.toml --early $(PLACED).odb

# Proof that the bins of a node fire in order, with prior clear at bin 0
prove_bin_order:
	@mkdir -p build/formal
	sby --link -f --prefix build/formal/bin_order tb/ogd_bin_order.sby

# Four-state simulation of the RTL: no control output may be unknown once both resets have acted (2 s)
fourstate:
	python3 scripts/fourstate_sim.py --out build/fourstate

signoff_ci:
	signoff run signoff/ogd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# CI: sign-off of the sources, the ECO configurations read, the bin order proof, the four-state reset check, the flow
# through placement, the early sign-off of the placed database, own checks
ci: signoff_ci
	signoff validate signoff/ogd_eco.toml
	signoff validate signoff/ogd_eco_833.toml
	$(MAKE) prove_bin_order
	$(MAKE) fourstate
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check_floorplan
	$(MAKE) check_bumps
	$(MAKE) test

# Back end: scan chains, clock tree, routing, final views and sign-off
include flow/backend.mk

# Timing ECO at 1.25 ns on the final database, and its sign-off
include eco/eco.mk

# Timing ECO at 1.20 ns on the final database, and its sign-off
include eco/eco_833.mk

# Hand-off views of the three revisions
include flow/views.mk

FORCE:

clean:
	rm -rf $(BUILD_DIR)
