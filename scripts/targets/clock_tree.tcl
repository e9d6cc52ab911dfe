# Clock arrival at every register and macro clock pin, per clock, in one mode at SS

source [file join [file dirname [info script]] read_design.tcl]

# SS views of every Vt, and the register files' only (typical) view
source [file join [file dirname [info script]] ../../flow/slow_libraries.tcl]

# every logic cell needs a timing view
set missing {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[physical_only $master]} continue
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend missing [$master getName]
    }
  }
}
set used {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $missing} {
    dict set used [[$inst getMaster] getName] 1
  }
}
if {[dict size $used]} {
  error "no Liberty view for [dict keys $used]"
}

# Parasitics: the routed database's SPEF, else the flow's estimate from placement with clock wires on M5
if {$::env(TARGET_SPEF) ne ""} {
  if {![file readable $::env(TARGET_SPEF)]} {
    error "cannot read $::env(TARGET_SPEF)"
  }
  read_spef $::env(TARGET_SPEF)
  set parasitics "SPEF [file tail $::env(TARGET_SPEF)]"
} else {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The mode's constraints, read once the tree is built: the port budgets then follow the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift every gated tree would look
# unclocked. Lift the case analysis on scan_en here: it only opens the gates and selects the scan input, and
# leaves every clock arrival as it is.
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}
sta::worst_slack_cmd max

# Every clock net with a load must have its extracted parasitics. The tree builder's dummy loads (clkload<N>)
# drive nothing and have none.
if {$::env(TARGET_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend unannotated $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[sta::is_clock $pin] && [llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] clock drivers have no parasitics in the SPEF, among them [lrange $unannotated 0 4]"
  }
}

# the edge at which a clock pin acts, or nothing for a pin that passes the clock on (a clock gate)
source [file normalize [file join [file dirname [info script]] .. .. flow active_edge.tcl]]

# sinks: register clock pins, and the clock pins of the register files, which have no register in their view
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [active_edge $pin] ne ""} {
      dict set sinks [get_full_name $pin] $pin
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}

# Latency of the pin's active edge from its clock's edge at the port, late (max) arrival at SS. A macro pin is
# clocked through the wrapper's inverter, so its active rising edge comes from the falling clock edge, and its
# latency is counted from that falling edge.
set unclocked {}
set stats [dict create]
dict for {name pin} $sinks {
  set edge [active_edge $pin]
  if {$edge eq ""} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    error "$name is reached by the clocks [get_name $clocks]"
  }
  set clock [lindex $clocks 0]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} {
    lappend unclocked $name
    continue
  }
  set start [$path start_path]
  set source_edge [expr {[$start edge] eq "^" ? "rise" : "fall"}]
  set latency [expr {1e12 * ([$path arrival] - [$clock time $source_edge])}]

  set key [get_name $clock]
  if {![dict exists $stats $key]} {
    dict set stats $key [dict create count 0 falling 0 macros 0 low $latency low_pin $name high $latency high_pin $name]
  }
  dict with stats $key {
    incr count
    if {$source_edge eq "fall"} {
      incr falling
    }
    if {[dict exists $macro_pins $name]} {
      incr macros
    }
    if {$latency < $low} {
      set low $latency
      set low_pin $name
    }
    if {$latency > $high} {
      set high $latency
      set high_pin $name
    }
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] clock pins are reached by no clock, among them [lrange $unclocked 0 4]"
}

note "clock arrival at SS, $parasitics, [file tail $::env(TARGET_SDC)]"
dict for {clock values} $stats {
  dict with values {
    note [format "%s: %d sinks (%d macro pins, %d on the falling edge), earliest %.1f ps at %s, latest %.1f ps at %s" \
      $clock $count $macros $falling $low $low_pin $high $high_pin]
    figure clock_sinks_$clock $count pins
    figure clock_skew_${clock}_ps [format %.2f [expr {$high - $low}]] ps
    figure clock_insertion_${clock}_ps [format %.2f $high] ps
  }
}
