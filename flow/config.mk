# ============================================================================
# config.mk
# ORFS design settings for yuv_sampler on ASAP7
# ============================================================================

export DESIGN_NAME      = yuv_sampler
export DESIGN_NICKNAME  = yuv_sampler
export PLATFORM         = asap7

PROJECT_ROOT           ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS            = $(PROJECT_ROOT)/flow/scripts
export PROJECT_ROOT
export FLOW_SCRIPTS

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

# Every stage reads the project's RC settings (the platform's table, clock
# wires on M5, resistance on M8 and M9) in place of the platform's file.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# ----------------------------------------------------------------------------
# Sources and macros
# ----------------------------------------------------------------------------

RTL_DIR                ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES    = $(RTL_DIR)/yuv_pkg.sv \
                          $(filter-out $(RTL_DIR)/yuv_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow reads the func constraints with scan_en left free, so that the
# scan paths get hold repair as well. FUNC_SDC stays set in later stages,
# where ORFS has already cleared SDC_FILE.
export FUNC_SDC               = $(PROJECT_ROOT)/constraints/yuv_sampler_func.sdc
export SDC_FILE               = $(FLOW_SCRIPTS)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Slow corner throughout, RVT first so that flops and clock buffers are RVT.
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT SLVT

# The stock FA/HA adder map gives slow carry chains on ASAP7, so adders go
# through ABC's delay script. ABC_AREA stays off, since it needs far more
# SLVT cells than the 28% that the block allows.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# Keep every module so that cells carry their unit's instance path. Without
# optimization across the kept boundaries, inputs tied off by a parent stayed
# as tie cells inside the child (one NAND2 held 249 loads at a constant).
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER          = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is frozen with the RTL. It was sized by the flow at 52% of the
# core for the synthesized cell and macro area (scan flops included), with
# height 1.5 x width (run R06), and the same rows result from these boxes.
export DIE_AREA            = 0 0 175.293 260.780
export CORE_AREA           = 2.16 2.16 173.124 258.390
export CORE_ASPECT_RATIO   = 1.5

# Bands from north to south, heights in um before scaling to the core.
export FLOORPLAN_BANDS     = front_end 31 lane0 53 lane1 53 pass_through 30

# Utilization of the placed design (cells, taps and macros over the core).
export UTILIZATION_RANGE   = 50 70

export MACRO_MASTER        = fakeregfile_128x64
export MACRO_HALO          = 1.08
export MACRO_CHANNEL       = 5.4
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# Pin groups by edge. Long edges use horizontal layers, short edges vertical.
export PINS_WEST           = pix_req_* res_* pt_out_*
export PINS_EAST           = tex_req_* tex_rtn_* pt_in_*
export PINS_NORTH          = clk rst_n ring_clk ring_rst_n scan_en ring_in_* scan_in*
export PINS_SOUTH          = ring_out_* scan_out*
export PINS_LONG_LAYERS    = M4 M6
export PINS_SHORT_LAYERS   = M5 M7

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export SUPPLY_PIN_LAYER    = M9

# Global-route capacity of M2 and M3 (grt_pre.tcl), set only at global route
# so that the placer's routability model keeps the stock figures. R06 filled
# M2 and M3 to 38% and left M5 to M7 under 10%, and 80% of its first detailed
# pass's 38,737 violations lay on M2 and M3. R07 (R06's tree, these values):
# M2 demand 393.8k to 316.8k, M3 582k to 489k, no overflow, same slack.
# R08 with M2 at 0.5 routed without overflow at first, but its incremental
# route after the timing repair overflowed by one track on a few gcells by
# the pixel port's west pins (horizontal, x 4 to 8 um, y 227 to 247 um), so
# M2 keeps 0.4.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
export GRT_SETUP_SLACK_MARGIN = 20
export GRT_HOLD_SLACK_MARGIN  = 10
export GRT_ADJUST_M2        = 0.4
export GRT_ADJUST_M3        = 0.45
# Slew margin of grt_post.tcl's last repair, after its hold repair: the
# global route's estimate read an HB4xp67 hold buffer under 256 ps that
# extraction gave 326 ps (runs R20 and R22)
export GRT_POST_SLEW_MARGIN = 35

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router's windows count in gcells, and each window carries a fixed
# margin that makes up most of it on the global route's 0.57 um grid. At a
# scale of 2 the first pass on R10's global route peaked at 21.4 GB on 8
# threads, against about 32 GB at 1, and ended with fewer violations (run
# R16). R15 routed at 1 on 12 threads and peaked at 44.4 GB, over the 40 GB
# that a 48 GB machine without swap leaves; the route runs at 2 from R19 on.
export ROUTE_GCELL_SCALE    ?= 2
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route_gcells.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS            = 16
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock.tcl

# Before the tree, the SRAM clock pins come off the tree builder's view, and
# after it they join the nearest leaf of the register tree (clock.tcl).
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl

# Clock gates are cloned beside their flops before the tree (cts_pre.tcl), at
# most 20 sinks a clone. With ICGx2 the clock pins behind a full clone saw
# 70 ps of slew at TT, over the 60 ps limit, so the clones are ICGx4.
export CLOCK_GATE_SINKS       = 20
export CLOCK_GATE_MASTER      = ICGx4_ASAP7_75t_R

# BUFx12 for the whole tree: clock pins must see at most 60 ps of slew at the
# typical corner, and fewer, stronger stages give less insertion delay.
# Gated branches are balanced level by level against the free ones.
# Leaf clusters of 12 sinks within 30 um keep the slew at clock gate and SRAM
# clock pins under 60 ps at TT, where clusters of the stock size reached
# 74 ps.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -balance_levels -buf_list BUFx12_ASAP7_75t_R \
                                -sink_clustering_size 12 \
                                -sink_clustering_max_diameter 30

# ----------------------------------------------------------------------------
# Corners and repair margins
# ----------------------------------------------------------------------------

# Every OpenROAD stage times at the slow and the fast corner, so that setup is
# repaired at SS and hold at FF. The SRAM has one view, used at both.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold is repaired with 10 ps to spare before routing, for the difference
# between the flow's parasitics and sign-off's extraction. (15 ps in R08's
# first tree took 15,659 hold buffers against R06's 8,457.)
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Slew is repaired with 20% to spare: R06's extracted final report found 53
# pins over the limit (378 ps on the scan enable's tree at SS, limit 320)
# that met it on the flow's estimates.
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Port clocks and ECO
# ----------------------------------------------------------------------------

# Port registers further than 35 ps from their clock's mean arrival move to
# a leaf of their own gate family within 40 um (sign-off allows 44 ps), once
# after the tree (clock.tcl) and again in the ECO on routed parasitics.
export PORT_CLOCK_LIMIT       = 35
export PORT_CLOCK_REACH       = 40

# Registers whose clock slew at SS exceeds 75 ps (about 60 ps at TT, the
# sign-off limit) move to the nearest leaf of their branch family.
export CLOCK_PIN_SLEW_LIMIT   = 75

# ----------------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------------

# Hold is brought to 7 ps in the ECO's view, so that sign-off reads at
# least 5 ps: flat timing at a top reads hold inside an ASAP7 block 4 to 6 ps
# worse than the block alone, and the flow read R10's worst hold (+2.5 ps)
# 0.8 ps above sign-off (+1.7 ps). Setup is repaired only where it misses.
# On R24's block that view did not hold: the ECO read +7.01 ps after its
# edits, a fresh session of the same database with R24's extraction
# -1.58 ps (lane 1's result_valid into high_part[76]/SI, a path that the
# ECO did not change), and the routed ECO block -1.02 ps, as sign-off did.
# A margin of 12 ps gave 1,909 new cells and 7,941 nets to route, and that
# run was stopped.
export ECO_HOLD_SLACK_MARGIN  = 7
export ECO_SETUP_SLACK_MARGIN = 0
# Buffers that eco.tcl inserts ahead of an endpoint still below the hold
# margin in the extraction's view, the passes it makes, and the setup slack
# (ps) that such an endpoint must keep.
export ECO_HOLD_BUFFER        = BUFx2_ASAP7_75t_R
export ECO_HOLD_PASSES        = 3
export ECO_HOLD_SETUP_FLOOR   = 30

# New and resized cells may move at most this far (um) from where the
# repair put them. Every other cell is locked.
export ECO_MAX_DISPLACEMENT   = 10
