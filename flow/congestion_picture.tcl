# Congestion picture of a database (MSCH_ODB) into MSCH_PICTURE: the placement's estimated routing congestion
# (RUDY), with the global router's overflow regions from its report (MSCH_CONGESTION_REPORT) outlined.
# Run with QT_QPA_PLATFORM=offscreen.
read_db $::env(MSCH_ODB)
gui::show "source $::env(MSCH_ROOT)/flow/congestion_view.tcl" false
