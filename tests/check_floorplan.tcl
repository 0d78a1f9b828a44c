# Floorplan and scan plan check

set results build/flow/results/ihp-sg13g2/fsa/base
if {[info exists ::env(FSA_RESULTS)]} {
  set results $::env(FSA_RESULTS)
}
set placed $results/3_place.odb
if {[info exists ::env(FSA_PLACED_ODB)]} {
  set placed $::env(FSA_PLACED_ODB)
}
set config flow/fsa/config.mk
set failures 0
set passes 0

proc pass {message} {
  global passes
  incr passes
  puts "check_floorplan: pass $message"
}

proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc finish {} {
  global passes failures
  puts "check_floorplan: $passes passed, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# Read the flow settings
if {![file readable $config]} {
  fail "cannot read $config"
  finish
}
set settings [dict create]
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "flow setting $name is missing"
    return ""
  }
  return [dict get $settings $name]
}
set halo_um [setting FSA_MACRO_HALO]
set parity_gap_um [setting FSA_PARITY_GAP]

# Check the signal and supply layers
expect {[setting MIN_ROUTING_LAYER] in {Metal1 Metal2}} "signals start on Metal1 or Metal2 ([setting MIN_ROUTING_LAYER])"
expect {[setting MAX_ROUTING_LAYER] eq "Metal5"} "signals end on Metal5 ([setting MAX_ROUTING_LAYER])"
expect {[setting FSA_UTILIZATION] == 0.53} "outline is sized for 53% ([setting FSA_UTILIZATION])"
expect {[setting FSA_ASPECT] == 1.5} "outline is sized at 3:2 ([setting FSA_ASPECT])"

# Load the placed database
if {![file readable $placed]} {
  fail "cannot read $placed"
  finish
}
puts "check_floorplan: reading $placed"
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($halo_um * $dbu)}]

# Check the outline ratio
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
expect {abs($die_ratio / 1.5 - 1) <= 0.01} [format "die is 3:2 within 1%% (%.1f x %.1f um, %.4f)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_ratio]
expect {abs($core_ratio / 1.5 - 1) <= 0.01} [format "core is 3:2 within 1%% (%.1f x %.1f um, %.4f)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_ratio]

# Check the starting utilization on the floorplan database
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
set floorplan $results/2_floorplan.odb
if {[file readable $floorplan] && $placed eq "$results/3_place.odb"} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $floorplan
  set start_block [[$start_db getChip] getBlock]
  set start_core [$start_block getCoreArea]
  set utilization [expr {100.0 * [cell_area $start_block] / ([$start_core dx] * double([$start_core dy]))}]
  expect {abs($utilization - 53.0) <= 1.0} [format "starting utilization 53%% +-1 (%.2f%%)" $utilization]
} else {
  set utilization [expr {100.0 * [cell_area $block] / ([$core dx] * double([$core dy]))}]
  puts [format "check_floorplan: note no floorplan database beside the placed one, placed utilization %.2f%%" $utilization]
}

# Find the macros by name
set planned [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_page_buffer[./]u_slot([01])_plane([01])[./]u_macro$} $name -> slot plane]} {
    dict set planned $name [list buffer $slot $plane]
  } elseif {[regexp {u_parity([01])[./]u_(low|high)[./]u_macro$} $name -> plane half]} {
    dict set planned $name [list parity [expr {$half eq "low" ? 0 : 1}] $plane]
  } else {
    fail "macro $name is not in the plan"
  }
}
expect {[dict size $planned] == 8} "eight planned macros found ([dict size $planned])"

# Find where a macro's signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$middle - [$box yMin] < [$box yMax] - $middle} {
      incr low
    } else {
      incr high
    }
  }
  if {$low && !$high} {
    return bottom
  }
  if {$high && !$low} {
    return top
  }
  return mixed
}

# Check each macro's orientation, row and pin side
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set boxes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $planned $name]} {
    continue
  }
  lassign [dict get $planned $name] kind column plane
  set box [$inst getBBox]
  dict set boxes $kind,$column,$plane $box
  set orient [$inst getOrient]
  set side [pin_side $inst]
  expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
    "$name inside the core"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
  if {$kind eq "buffer"} {
    set want_orient [expr {$plane == 0 ? "R0" : "MX"}]
    set want_side [expr {$plane == 0 ? "bottom" : "top"}]
    if {$plane == 0} {
      expect {[$box yMax] == [$core yMax]} "$name flush with the top core edge"
    } else {
      expect {[$box yMin] == [$core yMin]} "$name flush with the bottom core edge"
    }
  } else {
    # Parity pins face the page buffers of their own plane
    set want_orient [expr {$plane == 0 ? "MX" : "R0"}]
    set want_side [expr {$plane == 0 ? "top" : "bottom"}]
    if {$plane == 0} {
      expect {[$box yMin] >= $middle_y - $halo && [$box yMin] <= $middle_y + $halo} "$name backs onto the middle"
    } else {
      expect {[$box yMax] >= $middle_y - $halo && [$box yMax] <= $middle_y + $halo} "$name backs onto the middle"
    }
  }
  expect {$orient eq $want_orient} "$name orientation $want_orient ($orient)"
  expect {$side eq $want_side} "$name pins on its $want_side edge, facing inward ($side)"
}

