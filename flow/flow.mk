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

# A fresh checkout dates every file at the checkout, after a build folder
# kept from an earlier session, and ORFS compares dates. Each tracked file
# without local changes therefore takes the time of its last commit
# (scripts/source_dates.py) before any stage runs, so that a kept build's
# stages are redone only where an input was committed after them.
.PHONY: source-dates

source-dates:
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/source_dates.py --root $(FLOW_ROOT)

synth: source-dates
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
# the flow's allocator and thread count. R20 routed on 12 threads in
# 3 h 30 min at 1098% CPU and peaked at 33.1 GB; from R22 on the route takes
# 14 of the machine's 15 cores. R22's first pass peaked at 24.5 GB as R20's
# did, but took 67 min against R20's 40, on a machine whose own load was not
# measured (runs/r22_r23_route.rst).
ROUTE_THREADS ?= 14
ROUTE_MALLOC  ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

# With ROUTE_STEPS = 1 the detailed route runs the passes of ROUTE_SCHEDULE
# (below) through flow/scripts/route_schedule.tcl, which writes
# 5_2_route.odb, and ORFS's route target then goes on from it; with 0 the
# stock router picks its passes. On R22's global route the schedule ended
# clean after four passes in 2 h 12 min at a 24.8 GB peak (run R23), where
# the stock router's first pass alone took 67 min in R22.
ROUTE_STEPS ?= 1
ROUTE_STEPS_ODB = $(FLOW_RESULTS)/5_2_route.odb

route: cts
	$(ORFS) grt
	test -f $(ROUTE_MALLOC) || { echo "route: $(ROUTE_MALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	if [ "$(ROUTE_STEPS)" = 1 ] && { [ ! -f $(ROUTE_STEPS_ODB) ] || [ $(FLOW_RESULTS)/5_1_grt.odb -nt $(ROUTE_STEPS_ODB) ]; }; then \
	    ROUTE_SCHEDULE="$(ROUTE_SCHEDULE)" LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) NUM_CORES=$(ROUTE_THREADS) \
	        RUN_SCRIPT=$(FLOW_DIR)/scripts/route_schedule.tcl RUN_LOG_NAME_STEM=5_2_route run && \
	    test -f $(ROUTE_STEPS_ODB); \
	fi
	LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) NUM_CORES=$(ROUTE_THREADS) route

# A study: the detailed route of build/'s global route with the passes of
# ROUTE_SCHEDULE (flow/scripts/route_schedule.tcl), in a work folder of its
# own, so that the flow's results stay as they are. The default schedule
# keeps the stock router's first pass, then works only on violations, in
# windows that shrink as the costs rise (run R23: 35,752, 255, 7 and 0
# violations after its four passes).
ROUTE_STUDY_WORK ?= $(FLOW_ROOT)/build/route_study
ROUTE_STUDY_RESULTS = $(ROUTE_STUDY_WORK)/results/asap7/yuv_sampler/$(FLOW_VARIANT)
ROUTE_SCHEDULE ?= {7 0 3 8 0 8 0.95 1 1} {7 -2 8 8 32 16 0.95 0 0} {7 -5 8 8 32 16 0.95 0 0} \
                  {5 -1 8 16 64 32 0.95 0 0} {5 -3 8 16 64 32 0.95 0 0} {4 -2 8 32 128 64 0.95 0 0} \
                  {4 0 8 32 128 64 0.95 0 0} {7 -1 16 32 128 64 0.95 0 0} {7 -4 16 64 256 128 0.95 0 0} \
                  {3 -1 16 64 256 128 0.95 0 0}

.PHONY: route-study

route-study:
	test -f $(FLOW_RESULTS)/5_1_grt.odb || { echo "route-study: no global route in $(FLOW_RESULTS)"; exit 1; }
	mkdir -p $(ROUTE_STUDY_RESULTS)
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(ROUTE_STUDY_RESULTS)/
	ROUTE_SCHEDULE="$(ROUTE_SCHEDULE)" LD_PRELOAD=$(ROUTE_MALLOC) \
	    $(subst WORK_HOME=$(FLOW_WORK),WORK_HOME=$(ROUTE_STUDY_WORK),$(ORFS)) NUM_CORES=$(ROUTE_THREADS) \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/route_schedule.tcl RUN_LOG_NAME_STEM=5_2_route_schedule run

