# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macro stack
set stack_x0 ""
set stack_x1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$stack_x0 eq "" || [$box xMin] < $stack_x0} { set stack_x0 [$box xMin] }
    if {$stack_x1 eq "" || [$box xMax] > $stack_x1} { set stack_x1 [$box xMax] }
  }
}
if {$stack_x0 eq ""} {
  error "pins: no placed macros"
}
set die [$block getDieArea]
set halo [expr {round($::env(FSA_MACRO_HALO) * $dbu)}]
set west_end [expr {double($stack_x0 - $halo - [$die xMin]) / $dbu}]
set east_start [expr {double($stack_x1 + $halo - [$die xMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# Put ingest on the west edge
set_io_pin_constraint -region left:* -pin_names [port_names {clk_in rst_in_n in_*}]

# Put the channel streams on the east edge
set_io_pin_constraint -region right:* -pin_names [port_names {clk_nand rst_nand_n ch0_* ch1_*}]

# Put die commands and status on the north edge over the east column
set_io_pin_constraint -region [format "top:%.2f-%.2f" $east_start $die_width] \
  -pin_names [port_names {clk_core rst_core_n seq_*}]

# Put configuration and test on the south edge under the west column
set_io_pin_constraint -region [format "bottom:0-%.2f" $west_end] \
  -pin_names [port_names {clk_cfg rst_cfg_n cfg_* scan_en test_mode scan_in* scan_out*}]