# Check the columns line up, slot 0 and the low half west of slot 1 and the high half
if {[dict size $boxes] == 8} {
  foreach plane {0 1} {
    set slot0 [dict get $boxes buffer,0,$plane]
    set slot1 [dict get $boxes buffer,1,$plane]
    set low [dict get $boxes parity,0,$plane]
    set high [dict get $boxes parity,1,$plane]
    expect {[$slot0 xMax] <= [$slot1 xMin] && [$low xMax] <= [$high xMin]} "plane $plane slot 0 and low half lie west"
    expect {[$low xMin] >= [$slot0 xMin] && [$low xMax] <= [$slot0 xMax] && [$high xMin] >= [$slot1 xMin] && [$high xMax] <= [$slot1 xMax]} \
      "plane $plane parity halves sit under their buffer columns"
  }
  set upper [dict get $boxes parity,0,0]
  set lower [dict get $boxes parity,0,1]
  expect {[$upper yMin] >= [$lower yMax] && [$upper yMin] - [$lower yMax] <= round($parity_gap_um * $dbu)} "parity rows back to back across the middle"
}

# Check each macro's halo is kept free of rows and cells
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  expect {$covered} "[$inst getName] has a placement keep-out over its halo"
  set rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr rows
    }
  }
  expect {$rows == 0} "[$inst getName] halo holds no row ($rows)"
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set area [$cell getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr intruders
    }
  }
  expect {$intruders == 0} "[$inst getName] halo holds no cell ($intruders)"
}

# Check each pin is on its planned side
set sides {in_* west clk_in west rst_in_n west ch* east clk_nand east rst_nand_n east seq_* north clk_core north rst_core_n north
  cfg_* south clk_cfg south rst_cfg_n south scan_* south test_mode south}
set misplaced 0
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  if {$want eq ""} {
    fail "pin $name has no planned side"
    continue
  }
  set box [$bterm getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  incr count
  if {$side ne $want || [dict get $distances $side] > 0} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "check_floorplan: pin $name is on the $side side, planned $want"
    }
  }
}
expect {$misplaced == 0 && $count > 0} "$count pins on their planned sides ($misplaced misplaced)"

# Check no signal wire runs above Metal5
# Each routed net is decoded path by path, and a via counts at its top layer.
# Special wiring on a signal net is checked as well.
set top_level [[[[$block getDb] getTech] findLayer Metal5] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed 0
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend layers [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        lappend layers [[$decoder getVia] getTopLayer]
      } else {
        lappend layers [$decoder getLayer]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend layers [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        lappend layers [[$box getTechVia] getTopLayer]
      } else {
        lappend layers [[$box getBlockVia] getTopLayer]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high_nets "[$net getName] on [$layer getName]"
      break
    }
  }
}
expect {[llength $high_nets] == 0} "no signal wire above Metal5 ([llength $high_nets] of $routed routed nets)"
foreach high_net [lrange $high_nets 0 9] {
  puts "check_floorplan: net $high_net"
}

# Trace a clock pin back to its port through buffers, inverters and gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {A CLK} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} {
        set next $found
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Follow a net to the scan input of the next flop, through buffers
# On a routed block the hold repair puts delay cells into the chains too.
proc next_scan_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        return $inst
      }
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]
          || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

# Check the scan chains, once they are stitched
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  puts "check_floorplan: note no scan flops yet, chains not checked"
} else {
  set chained 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      fail "scan_in\[$chain\] is missing"
      continue
    }
    set domains {}
    set length 0
    set flop [next_scan_flop [$port getNet]]
    while {$flop ne "" && $length <= $scan_flops} {
      incr length
      set domain [clock_source [$flop findITerm CLK]]
      if {$domain ni $domains} {
        lappend domains $domain
      }
      set flop [next_scan_flop [[$flop findITerm Q] getNet]]
    }
    incr chained $length
    expect {$length > 0} "chain $chain has $length flops"
    expect {[llength $domains] == 1} "chain $chain stays in one clock domain ([join $domains {, }])"
  }
  expect {$chained == $scan_flops} "the eight chains hold every scan flop ($chained of $scan_flops)"
}

finish
