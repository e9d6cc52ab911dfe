# Root buffers of the clock trees, after the tree builder
#
# Each clock port drives its net from the specification's BUFx4 driver, across the 70 um or so from the die edge to
# the clock cluster at the core centre, and each clock mux (an AO22x2) drove its whole trunk: on route-06's tree the
# mclk mux took 95 ps at SS with 187 ps of slew into 23.6 fF, against the plan's 50 ps for the mux. A BUFx12f
# beside each clock port and one at each mux output take those loads off the weak cells. On route-06's placement
# this took the clock trees' common latency target from 474.4 to 439.6 ps (runs/cts-04, trial f3).

set block [ord::get_db_block]
set die [$block getDieArea]
set root_master BUFx12f_ASAP7_75t_SL
set edge_gap [ord::microns_to_dbu 4]

foreach clock {mclk fclk rclk tclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "clock_roots: no port $clock"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # a little inside the die from the pin's edge
  set x [expr {min(max($x, [$die xMin] + $edge_gap), [$die xMax] - $edge_gap)}]
  set y [expr {min(max($y, [$die yMin] + $edge_gap), [$die yMax] - $edge_gap)}]
  insert_buffer -buffer_cell $root_master -net [[$bterm getNet] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkport_$clock -net_name clkport_net_$clock
}

foreach domain {mclk fclk rclk} {
  set mux [$block findInst u_${domain}_mux.u_mux]
  if {$mux eq "NULL"} {
    error "clock_roots: no u_${domain}_mux.u_mux"
  }
  lassign [$mux getLocation] x y
  # one row above the mux, in the clock cluster
  insert_buffer -buffer_cell $root_master -net [[[$mux findITerm Y] getNet] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 270}]]] \
    -buffer_name clkroot_$domain -net_name clkroot_net_$domain
}
utl::info FLW 917 "clock_roots: buffers at 4 clock ports and 3 mux outputs"
detailed_placement
