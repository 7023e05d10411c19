# Finish

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_checkpoint eco

# Fill the rows
# Fill cells alone: decap cells placed after routing can break the spacing
# to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
foreach net {VPWR VGND} {
  check_power_grid -net $net
}

# Check the rows are full
set block [ord::get_db_block]
set site_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_area [expr {$site_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "finish: cells and fill cover %.2f%% of the rows" [expr {100 * $cell_area / $site_area}]]

save_checkpoint final
