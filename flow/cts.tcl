# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
load_checkpoint detail_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock cells
set trunk_master sky130_fd_sc_hd__clkbuf_16
set branch_master sky130_fd_sc_hd__clkbuf_16
set gate_sinks 100
set branch_sinks 160
set leaf_sinks 18
set smallest_domain 36
set node_branches 20
set cluster_span [expr {300 * $dbu}]
set leaf_span [expr {250 * $dbu}]
set node_span [expr {500 * $dbu}]

# Find the bank rows and columns
set columns {}
set north_bottom 1e12
set north_top 0
set south_bottom 1e12
set south_top 0
set bank_boxes {}
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set columns [$box xMin] [$box xMax]
  if {[$box yMin] > $core_middle} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
  } else {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set columns [lsort -integer -stride 2 -index 0 $columns]
set east_end [lindex $columns end]
set band_middle [expr {($north_bottom + $south_top) / 2}]

# Give a point's region
# The middle band and the east end hold most sinks. Each outer strip is
# joined to the channel on its column's east side, the only way a wire can
# reach it below met5. A bank's clock pin on the edge that faces the band
# (clk0, on the bottom edge of a north bank and the top edge of a south
# one) belongs to the band, whose flip-flops stand beside it: counted with
# the outer strip, such pins hung on leaves of their own in r29, driven
# from the strips' branch buffers round the bank through a side channel,
# and in the smaller outline one came 0.7 ns before the latest sink.
proc region_of {x y} {
  global columns east_end north_bottom south_top bank_keepout dbu
  if {$x > $east_end + $bank_keepout * $dbu} {
    return east
  }
  if {$y >= $south_top - $bank_keepout * $dbu && $y <= $north_bottom + $bank_keepout * $dbu} {
    return band
  }
  set column 0
  set index 0
  foreach {west_edge east_edge} $columns {
    if {$x >= $west_edge - $bank_keepout * $dbu} {
      set column $index
    }
    incr index
  }
  return [expr {$y > $north_bottom ? "north" : "south"}]$column
}

# Move a point out of the banks and their keep-outs
proc free_point {x y} {
  global bank_boxes bank_keepout dbu
  set margin [expr {round(($bank_keepout + 2) * $dbu)}]
  foreach box $bank_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# Split items by placement
# Items are {payload x y}. The set is cut across its longer side into parts
# of equal count, so each part stays compact.
proc split_groups {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set first [expr {$parts / 2}]
  set cut [expr {round([llength $items] * double($first) / $parts)}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$parts - $first}]]
}

# Split items into compact clusters
# A cluster whose box spans more than the limit is cut again, since its
# driver's wire would otherwise set the branch's delay.
proc split_compact {items parts limit smallest} {
  set result {}
  foreach group [split_groups $items $parts] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $limit && [llength $group] >= 2 * $smallest} {
      set result [concat $result [split_compact $group 2 $limit $smallest]]
    } else {
      lappend result $group
    }
  }
  return $result
}

# Refine groups toward their centres
# The cuts across the longer side leave groups whose sinks lie nearer
# another group's centre. Each sink is moved to the group whose centre is
# nearest, those that gain most first, as long as that group grows by no
# more than a tenth of its count from the cuts; then the centres are taken
# again, five times. In run r30's estimate on the base's placement wires
# this cut the leaves' clock power by 0.30 mW (3.2%).
proc refine_groups {groups} {
  if {[llength $groups] < 2} {
    return $groups
  }
  set limits [lmap group $groups {expr {int(ceil(1.1 * [llength $group]))}}]
  set centres [lrepeat [llength $groups] {}]
  for {set pass 0} {$pass < 5} {incr pass} {
    set index 0
    foreach group $groups {
      if {[llength $group]} {
        lset centres $index [lrange [domain_centre $group] 0 1]
      }
      incr index
    }
    set items {}
    foreach group $groups {
      foreach item $group {
        set best {}
        set count 0
        foreach centre $centres {
          lappend best [list $count [expr {abs([lindex $item 1] - [lindex $centre 0]) + abs([lindex $item 2] - [lindex $centre 1])}]]
          incr count
        }
        set ranked [lsort -real -index 1 $best]
        lappend items [list $item [expr {[lindex $ranked 1 1] - [lindex $ranked 0 1]}] $ranked]
      }
    }
    set new [lrepeat [llength $groups] {}]
    foreach entry [lsort -real -decreasing -index 1 $items] {
      lassign $entry item gain ranked
      foreach choice $ranked {
        set target [lindex $choice 0]
        if {[llength [lindex $new $target]] < [lindex $limits $target]} {
          lset new $target [concat [lindex $new $target] [list $item]]
          break
        }
      }
    }
    set groups $new
  }
  lsearch -all -inline -not -exact $groups {}
}

