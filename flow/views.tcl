# Hand-off views of a routed outline
#
# VIEW_PART selects what one session writes:
#   abstract  the LEF abstract, the extracted parasitics (SPEF), the netlist
#             and the resolved constraints of both modes
#   CORNER    the functional-mode timing view (Liberty) at one corner
# Each timing view is written in a session of its own with only that corner's
# cell library loaded: with several loaded, a fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set view_dir $::env(VIEW_DIR)
set part $::env(VIEW_PART)
file mkdir $view_dir

# The parasitics of every session come from one extraction of the routed
# wires with the platform's rules.
set spef_file $view_dir/$design_name.spef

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

  # Parasitics of the routed wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file

  # Constraints, resolved after the tree: the port budgets carry the
  # clock arrival as a reference pin at each corner
  read_spef $spef_file
  foreach mode {func shift} {
    set_mode $mode
    write_sdc -no_timestamp $view_dir/${design_name}_$mode.sdc
  }
  puts "views: abstract, netlists, parasitics and constraints of $variant in $view_dir"
} else {
  set corner $part
  set corner_lib $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  if {![file exists $corner_lib]} {
    error "no cell library for corner $corner"
  }
  if {![file exists $spef_file]} {
    error "write the abstract session first: $spef_file is missing"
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
  read_spef $spef_file
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $view_dir/${design_name}_$corner.lib
  puts "views: functional timing view of $variant at $corner in $view_dir"
}
