# Root buffers at the clock ports and mux outputs, which go in after the tree builder: ahead of it, a buffer at a
# mux output made the builder leave that mux's ungated registers on the root net without a tree (fclk_int's 242,
# rclk_int's 226). Then far loads moved to the nearest driver of their level; then one latency target for all
# branches, measured on the placement's constraints with propagated clocks; then the trunk's routing rule
source $::env(MSCH_ROOT)/flow/clock_roots.tcl
source $::env(MSCH_ROOT)/flow/clock_reparent.tcl
set_propagated_clock [all_clocks]
source $::env(MSCH_ROOT)/flow/clock_balance.tcl
source $::env(MSCH_ROOT)/flow/clock_ndr.tcl

# Port budgets count from the mean register clock arrival of the built tree, so the constraints are read again on
# the balanced tree. ORFS has cleared SDC_FILE by this stage. Timing repair follows as a stage of its own
# (flow/cts_repair.tcl), so that it can be run again on the saved tree.
set ::clock_tree_built 1
source $::env(MSCH_FLOW_SDC)
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc
