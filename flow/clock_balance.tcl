# One latency target for every branch of the three trees
#
# The tree builder pads each gated subtree by its own estimate of that subtree's delay, which on route-05's
# placement read up to 60 ps short at SS against the timer: gen_port[0].u_queue got four delay buffers ahead of its
# gate and still ended as the latest mclk sink. That padding is taken out again, and each branch is
# brought here to one target with the timer itself: a clock gate, or a buffer that drives registers straight from the
# ungated trunk, gets a chain of buffers at its input until the middle of its registers' arrivals (late, SS) meets the
# latest middle of all branches in the three trees. tclk, which drives all three trees in shift, then sees one target.

set delay_master BUFx12f_ASAP7_75t_SL
set block [ord::get_db_block]

proc register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]}
}

# register clock pins below a net, through buffers, inverters and clock gates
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
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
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

# Balance points: each clock gate, and each buffer on an ungated net that drives registers itself.
proc balance_points {} {
  set points {}
  foreach domain {mclk fclk rclk} {
    set nets [list [[[[ord::get_db_block] findInst u_${domain}_mux.u_mux] findITerm Y] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          lappend points $iterm
          continue
        }
        if {![string match BUF* $master]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        set drives_registers 0
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [register_clock $load]} {
            set drives_registers 1
          }
        }
        if {$drives_registers} {
          lappend points $iterm
        } else {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $points
}

# middle of the registers' late arrivals below a balance point, in ps
proc middle {point} {
  set inst [$point getInst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  set low 1e9
  set high -1e9
  foreach iterm [registers_below [$output getNet]] {
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  if {$low > $high} {
    error "clock_balance: no clocked register below [pin_name $point]"
  }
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

# Arrivals of the functional clocks: the flow's constraints leave test_mode free, and tclk's latest arrival
# would stand for every register.
set_case_analysis 0 [get_ports test_mode]

# Padding, planned before any buffer goes in. A branch point's need is its shortfall against the target at about
# 15 ps a buffer. Delay that every branch point below an ungated trunk buffer needs goes once at that buffer's input
# instead of once for each branch: route-06's ungated fclk leaves each took a chain of 13 to 15 buffers of their own.
# What is left goes behind each clock gate, where it toggles only while the gate is open (route-06's tree had its
# padding ahead of the gates on the ungated trunk, and idle power came to 22.29% of full load against 15%), and at
# the input of each ungated buffer that drives registers.
proc balance_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [pin_name $iterm]
    if {[info exists ::balance_need($pin)]} {
      lappend loads [list point $iterm]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads [list branch $iterm]
      }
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
      set least [expr {min($least, [balance_subtree_need [[[$iterm getInst] findITerm Y] getNet]])}]
    }
  }
  return $least
}

# plan entries: pin (an iterm), count, and where: "input" (ahead of the pin) or "behind" (after a clock gate's output)
proc balance_plan {net done} {
  set plan {}
  foreach load [balance_loads $net] {
    lassign $load kind iterm
    if {$kind eq "point"} {
      set count [expr {$::balance_need([pin_name $iterm]) - $done}]
      if {$count > 0} {
        set place [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "behind" : "input"}]
        lappend plan [list $iterm $count $place]
      }
    } else {
      set below [[[$iterm getInst] findITerm Y] getNet]
      set least [balance_subtree_need $below]
      if {$least >= 1000000} continue
      set shared [expr {max(0, $least - $done)}]
      if {$shared > 0} {
        lappend plan [list $iterm $shared shared]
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
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
