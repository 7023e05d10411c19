# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_checkpoint global_route

# Route
# Stop after 40 passes: a route that still has markers then is not closing
# and needs its cause found, not more passes.
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_end_iter 40 -output_drc $results_dir/detail_route_drc.rpt -verbose 1
set report [open $results_dir/detail_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "detail_route: $violations violations left by the router"

# Check antennas on the routed wires
set antenna_nets [check_antennas -report_file $results_dir/detail_route_antenna.rpt]
puts "detail_route: $antenna_nets nets over an antenna rule"

save_checkpoint detail_route

# Report the area
# The timing ECO stage extracts and times the routed layout at sign-off's
# corners.
report_design_area
