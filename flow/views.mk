# Hand-off views of the three revisions, and our own check of them

# Each revision's views lie beside its final database. The GDS, netlist and parasitics are the ones that the
# finish stage writes, linked under the design's name. The kit's extraction rules give one corner (typical), so
# one SPEF serves the slow and the fast timing.
VIEWS_DIR     ?= $(BUILD_DIR)/views
ECO_VIEWS_DIR ?= $(ECO_DIR)/views
ECO833_VIEWS_DIR ?= $(ECO833_DIR)/views
VIEW_MODES     = func shift
VIEW_CORNERS   = slow fast
# Sessions side by side, each about 1.6 GB, which share NUM_THREADS: at most four, each with an equal share
VIEW_JOBS      := $(shell n=$(NUM_THREADS); echo $$(( n < 4 ? n : 4 )))
VIEW_THREADS   := $(shell echo $$(( $(NUM_THREADS) / $(VIEW_JOBS) )))
VIEW_OPENROAD   = OMP_NUM_THREADS=$(VIEW_THREADS) $(call openroad_threads,$(VIEW_THREADS))

# The sign-off helper that the constraints source for their port budgets
SIGNOFF_SDC_HELPER = /opt/signoff/sdc.tcl

.PHONY: views check_views_final check_views_eco

mode_of   = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))
view_cases = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

# Views of the revision in folder $(1), then the slack files of our check
view_files = $(1)/$(DESIGN).lef \
	$(foreach case,$(view_cases),$(1)/$(DESIGN)_$(case).sdc $(1)/work/$(case).standalone.slack) \
	$(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN)_func_$(corner).lib) $(1)/work/liberty.ports

# One OpenROAD session: $(1) script in flow/, $(2) log, $(3) its settings
view_run = mkdir -p $(dir $(2)) && \
	$(3) $(VIEW_OPENROAD) flow/$(1).tcl > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# Views of one revision: $(1) views folder, $(2) final database folder, $(3) functional constraints, $(4) name.
# The views take the database and its constraints as they stand, so make views never runs the flow again. Their
# content still keys every stage.
define revision_views
.SECONDARY: $(foreach stage,database abstract $(foreach case,$(view_cases),sdc_$(case) timing_$(case)) \
	$(foreach corner,$(VIEW_CORNERS),model_$(corner)),$(1)/work/$(stage).key) \
	$(foreach case,$(view_cases),$(1)/work/$(case).project.slack $(1)/work/$(DESIGN)_$(case)_model.sdc)

$(1)/work/database.key: FORCE
	$$(call key,$(2)/final.odb $(2)/final.spef,DESIGN $(KIT_SETTINGS) PLATFORM_DIR)

# Abstract
$(1)/work/abstract.key: $(1)/work/database.key flow/abstract.tcl flow/kit.tcl FORCE
	$$(call key,$$(filter-out FORCE,$$^),)

$(1)/$(DESIGN).lef: $(1)/work/abstract.key
	$$(call view_run,abstract,$(1)/logs/abstract.log,VIEW_SOURCE=$(2) VIEW_WORK=$(1)/work VIEW_LEF=$$@)
	@tail -n 1 $(1)/logs/abstract.log

# Standalone constraints of each mode and corner, and the slacks of the project's constraints beside them. A port
# budget counts from a register's clock arrival, which differs between the corners, so each corner has its own SDC.
$(1)/work/sdc_%.key: $(1)/work/database.key $(foreach mode,$(filter-out func,$(VIEW_MODES)),constraints/$(mode).sdc) \
		constraints/common.sdc $(SIGNOFF_SDC_HELPER) flow/view_timing.tcl scripts/standalone_sdc.py flow/kit.tcl FORCE
	$$(call key,$$(filter-out FORCE,$$^) $(3),)

$(1)/$(DESIGN)_%.sdc $(1)/work/%.project.slack $(1)/work/$(DESIGN)_%_model.sdc: $(1)/work/sdc_%.key
	$$(call view_run,view_timing,$(1)/logs/$$*.project.log,VIEW_SOURCE=$(2) VIEW_WORK=$(1)/work \
		VIEW_MODE=$$(call mode_of,$$*) VIEW_CORNER=$$(call corner_of,$$*) VIEW_CONSTRAINTS=project \
		VIEW_SDC=$$(if $$(filter func,$$(call mode_of,$$*)),$(3),constraints/$$(call mode_of,$$*).sdc))
	python3 scripts/standalone_sdc.py $(1)/work/$$*.read.sdc $(1)/work/$$*.arrivals \
		--title "Standalone $$(call mode_of,$$*) constraints of $(DESIGN) at the $$(call corner_of,$$*) corner" \
		--out $(1)/$(DESIGN)_$$*.sdc --model $(1)/work/$(DESIGN)_$$*_model.sdc

