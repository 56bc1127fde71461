# Timing ECO of ogd at 1.20 ns (the 833 MHz grade) on the frozen final database, in its own folder, and its checks.
# It shares the constraint copy and the routing, finish and limit scripts with the 1.25 ns ECO, which it leaves as
# it is: its folder, its settings and its stage keys.

ECO833_DIR       = $(BUILD_DIR)/eco_833
ECO833_SDC       = $(ECO833_DIR)/func.sdc
ECO833_PERIOD_PS = 1200

# Repair, in ps. The 25 ps margin of the 1.25 ns ECO would work on every path that fails at 1.175 ns, whose cells
# are 4.97% of the frozen ones, over the touch limit. Detailed routing took 4.9 ps of the slack that this ECO had
# at global route in r17, so the margin is 10 ps. Hold keeps the 1.25 ns ECO's margin, which left +8.0 ps at FF
# at sign-off.
ECO833_SETUP_MARGIN = 10
ECO833_HOLD_MARGIN  = 8

# The settings that the ECO scripts read, for a recipe of this ECO
ECO833_ENV = ECO_DIR=$(ECO833_DIR) ECO_REPORT_DIR=$(ECO833_DIR)/reports ECO_SDC=$(ECO833_SDC) \
	ECO_PERIOD_PS=$(ECO833_PERIOD_PS) ECO_SETUP_MARGIN=$(ECO833_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO833_HOLD_MARGIN)

.PHONY: eco_833 eco_833_sdc eco_833_repair eco_833_route eco_833_finish eco_833_scan_shift eco_833_routed \
	eco_833_chains eco_833_drop_phase eco_833_signoff eco_833_paths eco_833_image

$(eval $(call eco_sdc_rule,$(ECO833_DIR),ECO833_PERIOD_PS))
eco_833_sdc: $(ECO833_SDC)

eco_833_repair_INPUTS   = $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(ECO833_SDC) constraints/common.sdc flow/port_skew.tcl
eco_833_repair_SCRIPTS  = eco/round.tcl eco/reroute_833.txt eco/repair_833.tcl
eco_833_repair_SETTINGS = DONT_USE FILL_CELLS TAP_CELL ECO833_PERIOD_PS ECO833_SETUP_MARGIN ECO833_HOLD_MARGIN \
	SRAM_HOLD_UNCERTAINTY PORT_HOLD_UNCERTAINTY ECO_TOUCH_MAX_PCT ECO_SLVT_MAX_PCT ROUTING_ADJUSTMENT DIE_SIZE NOTCH_SIZE \
	CORE_MARGIN UTILIZATION_MAX MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLATFORM_DIR

eco_833_route_INPUTS   = $(ECO833_DIR)/1_repaired.odb
eco_833_route_SCRIPTS  = eco/route.tcl
eco_833_route_SETTINGS = ROUTE_ITERATIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

eco_833_finish_INPUTS   = $(ECO833_DIR)/2_routed.odb flow/final.tcl flow/stream.py
eco_833_finish_SCRIPTS  = eco/finish.tcl
eco_833_finish_SETTINGS = DESIGN FILL_CELLS CELL_GDS GDS_EMPTY PLATFORM_DIR

$(eval $(call eco_stage_in,$(ECO833_DIR),eco_833_repair,repair,1_repaired,$(ECO833_ENV)))
$(eval $(call eco_stage_in,$(ECO833_DIR),eco_833_route,route,2_routed,$(ECO833_ENV)))
$(eval $(call eco_stage_in,$(ECO833_DIR),eco_833_finish,finish,final,$(ECO833_ENV)))

ECO833_VIEWS = $(ECO833_DIR)/final.v $(ECO833_DIR)/final.def $(ECO833_DIR)/final.gds $(ECO833_DIR)/final.spef

$(ECO833_VIEWS): $(ECO833_DIR)/final.odb
	@test -s $@

# Cells touched by kind against the frozen database, SLVT share, and timing at 1.20 ns on the ECO's own extraction
eco_833: $(ECO833_VIEWS) $(ECO833_SDC)
	$(call eco_check_run,$(ECO833_DIR),$(ECO833_ENV))

# Scan shift through every chain of the ECO's netlist
eco_833_scan_shift: $(ECO833_DIR)/final.v
	$(call scan_shift_run,$(ECO833_DIR)/final.v,$(ECO833_DIR)/scan_shift)

# Floorplan targets and utilization of the L core on the ECO's routed layout, its scan chains, and its static drop
# with the bump lattice at a 20 um phase
$(eval $(call layout_checks,eco_833_routed,eco_833_chains,$(ECO833_DIR)))
$(eval $(call drop_phase_rule,eco_833_drop_phase,$(ECO833_DIR),ogd_eco_833,-D build=$(BUILD_DIR)))

eco_833_signoff: $(ECO833_VIEWS) $(ECO833_SDC)
	signoff run signoff/ogd_eco_833.toml -D build=$(BUILD_DIR) $(ECO833_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ogd_eco_833

# Paths below the repair margin at 1.20 ns on the frozen database, grouped by their registers
eco_833_paths: $(BUILD_DIR)/final.odb $(ECO833_SDC)
	@mkdir -p $(ECO833_DIR)/reports $(ECO833_DIR)/logs
	ECO_PATHS_DB=$(BUILD_DIR)/final.odb ECO_PATHS_SPEF=$(BUILD_DIR)/final.spef ECO_PATHS_SDC=$(ECO833_SDC) \
		ECO_PERIOD_PS=$(ECO833_PERIOD_PS) ECO_PATHS_MARGIN=$(ECO833_SETUP_MARGIN) \
		ECO_PATHS_REPORT=$(ECO833_DIR)/reports/frozen_paths.txt \
		$(OPENROAD) flow/eco_paths.tcl > $(ECO833_DIR)/logs/frozen_paths.log 2>&1 || \
		{ tail -n 20 $(ECO833_DIR)/logs/frozen_paths.log; exit 1; }
	head -n 1 $(ECO833_DIR)/reports/frozen_paths.txt

# Picture of the ECO's routed layout
ECO833_ROUTED_IMAGE = runs/ogd_eco_833_routed.png

eco_833_image: $(ECO833_DIR)/final.def flow/image.py
	klayout -b -r flow/image.py -rd kind=routed -rd design=$(ECO833_DIR)/final.def -rd image=$(ECO833_ROUTED_IMAGE) \
		-rd size=600 -rd lefs="$(LEFS)"
