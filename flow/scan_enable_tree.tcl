# Scan-enable tree, built on the scan netlist before placement. scan_en reaches every scan cell and clock gate,
# about 15,500 pins, and while it is one net the resizer recomputes its parasitics whenever one of those cells
# changes, which took longer than the whole placement. The pins are split in name order, so that each leaf
# buffer serves cells of one register group: leaf buffers drive at most 32 pins, trunk buffers at most 24
# leaves, and the port drives the trunk buffers. Placement then puts each buffer among its loads.
# The tree's nets are dont_touch until global placement ends, since the timing-driven placer first removes every
# buffer, which would leave the one big net again (flow/global_place_after.tcl releases them). A dont_touch on the
# buffers themselves stops its repair from buffering the trunk nets (RSZ-3006).

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# One buffer for each group of at most size pins, driving them; returns the buffers' input pins.
proc scan_enable_level {pins size master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  for {set first 0} {$first < [llength $pins]} {incr first $size} {
    set index [llength $inputs]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm Y] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $size - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
    lappend ::scan_enable_nets $net
  }
  return $inputs
}

set ::scan_enable_nets {}
set sinks {}
foreach iterm [$scan_enable getITerms] {
  lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
}
set sinks [lmap entry [lsort -dictionary -index 0 $sinks] {lindex $entry 1}]
set leaves [scan_enable_level $sinks 32 BUFx4f_ASAP7_75t_R scan_enable_leaf]
set trunks [scan_enable_level $leaves 24 BUFx12f_ASAP7_75t_R scan_enable_trunk]
foreach input $trunks {
  $input connect $scan_enable
}
foreach net $::scan_enable_nets {
  $net setDoNotTouch 1
}

utl::info FLW 905 [format "scan_enable_tree: %d pins, %d leaf and %d trunk buffers" \
  [llength $sinks] [llength $leaves] [llength $trunks]]
