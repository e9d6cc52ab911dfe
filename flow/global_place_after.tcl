# scan chains by location, on the global placement
source $::env(MSCH_ROOT)/flow/scan_stitch.tcl