proc part_count {count size} {
  expr {max(1, round(double($count) / $size))}
}

proc centre_of {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  free_point [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]
}

# Buffer the ports
# Every port that switches gets its own buffer. The net between a port and
# its buffer is kept as it is, since the repairs otherwise hang logic
# straight on the port.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set_dont_touch [$net getName]
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Add a clock cell
proc clock_cell {name master x y} {
  global block db
  set cell_master [$db findMaster $master]
  set inst [odb::dbInst_create $block $cell_master $name]
  $inst setLocation [expr {round($x) - [$cell_master getWidth] / 2}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc sink_item {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] getType] eq "BLOCK" ? [$iterm getBBox] : [$inst getBBox]}]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the sinks by clock gate and region
# The key is {gate region}, with gate "none" for sinks straight on clk.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set domains {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates $inst
    foreach sink [[$gated getNet] getITerms] {
      if {$sink eq $gated} continue
      set item [sink_item $sink]
      dict lappend domains [list [$inst getName] [region_of {*}[lrange $item 1 2]]] $item
    }
  } else {
    set item [sink_item $iterm]
    dict lappend domains [list none [region_of {*}[lrange $item 1 2]]] $item
  }
}
puts "cts: [llength [dict keys $domains]] gate and region domains, [llength $gates] clock gates"

# Merge small domains
# A gate's or the free clock's few sinks in another region join its nearest
# larger domain, since a branch that light would arrive far ahead of the
# rest however small its cells.
proc domain_centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}
foreach owner [lsort -unique [lmap key [dict keys $domains] {lindex $key 0}]] {
  set keys {}
  set large {}
  foreach key [dict keys $domains] {
    if {[lindex $key 0] ne $owner} continue
    lappend keys $key
    if {[llength [dict get $domains $key]] >= $smallest_domain} {
      lappend large $key
    }
  }
  if {[llength $large] == 0} {
    set large [list [lindex [lsort -command {apply {{a b} {expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}}}} $keys] 0]]
  }
  foreach key $keys {
    if {$key in $large} continue
    lassign [domain_centre [dict get $domains $key]] x y
    set nearest [lindex [lsort -real -index 1 [lmap other $large {
      lassign [domain_centre [dict get $domains $other]] other_x other_y
      list $other [expr {abs($other_x - $x) + abs($other_y - $y)}]
    }]] 0 0]
    dict set domains $nearest [concat [dict get $domains $nearest] [dict get $domains $key]]
    dict unset domains $key
    puts "cts: [lindex $key 0] [lindex $key 1] merged into [lindex $nearest 1]"
  }
}
puts "cts: [llength [dict keys $domains]] domains after merging"


# Clone the clock gates
# Each gate's sinks are split by placement into clusters of about 100. The
# gate itself keeps the first cluster and a clone at the centre of each
# other drives the rest, sharing the gate's enable and test enable, so a
# gated branch is only one level deep below its node.
set level2 {}
set clone_count 0
foreach gate $gates {
  set name [$gate getName]
  set output [[$gate findITerm GCLK] getNet]
  set clusters {}
  foreach key [dict keys $domains] {
    if {[lindex $key 0] ne $name} continue
    set members [dict get $domains $key]
    foreach cluster [split_compact $members [part_count [llength $members] $gate_sinks] $cluster_span $smallest_domain] {
      lappend clusters [list [lindex $key 1] $cluster]
    }
  }
  set index 0
  foreach entry $clusters {
    lassign $entry region members
    lassign [centre_of $members] x y
    if {$index == 0} {
      set cell $gate
      set net $output
      $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
    } else {
      set cell [clock_cell ${name}_clone$index [[$gate getMaster] getName] $x $y]
      set net [clock_net [$output getName]_clone$index]
      foreach pin {GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$cell findITerm GCLK] connect $net
      incr clone_count
    }
    lappend level2 [list $cell $net $region $members $x $y]
    incr index
  }
}
puts "cts: [llength $gates] clock gates split into [expr {[llength $gates] + $clone_count}] clusters"

