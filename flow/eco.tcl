# Timing ECO on the routed database, run through ORFS's run target: repair against extracted parasitics, then
# place and route only what changed. It writes the fill stage's database, from which the flow's final report and
# GDS follow.
source $::env(SCRIPTS_DIR)/load.tcl
# One process runs one round (flow/flow.mk runs them in turn): MSCH_ECO_START=N starts after round N from its saved
# database (5_4_eco_roundN.odb); empty, from the routed database. A process that finds setup, hold and the clock
# slew met, or the round limit reached, writes the fill stage's result; one that has run a round writes the
# round's number to 5_4_eco_last.txt instead. The rounds repeat exactly at a fixed thread count.
set resume [expr {[info exists ::env(MSCH_ECO_START)] ? $::env(MSCH_ECO_START) : ""}]
if {$resume eq ""} {
  set first_round 1
  set start 5_route.odb
  set start_name before
} elseif {[string is integer -strict $resume] && $resume > 0
          && [file exists $::env(RESULTS_DIR)/5_4_eco_round$resume.odb]} {
  set first_round [expr {$resume + 1}]
  set start 5_4_eco_round$resume.odb
  set start_name round$resume
} else {
  error "eco: MSCH_ECO_START=$resume names no saved round (5_4_eco_round$resume.odb)"
}
load_design $start 5_route.sdc
# The constraints as written on the balanced tree, with its port budgets. Reading the flow's constraints again
# over them stops OpenSTA (ORD-2018 in flow6): every functional port has two input delays with reference pins.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Hold on the tester's port paths in shift. The flow's constraints give the tester's input delays against the
# register nearest tclk's mean arrival over both corners on the built tree (u_bank_tracker.precharge_timer[3] on
# route-12); sign-off picks that register at each corner alone on the routed tree (u_regs.snapshot_mclk[107] at
# FF). On route-12 the ECO read at least +5.15 ps of hold where sign-off read -2.6 ps at FF in shift, on 27
# endpoints behind dsp_wr_data: the two references differ by 7.75 ps or more there. The ECO therefore times the
# tester's minimum input delays 10 ps earlier. The constraints that it writes stay the routed stage's.
set port_hold_margin 10
set tightened 0
set sdc [open $::env(RESULTS_DIR)/5_route.sdc]
foreach line [split [read $sdc] \n] {
  if {[regsub {^set_input_delay 0\.0000 (-clock \[get_clocks \{tclk\}\] -min -add_delay -reference_pin )} $line \
      "set_input_delay -$port_hold_margin \\1" line]} {
    eval $line
    incr tightened
  }
}
close $sdc
if {$tightened == 0} {
  error "eco: no minimum input delay against tclk in 5_route.sdc to time $port_hold_margin ps earlier"
}
utl::info FLW 916 "eco: $tightened tester input delays timed $port_hold_margin ps earlier for hold"

# Extracted parasitics, one rule set for every corner. The extraction runs in an OpenROAD process of its own on
# the database file, because extract_parasitics rewrites every wire it reads: on the stock gcd design a routed
# database went from 5 to 5,844 DRC violations, and the ECO's detailed route then had all of them to mend
# (OpenROAD issue 11471). Each corner reads the SPEF itself, since one read leaves the fast corner on estimates.
# A round's SPEF is written by the process that ran the round, after its database, and read by the next.
proc eco_extract {name odb} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  if {[file exists $spef] && [file mtime $spef] >= [file mtime $odb]} {
    return $spef
  }
  set script $::env(OBJECTS_DIR)/5_4_eco_extract.tcl
  set out [open $script w]
  puts $out "read_db $odb"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    >& $::env(LOG_DIR)/5_4_eco_extract_$name.log
  return $spef
}
proc eco_timing {name odb} {
  set spef [eco_extract $name $odb]
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_tns
  report_wns
  report_worst_slack -min
}

# Clock slew at TT, judged once timing is met, and the move of clock pins over its bound (flow/eco_clock.tcl)
source $::env(MSCH_ROOT)/flow/eco_clock.tcl

# chains of hold buffers on the endpoints that repair_timing leaves, and skew on purpose at setup endpoints
source $::env(MSCH_ROOT)/flow/hold_chains.tcl
source $::env(MSCH_ROOT)/flow/useful_skew.tcl

# The router can stop on a pin that lost its access point (DRT-1231 and the like), on a net that the ECO did not touch, when a
# neighbour moved. That net then loses its wires too and the router runs again, up to four more times; any other
# error ends the stage.
# the detailed router's options as ORFS's route stage gives them; the routing layers are the floorplan's, kept in
# the database
proc eco_route_args {} {
  set args {}
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args OR_SEED -or_seed 1
  append_env_var args OR_K -or_k 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  return $args
}
proc eco_detailed_route {block} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco.log {*}[eco_route_args] -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    # the pin as this router's versions name it: "Pin I/T does not have access point" or "No access point for I/T
    # (MASTER)"
    set pins [concat [regexp -all -inline {\] Pin (\S+) does not have (?:an? )?access point} $output] \
      [regexp -all -inline {\] No access point for (\S+) \(} $output]]
    if {![string match DRT-* $message] || $pins eq "" || $attempt == 5} {
      error "eco: detailed_route stopped in attempt $attempt: $message"
    }
    foreach {- name} $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: DRT-1231 names $name, which has no net in the database"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 914 "eco: $name had no access point in attempt $attempt; net [$net getName] is routed again"
    }
  }
}

