# Clock tree balance

set gate_masters {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set branch_masters {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set node_masters {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaf_masters {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaf_slew_limit 0.22
set balance_window 0.05

proc clock_output {inst} {
  $inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
}

proc late_arrival {inst} {
  get_property [get_pins [$inst getName]/[[[clock_output $inst] getMTerm] getName]] arrival_max_rise
}

proc slew_of {inst} {
  get_property [get_pins [$inst getName]/[[[clock_output $inst] getMTerm] getName]] slew_max_rise
}

# Find the cells that a tree cell drives
proc tree_loads {inst} {
  set loads {}
  foreach iterm [[[clock_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Step a cell one size up or down its list
# The tree's cells are marked dont_touch for the repairs, so the mark is
# lifted for the swap alone.
proc resize {inst masters step} {
  set index [lsearch $masters [[$inst getMaster] getName]]
  if {$index < 0} {
    return 0
  }
  incr index $step
  if {$index < 0 || $index >= [llength $masters]} {
    return 0
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster [lindex $masters $index]]
  $inst setDoNotTouch $kept
  return 1
}

# Find the latest sink of a leaf or a cluster
proc leaf_arrival {leaf} {
  set latest 0.0
  foreach pin [dict get $::tree_sinks $leaf] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc cluster_arrival {cluster} {
  tcl::mathfunc::max {*}[lmap leaf [dict get $::tree_leaves $cluster] {leaf_arrival $leaf}]
}

# Give the arrival that balancing may bring a cluster up to
# A cluster that launches an output port path is held to the mean arrival
# less the launch margin, all others to the latest.
set ::launch_margin 0.0

proc cluster_limit {cluster} {
  expr {[dict exists $::launch_clusters $cluster] ? $::balance_mean - $::launch_margin : $::balance_target}
}

# Make a cell smaller if its branches stay ahead of their limits
proc try_smaller {inst masters slew_limit clusters} {
  if {$inst in $::balance_kept || ![resize $inst $masters -1]} {
    return 0
  }
  set late 0
  foreach cluster $clusters {
    if {[cluster_arrival $cluster] > [cluster_limit $cluster] - 0.01} {
      set late 1
    }
  }
  if {$late || [slew_of $inst] > $slew_limit} {
    resize $inst $masters 1
    return 0
  }
  return 1
}

proc mean_arrival {} {
  set sum 0.0
  set count 0
  dict for {leaf pins} $::tree_sinks {
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$sum / $count}
}

# Read the tree from its roots
# Roots drive nodes, nodes drive the clusters' gates and branch buffers,
# and those drive the leaves.
proc read_clock_tree {} {
  set ::tree_roots {}
  set ::tree_nodes {}
  set ::tree_leaves {}
  set ::tree_sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_root_* [$inst getName]]} continue
    set clusters {}
    foreach node [tree_loads $inst] {
      set node_clusters [tree_loads $node]
      foreach cluster $node_clusters {
        set leaves [tree_loads $cluster]
        dict set ::tree_leaves $cluster $leaves
        foreach leaf $leaves {
          set pins {}
          foreach iterm [[[clock_output $leaf] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
              lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
          }
          dict set ::tree_sinks $leaf $pins
        }
      }
      dict set ::tree_nodes $node $node_clusters
      lappend clusters {*}$node_clusters
    }
    dict set ::tree_roots $inst $clusters
  }
}

# Balance the branches
# Each branch whose latest sink is early is slowed by smaller drivers, root
# first, then node, cluster driver and leaves, one size at a time. A step is
# kept only when the branch's sinks still arrive ahead of the latest one,
# which each pass takes anew, and the slews
# stay within bounds, so the latest arrival never moves. A weak driver is
# the most sensitive to wire that an estimate misses, so the bound on the
# trunk's slews is tighter before routing than on the extracted wires.
# On a routed layout, a resized cell drops the extracted wires of the nets
# on its pins and the timer estimates them instead; the refresh script,
# run at the start of each pass, reads the extracted parasitics again,
# which still hold, since a resize moves no wire.
proc balance_clock_tree {stage trunk_slew_limit levels {refresh {}}} {
  read_clock_tree
  set clusters [dict keys $::tree_leaves]
  set total 0
  foreach pass {1 2 3} {
    uplevel #0 $refresh
    set ::balance_target [tcl::mathfunc::max {*}[lmap cluster $clusters {cluster_arrival $cluster}]]
    set ::balance_mean [mean_arrival]
    set smaller 0
    dict for {root root_clusters} [expr {"roots" in $levels ? $::tree_roots : {}}] {
      incr smaller [try_smaller $root $::node_masters $trunk_slew_limit $root_clusters]
    }
    dict for {node node_clusters} [expr {"nodes" in $levels ? $::tree_nodes : {}}] {
      incr smaller [try_smaller $node $::node_masters $trunk_slew_limit $node_clusters]
    }
    foreach cluster [expr {"clusters" in $levels ? $clusters : {}}] {
      if {[cluster_arrival $cluster] > [cluster_limit $cluster] - $::balance_window} continue
      set masters [expr {[$cluster findITerm GCLK] ne "NULL" ? $::gate_masters : $::branch_masters}]
      incr smaller [try_smaller $cluster $masters $trunk_slew_limit [list $cluster]]
    }
    foreach cluster [expr {"leaves" in $levels ? $clusters : {}}] {
      foreach leaf [dict get $::tree_leaves $cluster] {
        if {[leaf_arrival $leaf] < [cluster_limit $cluster] - $::balance_window} {
          incr smaller [try_smaller $leaf $::leaf_masters $::leaf_slew_limit [list $cluster]]
        }
      }
    }
    set arrivals [lmap cluster $clusters {cluster_arrival $cluster}]
    puts [format "%s: clock balance pass %d, latest %.3f ns, mean %.3f ns, earliest branch %.3f ns, %d cells smaller" \
      $stage $pass [tcl::mathfunc::max {*}$arrivals] [mean_arrival] [tcl::mathfunc::min {*}$arrivals] $smaller]
    incr total $smaller
    if {$smaller == 0} break
  }
  return $total
}

# Split the latest clusters
# The latest branch runs through a cluster driver at its largest size
# driving many leaves, so its leaves are split by placement and the second
# half gets a new driver of its own at its centre, a clone of the gate or a
# branch buffer beside the node.
proc split_latest_clusters {stage rounds smallest} {
  set block [ord::get_db_block]
  set split 0
  for {set round 0} {$round < $rounds} {incr round} {
    read_clock_tree
    set latest {}
    set latest_arrival 0.0
    dict for {cluster leaves} $::tree_leaves {
      set arrival [cluster_arrival $cluster]
      if {$arrival > $latest_arrival} {
        set latest $cluster
        set latest_arrival $arrival
      }
    }
    set leaves [dict get $::tree_leaves $latest]
    if {[llength $leaves] < 2 * $smallest} break
    set items [lmap leaf $leaves {list $leaf {*}[$leaf getLocation]}]
    set halves [split_groups $items 2]
    set moved [lindex $halves 1]
    lassign [centre_of $moved] x y
    set master [$latest getMaster]
    set input [expr {[$latest findITerm GCLK] ne "NULL" ? "CLK" : "A"}]
    if {$input eq "CLK"} {
      set base [regsub {_clone[0-9]+$} [$latest getName] {}]
      set net_base [regsub {_clone[0-9]+$} [[[clock_output $latest] getNet] getName] {}]
      set index 1
      while {[$block findInst ${base}_clone$index] ne "NULL"} {
        incr index
      }
      set cell [clock_cell ${base}_clone$index [$master getName] $x $y]
      set net [clock_net ${net_base}_clone$index]
      foreach pin {GATE SCE} {
        [$cell findITerm $pin] connect [[$latest findITerm $pin] getNet]
      }
      [$cell findITerm GCLK] connect $net
    } else {
      set index 0
      while {[$block findInst clock_branch_$index] ne "NULL"} {
        incr index
      }
      set cell [clock_cell clock_branch_$index [$master getName] $x $y]
      set net [clock_net clock_branch_${index}_out]
      [$cell findITerm X] connect $net
    }
    [$cell findITerm $input] connect [[$latest findITerm $input] getNet]
    foreach item $moved {
      set pin [[lindex $item 0] findITerm A]
      $pin disconnect
      $pin connect $net
    }
    estimate_parasitics -placement
    incr split
    puts [format "%s: %s split at %.3f ns, %d of its %d leaves to %s" $stage [$latest getName] \
      $latest_arrival [llength $moved] [llength $leaves] [$cell getName]]
  }
  return $split
}

# Hold the launch of output port paths to the mean arrival
# Balancing makes early branches later, and so every register on them
# launches later too. Output ports are budgeted from the tree's mean
# arrival, so a launch after the mean comes straight off a port path's
# slack. The cluster on the launch clock of every path to an output port
# with less than the margin of slack is marked, and balancing brings it no
# later than the mean arrival less the launch margin. The launch clock is
# read from the timer's report.
set ::balance_kept {}
set ::launch_clusters {}

proc find_tree_cell {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "tree cell $name is not in the database"
}

proc hold_launches {stage margin} {
  with_output_to_variable report {
    report_checks -scenes ss_func -path_delay max -to [all_outputs] -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1 -format full_clock_expanded -digits 4
  }
  set paths 0
  foreach path [lrange [split [string map [list "Startpoint: " "\x01"] $report] "\x01"] 1 end] {
    incr paths
    set launch [lindex [split [string map [list "data arrival time" "\x02"] $path] "\x02"] 0]
    set cluster {}
    foreach line [split $launch \n] {
      if {[regexp {\^ (\S+)/(GCLK|X) \((sky130_fd_sc_hd__\S+)\)\s*$} $line -> name pin master]} {
        if {$pin eq "GCLK" || [regexp {^clock_branch_\d+$} $name]} {
          set cluster $name
        }
      }
    }
    if {$cluster ne ""} {
      dict set ::launch_clusters [find_tree_cell $cluster] 1
    }
  }
  puts [format "%s: %d output port paths under %.2f ns of slack, %d clusters on their launch held to the mean arrival" \
    $stage $paths $margin [dict size $::launch_clusters]]
}

# Speed up the latest branch
# On the routed wires a branch can come out later than the estimate gave.
# The latest cluster's driver, or else the leaf of its latest sink, is made
# one size larger when that brings the cluster's latest sink at least 5 ps
# earlier without making the tree's latest sink later; a larger driver
# loads its node, so the whole tree is timed again after each step. The
# next latest cluster is then taken, until the latest one has no step
# left. Cells made larger are kept out of later balancing.
proc tree_latest {} {
  tcl::mathfunc::max {*}[lmap cluster [dict keys $::tree_leaves] {cluster_arrival $cluster}]
}

proc speed_up_latest {stage rounds} {
  read_clock_tree
  set tried {}
  set sped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set latest {}
    set latest_arrival 0.0
    dict for {cluster leaves} $::tree_leaves {
      set arrival [cluster_arrival $cluster]
      if {$arrival > $latest_arrival} {
        set latest $cluster
        set latest_arrival $arrival
      }
    }
    set latest_leaf [lindex [lsort -real -decreasing -index 1 [lmap leaf [dict get $::tree_leaves $latest] {
      list $leaf [leaf_arrival $leaf]
    }]] 0 0]
    set masters [expr {[$latest findITerm GCLK] ne "NULL" ? $::gate_masters : $::branch_masters}]
    set kept 0
    foreach {cell cell_masters} [list $latest $masters $latest_leaf $::leaf_masters] {
      if {$cell in $tried} continue
      set before [[$cell getMaster] getName]
      if {![resize $cell $cell_masters 1]} {
        lappend tried $cell
        continue
      }
      set now [cluster_arrival $latest]
      set tree_now [tree_latest]
      if {$now < $latest_arrival - 0.005 && $tree_now <= $latest_arrival + 0.001} {
        lappend ::balance_kept $cell
        incr sped
        set kept 1
        puts [format "%s: latest %.3f ns, %s from %s to %s, its cluster now %.3f ns, the tree %.3f ns" $stage \
          $latest_arrival [$cell getName] $before [[$cell getMaster] getName] $now $tree_now]
        break
      }
      resize $cell $cell_masters -1
      lappend tried $cell
    }
    if {!$kept} break
  }
  return $sped
}

# Size up leaves over the slew bound on the extracted wires
# Within a pass of balancing, a leaf made smaller is judged on estimated
# wires, which read its slew low: on one routed build, 61 leaves came out
# over 0.22 ns at ss, up to 0.29 ns, and sign-off read their clock pins at
# up to 0.155 ns at tt against 0.15 ns. With the extracted parasitics read
# again, each leaf whose slowest sink pin is over the bound is made one
# size larger, round by round until none is, and is kept out of later
# balancing.
proc leaf_slew {leaf} {
  tcl::mathfunc::max {*}[lmap pin [dict get $::tree_sinks $leaf] {get_property $pin slew_max_rise}]
}

proc fix_leaf_slews {stage slew_limit refresh} {
  read_clock_tree
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    uplevel #0 $refresh
    set over {}
    dict for {leaf pins} $::tree_sinks {
      if {[leaf_slew $leaf] > $slew_limit} {
        lappend over $leaf
      }
    }
    set sized 0
    foreach leaf $over {
      if {[resize $leaf $::leaf_masters 1]} {
        incr sized
        if {$leaf ni $::balance_kept} {
          lappend ::balance_kept $leaf
        }
      }
    }
    puts [format "%s: %d leaves over %.2f ns of slew at their pins, %d made larger" $stage [llength $over] $slew_limit $sized]
    incr total $sized
    if {$sized == 0} break
  }
  uplevel #0 $refresh
  return $total
}
