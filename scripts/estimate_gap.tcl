# Parasitics before routing against the routed design's extraction, one stage a session (GAP_STAGE)

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(MSCH_ROOT)]} {
  set ::env(MSCH_ROOT) $root
}
foreach name {GAP_STAGE GAP_ODB GAP_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "estimate_gap: $name is not set"
  }
}
set stage $::env(GAP_STAGE)
set out $::env(GAP_OUT)
set path_count [expr {[info exists ::env(GAP_PATHS)] ? $::env(GAP_PATHS) : 10}]

proc need_file {name} {
  if {![file readable $name]} {
    error "estimate_gap: cannot read $name"
  }
}

proc pin_named {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "estimate_gap: no pin $name in this database"
  }
  return $pin
}

need_file $::env(GAP_ODB)
file mkdir $out
set_thread_count 3

# SS views, database, flow constraints
source $root/flow/slow_libraries.tcl
read_db $::env(GAP_ODB)
set block [ord::get_db_block]

# The port budgets follow the mean register arrival at the time the SDC is read. It is read before any
# parasitics, as in the flow's global-route stages, so that every stage times the ports alike.
set ::clock_tree_built 1
source $root/constraints/msch_flow.sdc
set_propagated_clock [all_clocks]

# parasitics
if {$stage eq "routed"} {
  if {![info exists ::env(GAP_SPEF)]} {
    error "estimate_gap: GAP_SPEF is not set"
  }
  need_file $::env(GAP_SPEF)
  read_spef $::env(GAP_SPEF)
} elseif {$stage in {global placement}} {
  set rc_files [expr {[info exists ::env(GAP_RC)] ? $::env(GAP_RC) : "$::env(FLOW_HOME)/platforms/asap7/setRC.tcl"}]
  foreach rc $rc_files {
    need_file $rc
    source $rc
  }
} else {
  error "estimate_gap: GAP_STAGE must be routed, global or placement, not $stage"
}
if {$stage eq "global"} {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  if {$guided == 0} {
    error "estimate_gap: $::env(GAP_ODB) holds no global route guides"
  }
  estimate_parasitics -global_routing -spef_file $out/global.spef
} elseif {$stage eq "placement"} {
  estimate_parasitics -placement -spef_file $out/placement.spef
}

# Every net with a driver and a load must have parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
      lappend unannotated $name
    }
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
# The clock ports' own nets can lack a global route to the port pin (EST-0026 in flow10's global route). They
# are excused only by name, in GAP_EXCUSED_NETS, and the summary lists them.
set excused {}
if {[info exists ::env(GAP_EXCUSED_NETS)]} {
  foreach name $::env(GAP_EXCUSED_NETS) {
    set index [lsearch -exact $unannotated $name]
    if {$index < 0} {
      error "estimate_gap: $name is excused but has parasitics or no driver"
    }
    set unannotated [lreplace $unannotated $index $index]
    lappend excused $name
  }
}
if {[llength $unannotated]} {
  error "estimate_gap: [llength $unannotated] drivers have no parasitics, among them [lrange $unannotated 0 4]"
}

set summary [open $out/summary.txt w]
puts $summary "stage $stage"
puts $summary "dbu_per_micron [$block getDbUnitsPerMicron]"
puts $summary "database $::env(GAP_ODB)"
if {[llength $excused]} {
  puts $summary "excused_without_parasitics $excused"
}
if {$stage eq "routed"} {
  puts $summary "parasitics $::env(GAP_SPEF)"
} else {
  puts $summary "parasitics [join $rc_files { }]"
  puts $summary "resistance_unit [sta::unit_scale resistance]"
}

# P2 endpoints: the queues' candidate registers, fed by the bank tracker's flops
set tracker_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match {u_bank_tracker.*} [get_full_name $pin]]} {
    lappend tracker_clocks $pin
  }
}
set candidates [get_pins -quiet *u_queue.candidate*/D]
if {[llength $tracker_clocks] == 0 || [llength $candidates] == 0} {
  error "estimate_gap: no bank tracker flops or no candidate registers found"
}

