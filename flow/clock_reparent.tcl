# Far loads of the built trees moved to the nearest driver of the same level
#
# The tree builder's H-tree hands its leaf buffers to the branch buffers by count, not by place. On route-06's tree
# clkbuf_leaf_6_u_backend.gated_clk stood 118 um east of its branch buffer, beside another branch buffer of the same
# level: with the global route's parasitics its input net took 167 ps against about 35 for its neighbours, and the
# hold repair on the route met -76 ps on the scan inputs below it. Each load (buffer or register) more than 60 um
# from its driver is moved here to the nearest driver at the same depth below the same root, so that no path gains
# or loses a level. The balance step that follows measures the result with the timer.

set block [ord::get_db_block]
set far [ord::microns_to_dbu 60]

proc reparent_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reparent_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && [$inst findITerm Y] ne "NULL"}
}

# the builder's padding (removed by the balance step) and the balance chains count as wire
proc reparent_padding {inst} {
  expr {[string match delaybuf_* [$inst getName]] || [string match clkbalance_* [$inst getName]]}
}

# Each clock buffer's root and depth: the root is the first driver up the tree that is not a buffer (a clock gate,
# a mux, a root buffer of flow/clock_roots.tcl or a port), the depth the number of buffers from it.
proc reparent_level {inst} {
  set depth 0
  while {[reparent_buffer $inst] && ![string match clkport_* [$inst getName]] && ![string match clkroot_* [$inst getName]]} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} break
    set driver [$input getFirstOutput]
    if {![reparent_padding $inst]} {
      incr depth
    }
    if {$driver eq "NULL"} {
      return [list port:[$input getName] $depth]
    }
    set inst [$driver getInst]
  }
  list [$inst getName] $depth
}

# clock buffers grouped by root and depth
array unset reparent_group
array set reparent_group {}
set clock_buffers {}
foreach inst [$block getInsts] {
  if {![reparent_buffer $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  if {[string match clkport_* [$inst getName]] || [string match clkroot_* [$inst getName]]} continue
  if {[reparent_padding $inst]} continue
  lappend reparent_group([reparent_level $inst]) $inst
  lappend clock_buffers $inst
}

set moved 0
array unset reparent_added
array set reparent_added {}
foreach inst $clock_buffers {
  set key [reparent_level $inst]
  set net [[$inst findITerm Y] getNet]
  lassign [reparent_centre $inst] dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [reparent_padding $load]} continue
    lassign [reparent_centre $load] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance <= $far} continue
    set best ""
    set best_distance $distance
    foreach other $reparent_group($key) {
      if {$other eq $inst} continue
      lassign [reparent_centre $other] ox oy
      set d [expr {abs($lx - $ox) + abs($ly - $oy)}]
      if {$d < $best_distance} {
        set best $other
        set best_distance $d
      }
    }
    # only a clear gain, half the wire at most, and at most three loads more on any driver
    if {$best eq "" || $best_distance > $distance / 2} continue
    if {[incr reparent_added($best)] > 3} continue
    set target [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $target
    incr moved
    utl::info FLW 919 [format "clock_reparent: %s from %s (%.1f um) to %s (%.1f um)" \
      [$load getName]/[[$iterm getMTerm] getName] [$inst getName] [ord::dbu_to_microns $distance] \
      [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}
utl::info FLW 919 "clock_reparent: $moved loads moved to a nearer driver of their level"
# the resizer's commands that follow refuse to start on nets changed behind the estimator's back (EST-0104)
estimate_parasitics -placement
