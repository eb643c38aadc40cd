# ============================================================================
# Makefile
# Block build, checks and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/yuv_sampler.toml
PYTHON  ?= python3

.PHONY: ci model-test vectors bench mutants coverage early check-floorplan signoff clean-signoff \
        check-utilization check-shares four-state

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test bench place early check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------------
# Reference model and bench
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) tb/make_vectors.py

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off from an empty build/: the flow through GDS, the sign-off
# command, then the project's own checks. Every check runs even when an
# earlier one fails, and the target fails if any did. The sign-off command
# and the own checks run side by side, each with its log under
# build/signoff/, and build/signoff/duration.txt records the wall time of
# the whole target with the time of each flow stage.
# The block judged is the flow's final block (variant base). In R09 it passed
# setup, hold, slew and IR drop at sign-off as it came from detailed routing,
# while the ECO stage, which chased the flow's own margins, touched 3,197 nets
# and put the whole block through the detailed router again (over an hour).
# The ECO stage (make eco) stays for the case where sign-off finds misses;
# [files] in signoff/yuv_sampler.toml then names the eco variant.
FINAL_RESULTS := $(FLOW_RESULTS)
FINAL_ODB     ?= $(FINAL_RESULTS)/6_final.odb
OWN_CHECKS    := check-utilization check-shares four-state scan-shift load-power clock-report check-views
SIGNOFF_JOBS  ?= 10
SIGNOFF_START := build/signoff_start.txt

.PHONY: signoff-start

signoff-start:
	mkdir -p build
	date +%s > $(SIGNOFF_START)

# The views come first, because sign-off's rebuilt check compares them.
signoff: signoff-start final views
	mkdir -p build/signoff
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full > build/signoff/full.log 2>&1 & \
	run=$$!; \
	$(MAKE) -k $(OWN_CHECKS) POWER_ODB=$(FINAL_ODB) \
	    CLOCK_REPORT_ODB=$(FINAL_ODB) CLOCK_REPORT_SPEF=$(FINAL_RESULTS)/6_final.spef \
	    > build/signoff/own_checks.log 2>&1 || status=1; \
	wait $$run || status=1; \
	cat build/signoff/own_checks.log build/signoff/full.log; \
	$(PYTHON) scripts/stage_times.py --start $(SIGNOFF_START) \
	    --logs $(FLOW_WORK)/logs/asap7/yuv_sampler > build/signoff/duration.txt || status=1; \
	cat build/signoff/duration.txt; \
	exit $$status

check-utilization:
	$(PYTHON) scripts/check_floorplan.py --odb $(FINAL_ODB)

check-shares:
	$(PYTHON) scripts/netlist_shares.py $(FINAL_RESULTS)/6_final.v

four-state:
	scripts/four_state_reset.sh

.PHONY: check-views-bad

check-views-bad:
	tests/cases/views/run.sh

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-bad

scan-shift:
	$(PYTHON) scripts/scan_shift.py --odb $(FINAL_ODB)

scan-shift-bad:
	tests/cases/scan/run.sh

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

CLOCK_REPORT_ODB     ?= $(FLOW_RESULTS)/4_1_cts.odb
CLOCK_REPORT_SPEF    ?=
CLOCK_REPORT_CORNERS ?= slow fast typical

.PHONY: clock-report

clock-report:
	mkdir -p $(FLOW_REPORTS)
	for corner in $(CLOCK_REPORT_CORNERS); do \
	    $(ORFS) FLOW_REPORTS=$(FLOW_REPORTS) CLOCK_REPORT_ODB=$(abspath $(CLOCK_REPORT_ODB)) \
	        CLOCK_REPORT_SPEF=$(abspath $(CLOCK_REPORT_SPEF)) CLOCK_REPORT_CORNER=$$corner \
	        RUN_SCRIPT=$(FLOW_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner run || exit 1; \
	done

# ----------------------------------------------------------------------------
# Power grid study
# ----------------------------------------------------------------------------

# Static drop of flow/scripts/pdn.tcl (or GRID_STUDY_PDN) on a placed
# database, with the instance power of a sign-off run. A study for choosing
# the grid; sign-off's ir check is the judge.
GRID_STUDY_ODB   ?= $(PLACED_ODB)
GRID_STUDY_POWER ?= build/signoff/full/power/instances.tsv
GRID_STUDY_PDN   ?=

.PHONY: grid-study

grid-study:
	mkdir -p build/grid_study
	$(ORFS) GRID_STUDY_ODB=$(abspath $(GRID_STUDY_ODB)) GRID_STUDY_POWER=$(abspath $(GRID_STUDY_POWER)) \
	    GRID_STUDY_PDN=$(GRID_STUDY_PDN) GRID_STUDY_OUT=$(abspath build/grid_study/drop) MACRO_EXTRA_MW=3.0 \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/grid_study.tcl RUN_LOG_NAME_STEM=grid_study run
	grep -E "grid_study:|Percentage drop|Worstcase IR" $(FLOW_WORK)/logs/asap7/yuv_sampler/$(FLOW_VARIANT)/grid_study.log

# ----------------------------------------------------------------------------
# Load power
# ----------------------------------------------------------------------------

# The final database once it exists, else the placed one
POWER_ODB ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(PLACED_ODB))

.PHONY: load-power load-power-bad

load-power:
	$(PYTHON) scripts/load_power.py --odb $(POWER_ODB) --out build/power

load-power-bad:
	POWER_DIR=build/power tests/cases/power/run.sh
