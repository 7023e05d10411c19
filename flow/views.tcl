# Hand-off views of a routed outline
#
# VIEW_PART selects what one session writes:
#   abstract  the LEF abstract, the netlists and the resolved constraints
#             of both modes
#   CORNER    the functional-mode timing view (Liberty) at one corner
# Each timing view is written in a session of its own with only that corner's
# cell library loaded: with several loaded, a fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set view_dir $::env(VIEW_DIR)
set part $::env(VIEW_PART)
file mkdir $view_dir

# Each corner's parasitics come from the Makefile's extraction at sign-off's
# RC corners: max RC at ss, nominal at tt, min RC at ff.
proc corner_spef {corner} {
  global view_dir design_name
  set spef $view_dir/${design_name}_$corner.spef
  if {![file exists $spef]} {
    error "no parasitics for $corner: $spef is missing"
  }
  return $spef
}

if {$part eq "abstract"} {
  read_timing_views
  read_db $results_dir/final.odb
  read_constraints
  source $platform_dir/setRC.tcl

  # Abstract: pins and obstructions of every layer in use, for the top's
  # placement and routing
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef

  # Netlists: logical, and with supply pins for the top's LVS
  write_verilog $view_dir/$design_name.v
  write_verilog -include_pwr_gnd $view_dir/${design_name}_pg.v

  # Resolve the constraints after the tree
  # The port budgets carry the clock arrival as a reference pin at each
  # corner, read here on the slow corner's parasitics.
  foreach scene {ss_func ss_shift} {
    read_spef -corner $scene [corner_spef ss_100C_1v60]
  }
  foreach scene {ff_func ff_shift} {
    read_spef -corner $scene [corner_spef ff_n40C_1v95]
  }
  foreach mode {func shift} {
    set_mode $mode
    write_sdc -no_timestamp $view_dir/${design_name}_$mode.sdc
  }
  puts "views: abstract, netlists and constraints of $variant in $view_dir"
} else {
  set corner $part
  set corner_lib $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  if {![file exists $corner_lib]} {
    error "no cell library for corner $corner"
  }
  read_liberty $corner_lib
  read_liberty $sram_lib
  read_db $results_dir/final.odb

  # The view's arcs start at the ports, so the top's own drivers are not
  # counted twice: the constraints are read without the port drivers.
  set ::view_without_drivers 1
  utl::teeStringBegin
  read_sdc $::env(SDC_FUNC)
  set log [utl::teeStringEnd]
  if {[regexp -line {^.*(?:not found|STA-047[0-9]).*$} $log line]} {
    error "constraints that match nothing: $line"
  }
  read_spef [corner_spef $corner]
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $view_dir/${design_name}_$corner.lib
  puts "views: functional timing view of $variant at $corner in $view_dir"
}
