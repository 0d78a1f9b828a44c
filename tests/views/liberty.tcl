# Liberty model check against flat timing

set check_name liberty
source [file join [file dirname [info script]] ports.tcl]

set views build/flow/views
if {[info exists ::env(FSA_VIEWS)]} {
  set views $::env(FSA_VIEWS)
}
set corner slow
if {[info exists ::env(FSA_CORNER)]} {
  set corner $::env(FSA_CORNER)
}
set mode func
if {[info exists ::env(FSA_MODE)]} {
  set mode $::env(FSA_MODE)
}
set interfaces [mode_interfaces $mode]
set model_name [expr {$mode eq "func" ? "fsa_$corner" : "fsa_${mode}_$corner"}]
set model $views/$model_name.lib
if {[info exists ::env(FSA_MODEL)]} {
  set model $::env(FSA_MODEL)
}
set early_model [file rootname $model]_min.lib
set check_dir [file join [file dirname $views] check_views]
set record $check_dir/flat_${mode}_$corner.tcl
set wrapper $check_dir/fsa_top_${mode}_$corner.v

# Agreement with flat timing
# With ideal input edges, as the model is written, only the output tables
# differ from flat timing: they hang the load on the last driver, not at the
# end of the port wire, which is worth a few picoseconds. With the
# specification's sg13g2_buf_2 on the inputs the scalar setup and hold
# margins still assume an ideal edge. That driver gives slews of up to
# 0.45 ns on the longest data port wires at the slow corner, and a cell's
# delay moves by about a quarter of its input slew, so up to 0.12 ns. In
# shift the resets are timed as well, and rst_core_n's port wire of 0.22 pF
# gets a 0.70 ns edge from that driver, so up to 0.23 ns there.
set ideal_margin 0.020
set driven_margin [expr {$mode eq "shift" ? 0.250 : 0.150}]

# Operating point of each corner
set operating {slow {1.08 125} fast {1.32 -40} typ {1.2 25}}

# Read the flat figures of the same corner
if {![file readable $record]} {
  fail "no flat timing in $mode mode at the $corner corner ($record): run tests/views/flat_ports.tcl first"
  finish
}
source $record
if {$flat_mode ne $mode || $flat_corner ne $corner} {
  fail "$record holds $flat_mode mode at the $flat_corner corner"
  finish
}

# Check each view's library header
lassign [dict get $operating $corner] voltage temperature
foreach view [list $model $early_model] {
  if {![file readable $view]} {
    fail "cannot read $view"
    continue
  }
  set file [open $view]
  set text [read $file]
  close $file
  foreach {key want} [list nom_voltage $voltage nom_temperature $temperature] {
    set value missing
    if {![regexp "\\m$key\\s*:\\s*(\[-0-9.\]+)" $text -> value] || abs($value - $want) > 1e-6} {
      fail "$key of $view is $value, not $want"
    }
  }
  if {![regexp {^library\s*\(\s*"?(\w+)"?\s*\)} $text -> library] || ![regexp {\mcell\s*\(\s*"?fsa"?\s*\)} $text]} {
    fail "$view has no library with a cell fsa"
    continue
  }
  if {$library ne [expr {$view eq $model ? $model_name : "${model_name}_min"}]} {
    fail "$view holds library $library, not the one written for $mode mode at the $corner corner"
  }
  dict set libraries $view $library
  puts "liberty: $view, library $library at $voltage V and $temperature C"
}
if {$failures} {
  finish
}
set library [dict get $libraries $model]

# Write a wrapper that instantiates the block with every port
# The ports are taken from the delivered netlist, so that the model must
# match them one for one.
set file [open $views/fsa.v]
set ports {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  }
}
close $file
if {![llength $ports]} {
  fail "no port declarations in $views/fsa.v"
  finish
}
file mkdir $check_dir
set file [open $wrapper w]
puts $file "module fsa_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $file "  $direction $range $name;"
}
puts $file "  fsa u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $file "endmodule"
close $file
puts "liberty: $mode mode, wrapper $wrapper with [llength $ports] ports"

