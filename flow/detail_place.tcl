# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
load_checkpoint scan_stitch

# Check the stitched constraints
check_constrained

# Spread tie cells to their loads
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Repair slew, load and fanout
# This also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_design

# Legalize
# Keep a free site on both sides of each tie cell, which breaks a well rule
# where it abuts some cells.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the placed supplies
global_connect
check_supplies
foreach net {VPWR VGND} {
  check_power_grid -net $net
}

# Report timing
report_placement_timing detail_place
report_design_area

save_checkpoint detail_place

# Estimate congestion
# Route globally after the checkpoint is saved, so that the next stage starts
# from a placement without guides.
set_global_routing_layer_adjustment $signal_layers 0.2
global_route -allow_congestion -congestion_report_file $results_dir/congestion.rpt
set report [open $results_dir/congestion.rpt]
set congested [regexp -all {violation type} [read $report]]
close $report
puts "detail_place: $congested global routing cells over the adjusted capacity"
