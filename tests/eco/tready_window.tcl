# Core reset against the ingest synchronizer

set results build/flow/results/ihp-sg13g2/fsa/eco1
if {[info exists ::env(FSA_RESULTS)]} {
  set results $::env(FSA_RESULTS)
}
set corner slow
if {[info exists ::env(FSA_CORNER)]} {
  set corner $::env(FSA_CORNER)
}
set spef $results/6_final.spef
if {[info exists ::env(FSA_SPEF)]} {
  set spef $::env(FSA_SPEF)
}
# The request must meet the first stage within 15.2 ns of the assertion edge
# for in_tready to fall by the seventh clk_in edge, and within 5.2 ns for
# the sixth, which the RTL gives without delays
set bound 15.2
if {[info exists ::env(FSA_TREADY_BOUND)]} {
  set bound $::env(FSA_TREADY_BOUND)
}
set six_edges 5.2
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

proc fail {message} {
  puts "tready: FAIL $message"
  exit 1
}

# Read the routed block at one corner
foreach file [list $results/6_final.v $results/6_final.sdc $spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_verilog $results/6_final.v
link_design fsa
read_spef $spef
read_sdc $results/6_final.sdc

# Time through the asynchronous clear of the ingest side's idle flag, which
# OpenSTA leaves out by default
sta::set_preset_clr_arcs_enabled 1

set source [get_cells {u_reset_core.stage3*}]
set stage1 [get_cells {u_ingest.u_fifo.u_wr_rd_idle.stage1*}]
set stage2 [get_cells {u_ingest.u_fifo.u_wr_rd_idle.stage2*}]
foreach {name cells} [list "core reset third stage" $source "first synchronizer stage" $stage1 \
    "second synchronizer stage" $stage2] {
  if {[llength $cells] != 1} {
    fail "found [llength $cells] cells for the $name"
  }
}

proc report_text {command} {
  sta::redirect_string_begin
  uplevel #0 $command
  return [sta::redirect_string_end]
}

proc column {text pattern index} {
  foreach line [split $text "\n"] {
    if {[string match $pattern $line]} {
      return [lindex $line $index]
    }
  }
  fail "no line matches $pattern"
}

# Read the flush request path from the assertion edge, its setup and the clk_in clock
puts "tready: $corner corner, $results, $spef"
set source_clock [get_pins -of_objects $source -filter "name==CLK"]
set stage1_data [get_pins -of_objects $stage1 -filter "name==D"]
set stage1_clock [get_pins -of_objects $stage1 -filter "name==CLK"]
set stage2_data [get_pins -of_objects $stage2 -filter "name==D"]
set request_report [report_text "report_checks -path_delay max -from \$source_clock -to \$stage1_data \
  -unconstrained -format full -digits 3"]
set clock_report [report_text "report_checks -path_delay max -from \$stage1_clock -to \$stage2_data \
  -format full_clock_expanded -digits 3"]
puts $request_report
if {[string first "data arrival time" $request_report] < 0} {
  fail "no path from [get_full_name $source_clock] to [get_full_name $stage1_data]"
}
set launch [column $request_report "*clock clk_cfg (rise edge)*" 1]
set arrival [expr {[column $request_report "*data arrival time*" 0] - $launch}]
set stage1_name [get_full_name $stage1_clock]
set clock [column $clock_report "*$stage1_name*" 1]

# The crossing into clk_in has no setup check, so the second stage's setup
# stands for the first, which is the same cell
if {[get_property $stage1 ref_name] ne [get_property $stage2 ref_name]} {
  fail "the synchronizer stages are [get_property $stage1 ref_name] and [get_property $stage2 ref_name]"
}
set setup [column [report_text "report_checks -path_delay max -to \$stage2_data -format full -digits 3"] \
  "*library setup time*" 0]
set setup [expr {-$setup}]

# Measure from the clk_cfg edge at the port to the clk_in edge at the port
set window [expr {$arrival + $setup - $clock}]
puts [format "tready: clk_cfg edge to the first stage %.3f ns, setup %.3f ns, clk_in at its clock pin %.3f ns" \
  $arrival $setup $clock]
puts [format "tready: the flush request meets the first stage %.3f ns after the assertion edge, bound %.3f ns" \
  $window $bound]
puts [format "tready: in_tready falls by the %s clk_in edge" [expr {$window < $six_edges ? "sixth" : "seventh"}]]
if {$window >= $bound} {
  fail [format "%.3f ns is not under %.3f ns" $window $bound]
}
puts "tready: PASS"