# The run and commit that built the final block are kept beside it in
# 6_final.origin, for the header line of the hand-off views. BLOCK_RUN names
# the run, and the commit is that of the checkout.
BLOCK_RUN    ?= unrecorded
BLOCK_COMMIT ?=
BLOCK_ORIGIN := $(FLOW_RESULTS)/6_final.origin

final: route
	$(ORFS) finish
	if [ ! -f $(BLOCK_ORIGIN) ] || [ $(FLOW_RESULTS)/6_final.odb -nt $(BLOCK_ORIGIN) ]; then \
	    echo "$(BLOCK_RUN) $$(git -C $(FLOW_ROOT) rev-parse --short HEAD)" > $(BLOCK_ORIGIN); \
	fi

# ECO on the routed block, as the flow variant eco: the repairs that the
# routed block still needs, then the final report and the GDS of that
# variant. Its detailed route connects only the nets that the ECO changed:
# the block goes out as DEF, every other routed net becomes a special net
# whose wires stand as fixed shapes (eco_def.py hold), the router runs on
# that scratch design, and the changed nets' new wires are encoded back into
# the ECO block (eco_def.py wires, eco_route.tcl). The router reroutes every
# regular net that it reads, so routing the block itself would redo it all.
#
# Against a held special net the router keeps its plain spacing but not the
# corner spacing that M2 and M3 add on top of it: R24's ECO block had 23 M2
# and M3 corner-spacing markers at sign-off, each beside a net that the ECO
# routed, and in R25 the router's own check of the scratch design found none
# of the 23 violations that it found in the same tile of the wired block.
# So each round ends with the router's own check of the wired block itself
# (eco_drc.tcl, on the tiles of ECO_DRC_TILE that the round's wires touch,
# in ECO_DRC_JOBS sessions side by side). Each net of the round that a
# violation names is routed again in the next round (eco_def.py drc,
# eco_retry.tcl), and the held net beside it keeps its wires and gets a
# guard at the violated corner in every later scratch design (the sites in
# 5_6_eco_sites.txt; see eco_def.py). R25 routed both nets of a violation
# again, and its rounds left 113, 70 and 65 violations; guards at every held
# corner near the new wires (R26) stalled the scratch route. At most
# ECO_ROUTE_ROUNDS rounds run; a violation left after the last stays in the
# block for sign-off to judge, and 5_6_eco_rounds.txt lists what each round
# routed and found.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/yuv_sampler/eco
ORFS_ECO     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(ORFS))
ECO_STAMP   := $(ECO_RESULTS)/5_4_eco.done
ECO_ORIGIN  := $(ECO_RESULTS)/6_final.origin
ECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_ROUTE_THREADS ?= 8
ECO_ROUTE_ROUNDS  ?= 5
ECO_DRC_TILE      ?= 20000
ECO_DRC_JOBS      ?= 4
ECO_ROUNDS_FILE   := $(ECO_RESULTS)/5_6_eco_rounds.txt
ECO_SITES         := $(ECO_RESULTS)/5_6_eco_sites.txt

.PHONY: eco-round eco-route

eco: final
	if [ ! -f $(ECO_STAMP) ] || [ $(FLOW_RESULTS)/6_final.odb -nt $(ECO_STAMP) ]; then \
	    mkdir -p $(ECO_RESULTS) && \
	    rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.* $(ECO_ROUNDS_FILE) && \
	    cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_eco_input.odb && \
	    cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_4_eco_input.sdc && \
	    cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/5_4_eco_input.spef && \
	    $(ORFS_ECO) RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	    $(MAKE) --no-print-directory eco-route && \
	    touch $(ECO_STAMP); \
	fi

# The ECO's route rounds, fill, final report and GDS, from the edits'
# database 5_4_eco.odb as it stands. make eco runs it after the edits; run
# alone, it restarts the ECO from the saved edits when only the route's
# scripts have changed (eco_def.py, eco_route*.tcl, eco_drc.tcl,
# eco_retry.tcl, eco_fill.tcl), which leave the edits as they are.
# ECO_FIRST_ROUND = N (N > 1) resumes the rounds at round N, from the block
# whose violating nets lost their wires after round N-1 (5_6_eco_retry.odb)
# and the guard sites found so far, when a round stopped on its own.
ECO_FIRST_ROUND ?= 1

