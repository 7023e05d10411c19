# Planted clock tree faults

source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $results_dir/cts.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree stage keeps its cells and nets dont_touch for the repairs, which
# would also refuse these edits; the copy here is only for the check.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Find a flop of the middle band and one of the east end
foreach inst [$block getInsts] {
  if {![string match *u_delay_line.beats* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  set late_flop $inst
  break
}
foreach inst [$block getInsts] {
  if {![string match *u_res_queue* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  set corner_flop $inst
  break
}

# Swap the first clock buffer below the port that drives flops
set nets [list [[$block findBTerm clk] getNet]]
set swapped NULL
while {$swapped eq "NULL" && [llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {$swapped ne "NULL"} break
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match sky130_fd_sc_hd__*df* [[[$load getInst] getMaster] getName]]} {
        set swapped $inst
      }
    }
    lappend nets $output
  }
}
if {$swapped eq "NULL" || ![$swapped swapMaster [$db findMaster sky130_fd_sc_hd__buf_16]]} {
  puts "clock_tree_faults: found no clock buffer of clk to swap"
  exit 1
}
puts "clock_tree_faults: [string map {\\ {}} [$swapped getName]] swapped to sky130_fd_sc_hd__buf_16"

# Delay one flop's clock through a chain of delay cells
set delay_master [$db findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set clock_pin [$late_flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$late_flop getLocation] x y
for {set step 0} {$step < 12} {incr step} {
  set cell [odb::dbInst_create $block $delay_master clock_fault_delay_$step]
  set output [odb::dbNet_create $block clock_fault_net_$step]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net $output
}
$clock_pin connect $net
puts "clock_tree_faults: 12 delay cells in front of [$late_flop getName]"

# Move a flop into the die's north-east corner
set die [$block getDieArea]
$corner_flop setLocation [expr {[$die xMax] - 50 * $dbu}] [expr {[$die yMax] - 50 * $dbu}]
puts "clock_tree_faults: [$corner_flop getName] moved into the north-east corner"

write_def $results_dir/clock_faults.def
