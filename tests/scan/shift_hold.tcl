# Shift-mode hold on the crossing flops' own chains

set results build/flow/results/ihp-sg13g2/fsa/base
set database $results/6_final.odb
if {[info exists ::env(FSA_ODB)]} {
  set database $::env(FSA_ODB)
}
set spef $::env(FSA_SPEF_FAST)
set constraints flow/fsa/shift.sdc
if {[info exists ::env(FSA_SHIFT_SDC)]} {
  set constraints $::env(FSA_SHIFT_SDC)
}
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set failures 0

# Load the fast corner and the shift constraints
# The cells are read from the flow's platform, as sign-off reads them.
read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $spef
puts "shift_hold: $database with $spef and $constraints, fast corner"

# Report the scan path into a synchronizer's first stage and out of a storage flop
# Each must be a timed hold path in its chain's own clock.
set first_stage {u_ingest.u_fifo.g_rd_wr_gray\[0\].u_sync.stage1$_DFF_PN0_}
set storage {u_channel0.u_fifo.storage\[0\]\[0\]$_DFFE_PP_}
foreach {label arguments} [list \
    "into $first_stage/SCD" [list -to [get_pins $first_stage/SCD]] \
    "from $storage to clk_core" [list -from [get_cells $storage] -to [get_clocks clk_core]]] {
  set paths [find_timing_paths -path_delay min {*}$arguments]
  if {[llength $paths] == 0} {
    puts "shift_hold: FAIL no timed hold path $label"
    incr failures
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  report_checks -path_delay min -digits 3 {*}$arguments
  puts [format "shift_hold: hold path %s timed, slack %.3f ns" $label $slack]
}
puts "shift_hold: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
