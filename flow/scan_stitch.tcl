# Scan chains: sixteen chains stitched by placement, with a lockup latch wherever a chain changes clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set ::scan_lockup_master DLLx1_ASAP7_75t_R
set ::scan_buffer_master BUFx2_ASAP7_75t_R
set ::scan_gate_master AND2x2_ASAP7_75t_R

# The net's driving pin, or NULL where a port or nothing drives it
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock tree (mclk, fclk or rclk) of a clock net and its count of inversions, traced back through
# buffers, inverters and clock gates to the domain's clock mux. Nets already traced are remembered.
proc scan_clock_tree {net} {
  set start [$net getName]
  if {[info exists ::scan_tree($start)]} {
    return $::scan_tree($start)
  }
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net $start does not come from a clock mux ([$net getName] has no driving cell)"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_(mclk|fclk|rclk)_mux\.u_mux$} [$inst getName] -> tree]} {
      set ::scan_tree($start) [list $tree $inversions]
      return $::scan_tree($start)
    }
    switch -glob $master {
      ICG* { set pin CLK }
      BUF* { set pin A }
      INV* - CKINV* { set pin A; incr inversions }
      default {
        error "scan_stitch: clock net $start passes [$inst getName] ($master)"
      }
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "scan_stitch: clock net $start ends at an open pin of [$inst getName]"
    }
  }
  error "scan_stitch: clock net $start is more than 64 cells deep"
}

