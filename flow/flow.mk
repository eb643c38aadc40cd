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

# FLOW_ARGS passes further ORFS settings, for example RTL_DIR pointing at a
# frozen copy of rtl/ while the sources are being edited.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
       PROJECT_ROOT=$(FLOW_ROOT) \
       WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       $(FLOW_ARGS)

.PHONY: synth floorplan place-global place cts route final eco views flow-reports clean-flow

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Synthesis maps to RVT and LVT, so that SLVT appears only where the timing
# repair puts it. Given all three, ABC made 41% of the cells SLVT; on RVT
# alone placed timing missed by 183 ps.
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# The scan swap rewrites 1_synth.odb in place, once for each new synthesis,
# and a stamp records it so that later stages are not rebuilt again.
SCAN_STAMP := $(FLOW_RESULTS)/1_3_scan_replace.done

synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	if [ ! -f $(SCAN_STAMP) ] || [ $(FLOW_RESULTS)/1_synth.odb -nt $(SCAN_STAMP) ]; then \
	    $(ORFS) do-synth-report && \
	    $(ORFS) RUN_SCRIPT=$(FLOW_DIR)/scripts/scan_replace.tcl RUN_LOG_NAME_STEM=1_3_scan_replace run && \
	    touch $(SCAN_STAMP); \
	fi

floorplan: synth
	$(ORFS) floorplan

# Global placement alone, with the scan chains stitched in its
# POST_GLOBAL_PLACE_TCL. CI stops here, before any timing repair.
GLOBAL_PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb

place-global: floorplan
	$(ORFS) $(GLOBAL_PLACED_ODB)

place: floorplan
	$(ORFS) place
	$(ORFS) place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(PLACED_ODB)
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_WORK)/placed.sdc

# The stock clock tree stage reads 3_place.odb, which ORFS copies from the
# detailed placement before the placement repair. The repaired database
# takes its place, once for each new repair.
CTS_INPUT_STAMP := $(FLOW_RESULTS)/3_place_repaired.done

cts: place
	if [ ! -f $(CTS_INPUT_STAMP) ] || [ $(FLOW_RESULTS)/3_6_place_repair_timing.odb -nt $(CTS_INPUT_STAMP) ]; then \
	    cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb && \
	    touch $(CTS_INPUT_STAMP); \
	fi
	$(ORFS) cts

# Detailed routing holds every worker of a batch until the batch ends, so
# its peak follows the die, not the thread count: at 6 and 12 threads R10's
# block reached 28 and 30 GB a fifth into the first pass. With glibc's
# allocator the freed batches stayed resident and R10 peaked at 47.7 GB;
# jemalloc hands them back, so the peak is one batch. The global route keeps
# the flow's allocator and thread count.
ROUTE_THREADS ?= 12
ROUTE_MALLOC  ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

route: cts
	$(ORFS) grt
	test -f $(ROUTE_MALLOC) || { echo "route: $(ROUTE_MALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) NUM_CORES=$(ROUTE_THREADS) route

final: route
	$(ORFS) finish

# ECO on the routed block, as the flow variant eco: the repairs that the
# routed block still needs, then the final report and the GDS of that
# variant. Its detailed route runs like the route stage's.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/yuv_sampler/eco
ORFS_ECO     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(ORFS))
ECO_STAMP   := $(ECO_RESULTS)/5_4_eco.done

eco: final
	if [ ! -f $(ECO_STAMP) ] || [ $(FLOW_RESULTS)/6_final.odb -nt $(ECO_STAMP) ]; then \
	    mkdir -p $(ECO_RESULTS) && \
	    cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_eco_input.odb && \
	    cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_4_eco_input.sdc && \
	    cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/5_4_eco_input.spef && \
	    $(ORFS_ECO) RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	    LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS_ECO) NUM_CORES=$(ROUTE_THREADS) \
	        RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route run && \
	    $(ORFS_ECO) do-6_report do-gds && \
	    touch $(ECO_STAMP); \
	fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, netlist, SPEF and the constraints of the final block (variant base,
# the block that sign-off judges), with a Liberty model at SS and at FF,
# each written in a session with that corner alone so that neither view
# takes the other's delays.
VIEWS_DIR := $(FLOW_ROOT)/build/views

views: final
	mkdir -p $(VIEWS_DIR)
	$(ORFS) CORNERS= CORNER=WC VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=ss \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_ss run
	$(ORFS) CORNERS= CORNER=BC VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=ff \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_ff run
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/
	cp $(FLOW_ROOT)/constraints/yuv_sampler_func.sdc $(FLOW_ROOT)/constraints/yuv_sampler_shift.sdc $(VIEWS_DIR)/

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow-reports:
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_REPORT_ODB=$(PLACED_ODB) \
	    FLOW_REPORT_SDC=$(FLOW_WORK)/placed.sdc \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/reports.tcl RUN_LOG_NAME_STEM=flow_reports run
	cp $(FLOW_WORK)/logs/asap7/yuv_sampler/$(FLOW_VARIANT)/flow_reports.log $(FLOW_REPORTS)/
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/layout_image.py --dump $(FLOW_REPORTS)/layout.txt \
	    --png $(FLOW_REPORTS)/placed.png

clean-flow:
	rm -rf $(FLOW_WORK)

# ----------------------------------------------------------------------------
# Floorplan check on its bad case
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-bad

check-floorplan-bad:
	BAD_CASE_DIR=$(FLOW_WORK)/bad_floorplan $(FLOW_ROOT)/tests/cases/floorplan/run.sh
