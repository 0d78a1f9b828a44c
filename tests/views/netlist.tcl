# Netlist and SPEF check

set check_name netlist
source [file join [file dirname [info script]] ports.tcl]

set views build/flow/views
if {[info exists ::env(FSA_VIEWS)]} {
  set views $::env(FSA_VIEWS)
}
set corner slow
if {[info exists ::env(FSA_CORNER)]} {
  set corner $::env(FSA_CORNER)
}
set netlist $views/fsa.v
if {[info exists ::env(FSA_NETLIST)]} {
  set netlist $::env(FSA_NETLIST)
}
set spef $views/fsa_$corner.spef
if {[info exists ::env(FSA_SPEF)]} {
  set spef $::env(FSA_SPEF)
}

# Wire capacitance of each corner against the nominal extraction
set factors {slow 1.12 fast 0.88 typ 1}

# Check the SPEF header
if {![file readable $spef]} {
  fail "cannot read $spef"
  finish
}
set file [open $spef]
set header [read $file 2000]
close $file
if {![regexp {\*DESIGN\s+"fsa"} $header]} {
  fail "$spef is not of design fsa"
}
if {![regexp {\*C_UNIT\s+(\S+)\s+PF} $header -> factor] || $factor != [dict get $factors $corner]} {
  fail "$spef has capacitance unit [expr {[info exists factor] ? $factor : "none"}] PF, not [dict get $factors $corner] PF for the $corner corner"
} else {
  puts "netlist: $spef scales capacitance by $factor"
}

# Link the netlist against the cells' LEF and Liberty
# The LEF gives the supply pins that the netlist with every cell connects.
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
if {[catch {
  read_lef $flow_home/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $flow_home/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
  }
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_verilog $netlist
  link_design fsa
} message]} {
  fail "cannot link $netlist: $message"
  finish
}
set cells [get_cells *]
set physical 0
set diodes 0
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[regexp {^sg13g2_(fill|decap|tap)} $master]} {
    incr physical
  } elseif {[string match sg13g2_antenna* $master]} {
    incr diodes
  }
}
puts "netlist: $netlist links with [llength $cells] cells ($physical fill, decap or tap, $diodes antenna diodes) and [llength [get_nets *]] nets"
if {!$diodes} {
  fail "$netlist has no antenna diodes, so nets through their pins are partly annotated"
}
if {[string match *_physical.v $netlist] != ($physical > 0)} {
  fail "$netlist holds $physical physical-only cells"
}

# Annotate every net
# A driver without a net or a load has no wire in the layout, so only loaded
# drivers must be annotated. The report lists the loads that a partly
# annotated driver misses below it, indented further.
read_spef $spef
set report [with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
set section ""
set unloaded 0
set missing {}
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    puts "netlist: $count $section drivers"
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match "  *" $line]} {
    continue
  }
  if {$section eq "partially unannotated"} {
    lappend missing $name
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend missing $name
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    incr unloaded
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction==output"]
  if {[llength $loads] || [llength $ports]} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {$section eq ""} {
  fail "no annotation report"
}
puts "netlist: $unloaded unannotated drivers have no net or no load"
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers are not annotated, [lrange $missing 0 4]"
}
finish
