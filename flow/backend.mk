# Back end of ogd from the placed design to GDS, and its sign-off

# Scan chains
SCAN_CHAINS ?= 16

# Clock tree
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_BUFFERS     = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Repair, in ps. The setup margin leaves the database near 1.25 ns for the ECO. Hold at the SRAM data pins and
# at the input port registers loses up to 10 ps from global routing to extraction (r04, r07), so repair sees
# their clock pins with 10 ps more hold uncertainty than the constraints give. Elsewhere hold lost up to 3 ps
# (r08), and the chip's flat timing reads hold a few ps worse than the block alone, so the margin aims at 5 ps
# or more at sign-off. A margin of 12 ps would add about 2,400 hold buffers and push the routed utilization over
# 54%, and 9 ps added 958 on the r08 routes.
SETUP_MARGIN           = 50
ROUTE_SETUP_MARGIN     = 20
HOLD_MARGIN            = 10
SRAM_HOLD_UNCERTAINTY  = 20
PORT_HOLD_UNCERTAINTY  = 20

# Routing
ROUTING_ADJUSTMENT = 0.25
ROUTE_ITERATIONS   = 64

# ECO room at sign-off: SLVT share of the logic cells, and the instances on paths that fail at the ECO's period
ECO_PERIOD_PS     = 1250
SLVT_MAX_PCT      = 28
ECO_TOUCH_MAX_PCT = 4

# Final views
FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
CELL_GDS   = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit ships no layout of the SRAM, so it stays an empty cell in the GDS.
GDS_EMPTY  = fakeram_.*

export SCAN_CHAINS CTS_ROOT_BUFFER CTS_BUFFERS SETUP_MARGIN ROUTE_SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_UNCERTAINTY PORT_HOLD_UNCERTAINTY
export ROUTING_ADJUSTMENT ROUTE_ITERATIONS FILL_CELLS CELL_GDS GDS_EMPTY NUM_THREADS
export ECO_PERIOD_PS SLVT_MAX_PCT ECO_TOUCH_MAX_PCT

.PHONY: stitch cts global_route detail_route finish route scan_shift eco_room routed_image check_chains check_routed \
	drop_phase signoff

stitch_INPUTS   = $(BUILD_DIR)/8_placed.odb constraints/func.sdc constraints/common.sdc
stitch_SETTINGS = SCAN_CELL SCAN_CHAINS DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLATFORM_DIR

cts_INPUTS   = $(BUILD_DIR)/9_stitched.odb constraints/func.sdc constraints/common.sdc flow/port_skew.tcl
cts_SETTINGS = DONT_USE CTS_ROOT_BUFFER CTS_BUFFERS SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_UNCERTAINTY PORT_HOLD_UNCERTAINTY MIN_ROUTING_LAYER \
	MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLATFORM_DIR

global_route_INPUTS   = $(BUILD_DIR)/10_cts.odb constraints/func.sdc constraints/common.sdc flow/port_skew.tcl
global_route_SETTINGS = DONT_USE ROUTE_SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_UNCERTAINTY PORT_HOLD_UNCERTAINTY ROUTING_ADJUSTMENT \
	MIN_ROUTING_LAYER \
	MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLATFORM_DIR

detail_route_INPUTS   = $(BUILD_DIR)/11_global_route.odb
detail_route_SETTINGS = ROUTE_ITERATIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

finish_INPUTS   = $(BUILD_DIR)/12_routed.odb constraints/func.sdc constraints/common.sdc flow/port_skew.tcl flow/final.tcl \
	flow/stream.py
finish_SETTINGS = DESIGN FILL_CELLS CELL_GDS GDS_EMPTY PLATFORM_DIR

$(eval $(call openroad_stage,stitch,9_stitched))
$(eval $(call openroad_stage,cts,10_cts))
$(eval $(call openroad_stage,global_route,11_global_route))
$(eval $(call openroad_stage,detail_route,12_routed))
$(eval $(call openroad_stage,finish,final))

route: detail_route

# The finish stage writes the views beside its database.
FINAL_VIEWS = $(BUILD_DIR)/final.v $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds

$(FINAL_VIEWS): $(BUILD_DIR)/final.odb
	@test -s $@

# Scan shift through every chain of a netlist ($(1)) in a work folder ($(2))
scan_shift_run = python3 scripts/scan_shift_sim.py $(1) --chains $(REPORT_DIR)/scan_chains.txt --work $(2)

# Scan shift through every chain of the final netlist
scan_shift: $(BUILD_DIR)/final.v
	$(call scan_shift_run,$(BUILD_DIR)/final.v,$(BUILD_DIR)/scan_shift)

# Picture of the routed layout
ROUTED_IMAGE = runs/ogd_routed.png

routed_image: $(BUILD_DIR)/final.def flow/image.py
	klayout -b -r flow/image.py -rd kind=routed -rd design=$(BUILD_DIR)/final.def -rd image=$(ROUTED_IMAGE) -rd size=600 \
		-rd lefs="$(LEFS)"

