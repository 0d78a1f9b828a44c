# Clear-arc timing of the reset pair

set database $::env(FSA_ODB)
set corner $::env(FSA_CORNER)
set spef $::env(FSA_SPEF)
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc finish {failures} {
  puts "clear_arcs: [expr {$failures ? "FAIL" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

# Corner files
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  puts "clear_arcs: unknown corner $corner"
  finish 1
}
lassign [dict get $views $corner] cells macro_corner
foreach file [list $database $spef] {
  if {![file readable $file]} {
    puts "clear_arcs: cannot read $file"
    finish 1
  }
}

# Load the corner
if {[catch {
  read_liberty $flow_home/platforms/ihp-sg13g2/lib/$cells.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_${macro_corner}.lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc flow/fsa/func.sdc
  if {[info exists ::env(FSA_EXTRA_SDC)]} {
    read_sdc $::env(FSA_EXTRA_SDC)
  }
  set_propagated_clock [all_clocks]
  read_spef $spef
} message]} {
  puts "clear_arcs: cannot load the design: $message"
  finish 1
}
puts "clear_arcs: $database with $spef at $corner"

# Time the asynchronous clear and preset arcs
# Sign-off times a clear pin only as recovery and removal. Here the arc from
# RESET_B to Q is enabled, so that a flop cleared by the pair's resets
# launches into its own domain, the other domain and the output ports.
sta::set_preset_clr_arcs_enabled 1

# Find the pair's synchronizer outputs and the clear pins that they reach
set sources [get_cells {u_reset_core.stage3* u_reset_cfg.stage3*}]
if {[llength $sources] != 2} {
  puts "clear_arcs: found [llength $sources] of the two third stages"
  finish 1
}
set clocks [get_pins -of_objects $sources -filter "name==CLK"]
set cleared {}
foreach pin [get_pins -hierarchical */RESET_B] {
  set inst [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $inst] is_sequential]} {
    lappend cleared $pin
  }
}
set clear_pins {}
foreach pin [get_fanout -from [get_pins -of_objects $sources -filter "name==Q"] -endpoints_only -flat] {
  if {[get_name $pin] eq "RESET_B" || [string match */RESET_B [get_full_name $pin]]} {
    lappend clear_pins $pin
  }
}
puts "clear_arcs: [llength $clear_pins] clear pins behind the third stages"
if {![llength $clear_pins]} {
  finish 1
}

# Check every path through a clear arc at each delay
set failures 0
foreach delay {max min} {
  set paths [find_timing_paths -from $clocks -through $clear_pins -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set counts [dict create]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    set domain [expr {$clock eq "" ? "none" : [get_name $clock]}]
    if {![catch {get_property $end direction} direction] && $direction eq "output"} {
      set domain "port"
    }
    dict incr counts $domain
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $end]]
    }
    if {$slack < 0} {
      incr failures
      if {$failures <= 20} {
        puts [format "clear_arcs: FAIL %s %s slack %.3f ns" $delay [get_full_name $end] $slack]
      }
    }
  }
  if {![llength $paths]} {
    puts "clear_arcs: no $delay path through a clear arc"
    incr failures
    continue
  }
  set summary [lmap {domain count} $counts {string cat $domain " " $count}]
  puts [format "clear_arcs: %s %d endpoints (%s), worst %.3f ns at %s" $delay [llength $paths] \
    [join $summary ", "] {*}$worst]
}
finish $failures
