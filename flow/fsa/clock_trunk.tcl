# Clock trunk for clk_core

# The tree builder's H-tree over the whole core came out at 2.3 to 3.4 ns with
# 1.0 ns of skew, because its branches detour round the macros. clk_core is
# therefore split into sixteen compact regions of about equal register count,
# each with its own tap, and the tree builder works below the taps only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk_core] getNet]

# Collect the clk_core sinks on the port net
set registers {}
set macros [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros [$inst getName] $iterm
  } elseif {[$master isSequential]} {
    set box [$inst getBBox]
    lappend registers [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    error "clock trunk: [$inst getName] ([$master getName]) on clk_core is neither a register nor a macro"
  }
}

# Split sinks in halves along the longer side, twice over
proc halves {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}
proc quarters {items} {
  set found {}
  foreach half [halves $items] {
    lappend found {*}[halves $half]
  }
  return $found
}

# Find the sink nearest the centroid of a group, where a buffer can stand
proc anchor {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set x [expr {$x / [llength $items]}]
  set y [expr {$y / [llength $items]}]
  set best ""
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $item 1] [lindex $item 2]]
    }
  }
  return [lrange $best 1 2]
}

# Name each net after its buffer with a suffix, because a net that shares an
# instance's name breaks the SPEF's node names (STA-1652).
proc trunk_buffer {name location input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}

# Cluster the registers round sixteen centres
# Lloyd iterations from an even split give compact regions that keep to one
# side of the macros, so every tap's tree stays short.
set centres {}
foreach quarter [quarters $registers] {
  foreach region [quarters $quarter] {
    lappend centres [anchor $region]
  }
}
for {set iteration 0} {$iteration < 20} {incr iteration} {
  set members [dict create]
  foreach item $registers {
    set best ""
    set index 0
    foreach centre $centres {
      set distance [expr {abs([lindex $item 1] - [lindex $centre 0]) + abs([lindex $item 2] - [lindex $centre 1])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index]
      }
      incr index
    }
    dict lappend members [lindex $best 1] $item
  }
  set centres [lmap index [lsort -integer [dict keys $members]] {
    set x 0.0
    set y 0.0
    foreach item [dict get $members $index] {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set count [llength [dict get $members $index]]
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
  }]
}
set regions [lmap index [lsort -integer [dict keys $members]] {dict get $members $index}]

# Drive the trunk from a strong buffer at the port
set port_box [[$block findBTerm clk_core] getBBox]
set core [$block getCoreArea]
set port_location [list \
  [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu)}] \
  [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu)}]]
set port_net [trunk_buffer clk_core_port $port_location $port_net]

# Build root, four nodes and sixteen taps, and move the registers to the taps
set root_net [trunk_buffer clk_core_root [anchor $registers] $port_net]
set tap_items {}
set index 0
foreach region $regions {
  lappend tap_items [list $index {*}[anchor $region]]
  incr index
}

# Estimate the wire from a node to a tap round the macros
# A macro that lies wholly between the two points, across the whole span
# of the other axis, adds the detour round its nearer end. Quarters of the
# taps by position hung tap 6, south of the east macro pair, on a node north
# of it, and its net ran 1.9 mm round the pair's east end (runs 15, 16, 22a
# and 22b).
set ::obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc tree_distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  set detour 0
  foreach box $::obstacles {
    lassign $box x_min y_min x_max y_max
    if {$y_min > $low_y && $y_max < $high_y && $x_min <= $low_x && $x_max >= $high_x} {
      set detour [expr {max($detour, 2 * min($low_x - $x_min, $x_max - $high_x))}]
    }
    if {$x_min > $low_x && $x_max < $high_x && $y_min <= $low_y && $y_max >= $high_y} {
      set detour [expr {max($detour, 2 * min($low_y - $y_min, $y_max - $high_y))}]
    }
  }
  return [expr {$high_x - $low_x + $high_y - $low_y + $detour}]
}

