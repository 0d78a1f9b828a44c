# Netlist edits for a functional change on the routed block

set ::eco1_count 0
set ::eco1_added {}
set ::eco1_removed {}

# Read the patched netlist
# Only what the cone copy needs is kept: each cell's master and pin nets,
# each net's driver, and the aliases that assign statements make.
proc read_patched {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set ::patched_cells [dict create]
  set ::patched_driver [dict create]
  set ::patched_alias [dict create]
  set ::patched_ports [dict create]

  # Collect the ports
  foreach {all direction name} [regexp -all -inline {\m(input|output)\s+(?:\[(?:\d+):(?:\d+)\]\s+)?(\S+?)\s*;} $text] {
    dict set ::patched_ports [patched_name $name] $direction
  }
  foreach {all msb lsb name} [regexp -all -inline {\minput\s+\[(\d+):(\d+)\]\s+(\S+?)\s*;} $text] {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      dict set ::patched_ports "[patched_name $name]\[$bit\]" input
    }
  }

  # Collect the assign statements as aliases
  foreach {all left right} [regexp -all -inline {\massign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;} $text] {
    dict set ::patched_alias [patched_name $left] [patched_name $right]
  }

  # Collect the cells and their pins
  set cells 0
  foreach {all master name body} [regexp -all -inline {\m(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\(((?:[^;])*?)\)\s*;} $text] {
    set name [patched_name $name]
    set pins [dict create]
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s|[^\s\)]*)\s*\)} $body] {
      dict set pins $pin [patched_name $net]
    }
    dict set ::patched_cells $name [list $master $pins]
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
      error "eco1: the patched netlist's $name has master $master, which the database lacks"
    }
    dict for {pin net} $pins {
      set mterm [$db_master findMTerm $pin]
      if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT" && $net ne ""} {
        dict set ::patched_driver $net [list $name $pin]
      }
    }
    incr cells
  }
  puts "eco1: read $cells cells, [dict size $::patched_alias] assigns and [dict size $::patched_ports] ports from $file"
}

proc patched_name {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

# Follow assign statements to the net that a cell drives
proc patched_resolve {net} {
  set seen {}
  while {[dict exists $::patched_alias $net] && $net ni $seen} {
    lappend seen $net
    set net [dict get $::patched_alias $net]
  }
  return $net
}

# Register names
# Registers keep their RTL names in both netlists, and the suffix after the
# dollar sign gives the flop kind that synthesis chose. The database escapes
# the brackets of an instance name, the patched netlist does not.
proc register_base {name} {
  return [lindex [split [string map {\\\[ \[ \\\] \]} $name] \$] 0]
}

proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc registers {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string first \$_ $name] > 0 && [string match $pattern [register_base $name]]
        && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "eco1: no register matches $pattern"
  }
  return $found
}

proc register {base} {
  set found [registers [string map {\[ \\\[ \] \\\] * \\* ? \\?} $base]]
  if {[llength $found] != 1} {
    error "eco1: $base matches [llength $found] registers"
  }
  return [lindex $found 0]
}

proc patched_register {base} {
  foreach name [dict keys $::patched_cells] {
    set master [[ord::get_db] findMaster [lindex [dict get $::patched_cells $name] 0]]
    if {[string first \$_ $name] > 0 && [register_base $name] eq $base && [$master findMTerm CLK] ne "NULL"} {
      return $name
    }
  }
  error "eco1: the patched netlist has no register $base"
}

# Cells and nets
proc add_cell {name master near} {
  set db_master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $db_master [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name"
  }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend ::eco1_added $name
  return $inst
}

proc add_net {} {
  incr ::eco1_count
  return [odb::dbNet_create $::block eco1_net_$::eco1_count]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [add_net]
    connect $inst $pin $net
  }
  return $net
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_inst {net} {
  set iterm [driver_iterm $net]
  if {$iterm eq "NULL"} {
    error "eco1: [$net getName] has no driver"
  }
  return [$iterm getInst]
}

