# ============================================================================
# flow.mk
# Physical flow targets through placement
# ============================================================================

FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT     := $(abspath $(FLOW_DIR)/..)
FLOW_WORK     ?= $(FLOW_ROOT)/build/flow
NUM_CORES     ?= 8
FLOW_VARIANT  ?= base
PYTHON_EXE    ?= python3

FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/yuv_sampler/$(FLOW_VARIANT)
FLOW_REPORTS  := $(FLOW_WORK)/reports
PLACED_ODB    := $(FLOW_WORK)/placed.odb

# The platform assigns DONT_USE_CELLS with '=', so only the command line can
# add to it. DFFHQx4 has no scan twin and would block the scan swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
       PROJECT_ROOT=$(FLOW_ROOT) \
       WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       $(FLOW_ARGS)

.PHONY: synth floorplan place flow-reports clean-flow

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth
	$(ORFS) do-synth-report

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(ORFS) place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(PLACED_ODB)
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_WORK)/placed.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow-reports: place
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_REPORT_ODB=$(PLACED_ODB) \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/reports.tcl RUN_LOG_NAME_STEM=flow_reports run

clean-flow:
	rm -rf $(FLOW_WORK)
