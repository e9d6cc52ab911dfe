# Macros: the reorder buffers stand in one row under the port bands, four under each port's quarter of the north
# edge, and the write buffer sits flush with the south core edge at the centre. Every macro is upright, R0 or
# its mirror MY, and its pin edge faces a channel under a hard placement blockage: a channel shared by a mirrored
# pair in the reorder row, a channel of its own for each write-buffer macro.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Instances of one master whose name matches the pattern, keyed by the pattern's captured indices.
proc macros_of {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> first second]} {
      dict set found [list $first $second] $inst
    }
  }
  if {[dict size $found] != $count} {
    error "macros: $count instances of $master_name match $pattern, found [dict size $found]"
  }
  return $found
}

# Place one macro at x, y (um, lower left), snapped to the site grid, and fix it.
proc put {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set site 0.054
  set x [expr {$core_x0 + round(($x - $core_x0) / $site) * $site}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Hard placement blockage over the pin channel between two placed macros, west one first.
proc channel {west east} {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  odb::dbBlockage_create [ord::get_db_block] [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
}

# Macro rows start on a multiple of 2.16 um, where rows (0.27 um) and M4 tracks (0.048 um) both line up with
# the macro pins.
proc row_grid {y} {
  return [expr {floor($y / 2.16) * 2.16}]
}

# Each facing pair of reorder macros takes half of its port's quarter, at most 25 um (a 12.5 um macro pitch), and
# its pin channel is what is left after two macros and 0.54 um between the backs of neighbouring pairs.
set reorder [macros_of fakeregfile_64x64 \
  {^gen_port\[([0-3])\]\.u_rob\.gen_sram\[([0-3])\]\.u_sram\.u_macro$} 16]
set reorder_master [[ord::get_db] findMaster fakeregfile_64x64]
set reorder_width [ord::dbu_to_microns [$reorder_master getWidth]]
set reorder_height [ord::dbu_to_microns [$reorder_master getHeight]]
set back_gap 0.54
set quarter [expr {($core_x1 - $core_x0) / 4.0}]
set pair_pitch [expr {min(25.0, $quarter / 2.0)}]
set pair_channel [expr {$pair_pitch - 2 * $reorder_width - $back_gap}]
if {$pair_channel < 6.5} {
  error "macros: a quarter of the core is [format %.2f $quarter] um, which leaves a [format %.2f $pair_channel] um channel"
}
set pair_width [expr {2 * $reorder_width + $pair_channel}]

# the row's top edge 18% of the core height below the north core edge, leaving the port band above it
set band_depth [expr {0.18 * ($core_y1 - $core_y0)}]
set reorder_y [row_grid [expr {$core_y1 - $band_depth - $reorder_height}]]
for {set port 0} {$port < 4} {incr port} {
  set quarter_centre [expr {$core_x0 + ($port + 0.5) * $quarter}]
  for {set pair 0} {$pair < 2} {incr pair} {
    set left [expr {$quarter_centre + ($pair - 1) * $pair_pitch + ($pair_pitch - $pair_width) / 2.0}]
    set right [expr {$left + $reorder_width + $pair_channel}]
    set west [dict get $reorder [list $port [expr {2 * $pair}]]]
    set east [dict get $reorder [list $port [expr {2 * $pair + 1}]]]
    put $west $left $reorder_y MY
    put $east $right $reorder_y R0
    channel $west $east
  }
}

# Write buffer: five macros in a row flush with the south core edge at the centre, all R0, each with a pin channel
# of its own on its west edge. With mirrored pairs facing one 8 um channel, 424 pins shared a channel whose
# vertical tracks could not carry them out, and the global route overflowed there (runs/route-01, runs/place-06).
set write_data [macros_of fakeregfile_128x64 \
  {^u_write_buffer\.gen_data_sram\[([0-3])\]()\.u_sram\.u_macro$} 4]
set write_strobe [macros_of fakeregfile_128x64 {^u_write_buffer\.u_strobe_sram()()\.u_macro$} 1]
set write_master [[ord::get_db] findMaster fakeregfile_128x64]
set write_width [ord::dbu_to_microns [$write_master getWidth]]
set write_channel 10.8
set row_width [expr {5 * ($write_width + $write_channel)}]
set x [expr {($core_x0 + $core_x1 - $row_width) / 2.0}]
# The first macro's channel has rows beyond the macro's row halo, so only that part is blocked.
set channel_width $::env(MACRO_ROWS_HALO_X)
foreach key {{0 {}} {1 {}} strobe {2 {}} {3 {}}} {
  if {$key eq "strobe"} {
    set inst [dict get $write_strobe {{} {}}]
  } else {
    set inst [dict get $write_data $key]
  }
  set x [expr {$x + $write_channel}]
  put $inst $x $core_y0 R0
  set box [$inst getBBox]
  set channel_x0 [expr {[$box xMin] - [ord::microns_to_dbu $channel_width]}]
  odb::dbBlockage_create [ord::get_db_block] $channel_x0 [$box yMin] [$box xMin] [$box yMax]
  set channel_width $write_channel
  set x [expr {$x + $write_width}]
}
