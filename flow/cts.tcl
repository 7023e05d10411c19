# Clock tree

source [file join [file dirname [info script]] settings.tcl]
load_checkpoint detail_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock cells
set trunk_master sky130_fd_sc_hd__clkbuf_16
set tree_masters {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Find the bank rows and columns
set column_edges {}
set north_bottom 1e12
set north_top 0
set south_bottom 1e12
set south_top 0
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  dict set column_edges [$box xMin] [$box xMax]
  if {[$box yMin] > $core_middle} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
  } else {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set column_edges [lsort -integer -stride 2 -index 0 $column_edges]
set band_middle [expr {($north_bottom + $south_top) / 2}]

# Place a branch line in each channel and in the east end
# Each bank's port 1 clock pin lies near its east edge, so a column is fed
# from the channel on its east side.
set branch_x {}
foreach {west_edge east_edge} $column_edges {next_west next_east} [lrange $column_edges 2 end] {
  if {$next_west ne {}} {
    lappend branch_x [expr {($east_edge + $next_west) / 2}]
  } else {
    lappend branch_x [expr {($east_edge + [$core xMax]) / 2}]
  }
}
puts "cts: branch lines at [lmap x $branch_x {format %.1f [expr {$x / double($dbu)}]}] um"

# Give a point's zone and region
# Zones split at the middle between branch lines. The north and south regions
# hold the outer strips and the outer halves of the channels between banks.
proc zone_of {x y} {
  global branch_x north_bottom north_top south_bottom south_top
  set zone 0
  foreach left [lrange $branch_x 0 end-1] right [lrange $branch_x 1 end] {
    if {$x < ($left + $right) / 2} break
    incr zone
  }
  if {2 * $y > $north_bottom + $north_top} {
    set region north
  } elseif {2 * $y < $south_bottom + $south_top} {
    set region south
  } else {
    set region middle
  }
  return "${zone}_$region"
}

# Buffer the ports
# Every port that switches gets its own buffer. The net between a port and
# its buffer is kept as it is, since the repairs otherwise hang logic
# straight on the port.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set_dont_touch [$net getName]
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Find the gated clocks
set gated_nets {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend gated_nets [[$gated getNet] getName]
  }
}

# Group the clock sinks by zone and region
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set box [expr {[$inst getMaster] eq [$db findMaster $sram_master] ? [$iterm getBBox] : [$inst getBBox]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend sinks [zone_of $x $y] [list $iterm $x $y]
}

# Add one trunk buffer, kept as built through the repairs
proc trunk_buffer {name x y input} {
  global block db trunk_master
  set inst [odb::dbInst_create $block [$db findMaster $trunk_master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set half_width [expr {[[$db findMaster $trunk_master] getWidth] / 2}]
  $inst setLocation [expr {round($x) - $half_width}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set_dont_touch $name
  return $output
}

# Move a list of pins onto a net
proc move_sinks {members net} {
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Run the trunk up the centre channel and along the middle band
# Two roots stand at the clock pin, one for each side of the channel, and
# each drives the nodes of its side's branch lines without a further stage.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + 2 * $row_height * $dbu}]
set root(west) [trunk_buffer clock_root_west $pin_x $root_y $clock_net]
set root(east) [trunk_buffer clock_root_east $pin_x $root_y $clock_net]
set zone_count [llength $branch_x]
for {set zone 0} {$zone < $zone_count} {incr zone} {
  set side [expr {[lindex $branch_x $zone] <= $pin_x ? "west" : "east"}]
  set node($zone) [trunk_buffer clock_node_$zone [lindex $branch_x $zone] $band_middle $root($side)]
}

# Hang the middle band on the nodes and each strip on a tap
# A strip's tap stands at the middle of its sinks, at the end of a branch
# down the channel.
set strip_nets {}
set node_nets {}
foreach key [lsort [dict keys $sinks]] {
  lassign [split $key _] zone region
  set members [dict get $sinks $key]
  if {$region eq "middle"} {
    move_sinks $members $node($zone)
    lappend node_nets [$node($zone) getName]
  } else {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members]
    set tap [trunk_buffer clock_tap_$key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $node($zone)]
    move_sinks $members $tap
    lappend strip_nets [$tap getName]
  }
  puts "cts: $key has [llength $members] sinks"
}

# Legalize the trunk
detailed_placement

# Build the trees below the gates and strip taps, and the APB clock's
clock_tree_synthesis -clk_nets [concat $gated_nets $strip_nets pclk] -buf_list $tree_masters -apply_ndr none
report_cts

# Build the trees below the nodes
# The gated and strip trees stand by now, so these trees balance them
# against the plain flip-flops of the middle band.
clock_tree_synthesis -clk_nets $node_nets -buf_list $tree_masters -apply_ndr none
report_cts

# Route the trunk and branches at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
  if {[regexp {^clock_(root_west|root_east|node_[0-9]+)_out$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Legalize the tree
detailed_placement

# Buffer the test controls
# Case analysis holds scan_en and test_mode constant in both modes, so the
# repairs leave their nets as they are. Lift it for one repair of slew and
# load; reading the constraints below sets it again.
estimate_parasitics -placement
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design

# Read the constraints again
# The port budgets follow the tree's mean arrival once it is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func
foreach scene {ss_func ff_func} {
  report_clock_latency -clock clk -scenes $scene
}

# Repair setup and hold at both corners
# Hold gets a margin beyond the SDC's uncertainty for the routed wires.
repair_design
repair_timing -setup -hold -hold_margin 0.1

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Report timing
report_placement_timing cts
report_checks -scenes ss_func -path_delay max -path_group asynchronous -format end -group_path_count 3
report_checks -scenes ff_func -path_delay min -path_group asynchronous -format end -group_path_count 3
report_design_area

save_checkpoint cts
