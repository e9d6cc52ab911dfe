# Standard-cell power at SS in the workload's full-load and idle phases, with a row per figure in a run record

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {FLOW_HOME MSCH_ODB MSCH_SPEF MSCH_RECORD MSCH_FULL_SAIF MSCH_IDLE_SAIF} {
  if {![info exists ::env($name)]} {
    puts "ERROR idle_power: $name is not set"
    exit 2
  }
}
set kit $::env(FLOW_HOME)/platforms/asap7
set database $::env(MSCH_ODB)
set spef $::env(MSCH_SPEF)
set record $::env(MSCH_RECORD)
set activity [dict create full $::env(MSCH_FULL_SAIF) idle $::env(MSCH_IDLE_SAIF)]

# the specification's limit, the share of pins the simulation must annotate, and the last slew of the kit's
# power tables
set idle_limit_pct 15.0
set annotated_floor_pct 95.0
set clock_slew_limit_ps 320.0

# activity of the design is under the bench's instance of it
set scope msch_tb/dut

proc relative {path} {
  if {[file pathtype $path] ne "absolute"} {
    return $path
  }
  if {[string first $::root/ $path] == 0} {
    return [string range $path [string length $::root/] end]
  }
  return $path
}

set rows {}
proc row {key figure unit limit verdict} {
  lappend ::rows [list $key $figure $unit $limit $verdict]
  puts [format "%-8s %s %s %s%s" [string toupper $verdict] $key $figure $unit \
    [expr {$limit eq "" ? "" : " (limit $limit)"}]]
}

proc write_record {} {
  if {[catch {exec git -C $::root describe --always --dirty --abbrev=7} commit]} {
    set commit unknown
  }
  file mkdir [file dirname $::record]
  set new [expr {![file exists $::record] || [file size $::record] == 0}]
  set stream [open $::record a]
  if {$new} {
    puts $stream "key,figure,unit,limit,verdict,database,commit"
  }
  foreach entry $::rows {
    lassign $entry key figure unit limit verdict
    puts $stream [join [list $key $figure $unit $limit $verdict [relative $::database] $commit] ,]
  }
  close $stream
}

# Anything unread stops the script with one error row and exit code 2, so that no figure stands on a partial
# reading. A miss exits with 1.
proc unread {message} {
  puts "ERROR idle_power: $message"
  set ::rows {}
  row idle_power "" "" "" error
  write_record
  exit 2
}

proc milliwatts {watts} {
  return [format "%.4f" [expr {$watts * 1e3}]]
}

# Pins annotated from the SAIF, from the tool's own count of annotated and unannotated pins
proc annotated_share {} {
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $text -> annotated]} {
    set annotated 0
  }
  if {![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
    unread "no annotation count in: $text"
  }
  if {$annotated + $unannotated == 0} {
    unread "no pins to annotate"
  }
  return [expr {100.0 * $annotated / ($annotated + $unannotated)}]
}

# database and SS libraries
if {[catch {
  foreach file [concat $database [dict values $activity]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_db $database

  source $root/flow/slow_libraries.tcl
} message]} {
  unread $message
}

# Functional constraints with the built clock tree. They come first because the placement estimate takes the
# clock nets from them.
if {[catch {
  set ::clock_tree_built 1
  read_sdc $root/constraints/msch_func.sdc
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "clock [get_name $clock] is not propagated"
    }
  }
} message]} {
  unread $message
}

# Parasitics from the SPEF, or before routing the flow's placement estimate (clock wires on M5)
set block [ord::get_db_block]
if {[catch {
  if {$spef ne ""} {
    if {![file readable $spef]} {
      error "cannot read $spef"
    }
    read_spef $spef
  } else {
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        error "[$inst getName] is not placed, so the placement estimate cannot be made"
      }
    }
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
} message]} {
  unread $message
}

# Clock-pin slews. Before clock tree synthesis the register clock pins hang on unbuffered nets with edges of
# nanoseconds, far past the power tables, and their internal power would be extrapolated from the last entry.
set clock_pins [all_registers -clock_pins]
if {![llength $clock_pins]} {
  unread "no register clock pins"
}
set clock_slew_ps 0.0
foreach pin $clock_pins {
  set clock_slew_ps [expr {max($clock_slew_ps, [get_property $pin slew_max])}]
}

# Each phase replaces the last one's activity, and a pin that its SAIF leaves out must not keep the other's.
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
set power {}
dict for {phase saif} $activity {
  if {[catch {
    foreach pin $pins {
      sta::unset_power_pin_activity $pin
    }
    if {[annotated_share] != 0.0} {
      error "activity of the previous phase is still annotated"
    }
    read_saif -scope $scope $saif
  } message]} {
    unread "$saif: $message"
  }
  set share [annotated_share]

  # total, sequential, combinational, clock, macro and pad, each internal, switching, leakage and total
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    unread "design_power gave [llength $groups] figures, expected 24"
  }
  lassign $groups total_internal total_switching total_leakage total \
    sequential_internal sequential_switching sequential_leakage sequential \
    combinational_internal combinational_switching combinational_leakage combinational \
    clock_internal clock_switching clock_leakage clock \
    macro_internal macro_switching macro_leakage macro \
    pad_internal pad_switching pad_leakage pad
  if {$pad != 0.0} {
    unread "pad cells carry power in a block without pads"
  }
  dict set power $phase [dict create \
    leakage [expr {$sequential_leakage + $combinational_leakage + $clock_leakage}] \
    clock [expr {$clock_internal + $clock_switching}] \
    logic [expr {$sequential_internal + $sequential_switching + $combinational_internal + $combinational_switching}] \
    stdcell [expr {$sequential + $combinational + $clock}] \
    macro $macro \
    share $share]

  puts "msch power at SS, $phase phase: [relative $saif]"
  report_power
}

set judged [expr {$clock_slew_ps <= $clock_slew_limit_ps}]
row power_clock_slew_max_ps [format "%.1f" $clock_slew_ps] ps "<= $clock_slew_limit_ps" \
  [expr {$judged ? "pass" : "miss"}]

# Rows per phase, then the idle phase against full load. Leakage is that of the standard cells, clock is the
# dynamic power of the clock network's cells, and logic the dynamic power of the other standard cells.
foreach phase {full idle} {
  set figures [dict get $power $phase]
  set share [dict get $figures share]
  if {$share < $annotated_floor_pct} {
    set judged 0
  }
  row power_${phase}_annotated_pct [format "%.2f" $share] % ">= $annotated_floor_pct" \
    [expr {$share >= $annotated_floor_pct ? "pass" : "miss"}]
  foreach part {leakage clock logic stdcell macro} {
    row power_${phase}_${part}_mw [milliwatts [dict get $figures $part]] mW "" recorded
  }
}

# A ratio from activity that missed too many pins, or from clock edges past the tables, is not judged.
set full [dict get $power full stdcell]
if {$full <= 0.0} {
  unread "no full-load standard-cell power"
}
set idle_pct [expr {100.0 * [dict get $power idle stdcell] / $full}]
if {!$judged} {
  set verdict error
} elseif {$idle_pct <= $idle_limit_pct} {
  set verdict pass
} else {
  set verdict miss
}
row idle_power_pct [format "%.2f" $idle_pct] % "<= $idle_limit_pct" $verdict

write_record
if {!$judged} {
  exit 2
}
if {$verdict eq "miss"} {
  exit 1
}
