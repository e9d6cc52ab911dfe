# The constraints are read again on the built tree, so that a change to the SDC after the clock tree reaches
# global routing and the stages after it.
set ::clock_tree_built 1
source $::env(MSCH_FLOW_SDC)
