# Global routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scripts stage_timing.tcl]
set ::clock_tree_built 1
load_checkpoint cts
set db [ord::get_db]
set block [ord::get_db_block]

# Move the banks onto the abstract with antenna values
# The run-time copy of the bank's LEF gives each input a gate area, which the
# kit's copy lacks, so the antenna repair below protects the bank pins.
set kit_bank [$db findMaster $sram_master]
read_lef -library $::env(SRAM_LEF)
set antenna_bank NULL
foreach lib [$db getLibs] {
  set master [$lib findMaster $sram_master]
  if {$master ne "NULL" && $master ne $kit_bank} {
    set antenna_bank $master
  }
}
if {$antenna_bank eq "NULL"} {
  error "$::env(SRAM_LEF) holds no $sram_master"
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $kit_bank && ![$inst swapMaster $antenna_bank]} {
    error "bank [$inst getName] kept the kit's abstract"
  }
}

# Cut the capacity of the lower layers
# Met1 holds the cells' pins and rails and met2 their escapes, so global
# routing leaves them room for detailed routing and lifts the rest.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1

# Route
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_report_file $results_dir/global_route_congestion.rpt -verbose

# Repair timing on the global routes
# The routes of the cells that the repair moves or adds are redone when the
# incremental session closes. As at the tree stage, no cone of logic is
# rebuilt, for the flag ECO's taps.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 0.1 -skip_remap
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# Repair antennas
# Keep 30% below each ratio, since the detailed routes run longer than the
# global ones.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_supplies
set antenna_nets [check_antennas -report_file $results_dir/global_route_antenna.rpt]
puts "global_route: $antenna_nets nets over an antenna rule"

# Report timing on the global routes
estimate_parasitics -global_routing
report_stage_timing global_route
report_insertion_delay global_route
report_design_area

save_checkpoint global_route