eco-route:
	test -f $(ECO_RESULTS)/5_4_eco.odb || { echo "eco-route: no $(ECO_RESULTS)/5_4_eco.odb: run make eco"; exit 1; }
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.*
	if [ $(ECO_FIRST_ROUND) -eq 1 ]; then rm -f $(ECO_ROUNDS_FILE); : > $(ECO_SITES); \
	else test -f $(ECO_RESULTS)/5_6_eco_retry.odb -a -f $(ECO_SITES); \
	    echo "resumed at round $(ECO_FIRST_ROUND)" >> $(ECO_ROUNDS_FILE); fi
	round=$(ECO_FIRST_ROUND); \
	if [ $$round -eq 1 ]; then input=5_4_eco.odb; cells=$(ECO_RESULTS)/5_4_eco_cells.txt; \
	else input=5_6_eco_retry.odb; cells=$(ECO_RESULTS)/5_6_eco_no_cells.txt; : > $$cells; fi; \
	while :; do \
	    $(MAKE) --no-print-directory eco-round ECO_ROUND=$$round ECO_ROUTE_INPUT=$$input \
	        ECO_ROUTE_CELLS=$$cells || exit 1; \
	    again=$$(grep -c . $(ECO_RESULTS)/5_6_eco_again_r$$round.txt); \
	    echo "round $$round: routed $$(grep -c . $(ECO_RESULTS)/5_5_eco_nets_r$$round.txt) nets, $$again nets to route again, $$(grep -c . $(ECO_SITES)) guard sites on held nets so far" >> $(ECO_ROUNDS_FILE); \
	    if [ "$$again" -eq 0 ]; then break; fi; \
	    if [ $$round -ge $(ECO_ROUTE_ROUNDS) ]; then \
	        echo "after round $$round: $$again nets still in violations, left for sign-off" >> $(ECO_ROUNDS_FILE); \
	        break; \
	    fi; \
	    $(ORFS_ECO) ECO_RETRY_NETS=$(ECO_RESULTS)/5_6_eco_again_r$$round.txt \
	        RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_retry.tcl RUN_LOG_NAME_STEM=5_6_eco_retry_r$$round run || exit 1; \
	    input=5_6_eco_retry.odb; cells=$(ECO_RESULTS)/5_6_eco_no_cells.txt; : > $$cells; \
	    round=$$((round + 1)); \
	done
	cat $(ECO_ROUNDS_FILE)
	$(ORFS_ECO) RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=5_7_eco_fill run
	$(ORFS_ECO) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	echo "$(word 1,$(file < $(BLOCK_ORIGIN)))+ECO $$(git -C $(FLOW_ROOT) rev-parse --short HEAD)" > $(ECO_ORIGIN)

# One round of the ECO's detailed route (see eco above): the export of
# ECO_ROUTE_INPUT, the scratch design and its route, the wires written
# back, and the router's check of the wired block, whose nets to route
# again go to 5_6_eco_again_rN.txt.
ECO_ROUND       ?= 1
ECO_ROUTE_INPUT ?= 5_4_eco.odb
ECO_ROUTE_CELLS ?= $(ECO_RESULTS)/5_4_eco_cells.txt
ECO_DRC_DIR      = $(ECO_RESULTS)/5_6_eco_drc_r$(ECO_ROUND)

