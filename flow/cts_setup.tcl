# Clock wires on M5, whose resistance is well below the platform's estimate for clock nets
set_wire_rc -clock -layer M5

# Buffers every 40 um along the tree's long wires. route-04's worst slew (0.4455 ns at SS) was at the input of a
# backend leaf buffer fed by a 128 um net with ten leaf buffers. In route-03's trials at global route this setting
# took 20 to 27 ps off the worst skew pair of mclk and fclk, with no overflow. ORFS reads CTS_ARGS after this script.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -distance_between_buffers 40"

# leaf clusters for the gated nets that the tree builder leaves unclustered, with the far clock gates moved to
# their registers
source $::env(MSCH_ROOT)/flow/clock_clusters.tcl
