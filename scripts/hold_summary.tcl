# Hold buffers of one database, each with the clock domain that its chain feeds

source [file join [file dirname [info script]] targets read_design.tcl]

# Hold buffers: hold<N> from repair_timing -hold, grt_hold_<N> and eco_hold_<N> from the chains of the repair on the
# global route and of the ECO, and any delay cell (HB*),
# which only a hold fix places.
proc hold_buffer {inst} {
  expr {[regexp {^hold[0-9]+$|^grt_hold_[0-9]+$|^eco_hold_[0-9]+$} [$inst getName]] || [regexp {^HB[0-9]+xp67_} [[$inst getMaster] getName]]}
}

set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[hold_buffer $inst]} {
    lappend buffers $inst
  }
}
if {$cell_area <= 0} {
  error "no standard cells in $design"
}
puts [format "cells %.3f" $cell_area]

# An earlier stage's database only needs the names.
if {$::env(HOLD_SDC) eq ""} {
  foreach inst $buffers {
    puts [format "buffer %s %s %.4f -" [$inst getName] [[$inst getMaster] getName] [area_um2 [$inst getMaster]]]
  }
  exit
}

# Functional clocks, SS views, no parasitics: only the clock that reaches each register is read here.
source [file join [file dirname [info script]] .. flow slow_libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# the clock pins that a cell's setup and hold checks on one input refer to
proc related_pins {libcell port} {
  set related {}
  foreach arcs [$libcell timing_arc_sets] {
    if {[$arcs role] ni {setup hold}} continue
    if {[[$arcs to] bus_name] eq $port && [lsearch $related [[$arcs from] bus_name]] < 0} {
      lappend related [[$arcs from] bus_name]
    }
  }
  return $related
}

# Clocks of the registers, macros and clock gates that a pin feeds, through buffers and logic; "port" for an
# output port. A hold buffer often sits ahead of the gate that leads to its endpoint, not at the endpoint itself.
proc domains_of {pin} {
  set found {}
  foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs all] {
    if {[$end is_top_level_port]} {
      dict set found port 1
      continue
    }
    set instance [$end instance]
    set libcell [$instance liberty_cell]
    if {$libcell eq "NULL"} {
      error "[get_full_name $instance] has no Liberty view"
    }
    set name [get_full_name $instance]
    foreach clock_port [related_pins $libcell [get_property $end lib_pin_name]] {
      set clocks [get_property [sta::find_pin $name/$clock_port] clocks]
      if {![llength $clocks]} {
        error "[get_full_name $end] is checked against $clock_port, which no clock reaches"
      }
      foreach clock $clocks {
        dict set found [get_name $clock] 1
      }
    }
  }
  return $found
}

foreach inst $buffers {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    error "hold buffer [$inst getName] has no output pin"
  }
  set found [dict keys [domains_of $output]]
  if {![llength $found]} {
    error "hold buffer [$inst getName] feeds no register, macro, clock gate or port"
  }
  set domain [expr {[llength $found] == 1 ? [lindex $found 0] : "mixed:[join [lsort $found] +]"}]
  puts [format "buffer %s %s %.4f %s" [$inst getName] [[$inst getMaster] getName] [area_um2 [$inst getMaster]] $domain]
}
