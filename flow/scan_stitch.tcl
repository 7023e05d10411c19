# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]
load_checkpoint global_place
set db [ord::get_db]
set block [ord::get_db_block]
set band_height [expr {5 * $row_height * [$block getDbUnitsPerMicron]}]

# Trace a clock net to its port through buffers and clock gates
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

# Give a flop's shift output
proc scan_output {inst} {
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives nothing"
}

# Find the scan flops whose D a net reaches through repeaters
proc flop_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [$inst findITerm SCD] ne "NULL"} {
      lappend found $inst
    } elseif {$pin eq "A" && [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flop_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Sort units west to east
proc west_to_east {keys} {
  lsort -integer -command {apply {{a b} {
    global unit_x
    expr {$unit_x($a) - $unit_x($b)}
  }}} $keys
}

# Order units up the west half of a stripe and down the east half
# Each half sweeps bands of five rows in turn, and a chain starts and ends
# near its ports on the south edge.
proc serpentine {keys} {
  global unit_x unit_y band_height
  set by_x [west_to_east $keys]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach key $part {
      set band [expr {int($unit_y($key) / $band_height)}]
      set along [expr {$band % 2 ? -$unit_x($key) : $unit_x($key)}]
      lappend keyed [list [expr {$direction * $band}] $along $key]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Find a scan port's net, making one if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, with the buffers and ties behind it
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {![regexp {^sky130_fd_sc_hd__(buf|conb)_} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $net || [$iterm getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        return
      }
      lappend inputs $other
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

# Collect the scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lappend flops $inst
  set domain([$inst getName]) [clock_source [[$inst findITerm CLK] getNet]]
}
puts "scan_stitch: [llength $flops] scan flops"

# Pair each synchronizer first stage with its second stage
# A chain then never ends on a first stage, and the first stage's output
# reaches no flop but its own second stage.
set paired {}
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $paired $name]} continue
  set unit [list $inst]
  if {[string match *stage1* $name]} {
    set next [flop_loads [scan_output $inst]]
    if {[llength $next] != 1} {
      error "synchronizer stage $name feeds [llength $next] flops"
    }
    lappend unit $next
    dict set paired [$next getName] 1
  }
  set key [llength $units]
  lappend units $unit
  set box [$inst getBBox]
  set unit_x($key) [expr {([$box xMin] + [$box xMax]) / 2}]
  set unit_y($key) [expr {([$box yMin] + [$box yMax]) / 2}]
}
puts "scan_stitch: [dict size $paired] synchronizer pairs kept together"

# Split units by clock domain
set by_domain {}
for {set key 0} {$key < [llength $units]} {incr key} {
  dict lappend by_domain $domain([[lindex $units $key 0] getName]) $key
}
set main_domain [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {
  expr {[llength $b] - [llength $a]}
}}} $by_domain] 0]
dict for {clock keys} $by_domain {
  puts "scan_stitch: [llength $keys] units on $clock"
}

# Give each smaller domain to the chain whose stripe holds its middle
# Only that chain then crosses between clocks, through two lockup latches.
set main_keys [west_to_east [dict get $by_domain $main_domain]]
set guests {}
dict for {clock keys} $by_domain {
  if {$clock eq $main_domain} continue
  set middle [lindex [west_to_east $keys] [expr {[llength $keys] / 2}]]
  set rank 0
  foreach key $main_keys {
    if {$unit_x($key) >= $unit_x($middle)} break
    incr rank
  }
  dict lappend guests [expr {min($scan_chain_count - 1, $rank * $scan_chain_count / [llength $main_keys])}] $clock
}

# Cut the main domain into stripes that make the chains equal
set total [llength $flops]
set chains {}
set stripe {}
set chain 0
foreach key $main_keys {
  if {$stripe eq {}} {
    set target [expr {round(($chain + 1) * $total / double($scan_chain_count)) - round($chain * $total / double($scan_chain_count))}]
    if {[dict exists $guests $chain]} {
      foreach clock [dict get $guests $chain] {
        foreach guest [dict get $by_domain $clock] {
          incr target -[llength [lindex $units $guest]]
        }
      }
    }
    set counted 0
  }
  lappend stripe $key
  incr counted [llength [lindex $units $key]]
  if {$counted >= $target && $chain < $scan_chain_count - 1} {
    lappend chains $stripe
    set stripe {}
    incr chain
  }
}
lappend chains $stripe

# Stitch each chain
# Guest flops follow the chain's first unit to keep scan_in and scan_out on
# the main clock. The tester runs both clocks in phase, and a lockup latch on
# the launching clock bridges each change of domain.
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set main_order [serpentine [lindex $chains $chain]]
  set keys [lrange $main_order 0 0]
  if {[dict exists $guests $chain]} {
    foreach clock [dict get $guests $chain] {
      lappend keys {*}[serpentine [dict get $by_domain $clock]]
    }
  }
  lappend keys {*}[lrange $main_order 1 end]
  set order {}
  foreach key $keys {
    lappend order {*}[lindex $units $key]
  }

  set previous [port_net "scan_in\[$chain\]"]
  set last_domain {}
  set last_flop {}
  foreach inst $order {
    set clock $domain([$inst getName])
    if {$last_domain ne {} && $clock ne $last_domain} {
      set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_master] "scan_lockup_${chain}_$lockups"]
      set latched [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      $latch setLocation {*}[$last_flop getLocation]
      $latch setPlacementStatus PLACED
      set previous $latched
      incr lockups
      puts "scan_stitch: chain $chain passes from $last_domain to $clock through [$latch getName]"
    }
    set shift_input [$inst findITerm SCD]
    $shift_input disconnect
    $shift_input connect $previous
    set previous [scan_output $inst]
    set last_domain $clock
    set last_flop $inst
  }

  # Drive scan_out from a buffer in place of the RTL's tie
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dangling $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_${chain}_net"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer_master] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED

  puts [format "scan_stitch: chain %d has %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts "scan_stitch: $lockups lockup latches"

# Connect the new cells' supplies
global_connect
check_supplies

save_checkpoint scan_stitch
