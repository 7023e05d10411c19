# Timing ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scripts stage_timing.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1
load_checkpoint detail_route
set eco_dir $results_dir/eco
file delete -force $eco_dir
file mkdir $eco_dir

# Margins
# Setup is repaired to sign-off's own slack, hold to 0.1 ns beyond the
# constraints' uncertainty at the fast corner (doc/plan.rst, ECO margins).
set setup_margin 0.0
set hold_margin 0.1
set max_passes 3

# Extract at sign-off's RC corners
# The router's own extraction reads about 5% more capacitance than the
# extractor that sign-off runs, so the layout is extracted by that one from
# a DEF, max RC for the slow scenes and min RC for the fast ones.
proc extract_signoff_corners {name} {
  global eco_dir tech_lef cell_lef
  write_def $eco_dir/$name.def
  set lefs [list $tech_lef $cell_lef $::env(SRAM_LEF)]
  set jobs {}
  foreach corner {max min} {
    lappend jobs [format {env EXTRACT_LEFS='%s' EXTRACT_DEF='%s' EXTRACT_CORNERS='%s %s' '%s' -no_init -no_splash -threads 1 -exit '%s' > '%s' 2>&1 &} \
      $lefs $eco_dir/$name.def $corner $eco_dir/${name}_$corner.spef $::env(OPENROAD) $::env(EXTRACT_SCRIPT) \
      $eco_dir/${name}_$corner.log]
  }
  exec sh -c "[join $jobs \n]\nwait"
  foreach {corner scenes} {max {ss_func ss_shift} min {ff_func ff_shift}} {
    set spef $eco_dir/${name}_$corner.spef
    if {![file exists $spef] || ![regexp {extract: } [read_file $eco_dir/${name}_$corner.log]]} {
      error "extraction $name at $corner RC failed, see $eco_dir/${name}_$corner.log"
    }
    foreach scene $scenes {
      read_spef -corner $scene $spef
    }
  }
}

