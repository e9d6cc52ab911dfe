# Worst paths of a placed database at SS in one mode (MSCH_MODE), with the P2 loop: from the queues' candidate
# registers and the tracker's legality registers through the picker into the bank state and the issue register.

set kit $::env(FLOW_HOME)/platforms/asap7
read_db $::env(MSCH_ODB)
source flow/slow_libraries.tcl
read_sdc constraints/msch_$::env(MSCH_MODE).sdc
source $kit/setRC.tcl
estimate_parasitics -placement

puts "worst paths per clock"
foreach clock {mclk fclk} {
  report_checks -path_group $clock -group_path_count 1 -format full -fields {fanout} -digits 1
}

puts "P2 loop"
set candidates [get_pins -quiet {*u_queue.candidate*/CLK}]
set legality [get_pins -quiet {*u_bank_tracker.legal_now*/CLK}]
set sources [concat $candidates $legality]
if {[llength $sources] == 0} {
  error "report_paths: no P2 loop start points found"
}
report_checks -from $sources -to [get_clocks mclk] -group_path_count 1 -format full -digits 1

# The tracker's clock gate sits near the root with up to 190 ps of tree after it, so its enable must arrive that
# much earlier than a flop's data: its slack here, with ideal clocks, must exceed 190 ps.
puts "tracker clock-gate enable"
set gate_enable [get_pins -quiet {*u_bank_tracker.u_clock_gate.u_icg/ENA}]
if {[llength $gate_enable] != 1} {
  error "report_paths: tracker clock-gate enable pin not found"
}
report_checks -to $gate_enable -format full -digits 1
