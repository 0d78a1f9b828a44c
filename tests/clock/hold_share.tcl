# Hold buffer share of the standard-cell area

set results build/flow/results/ihp-sg13g2/fsa/base
set database $results/6_final.odb
if {[info exists ::env(FSA_ODB)]} {
  set database $::env(FSA_ODB)
}
set limit 10.0

# Name the resizer gives the buffers of repair_timing -hold
set prefix hold

if {![file readable $database]} {
  puts "hold_share: FAIL cannot read $database"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "hold_share: FAIL cannot load $database: $message"
  exit 1
}
puts "hold_share: $database"

# Sum cell areas, leaving out fill, taps and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match ${prefix}* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cells == 0} {
  puts "hold_share: FAIL no standard cells in $database"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_share: %d hold buffers, %.0f um2 of %.0f um2 in %d cells, %.2f%% (limit %.0f%%)" \
  $hold_count $hold_area $cell_area $cells $share $limit]
if {$share >= $limit} {
  puts "hold_share: FAIL hold buffers take $share% of the standard-cell area"
  exit 1
}
puts "hold_share: pass"
