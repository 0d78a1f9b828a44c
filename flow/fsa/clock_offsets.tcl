# Clock offsets and insertion delay

set core_pins [sink_pins clk_core]
set cfg_pins [sink_pins clk_cfg]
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
# A chain at the port delays every tap alike. Each tap's own chain, placed
# beside it, brings its registers to the same mean.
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
  set count [delay_ahead ${tap}_delay [get_pins $tap/A] $pins $::core_target [location_of [get_pins $tap/A]]]
  puts [format "clock: %s %.3f ns, %d cells ahead, now %.3f ns" $tap $before $count [mean_latency $pins]]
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
set target [expr {$core_mean + [dict get $::offsets macro_pins]}]
foreach buffer [get_cells -regexp {clk_core_macro[0-9]+}] {
  set name [get_full_name $buffer]
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"]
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