# Read a round's extracted parasitics again
proc read_extracted {name} {
  global eco_dir
  foreach {corner scenes} {max {ss_func ss_shift} min {ff_func ff_shift}} {
    foreach scene $scenes {
      read_spef -corner $scene $eco_dir/${name}_$corner.spef
    }
  }
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Count endpoints under a margin
proc endpoints_below {scene delay margin} {
  set_mode [lindex [split $scene _] 1]
  with_output_to_variable report {
    report_checks -scenes $scene -path_delay $delay -format end -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin -digits 4
  }
  set_mode func
  set count 0
  foreach line [split $report \n] {
    if {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
      incr count
    } elseif {[regexp {^\S+.*\s-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line]} {
      error "unparsed line in the endpoint report: $line"
    }
  }
  return $count
}

# Collect the violations by class
proc eco_violations {} {
  global setup_margin hold_margin
  set classes {}
  foreach scene {ss_func ss_shift} {
    dict set classes setup_$scene [endpoints_below $scene max $setup_margin]
  }
  foreach scene {ff_func ff_shift ss_func ss_shift} {
    dict set classes hold_$scene [endpoints_below $scene min $hold_margin]
  }
  dict set classes slew [sta::max_slew_violation_count]
  dict set classes capacitance [sta::max_capacitance_violation_count]
  dict set classes fanout [sta::max_fanout_violation_count]
  return $classes
}

proc eco_slacks {} {
  set slacks {}
  foreach scene {ss_func ff_func ss_shift ff_shift} {
    set_mode [lindex [split $scene _] 1]
    dict set slacks setup_$scene [format %.4f [sta::worst_slack -max -scene $scene]]
    dict set slacks hold_$scene [format %.4f [sta::worst_slack -min -scene $scene]]
  }
  set_mode func
  return $slacks
}

proc violation_total {classes} {
  set total 0
  dict for {class count} $classes {
    incr total $count
  }
  return $total
}

# Report the bank pins' transition at ss
# The banks' own 0.04 ns limit on address and mask pins lies at the top of
# their timing tables, so a larger slew is read by extrapolation.
proc report_bank_pin_slews {stage} {
  set worst 0.0
  set worst_pin {}
  set over 0
  set count 0
  foreach pin [get_pins -hierarchical {*u_macro/addr* *u_macro/wmask*}] {
    with_output_to_variable report {
      report_slews -scenes ss_func -digits 4 $pin
    }
    set values [regexp -all -inline {\d+\.\d+} $report]
    if {![llength $values]} {
      error "no slew read at [get_full_name $pin]"
    }
    set slew [tcl::mathfunc::max {*}$values]
    incr count
    if {$slew > 0.04} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s: bank address and mask pins at ss, worst transition %.3f ns at %s, %d of %d above the tables' 0.04 ns" \
    $stage $worst $worst_pin $over $count]
}

# Time the routed layout
extract_signoff_corners pass0
set before [eco_violations]
set slacks_before [eco_slacks]
puts "eco: before, endpoints under the margins and limit violations: $before"
puts "eco: before, worst slacks: $slacks_before"

set block [ord::get_db_block]
set pass 0
set summary {}
while {$pass < $max_passes && ([violation_total $before] > 0 || ($pass < 2 && $balance_clock_tree))} {
  incr pass
  set report [open $eco_dir/pass_$pass.rpt w]
  puts $report "pass $pass"
  puts $report "before: $before"

  # Note each cell's master
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental

  # Repair the test controls' slews
  # Case analysis holds scan_en and test_mode constant in both modes, so
  # the repairs see no slew on the nets they drive, which sign-off still
  # checks; the gate clones made one test enable net reach up to eight
  # gates across the band. As at the tree stage, the case analysis is
  # lifted for one repair of slew and load on the routed wires, and the
  # constraints are read again. This repair comes before the tree is
  # balanced: a resized gate clone drops the extracted wires of every net
  # on its pins, the test enable's too, and the repair then judged that
  # net on estimated wires (0.12 ns, where the extracted wires gave
  # 0.95 ns) and left it.
  if {$pass == 1} {
    foreach mode {func shift} {
      set_mode $mode
      unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode func
    repair_design -match_cell_footprint
    repair_design
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
    set_mode func
  }

  # Balance the clock tree on the extracted wires
  # The tree was balanced on estimated wires, and routing moves each branch
  # by -0.1 to +0.4 ns, so the latest branch is first made faster and then
  # early branches are slowed again on the real wires. Only cluster drivers
  # and leaves are resized, since a resized root or node would have its
  # long net routed anew, and the second pass takes up what the first
  # pass's routes moved. The extracted parasitics are read again at each
  # balance pass, and leaves over the slew bound are then made larger.
  if {$pass <= 2 && $balance_clock_tree} {
    set refresh [list read_extracted pass[expr {$pass - 1}]]
    hold_launches eco 0.1
    speed_up_latest eco 20
    balance_clock_tree eco 0.6 {clusters leaves} $refresh
    fix_leaf_slews eco $::leaf_slew_limit $refresh
  }

  # Repair slew, capacitance and fanout
  # With buffers, where a variant keeps its hold repair to delay cells: a
  # slow net needs drive.
  if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
    if {[info exists slew_buffers]} {
      unset_dont_use $slew_buffers
    }
    repair_design -match_cell_footprint
    repair_design
    if {[info exists slew_buffers]} {
      set_dont_use $slew_buffers
    }
  }

  # Repair setup, by sizing first
  if {[dict get $before setup_ss_func] + [dict get $before setup_ss_shift] > 0} {
    repair_timing -setup -setup_margin $setup_margin -sequence size
    if {[endpoints_below ss_func max $setup_margin] + [endpoints_below ss_shift max $setup_margin] > 0} {
      repair_timing -setup -setup_margin $setup_margin -sequence {size buffer}
    }
  }

  # Repair hold with delay cells
  set hold_count 0
  foreach class {hold_ff_func hold_ff_shift hold_ss_func hold_ss_shift} {
    incr hold_count [dict get $before $class]
  }
  if {$hold_count > 0} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  }

  # Find the changed cells
  set added {}
  set resized {}
  set current {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set current $name 1
    if {![dict exists $masters $name]} {
      lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  set removed 0
  foreach name [dict keys $masters] {
    if {![dict exists $current $name]} {
      incr removed
    }
  }

  # Place only the changed cells
  # Every other placed cell is locked while the legalizer runs, so only new
  # and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added && $inst ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take up the wires of the touched nets
  set touched {}
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Route the touched nets
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_end_iter 40 -output_drc $eco_dir/pass_${pass}_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $eco_dir/pass_${pass}_antenna.rpt]
  if {$antenna_nets > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
      -droute_end_iter 40 -output_drc $eco_dir/pass_${pass}_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $eco_dir/pass_${pass}_antenna.rpt]
  }
  set violations [regexp -all {violation type} [read_file $eco_dir/pass_${pass}_drc.rpt]]

  # Time again
  extract_signoff_corners pass$pass
  set after [eco_violations]
  set line [format "pass %d: %d cells resized, %d added, %d removed, %d nets rerouted, %d router violations, %d antenna nets" \
    $pass [llength $resized] [llength $added] $removed [llength $touched] $violations $antenna_nets]
  puts $report $line
  puts $report "after: $after"
  puts $report "worst slacks: [eco_slacks]"
  close $report
  puts "eco: $line"
  puts "eco: pass $pass, endpoints under the margins and limit violations: $after"
  lappend summary $line
  if {$violations > 0 || $antenna_nets > 0} {
    error "the ECO route of pass $pass left $violations violations and $antenna_nets antenna nets"
  }

  # Stop when a pass fixes nothing
  if {[violation_total $after] == 0 && !($pass < 2 && $balance_clock_tree)} {
    set before $after
    break
  }
  if {[violation_total $after] >= [violation_total $before] && !($pass < 2 && $balance_clock_tree)} {
    puts "eco: pass $pass fixed nothing, stopping"
    set before $after
    break
  }
  set before $after
}

if {$pass == 0} {
  puts "eco: nothing to fix, the routed layout passes through unchanged"
}
if {[violation_total $before] > 0} {
  puts "eco: left after $pass passes: $before"
}

save_checkpoint eco

# Report timing at sign-off's corners
report_stage_timing eco
report_insertion_delay eco
report_bank_pin_slews eco
report_design_area
