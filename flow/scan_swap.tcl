# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
load_checkpoint pdn
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# Swap every flop for its scan twin
# The twin takes the flop's name and nets. Until the chains are stitched
# each flop shifts its own output into itself, which keeps SCD driven.
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "$master_name has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [dict get $connections [expr {[dict exists $connections Q] ? "Q" : "Q_N"}]]
  [$scan_flop findITerm SCD] connect $output
  dict incr swapped [$twin getName]
}
dict for {master count} $swapped {
  puts [format "scan_swap: %6d %s" $count $master]
}
puts "scan_swap: [tcl::mathop::+ {*}[dict values $swapped]] scan flops"

# Connect the new cells' supplies
global_connect
check_supplies

save_checkpoint scan_swap
