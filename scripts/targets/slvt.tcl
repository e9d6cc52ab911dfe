# Vt mix of the logic cells

source [file join [file dirname [info script]] read_design.tcl]

# Logic cells only: macros and the physical-only fill, decap and tap cells are left out. Clock-tree, repair and
# tie cells count. The kit's cell names end in _L, _R, _SL or _SRAM for the Vt.
set cells 0
set cell_area 0.0
set count [dict create L 0 R 0 SL 0 SRAM 0]
set area [dict create L 0.0 R 0.0 SL 0.0 SRAM 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> vt]} {
    error "no Vt in the cell name [$master getName] of [$inst getName]"
  }
  incr cells
  dict incr count $vt
  dict set area $vt [expr {[dict get $area $vt] + [area_um2 $master]}]
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}
if {$cells == 0} {
  error "no logic cells in $design"
}

foreach vt {L R SL SRAM} {
  note [format "Vt %-4s %7d cells %5.1f%%, %9.1f um2 %5.1f%%" $vt [dict get $count $vt] \
    [expr {100.0 * [dict get $count $vt] / $cells}] [dict get $area $vt] [expr {100.0 * [dict get $area $vt] / $cell_area}]]
}
figure logic_cells $cells cells
figure slvt_cells [dict get $count SL] cells
figure slvt_area_pct [format %.2f [expr {100.0 * [dict get $area SL] / $cell_area}]] %
figure slvt_cells_pct [format %.3f [expr {100.0 * [dict get $count SL] / $cells}]] %
