# One latency target for every branch of the three trees
#
# The tree builder pads each gated subtree by its own estimate of that subtree's delay, which on route-05's
# placement read up to 60 ps short at SS against the timer: gen_port[0].u_queue got four delay buffers ahead of its
# gate and still ended as the latest mclk sink. That padding is taken out again, and every point of the trees that
# drives registers or register files itself (a leaf buffer, a register file's inverter, a gate without buffers
# below it) is brought here to one target with the timer itself: the middle of its registers' arrivals (late, SS)
# meets the latest middle over all points of the three trees, by chains of buffers planned below. tclk, which
# drives all three trees in shift, then gets the same treatment at the three muxes' tclk inputs.

set delay_master BUFx12f_ASAP7_75t_SL
set block [ord::get_db_block]

# A register's clock pin, or a register file's clock pin. The register files count with the registers: on flow7's
# first tree, where they did not, the reorder buffers' read clocks came 60 ps ahead of every register, and set the
# fclk and tclk skew (93.8 and 97.5 ps against 80).
proc register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]])}
}

# register and register-file clock pins below a net, through every cell that drives a clock net and through the
# tree's buffers and inverters (the nets behind the register files' own inverters are not marked as clock nets)
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[register_clock $iterm]} {
        lappend found $iterm
        continue
      }
      set inst [$iterm getInst]
      set cell [tree_cell $inst]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ($cell || [[$output getNet] getSigType] eq "CLOCK")} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer or inverter of the tree, with a connected output. Each register file's clock pins hang behind an
# inverter of their own (the register files write and read on the falling edge), so an inverter that drives them is
# a branch point as a buffer is. The builder's dummy loads, inverters without an output net, are not.
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
    return 0
  }
  set output [$inst findITerm Y]
  expr {$output ne "NULL" && [$output getNet] ne "NULL"}
}

# The output of a clock gate or of a buffer or inverter of the tree
proc node_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  if {[tree_cell $inst]} {
    return [$inst findITerm Y]
  }
  return ""
}

proc drives_registers {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [register_clock $load]} {
      return 1
    }
  }
  return 0
}

