# The clock edge that a pin acts on, from its timing arcs: the edge of its clock-to-output arc, of its latch
# enable, or of its setup check (a register file's clock pin has no register in its view); nothing for a pin that
# passes the clock on, as a clock gate's does. The clock-tree balance (flow/clock_balance.tcl) and the targets'
# clock-tree script (scripts/targets/clock_tree.tcl) both take it from here.
proc active_edge {pin} {
  set found [dict create]
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge to_pin] ne $pin && [sta::is_clock [$edge to_pin]]} {
      $edges finish
      return ""
    }
    dict set found [$edge role] [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  foreach role {"Reg Clk to Q" "Latch En to Q" setup} {
    if {[dict exists $found $role]} {
      return [dict get $found $role]
    }
  }
  return ""
}

