# the scan-enable tree's nets, kept through global placement (flow/scan_enable_tree.tcl), may be buffered again
foreach net [[ord::get_db_block] getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# scan chains by location, on the global placement
source $::env(MSCH_ROOT)/flow/scan_stitch.tcl
