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
set model $views/fsa_$corner.lib
if {[info exists ::env(FSA_MODEL)]} {
  set model $::env(FSA_MODEL)
}
set early_model [file rootname $model]_min.lib
set check_dir [file join [file dirname $views] check_views]
set record $check_dir/flat_$corner.tcl
set wrapper $check_dir/fsa_top_$corner.v

# Agreement with flat timing
# With ideal input edges, as the model is written, only the output tables
# differ from flat timing: they hang the load on the last driver, not at the
# end of the port wire, which is worth a few picoseconds. With the
# specification's sg13g2_buf_2 on the inputs the scalar setup and hold
# margins still assume an ideal edge. That driver gives slews of up to
# 0.45 ns on the longest port wires at the slow corner, and a cell's delay
# moves by about a quarter of its input slew, so up to 0.12 ns.
set ideal_margin 0.020
set driven_margin 0.150

# Operating point of each corner
set operating {slow {1.08 125} fast {1.32 -40} typ {1.2 25}}

# Read the flat figures of the same corner
if {![file readable $record]} {
  fail "no flat timing at the $corner corner ($record): run tests/views/flat_ports.tcl first"
  finish
}
source $record
if {$flat_corner ne $corner} {
  fail "$record holds the $flat_corner corner"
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
puts "liberty: wrapper $wrapper with [llength $ports] ports"

# Load the model in the wrapper
if {[catch {
  set limits [read_limits signoff/fsa.limits.toml]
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
  set limit [dict get $limits clock $clock]
  create_clock -name $clock -period [dict get $limit period_ns] [get_ports $clock]
  lassign [dict get $limit uncertainty_ns] hold setup
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold $hold [get_clocks $clock]
}
set_propagated_clock [all_clocks]
load_outputs $limits
apply_budgets $limits $flat_offsets

# Compare each interface's worst slack with flat timing
proc compare {label flat margin} {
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
}
compare ideal $flat_ideal $ideal_margin
drive_inputs $limits
compare driven $flat_driven $driven_margin
finish
