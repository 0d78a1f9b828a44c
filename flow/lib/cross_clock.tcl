# Report the worst paths between clk_cfg and clk_core, each way
# A report, not a check: sign-off's slack check judges these paths with the
# constraints' uncertainty. This script prints the worst path each way for
# one corner (setup at slow, hold at fast), so that the run records can give
# the figure of each direction. One corner is loaded a session.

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
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C max}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C min}
}
if {![dict exists $views $corner]} {
  puts "cross_clock: unknown corner $corner"
  exit 1
}
lassign [dict get $views $corner] cells macro_corner delay
foreach file [list $database $spef $sdc] {
  if {![file readable $file]} {
    puts "cross_clock: cannot read $file"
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
  puts "cross_clock: cannot load the design: $message"
  exit 1
}
puts "cross_clock: $database with $spef and $sdc at $corner"

# Data paths end at a D or scan input, recovery and removal at a clear pin
set status 0
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    puts "cross_clock: no $delay path from $from to $to"
    set status 1
    continue
  }
  foreach kind {data clear} {
    set worst ""
    set count 0
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      set is_clear [string match */RESET_B $end]
      if {($kind eq "clear") != $is_clear} {
        continue
      }
      incr count
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set start [get_full_name [get_property $path startpoint]]
        set worst [list $slack $start $end]
      }
    }
    if {$worst eq ""} {
      puts "cross_clock: $corner $delay $from to $to ($kind): no path"
      continue
    }
    puts [format "cross_clock: %s %s %s to %s (%s, %d endpoints): slack %.4f ns, %s to %s" \
      $corner $delay $from $to $kind $count {*}$worst]
  }
}
exit $status
