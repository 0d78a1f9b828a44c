# Placed database report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FSA_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Estimate congestion with a global route
puts "report: global route estimate"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report setup and hold by clock at the slow corner
puts "report: slow corner, global route parasitics, ideal clocks"
foreach clock {clk_core clk_cfg clk_in clk_nand} {
  set worst ""
  set total 0.0
  set ends 0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -corner slow] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr ends
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "report: %-8s setup worst slack %7.3f ns, TNS %9.3f ns (%d failing endpoints)" $clock $worst $total $ends]
}

# Report the worst paths over both corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow

# Report cell area and utilization
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "report: %d cells, %.0f um2 cells, %.0f um2 macros, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Report density by floorplan region
# Regions follow the macro stack: west and east columns, the two plane
# channels, and the middle band between the parity columns.
set stack_x0 [$core xMax]
set stack_x1 [$core xMin]
set buffer_top [$core yMax]
set buffer_bottom [$core yMin]
set parity_top [$core yMin]
set parity_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set stack_x0 [expr {min($stack_x0, [$box xMin])}]
  set stack_x1 [expr {max($stack_x1, [$box xMax])}]
  if {[string match *page_buffer* [$inst getName]]} {
    if {[$box yMin] > [$core yMin]} {
      set buffer_top [expr {min($buffer_top, [$box yMin])}]
    } else {
      set buffer_bottom [expr {max($buffer_bottom, [$box yMax])}]
    }
  } else {
    set parity_top [expr {max($parity_top, [$box yMax])}]
    set parity_bottom [expr {min($parity_bottom, [$box yMin])}]
  }
}
set regions [list \
  west [list [$core xMin] [$core yMin] $stack_x0 [$core yMax]] \
  east [list $stack_x1 [$core yMin] [$core xMax] [$core yMax]] \
  plane0 [list $stack_x0 $parity_top $stack_x1 $buffer_top] \
  plane1 [list $stack_x0 $buffer_bottom $stack_x1 $parity_bottom] \
  middle [list $stack_x0 $parity_bottom $stack_x1 $parity_top]]

proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set free 0.0
  foreach row [$block getRows] {
    set free [expr {$free + [overlap [$row getBBox] $x0 $y0 $x1 $y1]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set used [expr {$used + [overlap [$inst getBBox] $x0 $y0 $x1 $y1]}]
    }
  }
  puts [format "report: region %-6s %6.0f x %5.0f um, density %5.1f%% of its rows" $name \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
}

# Write the DEF and its LEF list for the picture
write_def $::env(RESULTS_DIR)/3_place.def
set lefs [open $::env(RESULTS_DIR)/3_place.lefs w]
puts $lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
close $lefs
