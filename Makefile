SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := final

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

BUILD := $(CURDIR)/build
FLOW_BUILD := $(BUILD)/flow
TECH_DIR := $(FLOW_BUILD)/tech
STAMPS := $(FLOW_BUILD)/stamps
CHECKS := $(FLOW_BUILD)/checks
RESULTS := $(FLOW_BUILD)/results/asap7/txsch/base
VT_LIST := $(shell sed -nE 's/^export ASAP7_USE_VT = //p' flow/config.mk)

.PHONY: help FORCE
help:
	@echo "make synth | floorplan | global-place | place | cts | global-route | route | eco | final | views | signoff"
	@echo "make ci-flow | check-floorplan | report-timing | report-endpoints | report-clock | layout-image | clean-flow"

# ORFS

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	TECH_DIR=$(TECH_DIR) \
	RTL_FILES="$(RTL_FILES)" \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$$(cat $(TECH_DIR)/dont_use.txt)"

# STAGE HASHES
# A stage reruns when the content of its inputs changes, never on dates alone.
# Each hash also takes the hash of the stage before it. Synthesis takes the
# cell lists that it reads in place of the set-up script.

TECH_INPUTS := flow/tech/setup.tcl flow/config.mk
SYNTH_INPUTS := $(RTL_FILES) flow/config.mk flow/keep_registers.tcl flow/constraints/txsch.sdc flow/constraints/flow.sdc $(TECH_DIR)/dont_use.txt $(TECH_DIR)/synthesis_cells.txt
FLOORPLAN_INPUTS := $(TECH_DIR)/cells.mk flow/config.mk flow/physical.mk flow/scan_area.tcl flow/core_size.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/rc.tcl
GLOBAL_PLACE_INPUTS := flow/physical.mk flow/scan_stitch.tcl
PLACE_INPUTS := flow/physical.mk flow/margins.mk flow/place_repair.tcl flow/repair_bound.tcl flow/slvt_cap.tcl flow/release_region.tcl flow/legalize.tcl
CTS_INPUTS := flow/route.mk flow/margins.mk flow/clock_tree.tcl flow/clock_reach.tcl flow/clock_split.tcl flow/rc.tcl flow/cts_repair.tcl flow/mend_hold.tcl flow/slvt_cap.tcl flow/repair_bound.tcl flow/legalize.tcl
GLOBAL_ROUTE_INPUTS := flow/route.mk flow/margins.mk flow/rc.tcl flow/global_route.tcl flow/slvt_cap.tcl flow/repair_bound.tcl flow/legalize.tcl
ROUTE_INPUTS := flow/route.mk
ECO_INPUTS := flow/route.mk flow/eco.tcl flow/eco_apply.tcl flow/eco_hold.tcl flow/final_rc.tcl
FINAL_INPUTS := flow/route.mk flow/final_rc.tcl flow/final_timing.tcl
VIEWS_INPUTS := scripts/write_views.tcl scripts/check_views_block.tcl scripts/view_arcs.tcl scripts/correct_output_arcs.py flow/constraints/txsch.sdc flow/constraints/func.sdc flow/constraints/shift.sdc

$(STAMPS)/tech.hash: $(TECH_INPUTS) FORCE
$(STAMPS)/synth.hash: $(SYNTH_INPUTS) FORCE
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash $(FLOORPLAN_INPUTS) FORCE
$(STAMPS)/global_place.hash: $(STAMPS)/floorplan.hash $(GLOBAL_PLACE_INPUTS) FORCE
$(STAMPS)/place.hash: $(STAMPS)/global_place.hash $(PLACE_INPUTS) FORCE
$(STAMPS)/cts.hash: $(STAMPS)/place.hash $(CTS_INPUTS) FORCE
$(STAMPS)/global_route.hash: $(STAMPS)/cts.hash $(GLOBAL_ROUTE_INPUTS) FORCE
$(STAMPS)/route.hash: $(STAMPS)/global_route.hash $(ROUTE_INPUTS) FORCE
$(STAMPS)/eco.hash: $(STAMPS)/route.hash $(ECO_INPUTS) FORCE
$(STAMPS)/final.hash: $(STAMPS)/eco.hash $(FINAL_INPUTS) FORCE
$(STAMPS)/views.hash: $(STAMPS)/final.hash $(VIEWS_INPUTS) FORCE

