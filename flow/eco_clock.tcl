# Clock-pin repair of the ECO stage (sourced by flow/eco.tcl): the clock slew at TT on the routed result, and the move
# of each pin over the bound to a nearer clock buffer of its level. scripts/eco_clock_self_test.tcl gives the report
# reader its bad cases.

# Clock slew at TT. Sign-off holds every register clock pin to 60 ps at TT, a corner that the flow's sessions do not
# load. route-13 met it on every pin but three, gen_port[3].u_queue.entry[120], [121] and [329] at 80.95 ps: the tree
# hung them on clkbuf_leaf_24_gen_port[3].u_queue.gclk, 59 um away, just inside the tree step's 60 um reparenting
# bound (flow/clock_reparent.tcl), while that leaf's ten other registers lie within 25 um of it. Once timing is met,
# each round's result is timed at TT in a process of its own (the typical Liberty, the round's extraction), and
# every register clock pin over 55 ps, 5 ps under the limit, is moved in the next round to the nearest clock buffer
# at the same depth below the same root. On route-13's final database this timing gave the same 80.954 ps as
# sign-off's on entry[120].
set clock_slew_bound 55.0

# Reads the TT timing's report: a line for each register clock pin (inst, pin, slew in ps, tab-separated), then
# "pins" and their count. Any other line, a count that differs or no pins at all is an error. Returns the count, the
# worst slew and the pins over the bound.
proc eco_clock_slew_read {report bound} {
  set in [open $report]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  set total [lindex $lines end]
  if {![regexp {^pins\t([0-9]+)$} $total -> count] || $count != [llength $lines] - 1 || $count == 0} {
    error "eco: $report does not end in the count of its pins"
  }
  set over {}
  set worst 0
  foreach line [lrange $lines 0 end-1] {
    set fields [split $line \t]
    # a finite number only: Tcl takes INF and NaN as doubles
    if {[llength $fields] != 3 || ![regexp {^[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$} [lindex $fields 2]]} {
      error "eco: unparsed line in $report: $line"
    }
    lassign $fields inst mterm slew
    set worst [expr {max($worst, $slew)}]
    if {$slew > $bound} {
      lappend over [list $inst $mterm $slew]
    }
  }
  list $count $worst $over
}

proc eco_clock_slew {name odb} {
  foreach var {TC_NLDM_LIB_FILES ADDITIONAL_LIBS} {
    if {![info exists ::env($var)] || $::env($var) eq ""} {
      error "eco: $var is not set, so the clock slew at TT cannot be timed"
    }
  }
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  set report $::env(REPORTS_DIR)/5_4_eco_clock_slew_$name.txt
  set script $::env(OBJECTS_DIR)/5_4_eco_clock_slew.tcl
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  set out [open $script w]
  puts $out [string map [list @ODB@ [list $odb] @LIBS@ [list $libs] @SDC@ [list $::env(RESULTS_DIR)/5_route.sdc] \
    @SPEF@ [list $spef] @REPORT@ [list $report]] {
    read_db @ODB@
    foreach lib @LIBS@ {
      read_liberty $lib
    }
    read_sdc @SDC@
    set_propagated_clock [all_clocks]
    read_spef @SPEF@
    set_cmd_units -time ps
    set report [open @REPORT@ w]
    set count 0
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      puts $report [join [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [get_property $pin slew_max]] \t]
      incr count
    }
    puts $report "pins\t$count"
    close $report
  }]
  close $out
  file delete $report
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    >& $::env(LOG_DIR)/5_4_eco_clock_slew_$name.log
  lassign [eco_clock_slew_read $report $::clock_slew_bound] count worst over
  utl::info FLW 917 [format "eco %s: clock slew at TT %.2f ps at worst over %d pins, %d over %.0f ps" \
    $name $worst $count [llength $over] $::clock_slew_bound]
  return $over
}

