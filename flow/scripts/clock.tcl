# ============================================================================
# clock.tcl
# Port budgets against the built tree, then timing repair
# ============================================================================

# at_mean_arrival only names a reference register once the tree exists, so
# the constraints are read again here and the stock repair after the tree is
# skipped (SKIP_CTS_REPAIR_TIMING). ORFS has cleared SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow.sdc
estimate_parasitics -placement

repair_timing
detailed_placement
estimate_parasitics -placement