# Liberty models of the functional mode, one session a corner. write_timing_model counts the clock port's driving
# cell into every arc, so the model's constraints have no driving cells.
$(1)/work/model_%.key: $(1)/work/database.key $(1)/work/$(DESIGN)_func_%_model.sdc flow/timing_model.tcl \
		flow/kit.tcl FORCE
	$$(call key,$$(filter-out FORCE,$$^),)

$(1)/$(DESIGN)_func_%.lib: $(1)/work/model_%.key
	$$(call view_run,timing_model,$(1)/logs/model_$$*.log,VIEW_SOURCE=$(2) VIEW_CORNER=$$* \
		VIEW_SDC=$(1)/work/$(DESIGN)_func_$$*_model.sdc VIEW_LIBERTY=$$@)
	@tail -n 1 $(1)/logs/model_$$*.log

$(1)/work/liberty.ports: $(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN)_func_$(corner).lib) flow/liberty_ports.tcl
	VIEW_PORTS=$$@ VIEW_LIBERTIES="$$(filter %.lib,$$^)" sta -no_init -no_splash -exit flow/liberty_ports.tcl \
		> $(1)/logs/liberty_ports.log 2>&1 || { tail -n 30 $(1)/logs/liberty_ports.log; exit 1; }

# Timing of the database with the standalone constraints
$(1)/work/timing_%.key: $(1)/work/database.key $(1)/$(DESIGN)_%.sdc flow/view_timing.tcl flow/kit.tcl FORCE
	$$(call key,$$(filter-out FORCE,$$^),)

$(1)/work/%.standalone.slack: $(1)/work/timing_%.key
	$$(call view_run,view_timing,$(1)/logs/$$*.standalone.log,VIEW_SOURCE=$(2) VIEW_WORK=$(1)/work \
		VIEW_MODE=$$(call mode_of,$$*) VIEW_CORNER=$$(call corner_of,$$*) VIEW_CONSTRAINTS=standalone \
		VIEW_SDC=$(1)/$(DESIGN)_$$*.sdc)

# Links to the views that the flow writes, then the check: LEF pins against the netlist and the placed pins,
# the ports of each Liberty model as OpenSTA reads it, and the slack through every port with the standalone
# constraints against the project's, within 1 ps.
check_views_$(4):
	@for name in gds v spef def; do test -s $(2)/final.$$$$name || { echo "$(2)/final.$$$$name is missing"; exit 1; }; done
	@for name in gds v spef; do ln -sfr $(2)/final.$$$$name $(1)/$(DESIGN).$$$$name; done
	@echo "views of $(2)/final.odb in $(1)"
	python3 scripts/check_views.py --design $(DESIGN) --lef $(1)/$(DESIGN).lef --def $(2)/final.def \
		--netlist $(2)/final.v --liberty $(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN)_func_$(corner).lib) \
		--liberty-ports $(1)/work/liberty.ports --timing $(foreach case,$(view_cases),$(1)/work/$(case)) \
		| tee $(1)/check.txt
endef

$(eval $(call revision_views,$(VIEWS_DIR),$(BUILD_DIR),constraints/func.sdc,final))
$(eval $(call revision_views,$(ECO_VIEWS_DIR),$(ECO_DIR),$(ECO_SDC),eco))
$(eval $(call revision_views,$(ECO833_VIEWS_DIR),$(ECO833_DIR),$(ECO833_SDC),eco_833))

# Views of the three revisions, then the check of each. A revision whose views fail to build does not keep the
# others from their check.
views:
	status=0; \
	$(MAKE) -k -j$(VIEW_JOBS) $(call view_files,$(VIEWS_DIR)) $(call view_files,$(ECO_VIEWS_DIR)) \
		$(call view_files,$(ECO833_VIEWS_DIR)) || status=1; \
	$(MAKE) --no-print-directory check_views_final || status=1; \
	$(MAKE) --no-print-directory check_views_eco || status=1; \
	$(MAKE) --no-print-directory check_views_eco_833 || status=1; \
	exit $$status