set block [ord::get_db_block]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Each round repairs on the extraction of the last routed result and routes what it changed. A round's own view
# of the changed nets is an estimate, so the next round judges them extracted.
# The clock slew at TT is judged once setup and hold are met, so that the rounds before it stay as they were; a
# round that moves clock pins repairs timing as any other. route-13's three rounds met timing; a fourth and a fifth
# round are there for the clock pins and for what moving them costs. route-16 met timing in four rounds, and its
# clock leaf move (flow/eco_clock.tcl) takes a fifth, so a sixth is there for what the move costs.
set rounds 6
set result $::env(RESULTS_DIR)/$start
eco_timing $start_name $result
set result_name $start_name
for {set round $first_round} {1} {incr round} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slow_clock_pins {}
  set leaf_moves [llength [eco_clock_leaf_pending $block]]
  if {$setup >= 0 && $hold >= $::env(MSCH_ECO_HOLD_MARGIN)} {
    set slow_clock_pins [eco_clock_slew $result_name $result]
    if {$slow_clock_pins eq "" && $leaf_moves == 0} {
      utl::info FLW 911 [format "eco: setup, hold and the clock slew at TT met after %d rounds" [expr {$round - 1}]]
      break
    }
  }
  if {$round > $rounds} {
    utl::warn FLW 915 [format "eco: %d rounds, setup %.2f ps, hold %.2f ps and %d clock pins over %.0f ps at TT left" \
      $rounds $setup $hold [llength $slow_clock_pins] $clock_slew_bound]
    break
  }

  # placement before the edits
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  remove_fillers
  # The global router takes its routes from the database's guides first. Without that, repair_timing on the stock
  # gcd stopped at once with RSZ-0074 on a net it had not changed.
  grt::have_routes
  global_route -start_incremental
  set clock_nets [concat [eco_clock_move $block $slow_clock_pins] [eco_clock_leaf_move $block]]
  # Slew and capacitance against extracted parasitics: on route-04, 194 pins at SS were over the 320 ps limit once
  # routed, after repair_design at global route had left none.
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  # The nets that the repair changes have no extracted parasitics until they are routed again, and the resizer times
  # them on the wire-load model (EST-0027). In route-12's first round it read +5.0 ps where the extraction then gave
  # -26.1 ps, so the repair keeps a margin of 20 ps, below that 31 ps.
  # Buffer removal is skipped: in route-16's third round, after RSZ-0075 (makeBufferedNet failed) on a net that the
  # slew repair had changed and that had no route yet, the resizer crashed with a segmentation fault in a recursive
  # tree walk, a crash of the kind that OpenROAD pull request 10904 (net tree stitching) addresses. Neither earlier
  # round of route-16 removed a buffer.
  if {$::env(MSCH_ECO_SETUP_ITERATIONS) > 0} {
    repair_timing -setup -setup_margin 20 -max_iterations $::env(MSCH_ECO_SETUP_ITERATIONS) -skip_buffer_removal \
      -verbose
  }
  # What the setup repair leaves on register inputs is given skew on purpose where the register's launched paths and
  # its inputs' hold slack allow it (flow/useful_skew.tcl): a 2 ps margin, 20 ps of gain and 27 ps of cost per BUFx2 as
  # measured on route-11's global route, two buffers per register at most, the worst 200 endpoints.
  useful_skew eco_skew$round 2 20 27 2 200
  hold_repair_bounded $::env(MSCH_ECO_HOLD_MARGIN) 2
  # The chains' names count from zero in each call, so only one round may add chains.
  if {[$block findInst eco_hold_0] eq "NULL"} {
    hold_chains $::env(MSCH_ECO_HOLD_MARGIN) eco_hold
  }
  # Only new and resized cells move in legalisation: every other cell is locked around it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every net on a new, moved or resized cell loses its wires, so that the router takes it again in full.
  set changed {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net $clock_nets {
    dict set changed [$net getName] $net
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion

  # The incremental global route also drops the wires of every net that the repair touched, kept or undone, so the
  # detailed router takes more nets than the changed cells have.
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  utl::info FLW 910 "eco round $round: [dict size $changed] nets on changed cells, $unrouted nets routed again"

  eco_detailed_route $block
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set result_name round$round
  set result $::env(RESULTS_DIR)/5_4_eco_$result_name.odb
  orfs_write_db $result
  # the round's extraction, which the next process times
  eco_extract $result_name $result
  set out [open $::env(RESULTS_DIR)/5_4_eco_last.txt w]
  puts $out $round
  close $out
  utl::info FLW 921 "eco round $round written; the next round starts in a new process"
  exit
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# the routed stage's constraints, without the ECO's earlier tester delays
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
