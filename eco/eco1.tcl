# Saturation flag ECO

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. scripts stage_timing.tcl]
set ::clock_tree_built 1

# Load the release database
# The routed database after the release's timing ECO stage is the start; the
# ECO's own stages follow in this variant's results folder.
set eco_results $results_dir
set results_dir [file dirname $::env(ECO_START)]
load_checkpoint [file rootname [file tail $::env(ECO_START)]]
set results_dir $eco_results
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $results_dir/eco1

# Follow the edits in the router
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the release database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the release database"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

# Note the start
# Every cell of the release database is locked later, and nets whose pins
# change are rerouted.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set touched {}
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

# Escape brackets in new names
# Names from the netlist keep literal brackets escaped, as the register
# names of the patched netlist do.
proc escaped {name} {
  string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

proc plain {name} {
  string map {\\ {}} $name
}

# Add a cell and connect it
# Pins are given as pairs of pin name and net. New nets are made on demand.
set added {}
set anchors {}
proc add_cell {name master pins {anchor {}}} {
  set name [escaped $name]
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "cell $name exists already"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  foreach {pin net} $pins {
    if {[string is list $net] && [llength $net] == 2 && [lindex $net 0] eq "new"} {
      set net [new_net [lindex $net 1]]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  lappend ::added $inst
  dict set ::anchors $inst $anchor
  return $inst
}

# Nets of new gates take a suffix, since a netlist cannot give a cell and
# a wire one name.
proc new_net {name} {
  set name [escaped $name]
  if {[string match eco1_* $name]} {
    append name _net
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Move a pin to another net
proc reconnect {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  return $old
}

# Overflow selects of the dump lanes
# Each lane's adders already hold the terms that select the saturated value,
# one for a positive and one for a negative overflow of each half. The table
# gives each net and its level on an overflow (1 high, 0 low). The nets were
# picked by simulating both routed release netlists against the patched
# RTL's overflow terms, and equivalence with the patched RTL proves them.
set overflow_terms {
  0 {_02283_ 1 _02278_ 0 _00793_ 1 _02026_ 1}
  1 {_02618_ 1 _02616_ 0 _02480_ 1 _02499_ 0}
  2 {_02899_ 1 _02903_ 0 _02780_ 1 _02768_ 1}
  3 {_03195_ 1 _03189_ 1 _03110_ 1 _03105_ 0}
}

# Find a term's net
# A term is taken from its synthesized net by name or, where the repairs
# after the tree have renamed that net, from the first of its synthesized
# loads that is still in the database with its function: every load of a
# net carries its value, through any buffer that the repairs put in. The
# table gives up to three loads of each term (cell, pin and function, read
# from the synthesized netlist). In one build the repairs split lane 0's
# term _02026_ and left its name on no net, and its driver had been
# restructured at the tree stage, so neither the name nor the driver holds.
# Equivalence with the patched RTL proves the terms taken.
set term_loads {
  _02283_ {_30979_/B1/a31oi _30984_/A2/o21a _30986_/A2/o21a}
  _02278_ {_30979_/A2/a31oi _30984_/B1/o21a _30986_/B1/o21a}
  _00793_ {_29526_/B/nor2 _30725_/B1_N/o21bai _30736_/B/nor2}
  _02026_ {_30731_/A/inv _30734_/A/nor2 _30737_/A/nor2}
  _02618_ {_31305_/B1_N/o21bai _31311_/A2/o21a _31313_/A1/o21a}
  _02616_ {_31306_/B/nand2 _31311_/B1/o21a _31313_/B1/o21a}
  _02480_ {_31186_/B1/a21oi _31193_/A1/o21a _31195_/A1/o21a}
  _02499_ {_31190_/B/nand2 _31193_/B1/o21a _31195_/B1/o21a}
  _02899_ {_31581_/A/inv _31590_/A2/o21a _31592_/A2/o21a}
  _02903_ {_31585_/B/nand2 _31590_/B1/o21a _31592_/B1/o21a}
  _02780_ {_31472_/B1/a21o _31474_/B1/a21o _31476_/B1/a21o}
  _02768_ {_31454_/A/inv _31468_/A2/o21ai}
  _03195_ {_31874_/A2/o21a _31878_/A2/o21a _31882_/A2/o21a}
  _03189_ {_31880_/B1_N/o21ba _31904_/B2/o2bb2ai _31917_/A2/o21a}
  _03110_ {_31788_/A1/o21ai _31793_/B1/a21o _31796_/A2/o21a}
  _03105_ {_31788_/B1/o21ai _31793_/A1/a21o _31796_/B1/o21a}
  _18701_ {_45773_/A/inv _54945_/B2/o2bb2a}
  _18754_ {_45826_/A/and2 _45832_/A1/a221o _45833_/A1/a22oi}
  _01196_ {_29929_/C1/a221oi _29941_/C1/a221oi _29989_/C1/a221oi}
}

proc term_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  foreach load [dict get $::term_loads $name] {
    lassign [split $load /] inst_name pin function
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || ![regexp "^sky130_fd_sc_hd__${function}_\\d+\$" [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts "eco1: term $name taken at its load $inst_name/$pin, on net [[$iterm getNet] getName]"
      return [$iterm getNet]
    }
  }
  error "term $name: no net of that name and none of its loads [dict get $::term_loads $name] in the release database"
}

# Gate a pair of overflow terms
# The output is high when neither term shows an overflow. NOR-type gates
# keep the flag one fast stage behind the adders, whose overflow terms are
# among the latest signals of the block.
proc no_overflow {name first first_level second second_level} {
  set first [term_net $first]
  set second [term_net $second]
  set output [list new $name]
  if {$first_level && $second_level} {
    add_cell $name sky130_fd_sc_hd__nor2_1 [list A $first B $second Y $output]
  } elseif {$first_level} {
    add_cell $name sky130_fd_sc_hd__nor2b_1 [list A $first B_N $second Y $output]
  } elseif {$second_level} {
    add_cell $name sky130_fd_sc_hd__nor2b_1 [list A $second B_N $first Y $output]
  } else {
    add_cell $name sky130_fd_sc_hd__and2_1 [list A $first B $second X $output]
  }
  return [new_net $name]
}

# Find an ungated clock leaf of a unit
# A leaf qualifies when no clock gate stands between it and the clock port,
# and when it is none of the leaves to keep off.
proc gated {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

proc clock_leaf {prefix avoid x y} {
  set best {}
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {[string first $prefix [plain [$inst getName]]] != 0 || ![dict exists $::start_cells [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[gated $net] || [dict exists $avoid [$net getName]]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no ungated clock leaf for $prefix"
  }
  return $best
}

# Find the nearest core reset
# Any register on the core reset serves. Its tree is followed through
# buffers up to the test-mode reset mux, which must be the one that resets
# the lanes.
proc reset_source {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

set core_reset_root [reset_source [pin_net "g_lane\[0\].u_dump_lane.lane_write\$_DFF_PP0_" RESET_B]]

proc core_reset_near {x y} {
  set best {}
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} continue
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance >= $best_distance} continue
    if {[reset_source [$reset getNet]] ne $::core_reset_root} continue
    set best_distance $distance
    set best $inst
  }
  if {$best eq ""} {
    error "no core reset near ($x, $y)"
  }
  return $best
}

# Place a new cell among its connections
# A cell goes to the middle of its inputs' drivers and its output's loads,
# or of the pins named as its anchor, so the flag paths that start on the
# lanes' adders stay short.
proc place_near {inst} {
  set xs {}
  set ys {}
  set anchor [dict get $::anchors $inst]
  if {[lindex $anchor 0] eq "at"} {
    $inst setLocation {*}[[find_inst [lindex $anchor 1]] getLocation]
    $inst setPlacementStatus PLACED
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET SCAN}} continue
    set pin [[$iterm getMTerm] getName]
    if {[llength $anchor] && $pin ni $anchor} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      if {[$iterm isOutputSignal] == [$other isOutputSignal]} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 0
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

# Leaves of the latest clock sinks
# New flip-flops keep off every leaf that clocks one of the latest 1% of the
# clk sinks at ss, a few leaves in either outline, so their load delays no
# sink that is already among the last to see the clock.
set latest_share 0.01
set arrival_dir $results_dir/eco1

# Extract the start at max RC
# Use the extractor of sign-off and the timing ECO stage, as the router's estimate reads about 5% more capacitance.
write_def $arrival_dir/start.def
set start_spef $arrival_dir/start_max.spef
set status [catch {
  exec env EXTRACT_LEFS=[list $tech_lef $cell_lef $::env(SRAM_LEF)] EXTRACT_DEF=$arrival_dir/start.def \
    "EXTRACT_CORNERS=max $start_spef" {*}$::env(OPENROAD) -no_init -no_splash -threads 1 -exit $::env(EXTRACT_SCRIPT) \
    > $arrival_dir/start_max.log 2>@1
} message]
set handle [open $arrival_dir/start_max.log]
set extract_log [read $handle]
close $handle
if {$status || ![file exists $start_spef] || ![regexp {extract: } $extract_log]} {
  error "extraction of the start at max RC failed, see $arrival_dir/start_max.log"
}

# Time the start's tree at ss
# A second session of this timer reads the extraction, so the ECO's own
# session keeps no parasitics of the start.
set status [catch {
  exec env DEF_FILE=$arrival_dir/start.def SPEF_IN=$start_spef SDC_FILE=$::env(SDC_FUNC) CELL_LIB=$slow_lib \
    BANK_LIB=$sram_lib BANK_LEF=$::env(SRAM_LEF) BANK_MASTER=$sram_master \
    [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    [file join [file dirname [info script]] .. scripts clock_arrivals.tcl] > $arrival_dir/clock_arrivals.log 2>@1
} message]
set handle [open $arrival_dir/clock_arrivals.log]
set arrival_log [read $handle]
close $handle
if {$status || ![regexp -line {^clock_arrivals: (\d+) sinks$} $arrival_log -> sink_count]} {
  error "clock arrivals of the start failed, see $arrival_dir/clock_arrivals.log"
}

# Read each clk sink's latest arrival and slew
set clock_sinks {}
set sink_slews {}
set parsed 0
foreach line [split $arrival_log \n] {
  if {[string match "slew *" $line]} {
    if {![regexp {^slew (\S+) ([0-9.]+)$} $line -> pin slew]} {
      error "unparsed line in $arrival_dir/clock_arrivals.log: $line"
    }
    lappend sink_slews [list $pin $slew]
    continue
  }
  if {![string match "sink *" $line]} continue
  if {![regexp {^sink (\S+) (\S+) \S+ (-?[0-9.]+) -?[0-9.]+$} $line -> pin clock late]} {
    error "unparsed line in $arrival_dir/clock_arrivals.log: $line"
  }
  if {$clock eq "clk"} {
    lappend clock_sinks [list $pin $late]
  }
  incr parsed
}
if {![llength $clock_sinks] || $parsed != $sink_count || [llength $sink_slews] != $sink_count} {
  error "$arrival_dir/clock_arrivals.log gives [llength $clock_sinks] clk sinks in $parsed of $sink_count lines and [llength $sink_slews] slews"
}
set clock_sinks [lsort -real -decreasing -index 1 $clock_sinks]

# Find the leaf of each sink
proc sink_net {pin} {
  set slash [string last / $pin]
  set inst [$::block findInst [escaped [string range $pin 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    error "no cell for clock sink $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock sink $pin is not connected"
  }
  return [$iterm getNet]
}

# Mark the leaves of the latest sinks
# Sinks tied with the last one counted are taken too.
set latest_count [expr {int(ceil($latest_share * [llength $clock_sinks]))}]
lassign [lindex $clock_sinks 0] latest_pin latest_arrival
set window_start [lindex $clock_sinks [expr {$latest_count - 1}] 1]
set latest_leaves {}
set leaf_arrival {}
set latest_total 0
foreach sink $clock_sinks {
  lassign $sink pin late
  set leaf [[sink_net $pin] getName]
  if {![dict exists $leaf_arrival $leaf]} {
    dict set leaf_arrival $leaf $late
  }
  if {$late >= $window_start} {
    dict incr latest_leaves $leaf
    incr latest_total
  }
}
set ungated 0
dict for {leaf count} $latest_leaves {
  if {![gated [find_net $leaf]]} {
    incr ungated
  }
}
puts [format "eco1: %d clk sinks at ss on the start's max RC extraction, the latest %.3f ns at %s" \
  [llength $clock_sinks] $latest_arrival $latest_pin]
puts [format "eco1: keeping off the latest %g%%, %d sinks from %.3f ns (%.3f ns below the latest) on %d leaves, %d of them ungated" \
  [expr {100 * $latest_share}] $latest_total $window_start [expr {$latest_arrival - $window_start}] \
  [dict size $latest_leaves] $ungated]
dict for {leaf count} $latest_leaves {
  puts [format "eco1: keeping off %s, %s, %d latest sinks, the latest at %.3f ns" $leaf \
    [expr {[gated [find_net $leaf]] ? "gated" : "ungated"}] $count [dict get $leaf_arrival $leaf]]
}

# Leaves near the clock pins' slew limit
# New flip-flops keep off every leaf whose slowest sink is over 0.18 ns of
# slew at ss on the start's extraction too. In run r30's trial 32, three
# leaves of 19 and 20 sinks that the flag's flip-flops had joined read up
# to 0.25 ns at ss, and sign-off 156 ps at tt against 150 ps.
set slew_bound 0.18
set leaf_slew {}
foreach sink $sink_slews {
  lassign $sink pin slew
  set leaf [[sink_net $pin] getName]
  if {![dict exists $leaf_slew $leaf] || $slew > [dict get $leaf_slew $leaf]} {
    dict set leaf_slew $leaf $slew
  }
}
set avoid_leaves $latest_leaves
set slow_ungated 0
dict for {leaf slew} $leaf_slew {
  if {$slew > $slew_bound && ![dict exists $avoid_leaves $leaf]} {
    dict set avoid_leaves $leaf 0
    if {![gated [find_net $leaf]]} {
      incr slow_ungated
    }
  }
}
puts [format "eco1: keeping off %d more leaves over %.2f ns of slew at ss, %d of them ungated" \
  [expr {[dict size $avoid_leaves] - [dict size $latest_leaves]}] $slew_bound $slow_ungated]

# Keep the core reset, scan enable or clock leaf of a neighbour
# The clock tree's nets are kept dont_touch for the repairs, so the mark is
# lifted for the connection alone.
proc copy_pin {from_inst to_inst pin} {
  set net [[$from_inst findITerm $pin] getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$to_inst findITerm $pin] connect $net
  $net setDoNotTouch $kept
  touch $net
}

# Add a flag flip-flop
# A scan flip-flop with an asynchronous reset, as synthesis maps every
# other register with a core reset here. Its clock and reset are joined once
# it is placed.
set new_flops {}
proc add_flop {name unit data} {
  set flop [add_cell $name sky130_fd_sc_hd__sdfrtp_1 [list D $data Q [list new [string map {$_DFF_PP0_ "" $_DFFE_PP0P_ ""} $name]]] D]
  lappend ::new_flops [list $flop $unit]
  return $flop
}

proc q_net {inst_name} {
  pin_net $inst_name Q
}

# Tap an existing net
# A buffer beside the net's driver takes the new loads, so the release's
# own wires and their slews stay as they were.
proc tap {net name} {
  add_cell eco1_tap_$name sky130_fd_sc_hd__buf_1 [list A $net X [list new eco1_tap_$name]] A
  return [new_net eco1_tap_$name]
}

# Lanes
# Each lane registers a clip event for each set on a write that overflowed.
# A write to the set's bank is taken from the enable at the D pins of that
# bank's mask registers, and the overflow gates sit beside the adders. The
# events of each set are gathered from lane to lane, west to east towards
# the set control, so one wire a set crosses the die.
for {set lane 0} {$lane < 4} {incr lane} {
  set prefix g_lane\[$lane\].u_dump_lane
  lassign [dict get $overflow_terms $lane] positive_i positive_i_level negative_i negative_i_level \
    positive_q positive_q_level negative_q negative_q_level
  set clean_i [no_overflow eco1_lane${lane}_clean_i $positive_i $positive_i_level $negative_i $negative_i_level]
  set clean_q [no_overflow eco1_lane${lane}_clean_q $positive_q $positive_q_level $negative_q $negative_q_level]
  for {set set_index 0} {$set_index < 2} {incr set_index} {
    set bank [expr {4 * $set_index + $lane}]
    set write [tap [pin_net "g_bank\[$bank\].u_cir_bank.port0_mask\[0\]\$_DFF_PP0_" D] bank${bank}_write]
    add_cell eco1_lane${lane}_clip$set_index sky130_fd_sc_hd__a21boi_1 \
      [list A1 $clean_i A2 $clean_q B1_N $write Y [list new eco1_lane${lane}_clip$set_index]] {A1 A2}
    set flop [add_flop "$prefix.clip_event\[$set_index\]\$_DFF_PP0_" "$prefix." [new_net eco1_lane${lane}_clip$set_index]]
    set event [[$flop findITerm Q] getNet]
    if {$lane == 0} {
      add_cell eco1_lane0_event$set_index sky130_fd_sc_hd__buf_1 [list A $event X [list new eco1_lane0_event$set_index]] A
    } else {
      set previous [new_net eco1_lane[expr {$lane - 1}]_event$set_index]
      add_cell eco1_lane${lane}_event$set_index sky130_fd_sc_hd__or2_1 \
        [list A $previous B $event X [list new eco1_lane${lane}_event$set_index]] B
    }
  }
}

# Set flags
# A flag clears when a packet is accepted into its set and sets on any
# lane's clip event for it. Set 0 takes a packet when it is free, set 1 when
# set 0 is busy and set 1 free. The flags and their gates sit with the set
# control.
set control u_sts_rx.u_set_ctrl
set beside_control [list at "$control.state\[0\]\$_DFFE_PP0P_"]
set state {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend state [tap [q_net "$control.state\[$bit\]\$_DFFE_PP0P_"] state$bit]
}
set packet_start [tap [q_net "u_delay_line.marks\[14\]\$_DFF_PP0_"] packet_start]
add_cell eco1_set0_keep sky130_fd_sc_hd__or3b_1 \
  [list A [lindex $state 0] B [lindex $state 1] C_N $packet_start X [list new eco1_set0_keep]] $beside_control
add_cell eco1_set0_busy sky130_fd_sc_hd__or2_1 \
  [list A [lindex $state 0] B [lindex $state 1] X [list new eco1_set0_busy]] $beside_control
add_cell eco1_set1_keep sky130_fd_sc_hd__or4bb_1 \
  [list A [lindex $state 2] B [lindex $state 3] C_N $packet_start D_N [new_net eco1_set0_busy] X [list new eco1_set1_keep]] \
  $beside_control
for {set set_index 0} {$set_index < 2} {incr set_index} {
  set flag "$control.set_saturated\[$set_index\]"
  add_cell eco1_set${set_index}_next sky130_fd_sc_hd__o21a_1 \
    [list A1 [list new $flag] A2 [new_net eco1_lane3_event$set_index] B1 [new_net eco1_set${set_index}_keep] X [list new eco1_set${set_index}_next]] \
    $beside_control
  set flop [add_flop "$flag\$_DFFE_PP0P_" "$control." [new_net eco1_set${set_index}_next]]
  add_cell eco1_set${set_index}_flag sky130_fd_sc_hd__buf_1 \
    [list A [[$flop findITerm Q] getNet] X [list new eco1_set${set_index}_flag]] A
}

# Result bit 55
# The searched set's flag, zero for a failed packet, beside the search
# control.
set beside_search [list at "u_search_ctrl.search_set\$_DFFE_PP0P_"]
add_cell eco1_result_flag sky130_fd_sc_hd__mux2_1 \
  [list A0 [new_net eco1_set0_flag] A1 [new_net eco1_set1_flag] \
    S [tap [q_net "u_search_ctrl.search_set\$_DFFE_PP0P_"] search_set] X [list new eco1_result_flag]] $beside_search
add_cell eco1_result_bit55 sky130_fd_sc_hd__and2b_1 \
  [list A_N [tap [q_net "u_search_ctrl.packet_status\[1\]\$_DFFE_PP0P_"] packet_failed] B [new_net eco1_result_flag] \
    X [list new eco1_result_bit55]] $beside_search

# Result queue
# Synthesis folded bit 55's zero into the load terms of both entries, so
# the term that loads the result is added ahead of each D pin. The load
# nets are the bit-54 entries' own, found by simulation.
set load_spare [tap [term_net _18701_] load_spare]
set load_head [tap [term_net _18754_] load_head]
foreach {name flop load} [list eco1_spare_bit55 "u_res_queue.spare_data\[55\]\$_DFFE_PP_" $load_spare \
    eco1_head_bit55 "u_res_queue.res_data\[55\]\$_DFFE_PP0P_" $load_head] {
  set old [pin_net $flop D]
  reconnect $flop D [new_net $name]
  add_cell $name sky130_fd_sc_hd__a21o_1 [list A1 $load A2 [new_net eco1_result_bit55] B1 $old X [new_net $name]] [list at $flop]
}

# ID register version 0x02
# The ID word's load term clears bit 8 and sets bit 9 of the response.
set id_load [tap [term_net _01196_] id_load]
set flop "u_csr.response_rdata\[8\]\$_DFFE_PP_"
set old [pin_net $flop D]
reconnect $flop D [new_net eco1_version_bit8]
add_cell eco1_version_bit8 sky130_fd_sc_hd__and2b_1 [list A_N $id_load B $old X [new_net eco1_version_bit8]] [list at $flop]
set flop "u_csr.response_rdata\[9\]\$_DFFE_PP_"
set old [pin_net $flop D]
reconnect $flop D [new_net eco1_version_bit9]
add_cell eco1_version_bit9 sky130_fd_sc_hd__or2_1 [list A $old B $id_load X [new_net eco1_version_bit9]] [list at $flop]

puts "eco1: [llength $added] cells added, [llength $new_flops] of them flip-flops"

# Place the new cells
# Gates go to the middle of their connections, twice over so that cells
# fed only by new cells follow them; the legalizer then moves the new cells
# alone, with every start cell locked.
foreach round {1 2} {
  foreach inst $added {
    if {[$inst getPlacementStatus] ne "NONE" && $round == 1} continue
    place_near $inst
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "no place found for [$inst getName]"
  }
}

# Size the new cells for their wires
# A drive is chosen by the output net's half perimeter, so that no new net
# needs repair buffers, which the ECO variant would build from delay cells.
proc output_span {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach other [[$iterm getNet] getITerms] {
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    return $span
  }
  return 0.0
}

# Repeat the long new nets
# A net that runs over 500 um from its driver to its farthest load gets
# buffers in line, evenly spaced, and one right at a logic driver, so no new
# net needs repair later.
set repeat_limit 500.0
set repeaters 0
foreach inst $added {
  if {[string match *sdfrtp* [[$inst getMaster] getName]]} continue
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} continue
  set net [$output getNet]
  lassign [$inst getLocation] x0 y0
  set loads {}
  set far 0.0
  set far_x $x0
  set far_y $y0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lappend loads $iterm
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]
    if {$distance > $far} {
      set far $distance
      set far_x $x
      set far_y $y
    }
  }
  if {$far <= $repeat_limit} continue
  set count [expr {int(ceil($far / $repeat_limit)) - 1}]
  set steps {}
  if {![string match *buf_* [[$inst getMaster] getName]]} {
    lappend steps 0.0
  }
  for {set step 1} {$step <= $count} {incr step} {
    lappend steps [expr {double($step) / ($count + 1)}]
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set driven $net
  set index 0
  foreach step $steps {
    set name [$net getName]_repeat$index
    set repeater [add_cell $name sky130_fd_sc_hd__buf_8 [list A $driven X [list new $name]]]
    $repeater setLocation [expr {int($x0 + $step * ($far_x - $x0))}] [expr {int($y0 + $step * ($far_y - $y0))}]
    $repeater setPlacementStatus PLACED
    set driven [new_net $name]
    incr index
    incr repeaters
  }
  foreach iterm $loads {
    $iterm connect $driven
  }
  touch $driven
  puts [format "eco1: %s runs %.0f um, %d repeaters" [$net getName] $far [llength $steps]]
}

# Size each driver for its net
foreach inst $added {
  set span [output_span $inst]
  set master [[$inst getMaster] getName]
  if {[string match *_repeat* [$inst getName]]} continue
  set limits {150 300}
  set drives {1 2 4}
  if {[string match *__buf_* $master]} {
    set limits {200 350}
    set drives {2 4 8}
  }
  set drive [lindex $drives end]
  foreach limit $limits candidate [lrange $drives 0 end-1] {
    if {$span < $limit} {
      set drive $candidate
      break
    }
  }
  set sized [regsub {_[0-9]+$} $master _$drive]
  if {$sized ne $master} {
    $inst swapMaster [$db findMaster $sized]
    puts [format "eco1: %s sized to %s for a %.0f um net" [$inst getName] $sized $span]
  }
}
puts "eco1: $repeaters repeaters, [llength $added] cells added in all"

# Clock and reset each new flip-flop
# From the nearest register of its own unit on an ungated leaf, off the
# latest branch and off the leaves near the slew limit.
foreach entry $new_flops {
  lassign $entry flop unit
  lassign [$flop getLocation] x y
  set leaf [clock_leaf $unit $avoid_leaves $x $y]
  copy_pin $leaf $flop CLK
  set neighbour [core_reset_near $x $y]
  copy_pin $neighbour $flop RESET_B
  set leaf_net [[[$leaf findITerm CLK] getNet] getName]
  if {![dict exists $leaf_arrival $leaf_net]} {
    error "leaf $leaf_net of [$flop getName] clocks no clk sink"
  }
  puts [format "eco1: %s clocked with %s on %s (latest sink %.3f ns), reset with %s on %s" [$flop getName] \
    [$leaf getName] $leaf_net [dict get $leaf_arrival $leaf_net] \
    [$neighbour getName] [[[$neighbour findITerm RESET_B] getNet] getName]]
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco1: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Trace a clock net to its port
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set source {}
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$source ne {} || ![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  if {$source eq {}} {
    error "clock net [$net getName] reaches no port"
  }
  set clock_source_of($net) $source
}

# Find the next stage of a scan chain
# The shift path runs from a flop's output through buffers, delay cells and
# inverter pairs to the next flop's SCD, a lockup latch's D or a scan_out
# port.
proc scan_successor {net {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {$pin eq "D" && [string match *dlxtn* $master]} {
      lappend found [list lockup $inst $inverted]
    } elseif {$pin eq "A" && [regexp {^sky130_fd_sc_hd__(clk)?(buf|dlygate|clkdlybuf|inv)} $master]} {
      set flip [regexp {inv_} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successor [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return $found
}

proc trace_chain {chain} {
  set stages {}
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      error "chain $chain branches or breaks after [llength $stages] stages: $next"
    }
    lassign [lindex $next 0] kind item inverted
    if {$inverted} {
      error "chain $chain inverts ahead of $item"
    }
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $item"
      }
      return $stages
    }
    lappend stages [list $kind $item]
    if {[llength $stages] > 20000} {
      error "chain $chain does not end"
    }
    set net [[$item findITerm Q] getNet]
  }
}

# Stitch each new flip-flop into the nearest chain
# A new flop goes in ahead of the nearest chain flop on clk whose own shift
# input comes from another flop on clk, so no lockup latch or port moves.
# A chain takes two new flops at most, which keeps the eight chains within
# two flops of each other.
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chains [trace_chain $chain]
}
set candidates {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous {}
  foreach stage [lindex $chains $chain] {
    lassign $stage kind inst
    if {$kind eq "flop" && $previous ne {} && [lindex $previous 0] eq "flop"
        && [clock_source [[$inst findITerm CLK] getNet]] eq "clk"
        && [clock_source [[[lindex $previous 1] findITerm CLK] getNet]] eq "clk"} {
      lappend candidates [list $chain $inst]
    }
    set previous $stage
  }
}
set used {}
set stitched {}
set per_chain 2
foreach entry $new_flops {
  set flop [lindex $entry 0]
  lassign [$flop getLocation] x y
  set best {}
  set best_distance 1e12
  foreach candidate $candidates {
    lassign $candidate chain inst
    if {$inst in $used} continue
    if {[dict exists $stitched $chain] && [llength [dict get $stitched $chain]] >= $per_chain} continue
    lassign [$inst getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  lassign $best chain next
  lappend used $next
  set shift_in [[$next findITerm SCD] getNet]
  reconnect [$next getName] SCD [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $shift_in
  copy_pin $next $flop SCE
  dict lappend stitched $chain [$flop getName]
  puts [format "eco1: %s stitched into chain %d ahead of %s, %.1f um away" [$flop getName] $chain [$next getName] \
    [expr {$best_distance / 1000.0}]]
}

# Write the chains for the scan check
set log [open $results_dir/scan_stitch.log w]
set release_log [open $::env(ECO_STITCH_LOG)]
foreach line [split [read $release_log] \n] {
  if {[regexp {chain \d+ passes from} $line]} {
    puts $log $line
  }
}
close $release_log
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set stages [trace_chain $chain]
  set flops {}
  foreach stage $stages {
    if {[lindex $stage 0] eq "flop"} {
      lappend flops [lindex $stage 1]
    }
  }
  set line [format "scan_stitch: chain %d has %d flops, %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts $log $line
  puts "eco1: $line"
}
close $log

# Connect the new cells' supplies
global_connect
check_supplies

# Take up the wires of the touched nets
set rerouted 0
foreach net $touched {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco1: $rerouted nets to route"

# Route the touched nets
proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_end_iter 40 -output_drc $results_dir/eco1/route_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $results_dir/eco1/antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_end_iter 40 -output_drc $results_dir/eco1/route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $results_dir/eco1/antenna.rpt]
}
set violations [regexp -all {violation type} [read_file $results_dir/eco1/route_drc.rpt]]
puts "eco1: routed, $violations router violations, $antenna_nets antenna nets"
if {$violations > 0 || $antenna_nets > 0} {
  error "the ECO route left $violations violations and $antenna_nets antenna nets"
}

save_checkpoint detail_route

# Report slew and load limits on the router's parasitics
estimate_parasitics -global_routing
puts "eco1: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_check_types -max_slew -max_capacitance -violators -digits 3

# Report timing on the router's parasitics
# The timing ECO stage that follows extracts at sign-off's corners.
report_stage_timing eco1

