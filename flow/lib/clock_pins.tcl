# Report each clock pin's first cell, load and transition
# A report for the integration notes (section Clock pins): the cell that
# each clock port drives, the port net's capacitance from sign-off's
# extraction, and the transition that the constraints' driving cell gives at
# the port. One corner is loaded a session.

set database $::env(FSA_ODB)
set corner $::env(FSA_CORNER)
set spef $::env(FSA_SPEF)
set sdc $::env(FSA_FUNC_SDC)
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  puts "clock_pins: unknown corner $corner"
  exit 1
}
lassign [dict get $views $corner] cells macro_corner
foreach file [list $database $spef $sdc] {
  if {![file readable $file]} {
    puts "clock_pins: cannot read $file"
    exit 1
  }
}

if {[catch {
  read_liberty $flow_home/platforms/ihp-sg13g2/lib/$cells.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_${macro_corner}.lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
} message]} {
  puts "clock_pins: cannot load the design: $message"
  exit 1
}
puts "clock_pins: $database with $spef and $sdc at $corner"

set status 0
foreach port {clk_core clk_cfg clk_in clk_nand} {
  set pin [get_ports $port]
  set net [get_nets $port]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] != 1} {
    puts "clock_pins: $port drives [llength $loads] cell pins, not one"
    set status 1
    continue
  }
  set load [lindex $loads 0]
  set cell [get_property [get_cells -of_objects $load] ref_name]
  if {[catch {$net capacitance [sta::cmd_scene] max} capacitance]} {
    puts "clock_pins: no capacitance for $port: $capacitance"
    set status 1
    continue
  }
  set slew [get_property $pin slew_max_rise]
  puts [format "clock_pins: %s %s (%s) load %.1f fF, rising transition %.3f ns" \
    $port $cell [get_full_name $load] [expr {$capacitance * 1e15}] $slew]
}
exit $status