proc free_driver {net} {
  set iterm [driver_iterm $net]
  if {$iterm ne "NULL"} {
    $iterm disconnect
  }
}

# Find the input pin of the cell that drives a named net
proc driven_pin {net_name pin} {
  set inst [driver_inst [$::block findNet $net_name]]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [$inst getName], the driver of $net_name, has no pin $pin"
  }
  return $iterm
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc remove_cell {inst} {
  lappend ::eco1_removed [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}

proc tie_high {inst pin} {
  incr ::eco1_count
  set tie [add_cell eco1_tie_$::eco1_count sg13g2_tiehi $inst]
  set net [add_net]
  connect $tie L_HI $net
  connect $inst $pin $net
}

# Hang a flop on the nearest leaf of a clock's tree with room for it
# The Liberty fanout limit of 8 binds the leaves too.
proc hang_on_clock {flop clock} {
  lassign [$flop getLocation] x y
  set best NULL
  set best_distance 0
  foreach net [$::block getNets] {
    if {![string match "clknet_*leaf_${clock}*" [$net getName]]} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= 8} {
      continue
    }
    lassign [[driver_inst $net] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco1: no leaf of $clock has room for [$flop getName]"
  }
  connect $flop CLK $best
  puts [format "eco1: %s on %s, %.1f um from its driver" [$flop getName] [$best getName] \
    [expr {double($best_distance) / [$::block getDbUnitsPerMicron]}]]
}

# Add a scan flop for a register of the patched netlist
# It stands beside the given flop, shares its scan enable and takes the
# clock's nearest leaf. Its clear is tied off, since every register that the
# change adds is cleared through D or not at all.
proc add_register {base near clock} {
  set name [patched_register $base]
  set flop [add_cell $name sg13g2_sdfrbp_1 $near]
  connect $flop SCE [pin_net $near SCE]
  hang_on_clock $flop $clock
  tie_high $flop RESET_B
  set net [add_net]
  connect $flop Q $net
  return $flop
}

# Gate a register's D input with the reset on its own clear, then tie the clear off
proc clear_through_d {flop} {
  incr ::eco1_count
  set reset [pin_net $flop RESET_B]
  set data [pin_net $flop D]
  set gate [add_cell eco1_clear_$::eco1_count sg13g2_and2_1 $flop]
  connect $gate A $data
  connect $gate B $reset
  connect $gate X [add_net]
  connect $flop D [pin_net $gate X]
  tie_high $flop RESET_B
}

# Copy a pin's fan-in cone from the patched netlist
# The copy stops at registers, ports, constants and the reset nets, which
# the database has under the same names. The link reset is one net in the
# patched design and two trees of the same function in the database, so it
# maps to the configuration side's tree.
set ::patched_boundary [dict create core_rst_n core_rst_n cfg_rst_n cfg_rst_n link_rst_n cfg_link_rst_n \
  u_config.link_rst_n cfg_link_rst_n u_stripe_seq.link_rst_n core_link_rst_n]

proc copy_cone {patched_cell patched_pin inst pin} {
  set ::cone_map [dict create]
  set ::cone_cells 0
  set pins [lindex [dict get $::patched_cells $patched_cell] 1]
  connect $inst $pin [cone_net [dict get $pins $patched_pin] $inst]
  puts "eco1: [$inst getName]/$pin takes a cone of $::cone_cells cells from $patched_cell/$patched_pin"
}

proc cone_net {patched_net near} {
  if {[dict exists $::cone_map $patched_net]} {
    return [dict get $::cone_map $patched_net]
  }
  set net [cone_boundary $patched_net $near]
  if {$net eq ""} {
    set source [patched_resolve $patched_net]
    if {$source in {1'h0 1'h1 1'b0 1'b1}} {
      set net [add_net]
      incr ::eco1_count
      set master [expr {[string index $source end] eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [add_cell eco1_tie_$::eco1_count $master $near]
      connect $tie [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}] $net
    } elseif {$source ne $patched_net} {
      set net [cone_net $source $near]
    } elseif {![dict exists $::patched_driver $patched_net]} {
      error "eco1: $patched_net in the patched netlist has no driver"
    } else {
      lassign [dict get $::patched_driver $patched_net] cell output
      lassign [dict get $::patched_cells $cell] master pins
      if {[[[ord::get_db] findMaster $master] findMTerm CLK] ne "NULL" || [string match RM_* $master]} {
        error "eco1: the cone reaches $cell, which the database does not have as [register_base $cell]"
      }
      incr ::eco1_count
      set copy [add_cell eco1_cone_${::eco1_count}_[string map {. _ \[ _ \] _ \$ _} $cell] $master $near]
      incr ::cone_cells
      set net [add_net]
      connect $copy $output $net
      dict set ::cone_map $patched_net $net
      dict for {input input_net} $pins {
        if {$input ne $output} {
          connect $copy $input [cone_net $input_net $near]
        }
      }
    }
  }
  dict set ::cone_map $patched_net $net
  return $net
}

# Find a boundary net of the cone in the database
proc cone_boundary {patched_net near} {
  foreach name [list $patched_net [patched_resolve $patched_net]] {
    if {[dict exists $::patched_boundary $name]} {
      return [$::block findNet [dict get $::patched_boundary $name]]
    }
    if {[dict exists $::patched_ports $name]} {
      return [input_net $name]
    }
    if {[dict exists $::patched_driver $name]} {
      set cell [lindex [dict get $::patched_driver $name] 0]
      set master [[ord::get_db] findMaster [lindex [dict get $::patched_cells $cell] 0]]
      if {[string first \$_ $cell] > 0 && [$master findMTerm CLK] ne "NULL"} {
        return [pin_net [register [register_base $cell]] Q]
      }
    }
  }
  return ""
}

# Take a port's net after its input buffer
proc input_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco1: the database has no port $port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match input* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

# List the cells whose outputs reach nothing
# The clock tree's dummy loads have no load by design, so the cells listed
# before any edit are never swept.
proc unloaded_cells {} {
  set names {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set outputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
    if {[llength $outputs] && ![has_load $outputs]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc has_load {outputs} {
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Remove the cells whose outputs reach nothing
# Antenna diodes on such a net go with it. Registers and clock gates are
# removed only by name.
proc sweep_dead_cells {} {
  set idle [dict create]
  foreach name $::eco1_idle {
    dict set idle $name 1
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [dict exists $idle [$inst getName]] || [string first \$_ [$inst getName]] > 0
          || [string match *gcp* [$master getName]] || [string match RM_* [$master getName]]} {
        continue
      }
      set outputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
      if {![llength $outputs]} {
        continue
      }
      if {[has_load $outputs]} {
        continue
      }
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          foreach load [$net getITerms] {
            if {$load ne $iterm} {
              remove_cell [$load getInst]
            }
          }
        }
      }
      puts "eco1: [$inst getName] ([$master getName]) has no load"
      remove_cell $inst
      incr removed
      set again 1
    }
  }
  set nets 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      incr nets
    }
  }
  puts "eco1: $removed cells without a load removed, $nets empty nets removed"
}

