# Clock repair of the routed block

source $::env(FSA_FLOW_DIR)/eco_common.tcl
source $::env(FSA_FLOW_DIR)/eco_trim.tcl
eco_load $::eco_input $::eco_constraints
set stem $::env(RESULTS_DIR)/5_4_clock
set before [cell_snapshot]
extract_corners $stem.before
measure_corrections $stem.before
open_edits

# Split clock buffers over the fanout limit
# The tree builder left some first-level buffers with 16 to 32 loads. A new
# level of buffers beside each, every one driving its own sector of the loads,
# keeps the wires ahead of it as routed. The trim below absorbs the level's
# delay.
proc split_clock_drivers {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set sorted [lsort -real -index 0 [lmap load $loads {
      list [expr {atan2([lindex $load 2] - $y0, [lindex $load 1] - $x0)}] {*}$load
    }]]
    puts "eco: [$inst getName] drives [llength $loads] clock loads, split in $groups"
    for {set group 0} {$group < $groups} {incr group} {
      set name [$inst getName]_split$group
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      set buffer_net [odb::dbNet_create $block ${name}_out]
      $buffer_net setSigType CLOCK
      foreach load [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $buffer_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffer_net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}
puts "eco: [split_clock_drivers 8] clock buffers added"
estimate_parasitics -placement

# Trim the taps and macro branches
# The unscheduled target stays below the window's centre (2.35 ns), so that
# the latest read-data registers stay inside it. Routing again moves the
# latencies a little, and the timing repair trims once more.
trim_clock $::eco_core_target -0.12 0
end_trim $stem.before
close_edits $before 5_4_clock
write_db $stem.odb
