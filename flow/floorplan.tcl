# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the kit and the netlist
read_timing_views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $::env(NETLIST)
link_design $design_name
read_constraints
set block [ord::get_db_block]

# Measure cell and bank area
# Count the scan twins' extra area now, since they replace the flops later.
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $sram_master} {
    lappend banks $inst
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> base]} {
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
  }
}
set sram [$db findMaster $sram_master]
set bank_width [expr {[$sram getWidth] / 1000.0}]
set bank_height [expr {[$sram getHeight] / 1000.0}]
set bank_area [expr {[llength $banks] * $bank_width * $bank_height}]
if {[llength $banks] != 8} {
  error "expected 8 banks of $sram_master, found [llength $banks]"
}

# Check the fixed outline against the netlist
# The outline has been fixed since RTL freeze. A 2:1 die whose core, less the
# banks, holds the scan netlist at the target utilization, with the measured
# growth from taps, the clock tree and timing repair, is derived again here,
# and the run stops when the netlist would route outside the target by more
# than one point.
set routed_area [expr {($cell_area + $scan_area) * (1 + $growth_allowance)}]
set derived_core_area [expr {$routed_area / $target_utilization + $bank_area}]
set linear [expr {4 * $core_inset_y + 2 * $core_inset_x}]
set derived_height [expr {ceil(($linear + sqrt($linear * $linear - 8 * (4 * $core_inset_x * $core_inset_y - $derived_core_area))) / 4)}]
puts [format "floorplan: netlist %.0f um2, scan twins add %.0f um2, banks %.0f um2" $cell_area $scan_area $bank_area]
puts [format "floorplan: %.0f um2 expected when routed, at %.0f%% the netlist alone would give a base die of %.0f x %.0f um" \
  $routed_area [expr {100 * $target_utilization}] [expr {2 * $derived_height}] $derived_height]

set core_width [expr {floor(($die_width - 2 * $core_inset_x) / $site_width + 1e-6) * $site_width}]
set base_core_height [expr {floor(($base_die_height - 2 * $core_inset_y) / $row_height + 1e-6) * $row_height}]
set base_free_area [expr {$core_width * $base_core_height - $bank_area}]
set north_band [expr {$base_die_height - $smaller_die_height}]
if {abs($north_band / $row_height - round($north_band / $row_height)) > 1e-6} {
  error "the north band of $north_band um is not a whole number of rows"
}
set free_area [expr {$base_free_area - ($remove_north_band ? $north_band * $core_width : 0)}]
set outline_target [expr {$remove_north_band ? $target_utilization / (1 - $north_band_share) : $target_utilization}]
set expected_utilization [expr {$routed_area / $free_area}]
puts [format "floorplan: fixed die %.2f x %.2f um, free area %.0f um2, north band %.2f um" \
  $die_width $die_height $free_area $north_band]
puts [format "floorplan: expected routed utilization %.1f%% against %.1f%%" \
  [expr {100 * $expected_utilization}] [expr {100 * $outline_target}]]
if {abs($expected_utilization - $outline_target) > 0.01} {
  error [format "the netlist would route at %.1f%%, more than one point from %.1f%%: derive the outline again" \
    [expr {100 * $expected_utilization}] [expr {100 * $outline_target}]]
}

