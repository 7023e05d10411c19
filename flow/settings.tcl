# Flow settings

# Design and kit
set design_name sts_fpv
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set results_dir $::env(RESULTS_DIR)
set variant $::env(FLOW_VARIANT)

# Read the banks' timing from a run-time copy of their typical view. The
# kit's 40 ps limit on address and mask pins, which no cell meets at ss,
# stops buffering, so the copy holds them to a reachable budget instead.
set sram_lib $::env(SRAM_LIB)

# Threads
set_thread_count $::env(NUM_CORES)

# Floorplan
set site unithd
set row_height 2.72
set site_width 0.46
set core_inset_x 10.12
set core_inset_y 10.88
set target_utilization 0.40

# Outlines
# Fixed at RTL freeze. The smaller outline is the base less a north band of
# 36 rows, and the floorplan places the pins of both where they fit it.
set die_width 2556.0
set base_die_height 1278.0
set smaller_die_height 1180.08

# Taps, the clock tree and timing repair grew the scan netlist's area by
# 20.2% to the routed base layout of run r14 (651,818 um2 of 542,136 um2).
set growth_allowance 0.20

set north_band_share 0.15
set bank_west_margin 30.0
set bank_side_channel 60.0
set bank_centre_channel 120.0
set bank_outer_strip 20.0
set bank_keepout 10.0
set bank_top_grid 6.9
set bank_top_offset 0.8
set soft_channel_limit 60.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Pins
set pin_layer_side met3
set pin_layer_top met2
set pin_pitch_side 0.68
set pin_pitch_top 0.92
set pin_upper_share 0.85

# Power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6

# Placement
set place_density 0.60
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# Scan
set scan_chain_count 8
set scan_lockup_master sky130_fd_sc_hd__dlxtn_1
set scan_port_buffer_master sky130_fd_sc_hd__buf_2

# Routing layers
# Nets that drive clock cells keep to met3 and met4 in the stages up to
# detailed placement, which stay as released. From the clock tree on they
# may take every signal layer, as the leaves' nets do: the router weighs
# each layer's resistance, so the long arms stay on met3 and met4, while
# the cluster drivers' nets take met1 and met2 in part, the cheaper in
# capacitance per micron (0.13 fF against 0.17 on met3 and met4 in r29's
# extraction). Held to met3 and met4, the base's global routes of gates,
# clones and branch buffers held 1.1 pF more wire (run r30).
set signal_layers met1-met4
set clock_layers met3-met4
set tree_clock_layers met1-met4
set placement_stages {floorplan pdn scan_swap global_place scan_stitch}

# Clock tree arms
# A root at the pin drives at most this many nodes along each side of the
# band, and fewer in the tall east end.
set arm_nodes 6
set arm_nodes_end 3

# Timing ECO
# The routed clock tree is balanced again on the extracted wires.
set balance_clock_tree 1

# Outline of this variant
source [file join [file dirname [info script]] variant $variant.tcl]

# Read timing views
proc read_timing_views {} {
  global slow_lib fast_lib sram_lib
  read_liberty $slow_lib
  read_liberty $fast_lib
  read_liberty $sram_lib
}

# Read both modes
# A constraint that matches nothing stops the flow.
proc read_constraints {} {
  global slow_lib fast_lib sram_lib
  utl::teeStringBegin
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(?:not found|STA-047[0-9]).*$} $log]
  if {[llength $unmatched]} {
    error "constraints that match nothing:\n[join $unmatched \n]"
  }
  define_scene ss_func -mode func -liberty [list $slow_lib $sram_lib]
  define_scene ff_func -mode func -liberty [list $fast_lib $sram_lib]
  define_scene ss_shift -mode shift -liberty [list $slow_lib $sram_lib]
  define_scene ff_shift -mode shift -liberty [list $fast_lib $sram_lib]
  set_mode func
}

# Check constrained endpoints
proc check_constrained {} {
  foreach mode {func shift} {
    set_mode $mode
    if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
      error "mode $mode has unconstrained endpoints or unclocked registers"
    }
  }
  set_mode func
}

# Load a checkpoint
proc load_checkpoint {stage} {
  global results_dir platform_dir dont_use_cells signal_layers clock_layers tree_clock_layers placement_stages
  read_timing_views
  read_db $results_dir/$stage.odb
  read_constraints
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock [expr {$stage in $placement_stages ? $clock_layers : $tree_clock_layers}]
}

# Save a checkpoint
proc save_checkpoint {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
  write_verilog $results_dir/$stage.v
}

# Check supply connections
proc check_supplies {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] unconnected supply pins, first [lrange $floating 0 9]"
  }
  foreach net {VPWR VGND} {
    check_power_grid -net $net -floorplanning
  }
}

# Find the functional setup slack
# Shift paths into SCD pins, lockup latches and scan_out ports carry no data
# while scan_en is low, so they are left out of these figures.
proc functional_slack {} {
  with_output_to_variable report {
    report_checks -scenes ss_func -path_delay max -format end -group_path_count 2000 -endpoint_path_count 1 -digits 3
  }
  set worst 1e9
  set total 0.0
  foreach line [split $report \n] {
    if {[regexp {/SCD |^scan_out|^scan_lockup} $line]} continue
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + min(0.0, $slack)}]
    }
  }
  list $worst $total
}

# Report placement timing
proc report_placement_timing {stage} {
  estimate_parasitics -placement
  foreach mode {func shift} {
    set_mode $mode
    puts "$stage: worst setup paths, $mode at ss"
    report_checks -scenes ss_$mode -path_delay max -format end -group_path_count 10
    report_checks -scenes ss_$mode -path_delay max -group_path_count 1 -fields {slew cap fanout}
  }
  set_mode func
  puts "$stage: worst hold paths, func at ff"
  report_checks -scenes ff_func -path_delay min -format end -group_path_count 5
  set summary {}
  lappend summary [format "ss_func functional wns %.3f tns %.3f" {*}[functional_slack]]
  foreach scene {ss_func ss_shift} {
    set_mode [lindex [split $scene _] 1]
    lappend summary [format "%s wns %.3f tns %.3f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene]]
  }
  set_mode func
  lappend summary [format "ff_func hold %.3f" [sta::worst_slack -min -scene ff_func]]
  puts "$stage: timing [join $summary {, }]"
}
