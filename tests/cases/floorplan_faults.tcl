# Planted floorplan faults

source flow/settings.tcl
read_db $results_dir/detail_place.odb
set block [ord::get_db_block]

# Turn bank 2 so that port 0 faces the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {g_bank\\?\[2\\?\]} [$inst getName]]} {
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
    $inst setPlacementStatus FIRM
  }
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {g_bank\\?\[1\\?\]} [$inst getName]]} {
    set bank_box [$inst getBBox]
  }
}

# Move a west pin into the top of its edge
set die [$block getDieArea]
place_pin -pin_name {smp_data[0]} -layer $pin_layer_side \
  -location [list 0 [expr {0.95 * [$die yMax] / 1000.0}]] -force_to_die_boundary

# Drop a tap cell into the keep-out east of bank 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$bank_box xMax] + 2000}] [expr {[$bank_box yMin] + 100000}]
    break
  }
}

# Break a chain by tying one flop's shift input to scan_en
foreach inst [$block getInsts] {
  set shift_input [$inst findITerm SCD]
  if {$shift_input ne "NULL"} {
    $shift_input disconnect
    $shift_input connect [[$block findBTerm scan_en] getNet]
    break
  }
}

write_def $results_dir/faults.def