$(STAMPS)/%.hash:
	@mkdir -p $(@D)
	@{ echo "$(FLOW_HOME) $(VT_LIST) $(NUM_CORES)"; for file in $(filter-out FORCE,$^); do sha256sum < $$file; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $* inputs changed"; fi

# STAGES

$(TECH_DIR)/dont_use.txt $(TECH_DIR)/synthesis_cells.txt $(TECH_DIR)/cells.mk: $(STAMPS)/tech.done ;

$(STAMPS)/tech.done: $(STAMPS)/tech.hash
	tclsh flow/tech/setup.tcl $(FLOW_HOME)/platforms/asap7 $(TECH_DIR) $(VT_LIST)
	touch $@

$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/tech.done
	@test -n "$(RTL_FILES)" || { echo "no RTL files in rtl/"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) clean_floorplan
	$(ORFS) do-2_1_floorplan
	@# flow/floorplan.tcl has placed every macro, so the macro placer is skipped.
	cp $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/global_place.hash $(STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) clean_cts
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

$(STAMPS)/global_route.done: $(STAMPS)/global_route.hash $(STAMPS)/cts.done
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/global_route.done
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	touch $@

# The ECO round reads the router's database and writes the one that fill
# reads. The written database is the sign that the round ended. A round that
# fails is written to checks/eco.result as FAIL and to the log, and the
# router's database goes on unrepaired, so that the GDS and the sign-off run
# still show what is left.
$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	rm -f $(RESULTS)/5_2_route.odb $(CHECKS)/eco.result $(FLOW_BUILD)/objects/asap7/txsch/base/eco_swaps.txt
	mkdir -p $(CHECKS)
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
		&& $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply \
		&& test -f $(RESULTS)/5_2_route.odb; then \
		echo PASS > $(CHECKS)/eco.result; \
	else \
		echo FAIL > $(CHECKS)/eco.result; \
		echo "eco: FAIL, the round stopped; the router's database goes on unrepaired"; \
		cp $(RESULTS)/5_2_route_drt.odb $(RESULTS)/5_2_route.odb; \
	fi
	rm -f $(RESULTS)/5_2_route_hold.odb $(CHECKS)/eco_hold.result
	if grep -qx PASS $(CHECKS)/eco.result \
		&& $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold; then \
		if test -f $(RESULTS)/5_2_route_hold.odb; then mv $(RESULTS)/5_2_route_hold.odb $(RESULTS)/5_2_route.odb; fi; \
		echo PASS > $(CHECKS)/eco_hold.result; \
	else \
		echo FAIL > $(CHECKS)/eco_hold.result; \
		echo "eco hold: FAIL, the round stopped; the swapped database goes on without hold buffers"; \
	fi
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/eco.done
	$(ORFS) clean_finish
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	touch $@

.PHONY: tech synth floorplan global-place place cts global-route route eco final
tech: $(STAMPS)/tech.done
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global-place: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
global-route: $(STAMPS)/global_route.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

# HAND-OFF VIEWS
# Liberty models from the functional mode, one session a corner, and an SDC
# for each sign-off mode. The shift mode needs no model of its own, since
# every arc that it times is in the functional model at the same value, which
# the read-back check confirms. That check runs last, and the views stand only
# if it passes.

VIEWS := $(BUILD)/views
VIEW_MODELS := $(FLOW_BUILD)/objects/asap7/txsch/base/views_models
VIEW_REPORTS := $(FLOW_BUILD)/reports/asap7/txsch/base
VIEW_THREADS ?= 4
FUNC_SDC := $(CURDIR)/flow/constraints/txsch.sdc $(CURDIR)/flow/constraints/func.sdc
SHIFT_SDC := $(CURDIR)/flow/constraints/shift.sdc

define write_view
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(3) \
		CORNERS=$(2) VIEW_SDC="$(1)" VIEW_THREADS=$(VIEW_THREADS) \
		CHECK_RESULT=$(CHECKS)/views_$(3).result $(4)
	grep -qx PASS $(CHECKS)/views_$(3).result
endef

# write_timing_model leaves the block's wire from each output driver to its
# pin out of the clock-to-output tables, so the models are written aside and
# reach the views only once their tables are shifted onto the block's own
# arrivals at the port load, timed as the read-back check times them.
define correct_view
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views_block.tcl RUN_LOG_NAME_STEM=views_block_$(1) \
		CORNERS=$(1) CHECK_SDC=$(VIEWS)/txsch_func.sdc CHECK_ARCS=$(VIEW_MODELS)/block_func_$(1).arcs \
		VIEW_THREADS=$(VIEW_THREADS) CHECK_RESULT=$(CHECKS)/views_block_$(1).result
	grep -qx PASS $(CHECKS)/views_block_$(1).result
	python3 scripts/correct_output_arcs.py --liberty $(VIEW_MODELS)/txsch_$(1).lib \
		--block-arcs $(VIEW_MODELS)/block_func_$(1).arcs --sdc $(VIEWS)/txsch_func.sdc \
		--output $(VIEWS)/txsch_$(1).lib --report $(VIEW_REPORTS)/views_correction_$(1).rpt
endef

$(STAMPS)/views.done: $(STAMPS)/views.hash $(STAMPS)/final.done
	rm -rf $(VIEWS) $(VIEW_MODELS) $(CHECKS)/views_block_*.result
	mkdir -p $(VIEWS) $(VIEW_MODELS) $(VIEW_REPORTS) $(CHECKS)
	$(call write_view,$(FUNC_SDC),slow,txsch_slow,VIEW_LIBRARY=txsch_slow VIEW_LIBERTY=$(VIEW_MODELS)/txsch_slow.lib VIEW_LEF=$(VIEWS)/txsch.lef VIEW_SDC_OUT=$(VIEWS)/txsch_func.sdc)
	$(call write_view,$(FUNC_SDC),fast,txsch_fast,VIEW_LIBRARY=txsch_fast VIEW_LIBERTY=$(VIEW_MODELS)/txsch_fast.lib)
	$(call write_view,$(SHIFT_SDC),slow,shift_sdc,VIEW_SDC_OUT=$(VIEWS)/txsch_shift.sdc)
	$(call correct_view,slow)
	$(call correct_view,fast)
	cp $(RESULTS)/6_final.gds $(VIEWS)/txsch.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/txsch.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/txsch.spef
	$(MAKE) --no-print-directory check-views
	touch $@

.PHONY: views
views: $(STAMPS)/views.done

# VIEW READ-BACK
# The block's own arcs at each mode and corner, then the models on two
# instances in a parent against each mode, then the LEF against the routed
# database. In shift, arcs of the model that the block lacks are allowed.
# The targets read the views that are there and start no stage.
# CHECK_VIEWS_DIR points them at a copy of the views, to show the check
# failing on a model with a wrong arc.

CHECK_VIEWS_DIR ?= $(VIEWS)
override CHECK_VIEWS_DIR := $(abspath $(CHECK_VIEWS_DIR))
VIEW_CHECK := $(FLOW_BUILD)/objects/asap7/txsch/base/views_check

.PHONY: check-views check-views-block check-views-models
check-views: check-views-block
	$(MAKE) --no-print-directory check-views-models

# The four block sessions run side by side on one thread each.
check-views-block:
	$(call need,$(RESULTS)/6_final.odb)
	$(call need,$(RESULTS)/6_final.spef)
	rm -rf $(VIEW_CHECK) $(CHECKS)/check_views_block_*.result
	mkdir -p $(VIEW_CHECK) $(CHECKS)
	@for view in func_slow func_fast shift_slow shift_fast; do \
		mode=$${view%_*}; corner=$${view#*_}; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views_block.tcl RUN_LOG_NAME_STEM=check_views_block_$$view \
			CORNERS=$$corner CHECK_SDC=$(CHECK_VIEWS_DIR)/txsch_$$mode.sdc CHECK_ARCS=$(VIEW_CHECK)/block_$$view.arcs \
			VIEW_THREADS=1 CHECK_RESULT=$(CHECKS)/check_views_block_$$view.result > /dev/null 2>&1 & \
	done; wait
	@status=0; \
	for view in func_slow func_fast shift_slow shift_fast; do \
		if grep -qx PASS $(CHECKS)/check_views_block_$$view.result 2>/dev/null; then echo "block $$view: PASS"; \
		else echo "block $$view: FAIL, see logs/asap7/txsch/base/check_views_block_$$view.log"; status=1; fi; \
	done; \
	exit $$status

define check_view_models
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl RUN_LOG_NAME_STEM=check_views_$(1) \
		CHECK_MODE=$(1) CHECK_SLOW_LIB=$(CHECK_VIEWS_DIR)/txsch_slow.lib CHECK_FAST_LIB=$(CHECK_VIEWS_DIR)/txsch_fast.lib \
		CHECK_LEF=$(CHECK_VIEWS_DIR)/txsch.lef CHECK_WORK=$(VIEW_CHECK) VIEW_THREADS=$(VIEW_THREADS) \
		CHECK_REPORT=$(VIEW_REPORTS)/views_$(1).rpt CHECK_RESULT=$(CHECKS)/check_views_$(1).result $(2) || true
endef

# Compares against the block arcs that check-views-block left.
check-views-models:
	rm -f $(CHECKS)/check_views_func.result $(CHECKS)/check_views_shift.result $(CHECKS)/check_lef.result
	mkdir -p $(VIEW_REPORTS) $(CHECKS)
	$(call check_view_models,func)
	$(call check_view_models,shift,CHECK_EXTRA_ARCS=1)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_lef.tcl RUN_LOG_NAME_STEM=check_lef \
		CHECK_LEF=$(CHECK_VIEWS_DIR)/txsch.lef CHECK_REPORT=$(VIEW_REPORTS)/views_lef.rpt \
		CHECK_RESULT=$(CHECKS)/check_lef.result || true
	@status=0; \
	for check in check_views_func check_views_shift check_lef; do \
		if grep -qx PASS $(CHECKS)/$$check.result 2>/dev/null; then echo "$$check: PASS"; else echo "$$check: FAIL"; status=1; fi; \
	done; \
	grep -h "compared\|note:" $(VIEW_REPORTS)/views_func.rpt $(VIEW_REPORTS)/views_shift.rpt 2>/dev/null; \
	exit $$status

# SIGN-OFF
# The full run from the final database, then the project's own reports of what
# the command does not measure. Both run, and the target fails if either does.

.PHONY: signoff
signoff: $(STAMPS)/final.done
	@status=0; \
	signoff run signoff/txsch.toml --out $(BUILD)/signoff-full -j $(NUM_CORES) --record || status=1; \
	grep -qx PASS $(CHECKS)/eco.result 2>/dev/null || { echo "eco: the ECO round did not pass"; status=1; }; \
	grep -qx PASS $(CHECKS)/eco_hold.result 2>/dev/null || { echo "eco hold: the hold buffer round did not pass"; status=1; }; \
	$(MAKE) --no-print-directory reports || status=1; \
	bash scripts/scan_shift.sh $(RESULTS)/6_final.v || status=1; \
	bash scripts/xprop_reset.sh || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	rows=$$(grep -c '^[^#[:space:]]' $(PENDING_FILE) 2>/dev/null); \
	if [ "$${rows:-0}" -ne 0 ]; then echo "signoff: not signed off, $$rows rows stand in signoff/pending"; status=1; fi; \
	exit $$status

# CHECKS
# A check passes only when its script writes PASS at the end. Reports read the
# databases that are there and never start a stage: a different NUM_CORES
# changes every stage hash, and a report run in the same tree once rebuilt the
# floorplan under a running flow.

need = @test -f $(1) || { echo "$(1) is missing: run the flow first"; exit 1; }

define run_check
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/$(1).result
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=check_$(1) \
		CHECK_ODB=$(2) CHECK_SDC=$(3) CHECK_RESULT=$(CHECKS)/$(1).result \
		PENDING_FILE=$(PENDING_FILE) PENDING_CHECK=$(CURDIR)/scripts/pending_figure.py || true
	@grep -qx PASS $(CHECKS)/$(1).result 2>/dev/null || { echo "$(1): FAIL"; exit 1; }
	@echo "$(1): PASS"
endef

CHECK_SDC ?= $(CURDIR)/flow/constraints/flow.sdc
PENDING_FILE ?= $(CURDIR)/signoff/pending

.PHONY: check-constraints check-floorplan ci-flow
check-constraints: $(STAMPS)/global_place.done
	$(call run_check,check_constraints,$(RESULTS)/3_3_place_gp.odb,$(CHECK_SDC))

check-floorplan: $(STAMPS)/global_place.done
	$(call run_check,check_floorplan,$(lastword $(wildcard $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb)),$(RESULTS)/2_floorplan.sdc)

# Both checks run, and the target fails if either does.
ci-flow: $(STAMPS)/global_place.done
	@status=0; \
	$(MAKE) --no-print-directory check-constraints || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

.PHONY: report-timing report-clock report-endpoints
report-timing:
	$(call need,$(RESULTS)/3_place.odb)
	$(call run_check,report_timing,$(RESULTS)/3_place.odb,$(CHECK_SDC))

# Failing setup endpoints of the placed design, grouped by register name.
report-endpoints:
	$(call need,$(RESULTS)/3_place.odb)
	$(call run_check,endpoint_groups,$(RESULTS)/3_place.odb,$(CHECK_SDC) CHECK_REPORT=$(FLOW_BUILD)/reports/endpoint_groups.rpt)
	head -30 $(FLOW_BUILD)/reports/endpoint_groups.rpt

# Clock arrivals on the latest database with a tree, one session a corner.
# The final database is read with its extracted parasitics.
CLOCK_ODB = $(lastword $(wildcard $(RESULTS)/4_cts.odb $(RESULTS)/6_final.odb))
CLOCK_SPEF = $(if $(filter %6_final.odb,$(CLOCK_ODB)),$(RESULTS)/6_final.spef)
report-clock:
	$(call need,$(CLOCK_ODB))
	$(call run_check,report_clock,$(CLOCK_ODB),$(CHECK_SDC) CORNERS=slow CHECK_SPEF=$(CLOCK_SPEF) RUN_LOG_NAME_STEM=check_report_clock_slow)
	$(call run_check,report_clock,$(CLOCK_ODB),$(CHECK_SDC) CORNERS=fast CHECK_SPEF=$(CLOCK_SPEF) RUN_LOG_NAME_STEM=check_report_clock_fast)

# LAYOUT PICTURE
# The latest database, drawn at full width and then scaled down to a page.

IMAGE_ODB = $(lastword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb))

.PHONY: layout-image
layout-image:
	@test -n "$(IMAGE_ODB)" || { echo "no placed database"; exit 1; }
	mkdir -p -m 700 $(FLOW_BUILD)/images/runtime
	IMAGE_ODB=$(IMAGE_ODB) IMAGE_WIDTH=2400 IMAGE_PNG=$(FLOW_BUILD)/images/layout_full.png \
		QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(FLOW_BUILD)/images/runtime \
		openroad -no_init -exit scripts/layout_image.tcl
	klayout -zz -rd source=$(FLOW_BUILD)/images/layout_full.png -rd target=runs/layout.png -rd width=900 \
		-r scripts/shrink_image.py
	@test -s runs/layout.png

# CORRELATION, STAGE AND CELL REPORTS

include mk/reports.mk

# CLEAN

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)

# PROTOCOL MODELS
# Outside CI: each model runs for up to five minutes.

.PHONY: model
model:
	$(MAKE) -C model/murphi
