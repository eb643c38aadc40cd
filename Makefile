# ============================================================================
# Makefile
# Block build, checks and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/yuv_sampler.toml
PYTHON  ?= python3

.PHONY: model-test vectors bench mutants coverage early check-floorplan signoff clean-signoff \
        check-utilization check-shares four-state one-lane-bench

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

# The sign-off bench holds the block at two lanes, so the one-lane rate runs
# from a build of the same bench of its own.
one-lane-bench:
	scripts/one_lane_bench.sh --out build/checks/one_lane

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Two chains run side by side: the flow through global placement followed by
# the early sign-off run and the floorplan check on its database, and the
# model's tests, the bench with coverage and mutants, the one-lane bench and the floorplan
# check's bad case. Each part logs to build/ci and is printed whole when it
# ends. ci fails if any part failed or did not run.
# CI's flow is a variant of its own (ci), whose global placement is neither
# timing- nor routability-driven. The early run judges only constraints and
# taps, which do not depend on those two modes. In two runs of .ci/run in a
# clone of commit c09c97f, the second with this change, beside a whole flow run, global placement
# took 15 min 7 s with both modes and 6 min 10 s without, and CI 34.5 and
# 26.6 min. The flow's own variant (base) keeps both modes, and CI never
# writes its results. CI's variant also sets SKIP_REPORT_METRICS, so that no
# stage writes ORFS's timing reports, which nothing in CI reads. The
# floorplan stage on R24's synthesis, run alone beside a sign-off run, took
# 6 min 0 s, of which 4 min 23 s went to those reports and 34 s to its timing
# repair; R24's synthesis report stage took 1 min 39 s. With the setting a
# clean run of .ci/run at commit 441bc76 took 20 min 6 s (floorplan 89 s,
# global placement 128 s), with the same databases as before it.
CI_LOGS         := build/ci
CI_FLOW_CORES   ?= 8
CI_SIGNOFF_JOBS ?= 7
CI_VARIANT      := ci
CI_FLOW_ARGS    := GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1
CI_PLACED_ODB   := $(FLOW_WORK)/results/asap7/yuv_sampler/$(CI_VARIANT)/3_3_place_gp.odb
CI_PART         := scripts/ci_part.sh $(CI_LOGS)
CI_PARTS        := model bench one-lane floorplan-bad flow early floorplan

.PHONY: ci ci-placed ci-model ci-bench ci-one-lane ci-floorplan-bad ci-early ci-floorplan

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	status=0; \
	$(MAKE) --no-print-directory -k ci-model ci-bench ci-one-lane ci-floorplan-bad & checks=$$!; \
	$(MAKE) --no-print-directory ci-placed || status=1; \
	wait $$checks || status=1; \
	echo "ci: part, exit status, minutes"; \
	cat $(CI_LOGS)/parts.txt; \
	for part in $(CI_PARTS); do \
	    if ! grep -q -E "^$$part +0 " $(CI_LOGS)/parts.txt; then \
	        echo "ci: FAIL $$part failed or did not run"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

ci-placed:
	$(CI_PART) flow $(MAKE) --no-print-directory place-global NUM_CORES=$(CI_FLOW_CORES) \
	    FLOW_VARIANT=$(CI_VARIANT) FLOW_ARGS="$(CI_FLOW_ARGS)"
	$(MAKE) --no-print-directory -k -j 2 ci-early ci-floorplan

ci-model:
	$(CI_PART) model $(PYTHON) -m pytest -q model

ci-bench:
	$(CI_PART) bench signoff run $(CONFIG) -j $(CI_SIGNOFF_JOBS) \
	    --only lock,design,bench,coverage,mutants --out build/signoff/bench

ci-one-lane:
	$(CI_PART) one-lane $(MAKE) --no-print-directory one-lane-bench

ci-floorplan-bad:
	$(CI_PART) floorplan-bad $(MAKE) --no-print-directory check-floorplan-bad

ci-early:
	$(CI_PART) early signoff run $(CONFIG) -j $(CI_SIGNOFF_JOBS) --early $(CI_PLACED_ODB) \
	    --out build/signoff/early

ci-floorplan:
	$(CI_PART) floorplan $(PYTHON) scripts/check_floorplan.py --global-placement --odb $(CI_PLACED_ODB)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off from an empty build/: the flow through GDS,