# Move a point out of a macro and its halo, across the nearest edge
proc outside_macros {point} {
  lassign $point x y
  set halo [expr {round(($::env(FSA_MACRO_HALO) + 2) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach box $::obstacles {
    lassign $box x_min y_min x_max y_max
    set x_min [expr {$x_min - $halo}]
    set y_min [expr {$y_min - $halo}]
    set x_max [expr {$x_max + $halo}]
    set y_max [expr {$y_max + $halo}]
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
        [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
    }
  }
  return [list $x $y]
}

# Place a node at the centre of each quarter of the taps, then hang each tap
# on the node that it reaches with the shortest wire
# A centre inside a macro moves to its nearest edge, where the placer would
# put the buffer (run 15's node 1 stood at the north edge of the east pair).
set node_locations {}
set tap_numbers [dict create]
foreach group [quarters $tap_items] {
  lappend node_locations [outside_macros [list \
    [expr {round([tcl::mathop::+ {*}[lmap tap $group {lindex $tap 1}]] / double([llength $group]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap tap $group {lindex $tap 2}]] / double([llength $group]))}]]]
  foreach tap $group {
    dict set tap_numbers [lindex $tap 0] [dict size $tap_numbers]
  }
}
set node_taps [dict create]
foreach tap $tap_items {
  set best ""
  set node 0
  foreach location $node_locations {
    set distance [tree_distance [lrange $tap 1 2] $location]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $node]
    }
    incr node
  }
  dict lappend node_taps [lindex $best 1] $tap
}
set node_nets {}
set tap_nets {}
set node 0
foreach node_location $node_locations {
  set node_net [trunk_buffer clk_core_node$node $node_location $root_net]
  lappend node_nets $node_net $node_location
  foreach tap [expr {[dict exists $node_taps $node] ? [dict get $node_taps $node] : {}}] {
    set region [lindex $regions [lindex $tap 0]]
    set tap_number [dict get $tap_numbers [lindex $tap 0]]
    set tap_net [trunk_buffer clk_core_tap$tap_number [lrange $tap 1 2] $node_net]
    lappend tap_nets $tap_net
    foreach item $region {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    puts [format "clock trunk: tap %2d under node %d, %4d registers at (%.0f, %.0f)" $tap_number $node \
      [llength $region] {*}[lmap value [lrange $tap 1 2] {expr {double($value) / $dbu}}]]
  }
  incr node
}

# Feed the macros from two roots of their own, north and south of the middle
# One root in the channel between the central macro pairs was routed round an
# end of the pairs when the channel had filled (after antenna repair in run
# 16, in the first global route of run 22c), and the branches beyond came out
# 0.3 to 0.9 ns late. The north root hangs on the port buffer, and the south
# root on the node that reaches it with the shortest wire. The branches are
# delayed to their offset after the tree is built.
set halo [expr {round(($::env(FSA_MACRO_HALO) + 2) * $dbu)}]
set branches {}
set index 0
dict for {name iterms} $macros {
  set box [[$block findInst $name] getBBox]
  set x 0
  set y 0
  foreach iterm $iterms {
    set pin_box [$iterm getBBox]
    incr x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / [llength $iterms]}]
    incr y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / [llength $iterms]}]
  }
  # Stand the buffer just off the macro's pin edge, outside its halo
  set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $halo : [$box yMax] + $halo}]
  lappend branches [list $index $name $x $y]
  incr index
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macro 0
foreach side {north south} {
  set members [lmap branch $branches {
    if {([lindex $branch 3] > $middle) != ($side eq "north")} continue
    set branch
  }]
  set location [outside_macros [list \
    [expr {round([tcl::mathop::+ {*}[lmap branch $members {lindex $branch 2}]] / double([llength $members]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap branch $members {lindex $branch 3}]] / double([llength $members]))}]]]
  set driver $port_net
  if {$side eq "south"} {
    set best ""
    foreach {node_net node_location} $node_nets {
      set distance [tree_distance $location $node_location]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $node_net]
      }
    }
    set driver [lindex $best 1]
  }
  set macro_root_net [trunk_buffer clk_core_macro_root_$side $location $driver]
  foreach branch $members {
    lassign $branch index name x y
    set macro_net [trunk_buffer clk_core_macro$index [list $x $y] $macro_root_net]
    foreach iterm [dict get $macros $name] {
      $iterm disconnect
      $iterm connect $macro_net
    }
    incr macro
  }
  puts [format "clock trunk: %s macro root at (%.0f, %.0f) on %s, %d branches" $side \
    {*}[lmap value $location {expr {double($value) / $dbu}}] [$driver getName] [llength $members]]
}
puts "clock trunk: root, [llength [dict keys $node_nets]] nodes, [llength $tap_nets] taps, $macro macro branches"

# Build trees below the taps and on the other clocks only
set clock_nets [lmap net $tap_nets {$net getName}]
foreach clock {clk_cfg clk_in clk_nand} {
  lappend clock_nets [[[$block findBTerm $clock] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join $clock_nets " "]]
