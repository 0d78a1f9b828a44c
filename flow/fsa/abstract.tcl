# Block abstract and netlists

set views $::env(FSA_VIEWS)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Write the netlists with and without the physical-only cells
# The antenna diodes stay in both, because the extraction routes some nets
# through their pins and they load the net. The flow's own 6_final.v drops
# them, which leaves those nets partly annotated.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/fsa.v
write_verilog -include_pwr_gnd $views/fsa_physical.v
puts "abstract: wrote $views/fsa.v without [join $physical {, }], and $views/fsa_physical.v with every cell"

# Write the pins as OpenROAD abstracts them
set raw $::env(OBJECTS_DIR)/fsa_abstract.lef
write_abstract_lef $raw

# Collect the keep-outs of each layer
# Signal pins lie at the die edge, and the margin around the core holds their
# access wires and some routing on Metal2 to Metal5. So Metal1 to Metal5 are
# blocked over the whole outline, less a notch at each signal pin that clears
# it by the layer's spacing. TopMetal1 is blocked outside the supply pins,
# which the top reaches from TopMetal2.
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set openings [dict create]
foreach layer $blocked_layers {
  dict set openings $layer {}
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply != ($layer eq "TopMetal1") || $layer ni $blocked_layers} {
        error "abstract: [$bterm getName] has a pin on $layer"
      }
      set clear [expr {$supply ? 0 : [[$box getTechLayer] getSpacing]}]
      dict lappend openings $layer [list \
        [expr {max([$box xMin] - $clear, [$die xMin])}] [expr {max([$box yMin] - $clear, [$die yMin])}] \
        [expr {min([$box xMax] + $clear, [$die xMax])}] [expr {min([$box yMax] + $clear, [$die yMax])}]]
    }
  }
}

# Cover the die less the openings, in columns
# Each column between two opening edges is split where openings cross it,
# and equal neighbouring columns are merged.
proc cover {die openings} {
  set edges [list [$die xMin] [$die xMax]]
  foreach box $openings {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set columns {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set cuts {}
    foreach box $openings {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend cuts [list $y0 $y1]
      }
    }
    set spans {}
    set bottom [$die yMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut y0 y1
      if {$y0 > $bottom} {
        lappend spans [list $bottom $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} {
      lappend spans [list $bottom [$die yMax]]
    }
    if {[llength $columns] && [lindex $columns end 2] eq $spans && [lindex $columns end 1] == $left} {
      lset columns end 1 $right
    } else {
      lappend columns [list $left $right $spans]
    }
  }
  set boxes {}
  foreach column $columns {
    lassign $column left right spans
    foreach span $spans {
      lappend boxes [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $boxes
}

# Write the abstract with its origin and keep-outs
set file [open $raw]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set obstruction [lsearch -exact $lines "  OBS"]
if {$obstruction < 0} {
  error "abstract: no OBS section in $raw"
}
set lef [open $views/fsa.lef w]
foreach line [lrange $lines 0 [expr {$obstruction - 1}]] {
  puts $lef $line
  if {[string trim $line] eq "CLASS BLOCK ;"} {
    puts $lef "  ORIGIN 0 0 ;"
  }
}
puts $lef "  OBS"
foreach layer $blocked_layers {
  set boxes [cover $die [dict get $openings $layer]]
  puts $lef "    LAYER $layer ;"
  foreach box $boxes {
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {double($value) / $dbu}}]]
  }
  puts "abstract: $layer [llength [dict get $openings $layer]] pin openings, [llength $boxes] keep-out rectangles"
}
puts $lef "  END"
puts $lef "END fsa"
puts $lef "END LIBRARY"
close $lef
puts "abstract: wrote $views/fsa.lef"
