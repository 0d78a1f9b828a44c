# Antenna diodes at the macros

# check_antennas sees neither an SRAM's own wires nor its gates, and an SRAM
# input's own wire already takes up to 41% of the Metal4 limit. On the routed
# block of run 36, u_parity0.u_high.u_macro/A_ADDR[5] read 269 against 200 on
# Metal4 in the GDS, which check_antennas passed. Every macro input and every
# gate that a macro output drives gets a diode beside it, so that any route of
# the net is protected from its lowest metal, and a later route cannot move
# the fault to another net.
set ::diode_cell sg13g2_antennanp

# Find a diode or a tie cell on the net within reach of a point
# A tie cell's output is a diffusion joined on Metal1, so a tie beside a
# tied macro input protects it as a diode would.
proc diode_beside {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_antenna* [[$inst getMaster] getName]]
        && !([string match sg13g2_tie* [[$inst getMaster] getName]] && [$iterm getIoType] eq "OUTPUT")} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $reach} {
      return 1
    }
  }
  return 0
}

# Place a diode point outside the halo, off the macro edge nearest the pin
proc macro_pin_point {inst iterm offset} {
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Plan a diode for each macro input and each gate that a macro drives
proc plan_macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {round(($::env(FSA_MACRO_HALO) + 2) * $dbu)}]
  set plan {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getIoType] eq "INPUT"} {
        lappend plan [list $net {*}[macro_pin_point $inst $iterm $offset] $name]
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load getIoType] ne "INPUT" || [[$cell getMaster] isBlock]
            || [string match sg13g2_antenna* [[$cell getMaster] getName]]} {
          continue
        }
        set box [$cell getBBox]
        lappend plan [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
          "[$cell getName]/[[$load getMTerm] getName] from $name"]
      }
    }
  }
  return $plan
}

# Add the planned diodes that are not there yet
# Each diode is put at its point and legalized by close_edits. A diode of the
# net within 20 um counts as beside the pin, which takes in those that an
# earlier run of this step or repair_antennas placed. With a dict of net names
# as scope, only the pins on those nets are looked at, because a diode that
# legalization put over 20 um from its pin would otherwise get another at
# every later stage.
proc add_macro_diodes {prefix {scope all}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {20 * $dbu}]
  set master [[ord::get_db] findMaster $::diode_cell]
  if {$master eq "NULL"} {
    error "diodes: no master $::diode_cell"
  }
  set plan [plan_macro_diodes]
  set added 0
  set outside 0
  set index 0
  set report [open $::env(REPORTS_DIR)/${prefix}_diodes.txt w]
  foreach item $plan {
    lassign $item net x y name
    if {$scope ne "all" && ![dict exists $scope [$net getName]]} {
      incr outside
      continue
    }
    if {[diode_beside $net $x $y $reach]} {
      continue
    }
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts $report "[$diode getName] [$net getName] $name"
    incr added
  }
  close $report
  puts "diodes: [llength $plan] macro inputs and macro-driven gates, $outside on nets outside the scope, $added diodes added, listed in ${prefix}_diodes.txt"
  return $added
}
