# Legal placement of the global placement, without timing repair, for the checks that CI runs
read_db $::env(MSCH_GP_ODB)

# scan chains, stitched as the flow does ahead of repair
source flow/scan_stitch.tcl

detailed_placement -max_displacement {1000 200}
check_placement -verbose
write_db $::env(MSCH_LEGAL_ODB)
