# Skew on purpose at the capture registers of the P2 loop, for the ECO (flow/eco.tcl). After the setup repair on
# the global route of route-10, three P2 endpoints (the queues' candidate registers) missed setup by up to 11.0 ps
# with the repair stopped (RSZ-0062), while the paths that these registers launch had 29.7 ps and more to spare
# and their inputs 29.5 ps and more of hold slack, both corners on the flow's constraints (runs/route-11). A register
# whose setup miss is smaller than what its own launched paths and its inputs' hold slack can give up gets its clock
# pin behind one or two buffers.
#
# A register takes n buffers, n = ceil((margin - slack) / gain) and at most max_per_register, when its outputs' setup
# slack (every path it launches) and its inputs' hold slack (every input but the clock) are both at least
# n * cost + margin, in the constraints loaded, which hold both modes (constraints/msch_flow.sdc), at every corner
# loaded. After the buffers the timer's figures are reported; a register left below the margin is warned of
# (FLW-0936), and the ECO's hold repair and its chains run after this step on the same constraints. The sign-off
# checks hold at FF in both modes.
#
# On route-11's global route one BUFx2 on a candidate register's clock pin gave its data input 22.8 ps and cost the
# paths it launches 25.5 to 26.5 ps at SS, and its scan input's hold slack 10.5 ps: the flow's gain of 20 ps and cost
# of 27 ps per buffer. Every register is chosen on the timing as the setup repair left it, before any buffer goes in,
# and no buffer is taken out again.

# the slacks that the skew takes from: setup on the register's outputs, hold on its inputs but the clock
proc useful_skew_room {inst_name} {
  set launch 1e30
  set hold 1e30
  foreach pin [get_pins -quiet "$inst_name/*"] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set s [get_property $pin slack_max]
      if {$s ne "" && $s ne "INF" && $s < $launch} { set launch $s }
    } elseif {$direction eq "input" && [get_full_name $pin] ne "$inst_name/CLK"} {
      set s [get_property $pin slack_min]
      if {$s ne "" && $s ne "INF" && $s < $hold} { set hold $s }
    }
  }
  return [list $launch $hold]
}

proc useful_skew {prefix margin gain cost max_per_register max_endpoints} {
  set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count $max_endpoints \
    -endpoint_path_count 1 -sort_by_slack]
  # names first: a later property query frees the path ends
  set misses [dict create]
  foreach path_end $ends {
    set name [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $misses $name]} {
      dict set misses $name [get_property $path_end slack]
    }
  }
  # every register is judged on the timing before any buffer goes in
  set chosen [dict create]
  dict for {name slack} $misses {
    # register data inputs only: the pin D of a cell with a pin CLK
    if {![regexp {^(.*)/D$} $name - inst_name] || [get_pins -quiet "$inst_name/CLK"] eq ""} {
      utl::info FLW 931 [format "%s: %s setup slack %.1f ps, not a register data input, left" $prefix $name $slack]
      continue
    }
    set count [expr {int(ceil(($margin - $slack) / double($gain)))}]
    lassign [useful_skew_room $inst_name] launch hold
    set need [expr {$count * $cost + $margin}]
    if {$count > $max_per_register || $launch < $need || $hold < $need} {
      utl::info FLW 933 [format "%s: %s setup slack %.1f ps left: %d buffers need %.1f ps, launch slack %.1f ps, hold slack %.1f ps" \
        $prefix $name $slack $count $need $launch $hold]
      continue
    }
    dict set chosen $inst_name [list $name $slack $count $launch $hold]
  }
  set added 0
  dict for {inst_name figures} $chosen {
    set count [lindex $figures 2]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_pins "$inst_name/CLK"]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      incr added
    }
  }
  dict for {inst_name figures} $chosen {
    lassign $figures name slack count launch hold
    set now [get_property [get_pins $name] slack_max]
    lassign [useful_skew_room $inst_name] launch_now hold_now
    utl::info FLW 934 [format "%s: %s %d buffers on its clock pin: setup %.1f to %.1f ps, launch slack %.1f to %.1f ps, hold slack %.1f to %.1f ps" \
      $prefix $name $count $slack $now $launch $launch_now $hold $hold_now]
    if {$launch_now < $margin || $hold_now < $margin} {
      utl::warn FLW 936 "$prefix: $inst_name is below the $margin ps margin after its buffers"
    }
  }
  utl::info FLW 935 "$prefix: $added buffers on the clock pins of [dict size $chosen] of [dict size $misses] setup endpoints"
  return $added
}
