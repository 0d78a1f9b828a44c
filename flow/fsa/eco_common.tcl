# Routed-block repair procedures

source $::env(SCRIPTS_DIR)/load.tcl

# Unscheduled clk_core target at the slow corner, without derates
set ::eco_core_target 2.35

# Latest read-data register, without derates
# 2.55 ns leaves 2.68 ns with the 5% late derate, inside the 2.7 ns window.
set ::eco_read_ceiling 2.55

# Inputs, from the routing stage unless given
set ::eco_input 5_3_fillcell.odb
set ::eco_constraints 5_1_grt.sdc
if {[info exists ::env(FSA_ECO_INPUT)]} {
  set ::eco_input $::env(FSA_ECO_INPUT)
  set ::eco_constraints $::env(FSA_ECO_SDC)
}

proc eco_load {input constraints} {
  load_design $input $constraints
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extract at both corners
# The extraction rules are nominal, so the slow and fast corners take the
# wire capacitance 12% up and down, as the sign-off extraction does.
proc extract_corners {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.nominal.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $stem.slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $stem.fast.spef
  read_spef -corner slow $stem.slow.spef
  read_spef -corner fast $stem.fast.spef
}

proc report_state {label} {
  puts "eco: $label"
  foreach corner {slow fast} {
    foreach check {max min} {
      puts "eco: $corner $check"
      report_checks -scenes $corner -path_delay $check -group_path_count 3 -format end
    }
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "eco: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] violations"
}

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Take the fillers out and start incremental global routing
proc open_edits {} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  source $::env(FSA_FLOW_DIR)/global_route.tcl
  global_route -start_incremental
}

# Place the new and resized cells, then route, repair antennas and fill
# Cells that kept their master are locked, so that only the new and resized
# ones move. Every signal net is then routed again from its guides. Routing
# only the touched nets stopped the router (DRT-1010) on the existing
# off-grid access wires at the macro pins and ports, and with those cleared
# too it reported over 400,000 violations in its first pass.
proc close_edits {before tag} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      incr changed
    }
  }
  puts "eco: $changed cells new, resized or moved"

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$tag.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/${tag}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_$tag.log -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args

  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas.log]} {
    error "eco: antenna violations remain"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
