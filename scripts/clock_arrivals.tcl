# Clock arrival at every sink

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(BANK_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(BANK_LIB)
read_def $::env(DEF_FILE)

# Time the functional mode with the port budgets that follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the corner's parasitics, extract routed wires, or estimate them
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
  puts "clock_arrivals: reading $::env(SPEF_IN)"
  read_spef $::env(SPEF_IN)

  # Stop when the parasitics miss a clock net or part of any net
  # A SPEF of another layout still loads, with warnings, and would leave
  # the tree timed on wires it does not have.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "clock_arrivals: no annotation report for $::env(SPEF_IN)"
    exit 1
  }
  set clock_drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_drivers [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
      }
    }
  }
  set missing 0
  foreach line [split $annotation "\n"] {
    if {[dict exists $clock_drivers [string map {\\ {}} [string trim $line]]]} {
      incr missing
    }
  }
  if {$partial > 0 || $missing > 0} {
    puts "clock_arrivals: $::env(SPEF_IN) leaves $missing clock drivers unannotated and $partial drivers in part"
    exit 1
  }
} elseif {$routed} {
  puts "clock_arrivals: extracting the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF_FILE)
  read_spef $::env(SPEF_FILE)
} else {
  puts "clock_arrivals: estimating wires from the placement"
  estimate_parasitics -placement
}

# Print the latest and earliest rising arrival at each sink, and its slew
set bank_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $::env(BANK_MASTER)" *] -filter "name =~ clk*"]
set count 0
foreach pin [concat [all_registers -clock_pins] $bank_clocks] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} continue
  set cell [get_property [get_property $pin instance] ref_name]
  puts [format "sink %s %s %s %.4f %.4f" [get_full_name $pin] [get_full_name [lindex $clocks 0]] $cell \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  puts [format "slew %s %.4f" [get_full_name $pin] [get_property $pin slew_max_rise]]
  incr count
}
puts "clock_arrivals: $count sinks"

# Print the latest arrival on both edges at each tree cell output
# The names come from the DEF, escaped as get_pins takes them.
if {[info exists ::env(TREE_PINS)]} {
  set handle [open $::env(TREE_PINS)]
  set count 0
  while {[gets $handle name] >= 0} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "node $name - -"
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      puts "node $name - -"
      continue
    }
    puts [format "node %s %.4f %.4f" $name $rise $fall]
    incr count
  }
  close $handle
  puts "clock_arrivals: $count tree cell outputs"
}
