# CORRELATION AND STAGE REPORTS
# Read after the checks section of the Makefile, whose run_check, STAMPS and
# CHECK_SDC these targets use. Setup is timed at the slow corner alone.

REPORTS := $(FLOW_BUILD)/reports/asap7/txsch/base
FINAL_SPEF := $(RESULTS)/6_final.spef
PYTHON ?= python3

.PHONY: reports report-rc report-slack report-estimate report-stages report-cells report-integration

report-rc:
	$(call need,$(RESULTS)/6_final.odb)
	$(call run_check,correlate_rc,$(RESULTS)/6_final.odb,$(CHECK_SDC) CORNERS=slow CHECK_SPEF=$(FINAL_SPEF))

report-slack:
	$(call need,$(RESULTS)/6_final.odb)
	$(call run_check,correlate_slack,$(RESULTS)/6_final.odb,$(CHECK_SDC) CORNERS=slow CHECK_SPEF=$(FINAL_SPEF))

# The estimate without its pin stubs and at uniform scales, each timed
# against extraction. The SPEF copies take about 400 MB.
ESTIMATE_DIR := $(FLOW_BUILD)/estimate
ESTIMATE_SCALES ?= 0.97 1.03
report-estimate:
	$(call need,$(RESULTS)/6_final.odb)
	rm -rf $(ESTIMATE_DIR)
	mkdir -p $(ESTIMATE_DIR) $(REPORTS)
	$(call run_check,estimate_split,$(RESULTS)/6_final.odb,$(CHECK_SDC) CORNERS=slow CHECK_SPEF=$(FINAL_SPEF) ESTIMATE_DIR=$(ESTIMATE_DIR))
	$(PYTHON) scripts/estimate_split.py --dir $(ESTIMATE_DIR) --report $(REPORTS)/estimate_split.rpt \
		$(foreach scale,$(ESTIMATE_SCALES),--scale $(scale))
	$(call run_check,estimate_variants,$(RESULTS)/6_final.odb,$(CHECK_SDC) CORNERS=slow CHECK_SPEF=$(FINAL_SPEF) \
		ESTIMATE_DIR=$(ESTIMATE_DIR) ESTIMATE_SCALES="$(ESTIMATE_SCALES)" ESTIMATE_REPORT=$(REPORTS)/estimate_variants.rpt)
	rm -f $(ESTIMATE_DIR)/*.spef

# Setup margin of each stage, in ps, as the flow's repairs aim at them.
include flow/margins.mk

# One session a database. Clocks are ideal at placement and propagated after.
report-stages:
	$(call need,$(RESULTS)/6_final.odb)
	$(call run_check,stage_slack,$(RESULTS)/3_place.odb,$(CHECK_SDC) CORNERS=slow STAGE=place RUN_LOG_NAME_STEM=check_stage_slack_place)
	$(call run_check,stage_slack,$(RESULTS)/4_cts.odb,$(CHECK_SDC) CORNERS=slow STAGE=cts RUN_LOG_NAME_STEM=check_stage_slack_cts)
	$(call run_check,stage_slack,$(RESULTS)/5_1_grt.odb,$(CHECK_SDC) CORNERS=slow STAGE=global_route RUN_LOG_NAME_STEM=check_stage_slack_global_route)
	$(call run_check,stage_slack,$(RESULTS)/6_final.odb,$(CHECK_SDC) CORNERS=slow STAGE=final CHECK_SPEF=$(FINAL_SPEF) RUN_LOG_NAME_STEM=check_stage_slack_final)
	$(PYTHON) scripts/stage_slack.py --final $(REPORTS)/stage_slack_final.txt \
		--stage place=$(REPORTS)/stage_slack_place.txt \
		--stage cts=$(REPORTS)/stage_slack_cts.txt \
		--stage global_route=$(REPORTS)/stage_slack_global_route.txt \
		--margin place=$(STAGE_MARGIN_PLACE) --gate-margin place=$(STAGE_MARGIN_PLACE_GATE) \
		--margin cts=$(STAGE_MARGIN_CTS) --margin global_route=$(STAGE_MARGIN_GLOBAL_ROUTE) \
		--pending $(PENDING_FILE) --report $(REPORTS)/stage_slack.rpt

# Any database can be given, for example CELLS_ODB=$(RESULTS)/3_place.odb.
# Utilization is judged only where UTILIZATION_MAX is given.
CELLS_ODB ?= $(RESULTS)/6_final.odb
UTILIZATION_MAX ?=
report-cells:
	$(call need,$(CELLS_ODB))
	$(call run_check,cell_share,$(CELLS_ODB),$(CHECK_SDC) UTILIZATION_MAX=$(UTILIZATION_MAX))

# Layout tables of the integration notes, from any final database, for
# example INTEGRATION_ODB=/path/6_final.odb INTEGRATION_RUN=r19. The clock
# figures come from one session a corner and the tables from a third. The
# run must be named, so that a table never carries the name of another run.
INTEGRATION_ODB ?= $(RESULTS)/6_final.odb
INTEGRATION_SPEF ?= $(patsubst %.odb,%.spef,$(INTEGRATION_ODB))
INTEGRATION_RUN ?=
INTEGRATION_DIR := $(FLOW_BUILD)/integration
INTEGRATION_ARGS = CHECK_SPEF=$(INTEGRATION_SPEF) INTEGRATION_DIR=$(INTEGRATION_DIR) \
	INTEGRATION_MODE_SDC=$(CURDIR)/flow/constraints/func.sdc
report-integration:
	@test -n "$(INTEGRATION_RUN)" || { echo "report-integration: name the run of the database, for example INTEGRATION_RUN=r19"; exit 1; }
	rm -rf $(INTEGRATION_DIR)
	mkdir -p $(INTEGRATION_DIR)
	$(call run_check,integration_tables,$(INTEGRATION_ODB),$(CURDIR)/flow/constraints/txsch.sdc $(INTEGRATION_ARGS) \
		CORNERS=slow INTEGRATION_STEP=clock RUN_LOG_NAME_STEM=check_integration_clock_slow)
	$(call run_check,integration_tables,$(INTEGRATION_ODB),$(CURDIR)/flow/constraints/txsch.sdc $(INTEGRATION_ARGS) \
		CORNERS=fast INTEGRATION_STEP=clock RUN_LOG_NAME_STEM=check_integration_clock_fast)
	$(call run_check,integration_tables,$(INTEGRATION_ODB),$(CURDIR)/flow/constraints/txsch.sdc $(INTEGRATION_ARGS) \
		INTEGRATION_STEP=tables INTEGRATION_CORNERS="slow fast" INTEGRATION_RUN=$(INTEGRATION_RUN) \
		INTEGRATION_RST=$(CURDIR)/doc/integration_tables.rst RUN_LOG_NAME_STEM=check_integration_tables)

# Every report runs, and the target fails if any does.
reports:
	@status=0; \
	for target in report-rc report-slack report-estimate report-stages report-cells; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