# Outline the die
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y \
    [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
source $platform_dir/make_tracks.tcl
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" \
  $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]

# Snap a bank's top edge to its grid
# Each top edge lies 0.8 um above a boundary of the global router's 6.9 um
# cells. Rounding goes away from the core edge, which keeps the outer strip
# at its full width or more.
proc bank_top {target rounding} {
  global bank_top_grid bank_top_offset
  set steps [tcl::mathfunc::$rounding [expr {($target - $bank_top_offset) / $bank_top_grid}]]
  expr {$steps * $bank_top_grid + $bank_top_offset}
}

# Place the banks
# Set 0 (banks 0 to 3) runs along the north edge and set 1 (banks 4 to 7)
# along the south edge, bank b+4 below bank b. Port 0 lies on the LEF's
# south edge, which R0 turns towards the middle band for the north row and
# MX for the south row.
set column_x {}
set x [expr {$core_x0 + $bank_west_margin}]
foreach gap [list $bank_side_channel $bank_centre_channel $bank_side_channel 0] {
  lappend column_x [expr {round($x / $site_width) * $site_width}]
  set x [expr {$x + $bank_width + $gap}]
}
set north_y [expr {[bank_top [expr {$core_y1 - $bank_outer_strip}] floor] - $bank_height}]
set south_y [expr {[bank_top [expr {$core_y0 + $bank_outer_strip + $bank_height}] ceil] - $bank_height}]
foreach inst $banks {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    error "bank $name carries no g_bank index"
  }
  set column [expr {$index % 4}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list [lindex $column_x $column] $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list [lindex $column_x $column] $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: bank %d %s at %.2f %.2f, %s" $index $name \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [$inst getOrient]]
}

# Check the banks
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "bank [$inst getName] lies outside the core"
  }
  foreach other $banks {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "banks [$inst getName] and [$other getName] overlap"
    }
  }
}
set middle_bottom [expr {$south_y + $bank_height + $bank_keepout}]
set middle_top [expr {$north_y - $bank_keepout}]
puts [format "floorplan: middle band %.2f to %.2f um, %.2f um high" \
  $middle_bottom $middle_top [expr {$middle_top - $middle_bottom}]]
puts [format "floorplan: east end %.2f um" [expr {$core_x1 - [lindex $column_x 3] - $bank_width}]]

# Cut the rows under the banks and their keep-outs
# Split the rows here rather than with cut_rows, which also drops the few
# rows between a keep-out and the core edge where port 1's capture logic sits.
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($bank_keepout * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach inst $banks {
    set bank [$inst getBBox]
    if {[$box yMax] <= [$bank yMin] - $keepout || [$box yMin] >= [$bank yMax] + $keepout} continue
    set left [expr {[$bank xMin] - $keepout}]
    set right [expr {[$bank xMax] + $keepout}]
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 <= $left || $x0 >= $right} {
        lappend kept $piece
        continue
      }
      if {$x0 < $left} {
        lappend kept [list $x0 $left]
      }
      if {$x1 > $right} {
        lappend kept [list $right $x1]
      }
    }
    set pieces $kept
  }
  if {$pieces eq [list [list [$box xMin] [$box xMax]]]} continue
  set name [$row getName]
  set site_master [$row getSite]
  set orient [$row getOrient]
  set origin [$box xMin]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set start [expr {$origin + (($x0 - $origin + $site_step - 1) / $site_step) * $site_step}]
    set count [expr {($x1 - $start) / $site_step}]
    if {$count <= 0} continue
    odb::dbRow_create $block ${name}_$part $site_master $start [$box yMin] $orient HORIZONTAL $count $site_step
    incr part
  }
}

# Block narrow channels
# Channels narrower than the limit between keep-outs carry the north-south
# wiring and supply straps. A soft blockage leaves them to the buffers that
# the legalizer places.
foreach inst $banks {
  set box [$inst getBBox]
  set nearest {}
  foreach other $banks {
    set obox [$other getBBox]
    if {[$obox yMin] != [$box yMin] || [$obox xMin] <= [$box xMax]} continue
    if {$nearest eq {} || [$obox xMin] < [[$nearest getBBox] xMin]} {
      set nearest $other
    }
  }
  if {$nearest eq {}} continue
  set left [expr {[$box xMax] / 1000.0 + $bank_keepout}]
  set right [expr {[[$nearest getBBox] xMin] / 1000.0 - $bank_keepout}]
  if {$right - $left < $soft_channel_limit} {
    create_blockage -soft -region [list $left [expr {[$box yMin] / 1000.0}] $right [expr {[$box yMax] / 1000.0}]]
    puts [format "floorplan: soft blockage in the %.2f um channel east of %s" [expr {$right - $left}] [$inst getName]]
  }
}

