SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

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
	@echo "make synth | floorplan | global-place | place | ci-flow | check-floorplan | clean-flow"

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
SYNTH_INPUTS := $(RTL_FILES) flow/config.mk flow/constraints/txsch.sdc $(TECH_DIR)/dont_use.txt $(TECH_DIR)/synthesis_cells.txt
FLOORPLAN_INPUTS := $(TECH_DIR)/cells.mk flow/config.mk flow/physical.mk flow/scan_area.tcl flow/core_size.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS := flow/physical.mk flow/scan_stitch.tcl
PLACE_INPUTS := flow/physical.mk

$(STAMPS)/tech.hash: $(TECH_INPUTS) FORCE
$(STAMPS)/synth.hash: $(SYNTH_INPUTS) FORCE
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash $(FLOORPLAN_INPUTS) FORCE
$(STAMPS)/global_place.hash: $(STAMPS)/floorplan.hash $(GLOBAL_PLACE_INPUTS) FORCE
$(STAMPS)/place.hash: $(STAMPS)/global_place.hash $(PLACE_INPUTS) FORCE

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

.PHONY: tech synth floorplan global-place place
tech: $(STAMPS)/tech.done
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global-place: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done

# CHECKS
# A check passes only when its script writes PASS at the end.

define run_check
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/$(1).result
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=check_$(1) \
		CHECK_ODB=$(2) CHECK_SDC=$(3) CHECK_RESULT=$(CHECKS)/$(1).result || true
	@grep -qx PASS $(CHECKS)/$(1).result 2>/dev/null || { echo "$(1): FAIL"; exit 1; }
	@echo "$(1): PASS"
endef

CHECK_SDC ?= $(CURDIR)/flow/constraints/txsch.sdc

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

.PHONY: report-timing
report-timing: $(STAMPS)/place.done
	$(call run_check,report_timing,$(RESULTS)/3_place.odb,$(CHECK_SDC))

# CLEAN

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)