eco-round:
	$(ORFS_ECO) ECO_ROUTE_INPUT=$(ECO_ROUTE_INPUT) \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route_export.tcl RUN_LOG_NAME_STEM=5_5_eco_export_r$(ECO_ROUND) run
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/eco_def.py hold $(ECO_RESULTS)/5_5_eco.def \
	    $(ECO_RESULTS)/5_5_eco_changed.txt $(ECO_ROUTE_CELLS) \
	    $(ECO_RESULTS)/5_5_eco_all.guide $(ECO_TECH_LEF) $(ECO_RESULTS)/5_5_eco_scratch.def \
	    $(ECO_RESULTS)/5_5_eco_nets.txt $(ECO_RESULTS)/5_5_eco_nets.guide $(ECO_SITES)
	cp $(ECO_RESULTS)/5_5_eco_nets.txt $(ECO_RESULTS)/5_5_eco_nets_r$(ECO_ROUND).txt
	LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS_ECO) NUM_CORES=$(ECO_ROUTE_THREADS) \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route_scratch.tcl RUN_LOG_NAME_STEM=5_5_eco_scratch_r$(ECO_ROUND) run
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/eco_def.py wires $(ECO_RESULTS)/5_5_eco_scratch_routed.def \
	    $(ECO_RESULTS)/5_5_eco_nets.txt $(ECO_RESULTS)/5_5_eco_wires.tcl
	$(ORFS_ECO) ECO_ROUTE_INPUT=$(ECO_ROUTE_INPUT) \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route_r$(ECO_ROUND) run
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/eco_def.py tiles $(ECO_RESULTS)/5_5_eco_scratch_routed.def \
	    $(ECO_RESULTS)/5_5_eco_nets.txt $(ECO_DRC_TILE) $(ECO_RESULTS)/5_6_eco_tiles_r$(ECO_ROUND).txt \
	    $(ECO_TECH_LEF)
	rm -rf $(ECO_DRC_DIR)
	mkdir -p $(ECO_DRC_DIR)
	status=0; pids=; \
	for job in $$(seq 0 $$(($(ECO_DRC_JOBS) - 1))); do \
	    $(ORFS_ECO) NUM_CORES=2 ECO_DRC_DIR=$(ECO_DRC_DIR) ECO_DRC_JOBS=$(ECO_DRC_JOBS) ECO_DRC_JOB=$$job \
	        ECO_DRC_TILES=$(ECO_RESULTS)/5_6_eco_tiles_r$(ECO_ROUND).txt \
	        RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_drc.tcl RUN_LOG_NAME_STEM=5_6_eco_drc_r$(ECO_ROUND)_$$job run & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status
	test $$(ls $(ECO_DRC_DIR)/tile_*.rpt | wc -l) -eq $$(grep -c . $(ECO_RESULTS)/5_6_eco_tiles_r$(ECO_ROUND).txt)
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/eco_def.py drc $(ECO_RESULTS)/5_5_eco_nets.txt \
	    $(ECO_RESULTS)/5_6_eco_again_r$(ECO_ROUND).txt $(ECO_SITES) $(ECO_DRC_DIR)/tile_*.rpt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, netlist, SPEF and the constraints of the judged block, with a
# Liberty model at SS and at FF,
# each written in a session with that corner alone so that neither view
# takes the other's delays. The header line of the LEF and Liberty names the
# block's run and commit from its 6_final.origin, and not the checkout that
# writes the views, so that views rebuilt later from the same block equal
# the committed ones (sign-off's rebuilt check compares the LEF as text).
# The ECO block's origin names the final block's run with '+ECO' and the
# commit of the checkout that ran the ECO.
#
# The views are those of the judged block: JUDGED_VARIANT base (the flow's
# final block, which make signoff judges) or eco (the ECO block).
JUDGED_VARIANT ?= base
JUDGED_RESULTS := $(FLOW_WORK)/results/asap7/yuv_sampler/$(JUDGED_VARIANT)
JUDGED_ORIGIN  := $(JUDGED_RESULTS)/6_final.origin
JUDGED_TARGET  := $(if $(filter eco,$(JUDGED_VARIANT)),eco,final)
ORFS_JUDGED     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(JUDGED_VARIANT),$(ORFS))
VIEWS_DIR    := $(FLOW_ROOT)/build/views
VIEWS_RUN    ?= $(word 1,$(file < $(JUDGED_ORIGIN)))
VIEWS_COMMIT ?= $(word 2,$(file < $(JUDGED_ORIGIN)))

# Ports whose figures in the flat block are set beside the Liberty models
# by scripts/check_views.py
PORT_TIMING_PORTS ?= pix_req_valid pix_req_data[0] pix_req_data[300] pix_req_ready \
                     res_valid res_data[0] res_data[140] res_ready \
                     tex_req_valid tex_req_data[0] tex_req_data[130] tex_req_ready \
                     tex_rtn_valid tex_rtn_data[0] tex_rtn_data[200] tex_rtn_credit[0] \
                     pt_in_valid pt_in_data[0] pt_in_data[417] pt_out_valid pt_out_data[0] \
                     ring_in_valid ring_in_data[0] ring_out_valid ring_out_data[0]

