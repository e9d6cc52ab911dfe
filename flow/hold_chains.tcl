# Hold endpoints that repair_timing leaves (RSZ-0066), for the repair on the global route (prefix grt_hold) and
# for the ECO (prefix eco_hold), by which the hold-buffer counts know them. On flow4's global route repair_timing
# left 19 scan inputs in the backend's mclk tree short by up to 99 ps, behind one leaf buffer that the route made
# 145 ps slower; on flow7's it stalled at -14.5 ps on scan inputs for 1,800 iterations while it placed 1,300 more
# buffers. Each such endpoint gets a chain of buffers on its own pin, one for every 10 ps of the miss (a BUFx2 at
# RVT gives 13 to 20 ps at FF), where the pin's setup slack is at least three times that; a pin without that room is
# reported and left.
proc hold_chains {margin prefix} {
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack]
  # names first: a later property query frees the path ends
  set misses [dict create]
  foreach path_end $ends {
    set name [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $misses $name]} {
      dict set misses $name [get_property $path_end slack]
    }
  }
  set added 0
  dict for {name slack} $misses {
    set pin [get_pins $name]
    set need [expr {$margin - $slack}]
    set setup [get_property $pin slack_max]
    if {$setup < 3 * $need} {
      utl::warn FLW 913 "$prefix: $name hold slack $slack ps left, setup slack $setup ps is too small for a chain"
      continue
    }
    set count [expr {int(ceil($need / 10.0))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name ${prefix}_$added \
        -net_name ${prefix}_net_$added
      incr added
    }
  }
  utl::info FLW 912 "$prefix: $added buffers in chains on [dict size $misses] hold endpoints"
}

# repair_timing -hold bounded by the buffers it may place, a percentage of the instances: its -max_iterations bounds
# nothing there (on flow7's global route it held -14.5 ps on scan inputs for 1,800 iterations past its bound).
# Reaching the bound is an error of the resizer's (RSZ-0060, after "Inserted N hold buffers"), which stopped
# flow10's repair stage with 2,158 buffers placed; here it ends the repair, and the caller's chains follow. Any
# other error still stops.
proc hold_repair_bounded {margin percent} {
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    utl::warn FLW 920 "hold repair stopped at its bound of $percent% of the instances in buffers ($message)"
  }
}
