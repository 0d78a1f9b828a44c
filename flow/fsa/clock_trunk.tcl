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

# Build root, four nodes of four taps, and move the registers to the taps
set root_net [trunk_buffer clk_core_root [anchor $registers] $port_net]
set tap_items {}
set index 0
foreach region $regions {
  lappend tap_items [list $index {*}[anchor $region]]
  incr index
}
set node_nets {}
set tap_nets {}
set node 0
foreach group [quarters $tap_items] {
  set node_location [list \
    [expr {round([tcl::mathop::+ {*}[lmap tap $group {lindex $tap 1}]] / double([llength $group]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap tap $group {lindex $tap 2}]] / double([llength $group]))}]]
  set node_net [trunk_buffer clk_core_node$node $node_location $root_net]
  lappend node_nets $node_net $node_location
  foreach tap $group {
    set region [lindex $regions [lindex $tap 0]]
    set tap_number [llength $tap_nets]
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

# Feed the macros from a root of their own at the port buffer
# Their branches are delayed to their offset after the tree is built, and the
# nodes keep only their taps as loads.
set macro_points {}
dict for {name iterms} $macros {
  foreach iterm $iterms {
    set pin_box [$iterm getBBox]
    lappend macro_points [list {} [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
}
set centre [list [expr {round([tcl::mathop::+ {*}[lmap point $macro_points {lindex $point 1}]] / double([llength $macro_points]))}] \
  [expr {round([tcl::mathop::+ {*}[lmap point $macro_points {lindex $point 2}]] / double([llength $macro_points]))}]]
set macro_root_net [trunk_buffer clk_core_macro_root [anchor [lmap item $registers {
  if {abs([lindex $item 1] - [lindex $centre 0]) + abs([lindex $item 2] - [lindex $centre 1]) > 200 * $dbu} continue
  set item
}]] $port_net]
set macro 0
set halo [expr {round(($::env(FSA_MACRO_HALO) + 2) * $dbu)}]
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
  set macro_net [trunk_buffer clk_core_macro$macro [list $x $y] $macro_root_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $macro_net
  }
  incr macro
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