# Group the ungated sinks
# Clusters of about 160 in each region, each behind a branch buffer at its
# centre, one level deep like a gate clone. A branch buffer drives harder
# than a clock gate, so its clusters are larger for the same delay.
set branch_count 0
foreach key [lsort [dict keys $domains]] {
  if {[lindex $key 0] ne "none"} continue
  set members [dict get $domains $key]
  foreach cluster [split_compact $members [part_count [llength $members] $branch_sinks] [expr {1.5 * $cluster_span}] $smallest_domain] {
    lassign [centre_of $cluster] x y
    set cell [clock_cell clock_branch_$branch_count $branch_master $x $y]
    set net [clock_net clock_branch_${branch_count}_out]
    [$cell findITerm X] connect $net
    lappend level2 [list $cell $net [lindex $key 1] $cluster $x $y]
    incr branch_count
  }
}
puts "cts: $branch_count branch buffers for the ungated sinks"

# Hang the sinks on leaves
# Each cluster is split by placement into leaves of about 18 sinks, each
# at the centre of its sinks. With 20 a leaf, three times as many leaves
# were too weak for their sinks at clkbuf_8 and were made larger. A leaf
# whose sinks span more than 250 um, as along a strip beside a bank row,
# is cut again, however few its sinks: such leaves gave up to 0.37 ns of
# slew at typical on the routed wires even at clkbuf_16, against sign-off's
# 0.15 ns, and with only groups of 12 sinks or more cut, leaves of 8 to 11
# that joined a bank's clock pins to flip-flops 700 um away still gave
# 0.30 ns.
set leaf_count 0
set cluster_leaves {}
foreach entry $level2 {
  lassign $entry cell net region members
  set leaves {}
  foreach group [refine_groups [split_compact $members [part_count [llength $members] $leaf_sinks] $leaf_span 1]] {
    lassign [centre_of $group] x y
    set leaf [clock_cell clock_leaf_$leaf_count [lindex $leaf_masters 2] $x $y]
    set output [clock_net clock_leaf_${leaf_count}_out]
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $output
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    lappend leaves $leaf
    incr leaf_count
  }
  lappend cluster_leaves $leaves
}
puts "cts: $leaf_count leaf buffers"

# Group the clusters under nodes
# Band clusters, with the strips' clusters joined to the band by their
# channels, are cut west to east into zones, and the east end's clusters by
# placement. A node stands at the centre of its zone's clusters, held
# within the band's rows so that no arm climbs beside the banks, where the
# roots' slews would pass the limit. The east end's nodes stand no higher
# than the band's middle: its arms are the longest, and with its nodes up
# to the band's top the farthest arm was routed over 2,517 um for 2,041 um
# of distance, down to the band's lower edge and up again, and passed the
# 0.75 ns slew limit at its nodes in three of seven routed builds.
set band_items {}
set east_items {}
foreach entry $level2 {
  lassign $entry cell net region members x y
  if {$region eq "east"} {
    lappend east_items [list $entry $x $y]
  } else {
    lappend band_items [list $entry $x $y]
  }
}
set zones {}
set edge [expr {20 * $dbu}]
foreach zone [split_compact $band_items [part_count [llength $band_items] $node_branches] $node_span 4] {
  set points [lmap member $zone {list {} {*}[lrange [lindex $member 0] 4 5]}]
  lassign [centre_of $points] x y
  lappend zones [list band $zone $x [expr {min(max($y, $south_top + $edge), $north_bottom - $edge)}]]
}
foreach zone [split_compact $east_items [part_count [llength $east_items] $node_branches] $node_span 4] {
  set points [lmap member $zone {list {} {*}[lrange [lindex $member 0] 4 5]}]
  lassign [centre_of $points] x y
  lappend zones [list east $zone $x [expr {min(max($y, $south_top + $edge), $band_middle)}]]
}

