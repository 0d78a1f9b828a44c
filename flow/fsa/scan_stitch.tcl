# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# Chains of each clock, as the constraints number them
set chains_of_clock {clk_core {0 1 2 3 7} clk_cfg {4} clk_in {5} clk_nand {6}}

# Trace a clock pin back to its port through buffers, inverters and gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a snake of bands, up the west half and down the east half
# Both ends of a chain then lie at its strip's south edge, near the test pins.
proc snake {flops band} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {up down} {
    set bands [dict create]
    foreach item $part {
      dict lappend bands [expr {[lindex $item 2] / $band}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set count 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$count % 2} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      incr count
    }
  }
  return $order
}

# Place a new cell at the nearest core point to a pin
proc place_near {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Group the scan flops by clock
set flops_of_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_of_clock $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops_of_clock $clock $inst
}

# Split each clock's flops into strips from west to east, one chain each
set chain_flops [dict create]
dict for {clock chains} $chains_of_clock {
  if {![dict exists $flops_of_clock $clock]} {
    error "scan: no flops on $clock"
  }
  set flops [dict get $flops_of_clock $clock]
  set sorted {}
  foreach inst $flops {
    lappend sorted [list $inst [lindex [center $inst] 0]]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set count [llength $chains]
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set strip [lmap item [lrange $sorted $first $last] {lindex $item 0}]
    # Make the bands about two flop spacings high
    set x0 [lindex [center [lindex $strip 0]] 0]
    set x1 [lindex [center [lindex $strip end]] 0]
    set area [expr {double(max($x1 - $x0, $dbu)) * [$core dy]}]
    set band [expr {max(round(7.56 * $dbu), round(2.0 * sqrt($area / [llength $strip])))}]
    dict set chain_flops [lindex $chains $index] [snake $strip $band]
  }
}

# Keep synchronizer first stages off the chain ends
# A first stage that drove scan_out would feed more than its second stage.
dict for {chain order} $chain_flops {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
    dict set chain_flops $chain $order
  }
}

# Stitch each chain from its scan input to its scan output
# Each port gets its own buffer beside the pin. scan_out is tied low in the
# RTL, so the tie cell goes and an AND gate with test_mode feeds the buffer.
# Some chains end on FIFO entries without reset, which would otherwise show
# an unknown at the port after power-up (four-state check on run 11).
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode_net [[$block findBTerm test_mode] getNet]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set order [dict get $chain_flops $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer$chain"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered$chain"]
  [$in_buffer findITerm X] connect $previous
  place_near $in_buffer $in_port

  set position 0
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    puts $listing "$chain $position [$flop getName]"
    incr position
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  set out_gate [odb::dbInst_create $block $gate_master "scan_out_gate$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated$chain"]
  [$out_gate findITerm A] connect $previous
  [$out_gate findITerm B] connect $test_mode_net
  [$out_gate findITerm X] connect $gated
  place_near $out_gate $out_port
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
  [$out_buffer findITerm A] connect $gated
  [$out_buffer findITerm X] connect $out_net
  place_near $out_buffer $out_port

  puts [format "scan: chain %d on %s, %d flops, ends on %s" $chain \
    [clock_port [[lindex $order 0] findITerm CLK]] [llength $order] [[lindex $order end] getName]]
}
close $listing
