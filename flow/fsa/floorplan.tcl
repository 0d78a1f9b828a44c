# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

# Find the macros by instance name
# Page buffers are u_page_buffer/u_slotS_planeP/u_macro, parity halves
# u_parityP/u_low|u_high/u_macro, with either hierarchy separator.
set page_buffers [dict create]
set parity_halves [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_page_buffer[./]u_slot([01])_plane([01])[./]u_macro$} $name -> slot plane]} {
    dict set page_buffers $slot,$plane $inst
  } elseif {[regexp {u_parity([01])[./]u_(low|high)[./]u_macro$} $name -> plane half]} {
    dict set parity_halves [expr {$half eq "low" ? 0 : 1}],$plane $inst
  } else {
    error "floorplan: macro $name has no planned place"
  }
}
if {[dict size $page_buffers] != 4 || [dict size $parity_halves] != 4} {
  error "floorplan: expected 4 page buffers and 4 parity macros, found [dict size $page_buffers] and [dict size $parity_halves]"
}

set buffer_master [[dict get $page_buffers 0,0] getMaster]
set parity_master [[dict get $parity_halves 0,0] getMaster]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
set parity_width [$parity_master getWidth]
set parity_height [$parity_master getHeight]

# Split the width into west column, macro columns and east column
set column_gap [expr {round($::env(FSA_PB_GAP) * $dbu)}]
set stack_width [expr {2 * $buffer_width + $column_gap}]
set spare [expr {$core_x1 - $core_x0 - $stack_width}]
if {$spare < 0} {
  error "floorplan: core is [expr {($core_x1 - $core_x0) / $dbu}] um wide, the macro stack needs [expr {$stack_width / $dbu}] um"
}
set west_width [expr {round($spare * $::env(FSA_WEST_SHARE) / $site_width) * $site_width}]
set stack_x0 [expr {$core_x0 + $west_width}]

# Center the back-to-back parity rows on a row boundary
set parity_gap [expr {round($::env(FSA_PARITY_GAP) * $dbu)}]
set middle [expr {$core_y0 + round(($core_y1 - $core_y0) / 2.0 / $row_height) * $row_height}]

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  puts [format "floorplan: %-44s %s at (%.2f, %.2f)" [$inst getName] $orient [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Place page buffers flush with the top and bottom core edges, pins inward
foreach slot {0 1} {
  set x [expr {$stack_x0 + $slot * ($buffer_width + $column_gap)}]
  place_at [dict get $page_buffers $slot,0] $x [expr {$core_y1 - $buffer_height}] R0
  place_at [dict get $page_buffers $slot,1] $x $core_y0 MX
}

# Place parity macros back to back, pins toward their own plane's buffers
foreach half {0 1} {
  set column_x [expr {$stack_x0 + $half * ($buffer_width + $column_gap)}]
  set x [expr {$column_x + round(($buffer_width - $parity_width) / 2.0 / $site_width) * $site_width}]
  place_at [dict get $parity_halves $half,0] $x [expr {$middle + $parity_gap / 2}] MX
  place_at [dict get $parity_halves $half,1] $x [expr {$middle - $parity_gap / 2 - $parity_height}] R0
}

# Fix the macros and keep cells out of their halos
set halo [expr {round($::env(FSA_MACRO_HALO) * $dbu)}]
foreach inst [concat [dict values $page_buffers] [dict values $parity_halves]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, [$box xMin] - $halo)}]
  set y0 [expr {max($core_y0, [$box yMin] - $halo)}]
  set x1 [expr {min($core_x1, [$box xMax] + $halo)}]
  set y1 [expr {min($core_y1, [$box yMax] + $halo)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
}

# Keep cells out of the gaps between the page buffers
# What the halos leave there is too narrow for useful logic, and cells there
# only block the routes that pass between the buffers.
set gap_x0 [expr {$stack_x0 + $buffer_width}]
set gap_x1 [expr {$gap_x0 + $column_gap}]
odb::dbBlockage_create $block $gap_x0 [expr {$core_y1 - $buffer_height}] $gap_x1 $core_y1
odb::dbBlockage_create $block $gap_x0 $core_y0 $gap_x1 [expr {$core_y0 + $buffer_height}]
set channel_top [expr {$core_y1 - $buffer_height}]
set channel_bottom [expr {$middle + $parity_gap / 2 + $parity_height}]

puts [format "floorplan: west column %.1f um, east column %.1f um, plane channels %.1f um" \
  [expr {double($west_width) / $dbu}] \
  [expr {double($core_x1 - $stack_x0 - $stack_width) / $dbu}] \
  [expr {double($channel_top - $channel_bottom) / $dbu}]]

# Place the pins by side
source $::env(FSA_FLOW_DIR)/pins.tcl
place_pins -hor_layers $::env(FSA_PIN_LAYER_H) -ver_layers $::env(FSA_PIN_LAYER_V)