# SLVT share and ECO room of the final database
eco_room: $(BUILD_DIR)/final.odb
	$(OPENROAD) flow/eco_room.tcl > $(LOG_DIR)/eco_room.log 2>&1; status=$$?; \
	grep -E "^(logic cells|slow corner|instances on|eco room)" $(LOG_DIR)/eco_room.log || tail -n 20 $(LOG_DIR)/eco_room.log; \
	exit $$status

# Own checks of a revision's layout in its folder $(3): the floorplan targets and utilization of the L core on the
# routed layout with fill counted as free area (target $(1)), and the scan chains against the scan targets ($(2))
define layout_checks
$(1): $(3)/final.def
	python3 scripts/check_floorplan.py $(3)/final.def --lef $(LEFS)

$(2): $(3)/final.def
	python3 scripts/check_floorplan.py $(3)/final.def --lef $(LEFS) --chains $(REPORT_DIR)/scan_chains.txt
endef

$(eval $(call layout_checks,check_routed,check_chains,$(BUILD_DIR)))

# Static drop of a revision's layout with the bump lattice at a phase of BUMP_PHASE um, which the chip has not
# promised: the sign-off command's drop check alone. The feed points, and a copy of the revision's configuration
# that includes them in place of the committed ones, are written into the revision's folder. $(1) is the target,
# $(2) the revision's folder, $(3) the name of its configuration and $(4) the settings that the run takes.
BUMP_PHASE = 20

define drop_phase_rule
$(1): $(2)/final.odb
	python3 scripts/bump_sources.py $(PLACED_DEF) --pitch $(BUMP_PITCH) --first $(BUMP_PHASE) \
		--out $(2)/bumps_phase$(BUMP_PHASE).toml
	sed -e '/^include = /s|"signoff/ogd_bumps.toml"|"$(2)/bumps_phase$(BUMP_PHASE).toml"|' \
		-e '/^include = /s|"\$$$$bumps"|"$(2)/bumps_phase$(BUMP_PHASE).toml"|' signoff/$(3).toml \
		> $(2)/$(3)_phase$(BUMP_PHASE).toml
	test "$$$$(diff signoff/$(3).toml $(2)/$(3)_phase$(BUMP_PHASE).toml | grep -c '^> include = ')" = 1 || \
		{ echo "the copy of signoff/$(3).toml does not include the feed points of the $(BUMP_PHASE) um phase"; exit 1; }
	signoff run $(2)/$(3)_phase$(BUMP_PHASE).toml $(4) --only ir --out $$(SIGNOFF_OUT)/$(3)_phase$(BUMP_PHASE)
endef

$(eval $(call drop_phase_rule,drop_phase,$(BUILD_DIR),ogd,))

# Sign-off of the final layout, then our own checks, then the same for the 1.25 ns and the 1.20 ns ECO. Every check
# runs, and any failure fails the target: a revision's failed own check does not keep the sign-off command from the
# next revision. The ECO's detailed routing and a sign-off run do not fit in 47 GB side by side (r11), so the ECOs
# are built afterwards, one after the other. Each revision takes its own sign-off flags, which default to
# SIGNOFF_FLAGS: --record renews runs/signoff.csv, and a release run takes --release with a SIGNOFF_OUT of its own.
SIGNOFF_FLAGS        ?=
OGD_SIGNOFF_FLAGS    ?= $(SIGNOFF_FLAGS)
ECO_SIGNOFF_FLAGS    ?= $(SIGNOFF_FLAGS)
ECO833_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_OUT          ?= build/signoff

signoff: $(FINAL_VIEWS)
	status=0; \
	$(MAKE) fourstate || status=1; \
	signoff run signoff/ogd.toml $(OGD_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ogd || status=1; \
	$(MAKE) scan_shift || status=1; \
	$(MAKE) check_floorplan || status=1; \
	$(MAKE) check_routed || status=1; \
	$(MAKE) check_chains || status=1; \
	$(MAKE) check_bumps || status=1; \
	$(MAKE) drop_phase || status=1; \
	$(MAKE) eco_room || status=1; \
	$(MAKE) eco || status=1; \
	$(MAKE) eco_signoff || status=1; \
	$(MAKE) eco_scan_shift || status=1; \
	$(MAKE) eco_routed || status=1; \
	$(MAKE) eco_chains || status=1; \
	$(MAKE) eco_drop_phase || status=1; \
	$(MAKE) eco_833 || status=1; \
	$(MAKE) eco_833_signoff || status=1; \
	$(MAKE) eco_833_scan_shift || status=1; \
	$(MAKE) eco_833_routed || status=1; \
	$(MAKE) eco_833_chains || status=1; \
	$(MAKE) eco_833_drop_phase || status=1; \
	$(MAKE) views || status=1; \
	exit $$status
