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
# earlier one fails, and the target fails if any did.
# The final block is the ECO variant's.
FINAL_RESULTS := $(ECO_RESULTS)
FINAL_ODB     ?= $(FINAL_RESULTS)/6_final.odb
OWN_CHECKS    := check-utilization check-shares four-state scan-shift load-power clock-report

signoff: eco
	mkdir -p build/signoff
	status=0; \
	signoff run $(CONFIG) --out build/signoff/full || status=1; \
	$(MAKE) -k $(OWN_CHECKS) POWER_ODB=$(FINAL_ODB) \
	    CLOCK_REPORT_ODB=$(FINAL_ODB) CLOCK_REPORT_SPEF=$(FINAL_RESULTS)/6_final.spef || status=1; \
	exit $$status

check-utilization:
	$(PYTHON) scripts/check_floorplan.py --odb $(FINAL_ODB)

check-shares:
	$(PYTHON) scripts/netlist_shares.py $(FINAL_RESULTS)/6_final.v

four-state:
	scripts/four_state_reset.sh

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
# Load power
# ----------------------------------------------------------------------------

# The final database once it exists, else the placed one
POWER_ODB ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(PLACED_ODB))

.PHONY: load-power load-power-bad

load-power:
	$(PYTHON) scripts/load_power.py --odb $(POWER_ODB) --out build/power

load-power-bad:
	POWER_DIR=build/power tests/cases/power/run.sh