# Load the model in the wrapper
if {[catch {
  set limits [read_limits signoff/fsa.limits.toml $mode]
  read_liberty [lindex [corner_libraries $corner] 0]
  read_liberty -max $model
  read_liberty -min $early_model
  read_verilog $wrapper
  link_design fsa_top
} message]} {
  fail "cannot load the model: $message"
  finish
}

# Check every port bit against the model
set missing 0
foreach port [get_ports *] {
  set name [get_name $port]
  set pin [get_lib_pins -quiet $library/fsa/$name]
  if {![llength $pin]} {
    incr missing
    fail "model has no pin $name"
  } elseif {[get_property $pin direction] ne [get_property $port direction]} {
    fail "pin $name is [get_property $pin direction] in the model and [get_property $port direction] in the netlist"
  }
}
puts "liberty: [llength [get_ports *]] port bits checked, $missing missing"

# Apply the clocks, loads and port budgets
foreach {interface side clock pattern} $interfaces {
  if {![llength [get_clocks -quiet $clock]]} {
    create_clock -name $clock -period [dict get [clock_limit $limits $clock] period_ns] [get_ports $clock]
  }
}
apply_uncertainty $limits
set sdc_file [expr {[info exists ::env(FSA_SDC_DIR)] ? $::env(FSA_SDC_DIR) : "flow/fsa"}]/$mode.sdc
puts "liberty: [apply_interclock_uncertainty $sdc_file] uncertainty lines between clocks from $sdc_file"
set_propagated_clock [all_clocks]
load_outputs $limits
apply_budgets $limits $flat_offsets

# Compare each interface's worst slack with flat timing, then each port's
proc compare {label flat flat_ports margin} {
  puts [format "liberty: %-7s %-10s %-13s %8s %8s %8s" $label interface check model flat difference]
  dict for {interface checks} [port_slacks] {
    dict for {check slack} $checks {
      set reference [dict get $flat $interface $check]
      if {$slack eq "INF" || $reference eq "INF"} {
        puts [format "liberty: %-7s %-10s %-13s %8s %8s" $label $interface $check [ns $slack] [ns $reference]]
        fail "$label $interface $check is timed in [expr {$slack eq "INF" ? "flat timing only" : "the model only"}]"
        continue
      }
      set difference [expr {$slack - $reference}]
      puts [format "liberty: %-7s %-10s %-13s %8.3f %8.3f %+8.3f" $label $interface $check $slack $reference $difference]
      if {abs($difference) > $margin} {
        fail "$label $interface $check differs from flat timing by [format %+.3f $difference] ns (margin $margin)"
      }
    }
  }

  set largest 0.0
  set worst_port ""
  set differing {}
  set compared 0
  dict for {port checks} [each_port_slacks] {
    dict for {check slack} $checks {
      set reference [dict get $flat_ports $port $check]
      if {$slack eq "INF" && $reference eq "INF"} {
        continue
      }
      if {$slack eq "INF" || $reference eq "INF"} {
        lappend differing "$port $check timed in [expr {$slack eq "INF" ? "flat timing only" : "the model only"}]"
        continue
      }
      incr compared
      set difference [expr {$slack - $reference}]
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set worst_port "$port $check"
      }
      if {abs($difference) > $margin} {
        lappend differing [format "%s %s %+.3f ns" $port $check $difference]
      }
    }
  }
  puts [format "liberty: %-7s %d port checks, largest difference %+.3f ns at %s" $label $compared $largest $worst_port]
  if {[llength $differing]} {
    fail "$label [llength $differing] port checks differ from flat timing beyond $margin ns: [join [lrange $differing 0 4] {, }]"
  }
}
compare ideal $flat_ideal $flat_ideal_ports $ideal_margin
drive_inputs $limits
compare driven $flat_driven $flat_driven_ports $driven_margin
finish