proc report_edits {} {
  set added [lsort -unique $::eco1_added]
  set removed [lsort -unique $::eco1_removed]
  puts "eco1: [llength $added] cells added, [llength $removed] removed"
  set report [open $::env(REPORTS_DIR)/eco1_cells.txt w]
  foreach name $added {
    if {$name ni $removed} {
      puts $report "added $name"
    }
  }
  foreach name $removed {
    if {$name ni $added} {
      puts $report "removed $name"
    }
  }
  close $report
}

# Scan chains
# The start database's chains are read from the list that scan stitching
# wrote, and every edit keeps the list in step.
proc read_chains {file} {
  set ::chains [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 3} {
      continue
    }
    lassign [split $line " "] chain position name
    dict lappend ::chains $chain $name
  }
  close $channel
  puts "eco1: [dict size $::chains] chains read"
}

proc chain_of {name} {
  dict for {chain flops} $::chains {
    set index [lsearch -exact $flops $name]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  error "eco1: $name is on no chain"
}

proc successor {chain index} {
  set flops [dict get $::chains $chain]
  if {$index + 1 >= [llength $flops]} {
    error "eco1: [lindex $flops $index] ends chain $chain"
  }
  return [$::block findInst [lindex $flops [expr {$index + 1}]]]
}

# Take a flop out of its chain, joining its neighbours
proc remove_from_chain {flop} {
  lassign [chain_of [$flop getName]] chain index
  set next [successor $chain $index]
  connect $next SCD [pin_net $flop SCD]
  [$flop findITerm SCD] disconnect
  dict set ::chains $chain [lreplace [dict get $::chains $chain] $index $index]
}

# Put a flop into a chain behind another
proc insert_after {flop new} {
  lassign [chain_of [$flop getName]] chain index
  set next [successor $chain $index]
  connect $new SCD [pin_net $next SCD]
  connect $next SCD [pin_net $new Q]
  dict set ::chains $chain [linsert [dict get $::chains $chain] [expr {$index + 1}] [$new getName]]
}

proc write_chains {file} {
  set channel [open $file w]
  foreach chain [lsort -integer [dict keys $::chains]] {
    set position 0
    foreach name [dict get $::chains $chain] {
      puts $channel "$chain $position $name"
      incr position
    }
  }
  close $channel
}

# Start cells
# Session 1 writes the start database's cell names, so that a later session
# can tell a start cell from one that the change added.
proc write_start_cells {start file} {
  set channel [open $file w]
  foreach name [lsort [dict keys $start]] {
    puts $channel $name
  }
  close $channel
}

proc read_start_cells {file} {
  set names [dict create]
  set channel [open $file]
  while {[gets $channel name] >= 0} {
    dict set names $name 1
  }
  close $channel
  return $names
}

# Hold resized start cells in place
# close_edits locks only the cells that kept their master, so a start cell
# that repair resized is placed again and can move a row. Each one that still
# fits at its place is locked there for the placement.
proc hold_resized {start before} {
  set fixed {}
  set resized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      lappend fixed [$inst getBBox]
    } elseif {[dict exists $start $name]} {
      lappend resized $inst
    }
  }
  set held {}
  foreach inst $resized {
    set box [$inst getBBox]
    set fits [in_row $box]
    foreach other $fixed {
      if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]
          && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
      lappend fixed $box
    } else {
      puts "eco1: [$inst getName] ([[$inst getMaster] getName]) does not fit at its place and is placed again"
    }
  }
  puts "eco1: [llength $held] of [llength $resized] resized start cells held in place"
  return $held
}

proc in_row {box} {
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      return 1
    }
  }
  return 0
}

proc release_held {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Start nets
proc write_start_nets {file} {
  set channel [open $file w]
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      puts $channel [$net getName]
    }
  }
  close $channel
}

# Hold the start nets that the change left alone out of the electrical repair
# Nets that session 1 touched or that its router moved stay free, as do new
# nets. Returns the nets marked, to be released after the repair.
proc hold_start_nets {start_file rerouted_file} {
  set free [dict create]
  set channel [open $rerouted_file]
  while {[gets $channel line] >= 0} {
    dict set free [lindex $line 0] 1
  }
  close $channel
  set held {}
  set channel [open $start_file]
  while {[gets $channel name] >= 0} {
    if {[dict exists $free $name]} {
      continue
    }
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  close $channel
  puts "eco1: [llength $held] start nets held out of the repair, [dict size $free] touched or moved nets free"
  return $held
}

proc release_nets {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}