# Balance points: each clock gate, buffer or inverter that drives registers or register files itself, below the
# gates too. On flow7's tree, whose points stopped at the gates, the port slices' gated subtrees still spread 50 to
# 60 ps inside, and the register files' read clocks, behind inverters of their own, came 60 to 90 ps early.
proc balance_points {} {
  set points {}
  foreach domain {mclk fclk rclk} {
    set nets [list [[[[ord::get_db_block] findInst u_${domain}_mux.u_mux] findITerm Y] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [node_output [$iterm getInst]]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        if {[drives_registers [$output getNet]]} {
          lappend points $iterm
        } else {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $points
}

# the clock edge that a pin acts on, as the targets take it
source $::env(MSCH_ROOT)/flow/active_edge.tcl

# Late latency of a clock pin's active edge from the clock edge that launches it, in ps, as the targets count it: a
# register file's pin acts on the rising edge that the clock's falling edge makes through its inverter.
proc clock_arrival {iterm} {
  set pin [get_pins [pin_name $iterm]]
  set edge [active_edge $pin]
  set clocks [get_property $pin clocks]
  if {$edge eq "" || [llength $clocks] != 1} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} {
    return ""
  }
  set source_edge [expr {[[$path start_path] edge] eq "^" ? "rise" : "fall"}]
  expr {1e12 * ([$path arrival] - [[lindex $clocks 0] time $source_edge])}
}

# earliest and latest register latency below a net, in ps, or nothing when no register below it is clocked
proc arrival_spread {net} {
  set low 1e9
  set high -1e9
  foreach iterm [registers_below $net] {
    set arrival [clock_arrival $iterm]
    if {$arrival eq ""} continue
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  if {$low > $high} {
    return {}
  }
  list $low $high
}

# middle of the registers' late arrivals below a balance point, in ps
proc middle {point} {
  set inst [$point getInst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  set spread [arrival_spread [$output getNet]]
  if {![llength $spread]} {
    error "clock_balance: no clocked register below [pin_name $point]"
  }
  lassign $spread low high
  return [list [expr {($low + $high) / 2}] $low $high]
}

# the tree builder's own padding
set padding {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend padding [$inst getName]
  }
}
if {[llength $padding]} {
  remove_buffers {*}$padding
}
utl::info FLW 914 "clock_balance: [llength $padding] delay buffers of the tree builder removed"

# Repeaters on far loads. Where flow/clock_reparent.tcl found no nearer driver of the level, the wire stays long,
# and the router makes it slower than the placement estimate that the passes below read: on route-16's final
# database the balance chain of sixteen u_regs.mclk_config registers hung on a 122.5 um wire and came 12 ps after
# the rest of its branch, which set the mclk and tclk skew (90.42 ps against 80). Each buffer or clock gate input
# more than 100 um from the tree buffer that drives it gets a repeater every 50 um or less on the line between them.
# At 60 um, the reparenting bound, route-17's first tree had 102 such loads, and the 110 repeaters raised the
# balance target from 469.0 to 483.1 ps over the three passes.
set repeater_master BUFx8_ASAP7_75t_SL
set repeater_far [ord::microns_to_dbu 100]
set repeater_step [ord::microns_to_dbu 50]
set far_loads {}
foreach inst [$block getInsts] {
  if {![tree_cell $inst] || [string match clkport_* [$inst getName]] || [string match clkroot_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [balance_centre $inst] dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    lassign [balance_centre [$iterm getInst]] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance > $repeater_far} {
      lappend far_loads [list $iterm $inst $dx $dy $lx $ly $distance]
    }
  }
}
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# a repeater's place off the macros, at the nearest edge of one that it falls on
proc repeater_place {x y} {
  set margin [ord::microns_to_dbu 2]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] shift x y
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

set repeaters 0
foreach entry $far_loads {
  lassign $entry iterm driver dx dy lx ly distance
  set count [expr {($distance + $repeater_step - 1) / $repeater_step - 1}]
  set pin $iterm
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [expr {$dx + ($lx - $dx) * $index / ($count + 1)}]
    set y [expr {$dy + ($ly - $dy) * $index / ($count + 1)}]
    set name clkrepeat_[incr repeaters]
    insert_buffer -buffer_cell $repeater_master -net [[$pin getNet] getName] -load_pins [list [pin_name $pin]] \
      -location [repeater_place $x $y] -buffer_name $name -net_name ${name}_net
    set repeater [[[$pin getNet] getFirstOutput] getInst]
    if {![string match clkrepeat_* [$repeater getName]]} {
      error "clock_balance: no repeater ahead of [pin_name $pin]"
    }
    [$pin getNet] setSigType CLOCK
    set pin [$repeater findITerm A]
  }
  [$pin getNet] setSigType CLOCK
  utl::info FLW 923 [format "clock_balance: %s at %.1f um from %s, %d repeaters" [pin_name $iterm] \
    [ord::dbu_to_microns $distance] [$driver getName] $count]
}
utl::info FLW 923 "clock_balance: $repeaters repeaters on [llength $far_loads] far loads"

# Arrivals of the functional clocks: the flow's constraints leave test_mode free, and tclk's latest arrival
# would stand for every register.
set_case_analysis 0 [get_ports test_mode]

# Padding, planned before any buffer goes in. A point's need is its shortfall against the target at about 15 ps a
# buffer. Delay that every point below a trunk buffer needs goes once at that buffer's input instead of once for
# each point (route-06's ungated fclk leaves each took a chain of 13 to 15 buffers of their own), and what every
# point below a clock gate needs goes behind the gate, where it toggles only while the gate is open (route-06's tree
# had its padding ahead of the gates on the ungated trunk, and idle power came to 22.29% of full load against 15%).
# What is left goes at each point's input.
proc balance_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [pin_name $iterm]
    set inst [$iterm getInst]
    if {[info exists ::balance_need($pin)]} {
      lappend loads [list point $iterm]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend loads [list gate $iterm]
    } elseif {[tree_cell $inst]} {
      lappend loads [list branch $iterm]
    }
  }
  return $loads
}

proc balance_subtree_need {net} {
  set least 1000000
  foreach load [balance_loads $net] {
    lassign $load kind iterm
    if {$kind eq "point"} {
      set least [expr {min($least, $::balance_need([pin_name $iterm]))}]
    } else {
      set least [expr {min($least, [balance_subtree_need [[node_output [$iterm getInst]] getNet]])}]
    }
  }
  return $least
}

# Plan entries: pin (an iterm), count, and where: "input" (ahead of the pin) or "behind" (after a clock gate's
# output). Delay that every point below a gate needs goes behind the gate, and what every point below a trunk
# buffer needs goes once at its input.
proc balance_plan {net done} {
  set plan {}
  foreach load [balance_loads $net] {
    lassign $load kind iterm
    set gate [string match ICG* [[[$iterm getInst] getMaster] getName]]
    if {$kind eq "point"} {
      set count [expr {$::balance_need([pin_name $iterm]) - $done}]
      if {$count > 0} {
        lappend plan [list $iterm $count [expr {$gate ? "behind" : "input"}]]
      }
    } else {
      set below [[node_output [$iterm getInst]] getNet]
      set least [balance_subtree_need $below]
      if {$least >= 1000000} continue
      set shared [expr {max(0, $least - $done)}]
      if {$shared > 0} {
        lappend plan [list $iterm $shared [expr {$gate ? "behind" : "shared"}]]
      }
      lappend plan {*}[balance_plan $below [expr {$done + $shared}]]
    }
  }
  return $plan
}

# one buffer ahead of an input pin
proc balance_insert {iterm master} {
  lassign [[$iterm getInst] getLocation] x y
  set index [incr ::balance_inserted]
  insert_buffer -buffer_cell $master -net [[$iterm getNet] getName] -load_pins [list [pin_name $iterm]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbalance_$index -net_name clkbalance_net_$index
  # the new buffer drives the pin now (insert_buffer adds a number to the name that it is given)
  return [[[$iterm getNet] getFirstOutput] getInst]
}

# Chains are of BUFx4f, which loads the tree less than BUFx12f; the buffer behind a gate that drives the gate's
# own loads is a BUFx12f.
set chain_master BUFx4f_ASAP7_75t_SL

if {![info exists passes]} {
  set passes 3
}
set ::balance_inserted 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  estimate_parasitics -placement
  set points [balance_points]
  set middles {}
  foreach point $points {
    lassign [middle $point] centre low high
    lappend middles $centre
    if {$pass == 1} {
      utl::info FLW 916 [format "clock_balance: %-60s %7.1f %7.1f %7.1f" [pin_name $point] $low $centre $high]
    }
  }
  set target [tcl::mathfunc::max {*}$middles]
  array unset ::balance_need
  foreach point $points current $middles {
    set ::balance_need([pin_name $point]) [expr {int(floor(($target - $current) / 15.0 + 0.25))}]
  }
  set plan {}
  foreach domain {mclk fclk rclk} {
    lappend plan {*}[balance_plan [[[$block findInst u_${domain}_mux.u_mux] findITerm Y] getNet] 0]
  }
  set added 0
  set shared 0
  foreach entry $plan {
    lassign $entry iterm count place
    if {$place eq "behind"} {
      # The gate's loads go behind a BUFx12f beside it, and the chain between the gate and that buffer. A later
      # pass lengthens the chain ahead of the buffer that an earlier pass put there.
      set gate [$iterm getInst]
      set gclk [[$gate findITerm GCLK] getNet]
      set loads {}
      foreach load [$gclk getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      set chain $count
      if {[llength $loads] == 1 && [string match clkbalance_* [[[lindex $loads 0] getInst] getName]]} {
        set end [lindex $loads 0]
      } else {
        lassign [$gate getLocation] x y
        set index [incr ::balance_inserted]
        insert_buffer -buffer_cell $delay_master -net [$gclk getName] -load_pins [lmap load $loads {pin_name $load}] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clkbalance_$index -net_name clkbalance_net_$index
        set end [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
        if {![string match clkbalance_* [$end getName]]} {
          error "clock_balance: no balance buffer behind [$gate getName]"
        }
        set end [$end findITerm A]
        incr chain -1
      }
      for {set index 0} {$index < $chain} {incr index} {
        balance_insert $end $chain_master
      }
      incr added $count
    } else {
      for {set index 0} {$index < $count} {incr index} {
        balance_insert $iterm $chain_master
      }
      incr added $count
      if {$place eq "shared"} {
        incr shared $count
      }
    }
  }
  utl::info FLW 913 [format "clock_balance: pass %d, %d branches, target %.1f ps, %d buffers (%d shared)" $pass \
    [llength $points] $target $added $shared]
  detailed_placement
}

# tclk in shift. Each mux passes tclk on its A1 input, and tclk's own small tree reaches the three muxes at
# different times, which the functional target above does not see: on flow7's first tree the tclk spread over the
# three trees was 97.5 ps with each functional clock within 50 ps (mclk). The middle of each tree's registers under
# tclk is brought to the latest of the three by a chain at that mux's A1 input, which only shift mode passes.
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set tclk_middles {}
foreach domain {mclk fclk rclk} {
  set mux [$block findInst u_${domain}_mux.u_mux]
  set spread [arrival_spread [[$mux findITerm Y] getNet]]
  if {![llength $spread]} {
    error "clock_balance: no register clocked by tclk through u_${domain}_mux"
  }
  lassign $spread low high
  dict set tclk_middles $domain [expr {($low + $high) / 2}]
  utl::info FLW 916 [format "clock_balance: tclk through u_%s_mux %7.1f %7.1f %7.1f" $domain $low \
    [dict get $tclk_middles $domain] $high]
}
set tclk_target [tcl::mathfunc::max {*}[dict values $tclk_middles]]
set added 0
dict for {domain middle} $tclk_middles {
  set count [expr {int(floor(($tclk_target - $middle) / 15.0 + 0.25))}]
  set pin [[$block findInst u_${domain}_mux.u_mux] findITerm A1]
  for {set index 0} {$index < $count} {incr index} {
    balance_insert $pin $chain_master
  }
  incr added $count
}
utl::info FLW 913 [format "clock_balance: tclk target %.1f ps, %d buffers at the muxes' tclk inputs" $tclk_target $added]
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