# A clock buffer's root and depth, as the tree step counts them: the root is the first driver up the tree that is not
# a buffer (a clock gate, a mux, a root buffer or a port), the depth the number of buffers from it, the padding and
# balance chains not counted. The tree step's flow/clock_reparent.tcl has the same walk; it stays there, since that
# file is an input of the tree stage.
proc eco_clock_padding {inst} {
  expr {[string match delaybuf_* [$inst getName]] || [string match clkbalance_* [$inst getName]]}
}
proc eco_clock_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && [$inst findITerm Y] ne "NULL"}
}
proc eco_clock_level {inst} {
  set depth 0
  while {[eco_clock_buffer $inst] && ![string match clkport_* [$inst getName]] && ![string match clkroot_* [$inst getName]]} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} break
    set driver [$input getFirstOutput]
    if {![eco_clock_padding $inst]} {
      incr depth
    }
    if {$driver eq "NULL"} {
      return [list port:[$input getName] $depth]
    }
    set inst [$driver getInst]
  }
  list [$inst getName] $depth
}
proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Moves each listed clock pin to the nearest clock buffer at its driver's root and depth, three pins more on any
# buffer at most, and returns the nets whose loads changed. A pin with no nearer buffer stops the stage.
proc eco_clock_move {block pins} {
  array set group {}
  foreach inst [$block getInsts] {
    if {![eco_clock_buffer $inst] || [eco_clock_padding $inst]} continue
    if {[string match clkport_* [$inst getName]] || [string match clkroot_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend group([eco_clock_level $inst]) $inst
  }
  array set added {}
  set nets [dict create]
  foreach pin $pins {
    lassign $pin name mterm slew
    set load [$block findInst $name]
    set iterm [expr {$load eq "NULL" ? "NULL" : [$load findITerm $mterm]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: clock pin $name/$mterm is not in the database"
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![eco_clock_buffer [$driver getInst]]} {
      error "eco: clock pin $name/$mterm ([format %.2f $slew] ps) has no clock buffer to move from"
    }
    set inst [$driver getInst]
    lassign [eco_centre $load] lx ly
    lassign [eco_centre $inst] dx dy
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    set best ""
    set best_distance $distance
    foreach other $group([eco_clock_level $inst]) {
      if {$other eq $inst || ([info exists added($other)] && $added($other) >= 3)} continue
      lassign [eco_centre $other] ox oy
      set d [expr {abs($lx - $ox) + abs($ly - $oy)}]
      if {$d < $best_distance} {
        set best $other
        set best_distance $d
      }
    }
    if {$best eq ""} {
      error "eco: clock pin $name/$mterm ([format %.2f $slew] ps) has no nearer buffer at its level"
    }
    incr added($best)
    set target [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $target
    dict set nets [$net getName] $net
    dict set nets [$target getName] $target
    utl::info FLW 918 [format "eco: clock pin %s/%s (%.2f ps at TT) from %s (%.1f um) to %s (%.1f um)" \
      $name $mterm $slew [$inst getName] [ord::dbu_to_microns $distance] [$best getName] \
      [ord::dbu_to_microns $best_distance]]
  }
  return [dict values $nets]
}

# Leaf buffers that the tree hung far from their driver. On route-16's final database, sign-off's port skew for mclk
# failed at every corner (66.0 ps at SS against 55.6) on 22 of the back end's read-data registers, all on
# clkbuf_leaf_36_u_backend.gated_clk at 184 um across: the tree fed that leaf from clkbuf_2_0__f_u_backend.gated_clk
# at 77 um, a wire of 114 um, while its neighbours at the same depth hang on balance buffers beside them, and the
# targets script read 100.14 ps of mclk skew (release 1.0: 54.49). Each pair below moves the first leaf's input to
# the net that feeds the second, a buffer of the same root and depth. The move is made once: a pair whose leaf
# already shares its neighbour's input is done; a pair that names a missing buffer, buffers of another root or
# depth, or a neighbour more than 10 um away stops the stage, since the tree is then not the one it was written for.
# The pairs belong to one layout. Route-16's, {clkbuf_leaf_36_u_backend.gated_clk
# clkbuf_leaf_37_u_backend.gated_clk}, ran at commit 5a5fc82; the current layout's tree is another, and the list
# holds only pairs read on it.
set clock_leaf_moves {}
# The pairs not yet made, after checking each as above.
proc eco_clock_leaf_pending {block} {
  set pending {}
  foreach pair $::clock_leaf_moves {
    lassign $pair name neighbour_name
    set leaf [$block findInst $name]
    set neighbour [$block findInst $neighbour_name]
    if {$leaf eq "NULL" || $neighbour eq "NULL" || ![eco_clock_buffer $leaf] || ![eco_clock_buffer $neighbour]} {
      error "eco: clock leaf move $name to $neighbour_name names a buffer that the database does not have"
    }
    if {[eco_clock_level $leaf] ne [eco_clock_level $neighbour]} {
      error "eco: clock leaf move $name to $neighbour_name: [eco_clock_level $leaf] against [eco_clock_level $neighbour]"
    }
    lassign [eco_centre $leaf] lx ly
    lassign [eco_centre $neighbour] nx ny
    if {abs($lx - $nx) + abs($ly - $ny) > [ord::microns_to_dbu 10]} {
      error "eco: clock leaf move $name to $neighbour_name: the buffers lie more than 10 um apart"
    }
    set from [[$leaf findITerm A] getNet]
    set to [[$neighbour findITerm A] getNet]
    if {$from eq "NULL" || $to eq "NULL"} {
      error "eco: clock leaf move $name to $neighbour_name: an input is not connected"
    }
    if {$from ne $to} {
      lappend pending [list $leaf $from $to]
    }
  }
  return $pending
}
# Makes the pending moves and returns the nets whose loads changed.
proc eco_clock_leaf_move {block} {
  set nets {}
  foreach move [eco_clock_leaf_pending $block] {
    lassign $move leaf from to
    set iterm [$leaf findITerm A]
    $iterm disconnect
    $iterm connect $to
    lappend nets $from $to
    utl::info FLW 922 "eco: clock leaf [$leaf getName] from [$from getName] to [$to getName]"
  }
  return $nets
}
