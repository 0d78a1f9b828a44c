# Macro input buffering by row

# The fill writes every page buffer, whose rows lie at the top and bottom core
# edges, so its address and data nets span the die and reached 427.6 fF at
# the flop (run 11). Each net that feeds macros in more than one row gets its
# own buffer per row, placed outside the halo at the middle of that row's
# pins, and the resizer then only drives the trunk between the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(($::env(FSA_MACRO_HALO) + 3) * $dbu)}]

# Group each net's macro input pins by the pin edge of their row
# The clock nets and tied pins are left alone.
proc row_groups {net offset} {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^([AB]_)?CLK$} [[$iterm getMTerm] getName]]} {
      return {}
    }
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
      set edge [$box yMin]
      set y [expr {$edge - $offset}]
    } else {
      set edge [$box yMax]
      set y [expr {$edge + $offset}]
    }
    dict lappend groups $edge [list $iterm [expr {([$pin xMin] + [$pin xMax]) / 2}] $y]
  }
  return $groups
}

set count 0
set nets 0
set buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set groups [row_groups $net $offset]
  if {[dict size $groups] < 2} {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    continue
  }
  incr nets
  dict for {edge members} $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set y [lindex $members 0 2]
    set pins [lmap member $members {
      set iterm [lindex $member 0]
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    # Nets and buffers take different prefixes, because a net that shares a
    # buffer's name breaks the SPEF's node names (153 nets only partly
    # extracted in run 12).
    set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_row_ -net_name macro_row_net_]
    lappend buffers $buffer
    incr count
  }
}

# Keep the row buffers through placement
# Timing-driven global placement starts by removing every buffer, and skips
# those that drive a net marked dont_touch. Marking the buffer itself instead
# stopped the placer's own repair on its input net (RSZ-3006).
foreach buffer $buffers {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
}
puts "macro nets: $count row buffers on $nets nets that feed more than one macro row"
