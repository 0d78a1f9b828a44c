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
  read_sdc [expr {[info exists ::env(FSA_FUNC_SDC)] ? $::env(FSA_FUNC_SDC) : "flow/fsa/func.sdc"}]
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

# Judge each third stage's paths into the other domain and to the ports
# A path from the core reset that ends in clk_core, or one from the
# configuration reset that ends in clk_cfg, stays in its own domain, where
# every flop with a clear is cleared by the same edge. An endpoint whose own
# clear the same stage reaches is held in reset and is left out too, and so
# are the first stages of the clk_in and clk_nand synchronizers, which the
# flush handshake of the asynchronous FIFOs serves.
set stages {u_reset_core.stage3* clk_core u_reset_cfg.stage3* clk_cfg}
set failures 0
foreach {pattern own} $stages {
  set source [get_cells $pattern]
  if {[llength $source] != 1} {
    puts "clear_arcs: found [llength $source] cells for $pattern"
    finish 1
  }
  set name [get_full_name $source]
  set clock_pin [get_pins -of_objects $source -filter "name==CLK"]
  set clear_pins {}
  set held [dict create]
  foreach pin [get_fanout -from [get_pins -of_objects $source -filter "name==Q"] -endpoints_only -flat] {
    if {[string match */RESET_B [get_full_name $pin]]} {
      lappend clear_pins $pin
      dict set held [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  puts "clear_arcs: $name reaches [llength $clear_pins] clear pins"
  if {![llength $clear_pins]} {
    finish 1
  }

  foreach delay {max min} {
    set paths [find_timing_paths -from $clock_pin -through $clear_pins -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      puts "clear_arcs: no $delay path from $name through a clear arc"
      incr failures
      continue
    }
    set counts [dict create]
    set worst ""
    foreach path $paths {
      set end [get_property $path endpoint]
      set clock [get_property $path endpoint_clock]
      set domain [expr {$clock eq "" ? "none" : [get_name $clock]}]
      if {![catch {get_property $end direction} direction] && $direction eq "output"} {
        set domain "port"
      } elseif {[dict exists $held [get_full_name [get_cells -of_objects $end]]]} {
        dict incr counts "held in reset"
        continue
      }
      if {$domain in [list $own clk_in clk_nand]} {
        dict incr counts "$domain, left out"
        continue
      }
      dict incr counts $domain
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $end]]
      }
      if {$slack < 0} {
        incr failures
        if {$failures <= 20} {
          puts [format "clear_arcs: FAIL %s %s to %s slack %.3f ns" $delay $name [get_full_name $end] $slack]
        }
      }
    }
    set summary [join [lmap {domain count} $counts {string cat $domain " " $count}] ", "]
    if {$worst eq ""} {
      puts "clear_arcs: $delay from $name: no path into the other domain or to a port ($summary)"
      incr failures
      continue
    }
    puts [format "clear_arcs: %s from %s: %d paths (%s), worst %.3f ns at %s" $delay $name [llength $paths] \
      $summary {*}$worst]
  }
}
finish $failures
