# Bad cases of the ECO's clock-slew report reader (flow/eco_clock.tcl), in plain tclsh: a report cut before its
# count and one with a slew that is not a number must stop it, and a whole report gives its pins over the bound.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/eco_clock.tcl
set cases $root/tests/cases
set failures {}
foreach bad {eco_clock_slew_cut.txt eco_clock_slew_unparsed.txt} {
  if {![catch {eco_clock_slew_read $cases/$bad 55.0} result]} {
    lappend failures "$bad was read as $result"
  }
}
if {[catch {eco_clock_slew_read $cases/eco_clock_slew_good.txt 55.0} result]} {
  lappend failures "eco_clock_slew_good.txt stopped the reader: $result"
} else {
  lassign $result count worst over
  if {$count != 2 || $worst != 80.954430 || [llength $over] != 1 || [lindex $over 0 1] ne "CLK"} {
    lappend failures "eco_clock_slew_good.txt gave $result"
  }
}
if {$failures ne ""} {
  puts "eco clock self-test FAILED: [join $failures {; }]"
  exit 1
}
puts "eco clock self-test passed: a cut report and an unparsed slew stop the reader"