# Block the west margin
# The strip between the west core edge and the first bank of each row is
# narrower than a channel, and flip-flops packed there sit in the die's far
# corners, away from the clock trunk.
foreach inst $banks {
  set box [$inst getBBox]
  set westmost 1
  foreach other $banks {
    set obox [$other getBBox]
    if {[$obox yMin] == [$box yMin] && [$obox xMin] < [$box xMin]} {
      set westmost 0
    }
  }
  if {!$westmost} continue
  set right [expr {[$box xMin] / 1000.0 - $bank_keepout}]
  create_blockage -soft -region [list $core_x0 [expr {[$box yMin] / 1000.0}] $right [expr {[$box yMax] / 1000.0}]]
  puts [format "floorplan: soft blockage in the %.2f um west margin beside %s" [expr {$right - $core_x0}] [$inst getName]]
}

# Block the corners of the east end
# Flip-flops packed into the far corners stretch the clock tree past its
# insertion-delay budget. The west corners hold banks already.
if {$east_corner_blockage > 0} {
  foreach {y0 y1} [list $core_y0 $east_corner_blockage [expr {$die_height - $east_corner_blockage}] $core_y1] {
    set x0 [expr {$die_width - $east_corner_blockage}]
    create_blockage -soft -region [list $x0 $y0 $core_x1 $y1]
    puts [format "floorplan: soft blockage in the east-end corner %.2f %.2f %.2f %.2f" $x0 $y0 $core_x1 $y1]
  }
}

# Insert tap cells
tapcell -distance $tap_distance -tapcell_master $tap_master

# Report the share of the free area
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set tap_area [expr {$tap_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  }
}
set smaller_free_area [expr {$base_free_area - $north_band * $core_width}]
set known_area [expr {$cell_area + $scan_area + $tap_area}]
puts [format "floorplan: scan netlist and %.0f um2 of taps fill %.1f%% of the base free area and %.1f%% of the smaller" \
  $tap_area [expr {100 * $known_area / $base_free_area}] [expr {100 * $known_area / $smaller_free_area}]]

# Sort ports by bus and bit
proc ports_by_bit {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  lsort -dictionary $names
}

# Place a row of pins on one edge
proc place_pin_row {names edge layer pitch centre} {
  global die_width die_height
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set step 0
  foreach name $names {
    set along [expr {$first + $step * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr step
  }
  puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um" \
    $count $edge $first [expr {$first + ($count - 1) * $pitch}]]
}

# Place the pins
# Centre west and east pins on the middle band of the smaller outline,
# because they keep their coordinates in both outlines.
set full_core_y1 [expr {$core_y1 + ($remove_north_band ? $north_band : 0)}]
set shared_north_y [expr {[bank_top [expr {$full_core_y1 - $north_band - $bank_outer_strip}] floor] - $bank_height}]
set side_centre [expr {($middle_bottom + $shared_north_y - $bank_keepout) / 2.0}]
set channel_centre [expr {([lindex $column_x 1] + $bank_width + [lindex $column_x 2]) / 2.0}]
set south_names [concat \
  [ports_by_bit {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}] \
  [ports_by_bit {apb_prdata* apb_pready apb_pslverr}] \
  pclk presetn clk rst_n test_mode scan_en \
  [ports_by_bit scan_in*] [ports_by_bit scan_out*]]
place_pin_row [ports_by_bit smp_*] west $pin_layer_side $pin_pitch_side $side_centre
place_pin_row [ports_by_bit res_*] east $pin_layer_side $pin_pitch_side $side_centre
place_pin_row [ports_by_bit sts_*] north $pin_layer_top $pin_pitch_top $channel_centre
place_pin_row $south_names south $pin_layer_top $pin_pitch_top $channel_centre

# Check the pins
set missing {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a pin: $missing"
}

save_checkpoint floorplan