# the views of the judged block, the sign-off command, then the
# project's own checks. Every check runs even when an earlier one fails, and
# the target fails if any did. The sign-off command and the own checks run
# side by side, each with its log under build/signoff/, and
# build/signoff/duration.txt records the wall time of the whole target with
# the time of each flow stage.
# The block judged is that of JUDGED_VARIANT (flow/flow.mk): the flow's
# final block (variant base) by default. JUDGED_VARIANT=eco judges the ECO
# block, which make eco builds from the final block by adding cells and
# wires only, and which the [frozen] table of the configuration holds to it.
SIGNOFF_CONFIG := $(if $(filter eco,$(JUDGED_VARIANT)),signoff/yuv_sampler_eco.toml,$(CONFIG))
FINAL_RESULTS := $(JUDGED_RESULTS)
FINAL_ODB     ?= $(FINAL_RESULTS)/6_final.odb
OWN_CHECKS    := check-utilization check-shares four-state scan-shift load-power clock-report check-views
SIGNOFF_JOBS  ?= 10
SIGNOFF_START := build/signoff_start.txt

.PHONY: signoff-start

signoff-start:
	mkdir -p build
	date +%s > $(SIGNOFF_START)

# The views come first, because sign-off's rebuilt check compares them.
signoff: signoff-start final $(JUDGED_TARGET) views
	$(MAKE) --no-print-directory signoff-checks

# The sign-off command and the own checks on the block that build/ holds,
# without rebuilding it. A new block writes views that name its run, so
# rebuilt fails until they are committed, and record until the figures are
# recorded: after committing the views, run
#   make signoff-checks SIGNOFF_ARGS=--record
# on the same build and commit runs/signoff.csv, then
#   make signoff-checks SIGNOFF_ARGS=--release
# for the release bars. The sign-off command refuses --release and --record
# in one run ("write it in a run of your own"), since a release compares its
# figures with the record.
SIGNOFF_ARGS ?=

.PHONY: signoff-checks

signoff-checks:
	mkdir -p build/signoff
	test -f $(SIGNOFF_START) || date +%s > $(SIGNOFF_START)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(JUDGED_VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    --out build/signoff/full > build/signoff/full.log 2>&1 & \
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
# Layout picture
# ----------------------------------------------------------------------------

# Cells coloured by unit, SRAMs, pins and the die outline, without wiring.
LAYOUT_ODB ?= $(JUDGED_RESULTS)/6_final.odb
LAYOUT_DIR := build/layout
ORFS_ONE    = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=1,$(ORFS))

.PHONY: layout-picture

layout-picture:
	mkdir -p $(LAYOUT_DIR)
	rm -f $(LAYOUT_DIR)/layout_units.txt $(LAYOUT_DIR)/layout_units.png
	$(ORFS_ONE) LAYOUT_ODB=$(abspath $(LAYOUT_ODB)) LAYOUT_DUMP=$(abspath $(LAYOUT_DIR)/layout_units.txt) \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/layout_dump.tcl RUN_LOG_NAME_STEM=layout_dump run
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/layout_image.py --units --dump $(LAYOUT_DIR)/layout_units.txt \
	    --png $(LAYOUT_DIR)/layout_units.png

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
POWER_ODB ?= $(firstword $(wildcard $(JUDGED_RESULTS)/6_final.odb) $(PLACED_ODB))

.PHONY: load-power load-power-bad

load-power:
	$(PYTHON) scripts/load_power.py --odb $(POWER_ODB) --out build/power

load-power-bad:
	POWER_DIR=build/power tests/cases/power/run.sh

# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

# doc/power_loads.rst from the final block that a sign-off run judged.
# POWER_RUN names the run that built POWER_ODB, as in runs/run_table.rst.
POWER_SPEF  ?= $(dir $(POWER_ODB))6_final.spef
SIGNOFF_RUN ?= build/signoff/full
POWER_RUN   ?=

.PHONY: power-table power-table-bad

power-table:
	$(PYTHON) scripts/power_table.py --odb $(POWER_ODB) --spef $(POWER_SPEF) --signoff $(SIGNOFF_RUN) \
	    --run "$(POWER_RUN)" --out build/power_table --table doc/power_loads.rst

power-table-bad:
	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) SIGNOFF_RUN=$(SIGNOFF_RUN) \
	    POWER_TABLE_DIR=build/power_table tests/cases/power/table.sh