set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set node_clusters {}
set sides {}
set node_index 0
foreach zone [lsort -real -index 2 $zones] {
  lassign $zone kind members x y
  set node [clock_cell clock_node_$node_index $trunk_master $x $y]
  set output [clock_net clock_node_${node_index}_out]
  [$node findITerm X] connect $output
  foreach member $members {
    set cell [lindex $member 0 0]
    set input [$cell findITerm [expr {[$cell findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
    $input disconnect
    $input connect $output
  }
  set side [expr {$kind eq "east" ? "end" : ($x < $pin_x ? "west" : "east")}]
  dict lappend sides $side [list $node [expr {abs($x - $pin_x) + $y}]]
  lappend node_clusters [list $node [lmap member $members {lsearch -exact -index 0 $level2 [lindex $member 0 0]}]]
  puts "cts: node $node_index at [format {%.0f %.0f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] um, [llength $members] clusters"
  incr node_index
}

# Group the nodes into arms
# Each side's nodes are taken in order of distance from the pin and cut
# into equal arms of at most arm_nodes nodes, arm_nodes_end in the tall
# east end, so that no root drives much more than 450 fF.
set arms {}
dict for {side nodes} $sides {
  set nodes [lsort -real -index 1 $nodes]
  set limit [expr {$side eq "end" ? $arm_nodes_end : $arm_nodes}]
  set count [expr {int(ceil([llength $nodes] / double($limit)))}]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {round($index * [llength $nodes] / double($count))}]
    set last [expr {round(($index + 1) * [llength $nodes] / double($count)) - 1}]
    foreach entry [lrange $nodes $first $last] {
      dict lappend arms ${side}_[expr {$index + 1}] [lindex $entry 0]
    }
  }
}
dict for {arm nodes} $arms {
  puts "cts: arm $arm drives [llength $nodes] nodes"
}

# Drive each arm from a root at the clock pin
# One stage per arm: each root's net runs up the centre channel and along
# its arm to every node, so all nodes see the same two stages. The roots
# stand above each other in the rows over the pin and are held there, since
# the legalizer would otherwise spread them along the crowded edge.
set root_master [$db findMaster $trunk_master]
set site_step [expr {round($site_width * $dbu)}]
set root_x [expr {$pin_x - [$root_master getWidth] / 2}]
set root_x [expr {[$core xMin] + ($root_x - [$core xMin]) / $site_step * $site_step}]
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
# Find the free site nearest a point in a row, clear of taps
proc free_site {x y width} {
  global block site_step
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_step}] [expr {$x - $step * $site_step}]] {
      set clear 1
      foreach span $taken {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "no free site near $x in the row at $y"
}

set roots {}
set root_row 2
foreach arm [dict keys $arms] {
  set root [odb::dbInst_create $block $root_master clock_root_$arm]
  set root_y [expr {[$core yMin] + round($root_row * $row_height * $dbu)}]
  $root setOrient [dict get $row_orients $root_y]
  $root setLocation [free_site $root_x $root_y [$root_master getWidth]] $root_y
  $root setPlacementStatus FIRM
  incr root_row
  set output [clock_net clock_root_${arm}_out]
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $output
  foreach node [dict get $arms $arm] {
    [$node findITerm A] connect $output
  }
  lappend roots [list $root [dict get $arms $arm]]
}

# Build the APB clock's tree
# pclk's few sinks get the lower levels of the same tree: leaves of about 18
# sinks by placement, cut like the clk leaves where their sinks spread,
# each at the centre of its sinks, driven by one root at the centre of the
# leaves. The tree builder's own tree gave 17 buffers,
# nine of them clkbuf_16, for these 95 sinks. The root stays out of the
# rows above the pins, where the clk roots' arms leave at double spacing.
set apb_net [[$block findBTerm pclk] getNet]
set apb_sinks [lmap iterm [$apb_net getITerms] {sink_item $iterm}]
set apb_groups [split_compact $apb_sinks [part_count [llength $apb_sinks] $leaf_sinks] $leaf_span 1]
set apb_points [lmap group $apb_groups {list {} {*}[centre_of $group]}]
set apb_root [clock_cell clock_apb_root $trunk_master {*}[centre_of $apb_points]]
set apb_root_net [clock_net clock_apb_root_out]
[$apb_root findITerm A] connect $apb_net
[$apb_root findITerm X] connect $apb_root_net
set apb_leaves {}
foreach group $apb_groups point $apb_points {
  set leaf [clock_cell clock_apb_leaf_[llength $apb_leaves] [lindex $leaf_masters 2] {*}[lrange $point 1 2]]
  set output [clock_net clock_apb_leaf_[llength $apb_leaves]_out]
  [$leaf findITerm A] connect $apb_root_net
  [$leaf findITerm X] connect $output
  foreach member $group {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $output
  }
  lappend apb_leaves $leaf
}
puts "cts: pclk tree of one root and [llength $apb_leaves] leaves for [llength $apb_sinks] sinks"

# Legalize the tree
detailed_placement

# Time the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func

# Size the leaves by their output slew
# A leaf whose slew at ss exceeds 0.22 ns, about 0.14 ns at tt against
# sign-off's 0.15 ns at the clock pins, is made larger.
foreach pass {1 2} {
  set resized 0
  foreach leaves [concat $cluster_leaves [list $apb_leaves]] {
    foreach leaf $leaves {
      if {[slew_of $leaf] > $leaf_slew_limit} {
        incr resized [resize $leaf $leaf_masters 1]
      }
    }
  }
  puts "cts: sizing pass $pass made $resized leaves larger"
}

# Balance the branches
# The latest clusters are split first, then every early branch is slowed
# up to the latest arrival. A cluster that launches an output port path
# with less than 1.0 ns of slack on placement wires (routing took up to
# 0.6 ns from the longest of them) is slowed only up to 0.3 ns before the
# mean arrival. The port budgets count from the early arrival of a register
# at the mean, and the launch is timed late, so the constraints' 5% OCV on
# about 2.7 ns of tree already costs such a path some 0.27 ns.
split_latest_clusters cts 30 2
detailed_placement
estimate_parasitics -placement
hold_launches cts 1.0
set ::launch_margin 0.3
balance_clock_tree cts 0.35 {roots nodes clusters leaves}
set ::launch_margin 0.0

# Report the tree
set levels {}
foreach entry $roots {
  dict lappend levels roots [late_arrival [lindex $entry 0]]
}
foreach entry $node_clusters {
  dict lappend levels nodes [late_arrival [lindex $entry 0]]
}
foreach entry $level2 {
  dict lappend levels clusters [late_arrival [lindex $entry 0]]
}
foreach leaves $cluster_leaves {
  foreach leaf $leaves {
    dict lappend levels leaves [late_arrival $leaf]
  }
}
foreach level {roots nodes clusters leaves} {
  set values [dict get $levels $level]
  puts [format "cts: %-8s %4d, output arrival at ss %.3f to %.3f ns" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Keep the tree as built
# The repairs that follow leave these cells and nets alone.
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|node|branch|leaf|apb)_} [$inst getName]] || [$inst findITerm GCLK] ne "NULL"} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
$clock_net setDoNotTouch 1
$apb_net setDoNotTouch 1

