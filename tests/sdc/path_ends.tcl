# Every constrained path ends at a register, a clock gate, a macro or an output port
# A path delay exception written with -from alone covers every pin that its
# start reaches. On a routed block those are also antenna diode inputs, which
# have no timing arc, and gate inputs whose onward arc the case analysis of a
# test input stops. Each such pin becomes a timed endpoint that no reason in
# the constraints speaks of, and the count moves whenever a repair adds or
# removes a diode. This script lists the endpoints of every constrained path
# in one mode and fails on any that is not a data, scan or clear input of a
# flip-flop, a clock gate's enable, a macro input or an output port. Wire delays are not needed, so
# no parasitics are read.

set database $::env(FSA_ODB)
set sdc $::env(FSA_SDC)
set mode $::env(FSA_MODE)
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc finish {failures} {
  puts "path_ends: [expr {$failures ? "FAIL" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

foreach file [list $database $sdc] {
  if {![file readable $file]} {
    puts "path_ends: cannot read $file"
    finish 1
  }
}
if {[catch {
  read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  puts "path_ends: cannot load the design: $message"
  finish 1
}
puts "path_ends: $database with $sdc ($mode)"

# The pins at which a path may end
set allowed [dict create]
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  dict set allowed [get_full_name $pin] 1
}
foreach port [all_outputs] {
  dict set allowed [get_full_name $port] 1
}
# A clock gate's enable has its own setup and hold check
set macros 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set macro [[[ord::get_db] findMaster $master] isBlock]
  if {!$macro && ![string match sg13g2_*lgcp* $master]} {
    continue
  }
  incr macros $macro
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {$macro || [get_property $pin lib_pin_name] ne "CLK"} {
      dict set allowed [get_full_name $pin] 1
    }
  }
}
if {$macros == 0 || [dict size $allowed] < 1000} {
  puts "path_ends: only [dict size $allowed] register, macro and port pins found"
  finish 1
}

# Every endpoint of a constrained path, late and early
set failures 0
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set ends [dict create]
  foreach path $paths {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  set stray [lsort [lmap name [dict keys $ends] {
    if {[dict exists $allowed $name]} continue
    set name
  }]]
  puts "path_ends: $delay paths end at [dict size $ends] pins, [llength $stray] of them not at a register, macro or port"
  if {[dict size $ends] < 1000} {
    puts "path_ends: too few endpoints, the constraints were not applied"
    incr failures
  }
  foreach name $stray {
    puts "path_ends:   $name"
  }
  incr failures [llength $stray]
}
finish $failures