sta::worst_slack_cmd max
set failing 0
set worst ""
set total 0.0
foreach pin $candidates {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} continue
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
}
if {$worst eq ""} {
  error "estimate_gap: no candidate register is timed"
}
puts $summary [format "candidates %d failing %d worst %.2f tns %.2f" [llength $candidates] $failing $worst $total]
puts $summary [format "design wns %.2f tns %.2f" [expr {1e12 * [sta::worst_slack_cmd max]}] \
                  [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

# The routed stage picks the worst P2 paths and keeps their pins, so that the estimate stages report the same
# paths pin by pin. Paths of the tester clock through the same pins are left out.
if {$stage eq "routed"} {
  set start_names [dict create]
  foreach pin $tracker_clocks {
    dict set start_names [get_full_name $pin] 1
  }
  set ends [find_timing_paths -from $tracker_clocks -to $candidates -path_delay max \
              -group_path_count [expr {2 * $path_count}] -endpoint_path_count 1 -sort_by_slack]
  set p2_paths {}
  set p2_nets [dict create]
  foreach end $ends {
    if {[get_name [$end target_clk]] ne "mclk"} continue
    if {[llength $p2_paths] == $path_count} break
    set names {}
    foreach pin [lreverse [[$end path] pins]] {
      lappend names [get_full_name $pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "NULL" && [llength $net]} {
        dict set p2_nets [get_full_name $net] 1
      }
    }
    set launch {}
    for {set index 0} {$index < [llength $names]} {incr index} {
      if {[dict exists $start_names [lindex $names $index]]} {
        lappend launch $index
      }
    }
    if {[llength $launch] != 1} {
      error "estimate_gap: no single launch register on the path to [lindex $names end]"
    }
    lappend p2_paths [list [lindex $names $launch] [lrange $names [expr {$launch + 1}] end-1] [lindex $names end]]
  }
  if {[llength $p2_paths] == 0} {
    error "estimate_gap: no P2 path found"
  }
  set handle [open $out/p2_paths.tcl w]
  puts $handle [list set p2_paths $p2_paths]
  close $handle
  set handle [open $out/p2_nets.txt w]
  puts $handle [join [dict keys $p2_nets] "\n"]
  close $handle
} else {
  if {![info exists ::env(GAP_P2_PATHS)]} {
    error "estimate_gap: GAP_P2_PATHS (p2_paths.tcl of the routed stage) is not set"
  }
  need_file $::env(GAP_P2_PATHS)
  source $::env(GAP_P2_PATHS)
}

# the same P2 paths, with the clock paths in full
set report $out/p2_paths.rpt
file delete $report
foreach path $p2_paths {
  lassign $path from through to
  set options [list -from [pin_named $from] -to [pin_named $to]]
  foreach name $through {
    lappend options -through [pin_named $name]
  }
  set found [find_timing_paths {*}$options -path_delay max -group_path_count 4]
  set clocks [lmap end $found {get_name [$end target_clk]}]
  if {"mclk" ni $clocks} {
    error "estimate_gap: no mclk path from $from to $to through its pins"
  }
  report_checks {*}$options -path_group mclk -format full_clock_expanded -fields {input_pin} -digits 3 >> $report
}
puts $summary "p2 paths [llength $p2_paths]"

# Routed wire per net: centre-line length per layer and vias per cut layer. A via of n cuts counts as 1/n of a
# single cut, as the extraction takes it.
if {$stage eq "routed"} {
  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set cuts {V1 V2 V3 V4 V5 V6 V7 V8}
  set handle [open $out/routed_wires.tsv w]
  puts $handle [join [concat net type [lmap layer $layers {string cat $layer _um}] \
                        [lmap cut $cuts {string cat $cut _vias}] [lmap cut $cuts {string cat $cut _single}]] "\t"]
  set iterator [odb::new_dbWirePathItr]
  set wire_path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set dbu [$block getDbUnitsPerMicron]
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length [dict create]
    set vias [dict create]
    set single [dict create]
    $iterator begin $wire
    while {[$iterator getNextPath $wire_path]} {
      set point [$wire_path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$iterator getNextShape $shape]} {
        set db_shape [$shape cget -shape]
        set point [$shape cget -point]
        if {[$db_shape isVia]} {
          set via [$db_shape getTechVia]
          if {$via eq "NULL"} {
            set via [$db_shape getVia]
          }
          set count 0
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "CUT"} {
              incr count
              set cut [$layer getName]
            }
          }
          dict incr vias $cut
          dict set single $cut [expr {([dict exists $single $cut] ? [dict get $single $cut] : 0.0) + 1.0 / $count}]
        } else {
          set layer [[$shape cget -layer] getName]
          set step [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
          dict set length $layer [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0) + $step}]
        }
        set x [$point getX]
        set y [$point getY]
      }
    }
    set row [list [$net getName] [$net getSigType]]
    foreach layer $layers {
      lappend row [format %.3f [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0) / double($dbu)}]]
    }
    foreach cut $cuts {
      lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
    }
    foreach cut $cuts {
      lappend row [format %.3f [expr {[dict exists $single $cut] ? [dict get $single $cut] : 0}]]
    }
    puts $handle [join $row "\t"]
    incr routed
  }
  close $handle
  if {$routed == 0} {
    error "estimate_gap: $::env(GAP_ODB) holds no routed wire"
  }
  puts $summary "routed nets $routed"
} elseif {$stage eq "global"} {
  # the router's own segments, one line each
  grt::write_segments $out/global_segments.txt
  need_file $out/global_segments.txt
}

close $summary
