# Timing ECO of ogd at 1.25 ns on the frozen final database

ECO_DIR        = $(BUILD_DIR)/eco
ECO_LOG_DIR    = $(ECO_DIR)/logs
ECO_REPORT_DIR = $(ECO_DIR)/reports
ECO_SDC        = $(ECO_DIR)/func.sdc

# Repair, in ps. The setup margin covers the nets that the ECO estimates from global routes until they are
# extracted. Hold is repaired on the flow's extraction, which lost about 1 ps to sign-off in r09, so a smaller
# margin than the flow's keeps 5 ps.
ECO_SETUP_MARGIN = 25
ECO_HOLD_MARGIN  = 8

# SLVT limit of the ECO. Its period and touch limit are those of the flow's ECO room check.
ECO_SLVT_MAX_PCT = 32

export ECO_DIR ECO_REPORT_DIR ECO_SDC ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLVT_MAX_PCT

.PHONY: eco eco_sdc eco_repair eco_route eco_finish eco_scan_shift eco_routed eco_chains eco_drop_phase eco_signoff

# The flow's finish stage writes the parasitics beside the frozen database.
$(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb
	@test -s $@

# Functional constraints with the clock at an ECO's period, written into its folder ($(1)) from those of the frozen
# design with the period that the setting $(2) gives. The copy lies in the build folder, so it sources the common
# part from the constraints folder.
define eco_sdc_rule
$(1)/sdc.key: constraints/func.sdc FORCE
	$$(call key,constraints/func.sdc,$(2))

$(1)/func.sdc: $(1)/sdc.key
	sed -e 's/^set clk_period [0-9.]*$$$$/set clk_period $$($(2))/' \
		-e 's/^source \[file join \[file dirname \[info script\]\] common.sdc\]$$$$/source constraints\/common.sdc/' \
		constraints/func.sdc > $$@.new
	grep -qx 'set clk_period $$($(2))' $$@.new
	grep -qx 'source constraints/common.sdc' $$@.new
	mv $$@.new $$@
endef

$(eval $(call eco_sdc_rule,$(ECO_DIR),ECO_PERIOD_PS))
eco_sdc: $(ECO_SDC)

# One OpenROAD stage of an ECO in the folder $(1): make target $(2), key $(3).key, database $(4).odb. Its scripts
# are $(2)_SCRIPTS, of which the last runs, with the settings $(5) in front of the command.
define eco_stage_in
$(2): $(1)/$(4).odb

$(1)/$(3).key: $$($(2)_INPUTS) flow/kit.tcl eco/changes.tcl $$($(2)_SCRIPTS) FORCE
	$$(call key,$$($(2)_INPUTS) flow/kit.tcl eco/changes.tcl $$($(2)_SCRIPTS),$(KIT_SETTINGS) $$($(2)_SETTINGS))

$(1)/$(4).odb: $(1)/$(3).key
	@mkdir -p $(1)/logs $(1)/reports
	$(5) $(OPENROAD) $$(lastword $$($(2)_SCRIPTS)) > $(1)/logs/$(4).log 2>&1 || { tail -n 40 $(1)/logs/$(4).log; exit 1; }
	@grep -E "^(start at|after|at global route|frozen layout|cells touched|SLVT|nets routed|routing violations|minutes|flavour|cells:)" \
		$(1)/logs/$(4).log || true
endef

eco_repair_INPUTS   = $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(ECO_SDC) constraints/common.sdc flow/port_skew.tcl
eco_repair_SETTINGS = DONT_USE FILL_CELLS TAP_CELL ECO_PERIOD_PS ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
	SRAM_HOLD_UNCERTAINTY PORT_HOLD_UNCERTAINTY ECO_TOUCH_MAX_PCT ECO_SLVT_MAX_PCT ROUTING_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	MIN_CLK_ROUTING_LAYER PLATFORM_DIR

eco_route_INPUTS   = $(ECO_DIR)/1_repaired.odb
eco_route_SETTINGS = ROUTE_ITERATIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

eco_finish_INPUTS   = $(ECO_DIR)/2_routed.odb flow/final.tcl flow/stream.py
eco_finish_SETTINGS = DESIGN FILL_CELLS CELL_GDS GDS_EMPTY PLATFORM_DIR

eco_repair_SCRIPTS = eco/round.tcl eco/repair.tcl
eco_route_SCRIPTS  = eco/route.tcl
eco_finish_SCRIPTS = eco/finish.tcl

$(eval $(call eco_stage_in,$(ECO_DIR),eco_repair,repair,1_repaired))
$(eval $(call eco_stage_in,$(ECO_DIR),eco_route,route,2_routed))
$(eval $(call eco_stage_in,$(ECO_DIR),eco_finish,finish,final))

# The finish stage writes the views and the extracted parasitics beside its database.
ECO_VIEWS = $(ECO_DIR)/final.v $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.spef

$(ECO_VIEWS): $(ECO_DIR)/final.odb
	@test -s $@

# Cells touched, SLVT share and timing of an ECO's database, on its own extraction: $(1) its folder, $(2) the
# settings in front of the command
eco_check_run = $(2) $(OPENROAD) eco/check.tcl > $(1)/logs/check.log 2>&1; status=$$?; \
	grep -E "^(cells touched|SLVT|setup|hold|failing|electrical|eco)" $(1)/logs/check.log || \
		tail -n 20 $(1)/logs/check.log; \
	exit $$status

eco: $(ECO_VIEWS) $(ECO_SDC)
	$(call eco_check_run,$(ECO_DIR),)

# Scan shift through every chain of the ECO's netlist, whose hold buffers may sit on the chains
eco_scan_shift: $(ECO_DIR)/final.v
	$(call scan_shift_run,$(ECO_DIR)/final.v,$(ECO_DIR)/scan_shift)

# Floorplan targets and utilization of the L core on the ECO's routed layout, and its scan chains
$(eval $(call layout_checks,eco_routed,eco_chains,$(ECO_DIR)))

# Static drop of the ECO's layout with the bump lattice at a 20 um phase
$(eval $(call drop_phase_rule,eco_drop_phase,$(ECO_DIR),ogd_eco,-D build=$(BUILD_DIR)))

# The sign-off run waits for the ECO's database, not for its own limits check.
eco_signoff: $(ECO_VIEWS) $(ECO_SDC)
	signoff run signoff/ogd_eco.toml -D build=$(BUILD_DIR) $(ECO_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ogd_eco
