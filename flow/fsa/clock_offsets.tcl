# Clock offsets and insertion delay

set core_pins [sink_pins clk_core]
set cfg_pins [sink_pins clk_cfg]
foreach clock {clk_core clk_cfg clk_in clk_nand} {
  report_clock $clock [sink_pins $clock]
}

# Correct the clock estimate by the global routes
measure_corrections {clk_core clk_cfg clk_in clk_nand}
foreach clock {clk_core clk_cfg clk_in clk_nand} {
  report_clock $clock [sink_pins $clock]
}

# Group the unscheduled clk_core registers by their tap
set tap_pins [dict create]
foreach pin [group_pins $core_pins unscheduled] {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    if {[string match clk_core_tap* [get_full_name $driver]]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]
  }
  dict lappend tap_pins [get_full_name $driver] $pin
}

# Bring the latest tap to the insertion delay at the port, then the others
# A chain at the port delays every tap alike. Each tap's own chain stands
# behind it and drives its tree, so that every trunk net ends at a buf_16
# input. A trunk net that ends at a small delay cell broke the antenna rule in
# runs 15 and 16, and the net was routed again after antenna repair, round
# the west macros in run 16.
set latest ""
dict for {tap pins} $tap_pins {
  if {$latest eq "" || [mean_latency $pins] > [mean_latency [dict get $tap_pins $latest]]} {
    set latest $tap
  }
}
set count [delay_ahead clk_core_delay [get_pins clk_core_port/A] [dict get $tap_pins $latest] $::core_target \
  [port_location clk_core]]
puts [format "clock: clk_core %d cells at the port, latest tap %s at %.3f ns" $count $latest \
  [mean_latency [dict get $tap_pins $latest]]]
dict for {tap pins} $tap_pins {
  set before [mean_latency $pins]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $tap/X]] -filter "direction==input"]
  set count [delay_ahead ${tap}_delay $loads $pins $::core_target [location_of [get_pins $tap/X]]]
  puts [format "clock: %s %.3f ns, %d cells behind, now %.3f ns" $tap $before $count [mean_latency $pins]]
}
set unscheduled [group_pins $core_pins unscheduled]
set core_mean [mean_latency $unscheduled]
puts [format "clock: clk_core unscheduled mean %.3f ns" $core_mean]

# Capture macro outputs late at the read-data registers
# The registers on one leaf net share a chain of their own.
set leaves [dict create]
foreach pin [group_pins $core_pins read_data] {
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set target [expr {$core_mean + [dict get $::offsets read_data]}]
set index 0
dict for {net loads} $leaves {
  if {[delay_ahead read_data_delay$index $loads $loads $target \
      [location_of [lindex $loads 0]]]} {
    incr index
  }
}
puts "clock: read-data registers delayed on $index of [dict size $leaves] leaf nets"

# Launch macro reads early, each macro branch on its own chain
# The chain stands between a buf_16 at the end of the macro root net and the
# branch buffer, which keeps driving the macro clock pins.
set target [expr {$core_mean + [dict get $::offsets macro_pins]}]
foreach buffer [get_cells -regexp {clk_core_macro[0-9]+}] {
  set name [get_full_name $buffer]
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"]
  insert_buffer -load_pins [get_pins $name/A] -buffer_cell sg13g2_buf_16 -location [location_of [get_pins $name/A]] \
    -buffer_name ${name}_entry_ -net_name ${name}_entry_
  set count [delay_ahead ${name}_delay [get_pins $name/A] $pins $target [location_of [get_pins $name/A]]]
  puts [format "clock: %s %d cells ahead, %.3f ns for %.3f" $name $count [mean_latency $pins] $target]
}

# Balance clk_cfg to the clk_core mean at its port
# A strong buffer drives the tree's first wire and stays last in the chain.
set location [port_location clk_cfg]
insert_buffer -net clk_cfg -buffer_cell sg13g2_buf_8 -location $location -buffer_name clk_cfg_drive_ \
  -net_name clk_cfg_drive_
set drive [get_full_name [lindex [get_cells clk_cfg_drive_*] 0]]
set cfg_registers [dict values $cfg_pins]
set count [delay_ahead clk_cfg_delay [get_pins $drive/A] $cfg_registers $core_mean $location]
puts [format "clock: clk_cfg %d cells at the port, mean %.3f ns" $count [mean_latency $cfg_registers]]

foreach clock {clk_core clk_cfg clk_in clk_nand} {
  report_clock $clock [sink_pins $clock]
}

# Route globally again with the chains in place and trim each branch once more
# A chain cell's delay depends on what it drives, and the chains' own nets
# have only the placement estimate, so run 22a's global route of the
# built block found taps up to 0.11 ns off the latencies planned here.
measure_corrections {clk_core clk_cfg clk_in clk_nand}
dict for {tap pins} $tap_pins {
  set before [mean_latency $pins]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $tap/X]] -filter "direction==input"]
  set cells [lmap cell [get_cells -quiet ${tap}_delay_*] {get_full_name $cell}]
  lassign [retrim ${tap}_delay2 $cells $loads $pins $::core_target [location_of [get_pins $tap/X]]] removed added
  puts [format "clock: %s %.3f ns, %d out, %d in, now %.3f ns" $tap $before $removed $added [mean_latency $pins]]
}
set core_mean [mean_latency [group_pins $core_pins unscheduled]]
set target [expr {$core_mean + [dict get $::offsets macro_pins]}]
foreach buffer [get_cells -regexp {clk_core_macro[0-9]+}] {
  set name [get_full_name $buffer]
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"]
  set before [mean_latency $pins]
  set cells [lmap cell [get_cells -quiet ${name}_delay_*] {get_full_name $cell}]
  lassign [retrim ${name}_delay2 $cells [get_pins $name/A] $pins $target [location_of [get_pins $name/A]]] removed added
  puts [format "clock: %s %.3f ns, %d out, %d in, now %.3f ns for %.3f" $name $before $removed $added \
    [mean_latency $pins] $target]
}
set before [mean_latency $cfg_registers]
set cells [lmap cell [get_cells -quiet clk_cfg_delay_*] {get_full_name $cell}]
lassign [retrim clk_cfg_delay2 $cells [get_pins $drive/A] $cfg_registers $core_mean $location] removed added
puts [format "clock: clk_cfg %.3f ns, %d out, %d in, now %.3f ns for %.3f" $before $removed $added \
  [mean_latency $cfg_registers] $core_mean]
foreach clock {clk_core clk_cfg clk_in clk_nand} {
  report_clock $clock [sink_pins $clock]
}

# Keep each branch head's corrected delay for the timing repair
# The repair times the placement estimate, on which the corrected taps stand
# up to 0.55 ns apart (run 16), so hold repair there added buffers for a skew
# that the routed block does not have. Each tap, macro branch and the clk_cfg
# drive buffer gets its estimated delay plus the mean correction of its sinks,
# which clock_repair.tcl assigns once the constraints are read again.
set ::corrected_heads {}
dict for {tap pins} $tap_pins {
  lappend ::corrected_heads [corrected_head $tap $pins]
}
foreach buffer [get_cells -regexp {clk_core_macro[0-9]+}] {
  set name [get_full_name $buffer]
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"]
  lappend ::corrected_heads [corrected_head $name $pins]
}
lappend ::corrected_heads [corrected_head $drive $cfg_registers]
foreach head $::corrected_heads {
  puts [format "clock: %-26s corrected delay %.3f ns slow, %.3f ns fast" {*}$head]
}
