# Port budgets count from the mean register clock arrival of the built tree, so the constraints are read again
# before timing repair. ORFS has cleared SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(MSCH_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
