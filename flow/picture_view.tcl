# view settings of flow/picture.tcl, run inside the GUI
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
# the wiring too, for a routed database
if {[info exists ::env(MSCH_PICTURE_WIRES)] && $::env(MSCH_PICTURE_WIRES)} {
  gui::set_display_controls "Nets/*" visible true
}
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# clock ports in red, clock muxes and the clock-gate cells in yellow
foreach port {mclk fclk rclk tclk} {
  gui::highlight_net [[[[ord::get_db_block] findBTerm $port] getNet] getName] 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match {u_?clk_mux.*} $name] || [string match ICG* [[$inst getMaster] getName]]} {
    gui::highlight_inst $name 1
  }
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 800.0}] $::env(MSCH_PICTURE)