# Route the arms at double spacing
# An arm's wire delay is small beside its stage, so wider wire would only
# add capacitance; the spacing cuts the coupling to its neighbours. The
# nets below the roots keep the default rule: with double spacing on the
# nodes' and cluster drivers' nets as well, the base's clock power fell by
# 0.05 mW, but its latest sink came 0.15 ns later on the routed wires.
create_ndr -name clock_trunk -spacing *2
foreach arm [dict keys $arms] {
  assign_ndr -ndr clock_trunk -net clock_root_${arm}_out
}

# Buffer the test controls
# Case analysis holds scan_en and test_mode constant in both modes, so the
# repairs leave their nets as they are. Lift it for one repair of slew and
# load; reading the constraints below sets it again.
estimate_parasitics -placement
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design

# Read the constraints again
# The port budgets follow the tree's mean arrival once it is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func
foreach scene {ss_func ff_func} {
  report_clock_latency -clock clk -scenes $scene
}

# Repair setup and hold at both corners
# Hold gets a margin beyond the SDC's uncertainty for the routed wires.
# The repair rebuilds no cones of logic: the flag ECO taps named nets of
# the dump lanes' adders, and a rebuilt cone keeps its cells' names on
# other connections, so that in one build lane 0's overflow term lost its
# net, the cell that had read it read its complement, and the ECO layout
# failed the workload. Pin swaps stay: without them too, the smaller
# outline's sts_ready port path was 0.24 ns short after routing.
repair_design
repair_timing -setup -hold -hold_margin 0.1 -skip_remap

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Report timing
report_placement_timing cts
report_checks -scenes ss_func -path_delay max -path_group asynchronous -format end -group_path_count 3
report_checks -scenes ff_func -path_delay min -path_group asynchronous -format end -group_path_count 3
report_design_area

save_checkpoint cts