# The net on an output pin, made under the given name when the pin has none
proc scan_pin_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Whether a tie-low cell drives the net, directly or through buffers
proc scan_tied_low {net} {
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIELO* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Remove a tie cell or a buffer that drives nothing any more, and then whatever fed that buffer
proc scan_drop_dead {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      set next NULL
    } elseif {[string match BUF* $master]} {
      set next [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: [$inst getName] ($master) drove only a scan output"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# A buffer of the port's own, placed inside the core next to its pin, for a port that has none
proc scan_port_buffer {block bterm name {master_name ""}} {
  if {$master_name eq ""} {
    set master_name $::scan_buffer_master
  }
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# lockup latch and port buffer, in the kit's LEF and, when loaded, Liberty
foreach master_name [list $::scan_lockup_master $::scan_buffer_master $::scan_gate_master] {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "scan_stitch: no LEF view of $master_name"
  }
  if {[llength [get_libs -quiet *]] && ![llength [get_lib_cells -quiet */$master_name]]} {
    error "scan_stitch: no Liberty view of $master_name"
  }
}
set lockup_master [$db findMaster $::scan_lockup_master]

# scan cells by clock tree, with their places
foreach tree {mclk fclk rclk} {
  set cells($tree) {}
}
set scan_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DLL* $master] && [string match scan_lockup* [$inst getName]]} {
    error "scan_stitch: the design already has lockup latches"
  }
  if {![string match SDF* $master]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne [[$inst findITerm D] getNet]} {
    error "scan_stitch: SI of [$inst getName] is not on its D net, as scan_swap left it"
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  lassign [scan_clock_tree $clock] tree inversions
  if {[string match SDFL* $master] || $inversions % 2} {
    error "scan_stitch: [$inst getName] ($master) takes data on the falling edge of its clock"
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lappend cells($tree) [list $x $y $inst]
  incr scan_cells
}
if {$scan_cells < $chain_count} {
  error "scan_stitch: only $scan_cells scan cells"
}

# A chain must not end on a synchronizer's first stage, whose output would then reach a port, and no lockup
# latch may load one. So no tree's run below ends on a first stage, and each cut is moved past them.
proc scan_first_stage {inst} {
  return [regexp {_sync\.stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
}

# Order each tree's cells along bands 3 um tall, west to east and back, and join the trees. Cutting that
# order into equal parts gives chains of compact areas and at most two tree changes in all.
set band [expr {3 * [$block getDbUnitsPerMicron]}]
set order {}
foreach tree {mclk fclk rclk} {
  set keyed {}
  foreach entry $cells($tree) {
    lassign $entry x y inst
    set stripe [expr {$y / $band}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
  }
  set run {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend run [lindex $entry 2]
  }

  # end the run on a cell that is no first stage
  set last [expr {[llength $run] - 1}]
  for {set index $last} {$index >= 0 && [scan_first_stage [lindex $run $index]]} {incr index -1} {}
  if {$index < 0 && [llength $run]} {
    error "scan_stitch: every $tree scan cell is a synchronizer's first stage"
  }
  if {$index >= 0 && $index != $last} {
    set run [concat [lreplace $run $index $index] [list [lindex $run $index]]]
  }
  foreach inst $run {
    lappend order [list $inst $tree]
  }
}

# cut into chains of equal length, each cut moved past first stages
set ends {}
set end -1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {max($end + 1, ($chain + 1) * $scan_cells / $chain_count - 1)}]
  while {$end < $scan_cells - 1 && [scan_first_stage [lindex $order $end 0]]} {
    incr end
  }
  lappend ends $end
}
if {[lindex $ends end] != $scan_cells - 1} {
  error "scan_stitch: the chains end at [lindex $ends end], not at the last of $scan_cells cells"
}

# stitch each chain from scan_in to scan_out
set start 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [lindex $ends $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  # the chain starts at the port's input buffer, which the flow gives only to ports that drive something
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $port_net
  }
  set loads [$port_net getITerms]
  if {[llength $loads] == 0} {
    set buffer [scan_port_buffer $block $scan_in "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $port_net
  } elseif {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
  } else {
    error "scan_stitch: scan_in\[$chain\] already drives [llength $loads] pins"
  }
  set source [scan_pin_net $block $buffer Y "scan_in_${chain}_buffered"]

  set previous_tree ""
  set previous_inst NULL
  set trees {}
  set chain_lockups 0
  for {set index $start} {$index <= $end} {incr index} {
    lassign [lindex $order $index] inst tree
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      # Lockup latch, open while the launching clock is low: it holds the launched bit over the high phase,
      # so the capturing tree may be late by up to half a tclk period.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set source [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $source
      $latch setOrient [$previous_inst getOrient]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr chain_lockups
    }
    if {$tree ne $previous_tree} {
      lappend trees $tree
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [scan_pin_net $block $inst QN "scan_chain_${chain}_$index"]
    set previous_tree $tree
    set previous_inst $inst
  }

  # Hand scan_out over from the tie cell to the chain through the port's buffer, made here if it has none.
  set port_net [$scan_out getNet]
  if {$port_net eq "NULL"} {
    error "scan_stitch: scan_out\[$chain\] has no net"
  }
  set driver [scan_driver $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
  } else {
    set tie_net $port_net
    set buffer [scan_port_buffer $block $scan_out "scan_out_buffer_$chain"]
    set buffered_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
    $scan_out disconnect
    $scan_out connect $buffered_net
    [$buffer findITerm Y] connect $buffered_net
    set buffer_input [$buffer findITerm A]
  }
  # scan_out is gated with scan_en, so that it stays low in functional operation as the interface states
  set gate [scan_port_buffer $block $scan_out "scan_out_gate_$chain" $::scan_gate_master]
  set gated_net [odb::dbNet_create $block "scan_out_${chain}_gated"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm Y] connect $gated_net
  $buffer_input connect $gated_net
  if {![scan_tied_low $tie_net]} {
    error "scan_stitch: scan_out\[$chain\] was not tied low"
  }
  scan_drop_dead $tie_net

  utl::info FLW 906 [format "scan_stitch: chain %2d: %d cells, %d lockups, %s" \
    $chain [expr {$end - $start + 1}] $chain_lockups [join $trees " to "]]
  incr lockups $chain_lockups
  set start [expr {$end + 1}]
}
utl::info FLW 907 "scan_stitch: $scan_cells scan cells ([llength $cells(mclk)] mclk, [llength $cells(fclk)] fclk,\
  [llength $cells(rclk)] rclk) on $chain_count chains, $lockups lockup latches"