# FINAL_BLOCK names the results folder of a final block built elsewhere.
# Its final files are copied in and no flow stage runs. FINAL_BLOCK may also
# name the judged block's own results folder: nothing is copied then, and
# the views are written from the block in build/ without a flow stage,
# which a fresh checkout needs, since its files are newer than the build. They are copies and
# not links, because a later flow stage would write through a link into the
# other build. Without a 6_final.origin there, BLOCK_RUN and BLOCK_COMMIT
# name the run and commit that built it, once.
FINAL_BLOCK ?=
FINAL_FILES := 6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.gds

.PHONY: final-block

final-block:
	test -d "$(FINAL_BLOCK)"
	test -f $(FINAL_BLOCK)/6_final.odb
ifneq ($(abspath $(FINAL_BLOCK)),$(JUDGED_RESULTS))
	mkdir -p $(JUDGED_RESULTS)
	for file in $(FINAL_FILES); do \
	    cp -u $(FINAL_BLOCK)/$$file $(JUDGED_RESULTS)/$$file || exit 1; \
	done
	if [ -f $(FINAL_BLOCK)/6_final.origin ]; then \
	    cp $(FINAL_BLOCK)/6_final.origin $(JUDGED_ORIGIN); \
	elif [ -n "$(BLOCK_COMMIT)" ]; then \
	    echo "$(BLOCK_RUN) $(BLOCK_COMMIT)" > $(JUDGED_ORIGIN); \
	elif [ ! -f $(JUDGED_ORIGIN) ] || [ $(FINAL_BLOCK)/6_final.odb -nt $(JUDGED_ORIGIN) ]; then \
	    echo "$(FINAL_BLOCK) has no 6_final.origin: give BLOCK_RUN and BLOCK_COMMIT"; exit 1; \
	fi
endif

views: $(if $(FINAL_BLOCK),final-block,$(JUDGED_TARGET))
	test -n "$(VIEWS_RUN)" -a -n "$(VIEWS_COMMIT)" || { echo "no run and commit in $(JUDGED_ORIGIN)"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	$(ORFS_JUDGED) CORNERS= CORNER=WC VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=ss \
	    VIEWS_RUN=$(VIEWS_RUN) VIEWS_COMMIT=$(VIEWS_COMMIT) \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_ss run
	$(ORFS_JUDGED) CORNERS= CORNER=BC VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=ff \
	    VIEWS_RUN=$(VIEWS_RUN) VIEWS_COMMIT=$(VIEWS_COMMIT) \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_ff run
	cp $(JUDGED_RESULTS)/6_final.gds $(JUDGED_RESULTS)/6_final.v $(JUDGED_RESULTS)/6_final.spef $(VIEWS_DIR)/
	cp $(FLOW_ROOT)/constraints/yuv_sampler_func.sdc $(FLOW_ROOT)/constraints/yuv_sampler_shift.sdc $(VIEWS_DIR)/

# The flat block's port figures at each view's corner, and the check of
# the LEF and Liberty against them and the floorplan settings. Both read
# the final block and views already built.
.PHONY: port-timing check-views

port-timing:
	mkdir -p $(VIEWS_DIR)/check
	$(ORFS_JUDGED) CORNERS= CORNER=WC VIEW_CORNER=ss PORT_TIMING_DIR=$(VIEWS_DIR)/check \
	    PORT_TIMING_PORTS="$(PORT_TIMING_PORTS)" \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=7_port_timing_ss run
	$(ORFS_JUDGED) CORNERS= CORNER=BC VIEW_CORNER=ff PORT_TIMING_DIR=$(VIEWS_DIR)/check \
	    PORT_TIMING_PORTS="$(PORT_TIMING_PORTS)" \
	    RUN_SCRIPT=$(FLOW_DIR)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=7_port_timing_ff run

check-views: port-timing
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/check_views.py --views $(VIEWS_DIR) --timing $(VIEWS_DIR)/check \
	    --config $(FLOW_DIR)/config.mk --sdc $(FLOW_ROOT)/constraints/yuv_sampler_func.sdc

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
