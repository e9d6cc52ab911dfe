# view settings of flow/congestion_picture.tcl, run inside the GUI
gui::clear_highlights -1
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true

# overflow regions of the global route, as rulers around each box
set report [open $::env(MSCH_CONGESTION_REPORT)]
set regions 0
foreach line [split [read $report] "\n"] {
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    gui::add_ruler [expr {$x0 - 2}] [expr {$y0 - 2}] [expr {$x1 + 2}] [expr {$y0 - 2}]
    gui::add_ruler [expr {$x0 - 2}] [expr {$y1 + 2}] [expr {$x1 + 2}] [expr {$y1 + 2}]
    incr regions
  }
}
close $report
puts "congestion_picture: $regions overflow regions marked"

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 800.0}] $::env(MSCH_PICTURE)
