# Functional change 1 on the routed block

source $::env(FSA_FLOW_DIR)/eco_common.tcl
source $::env(FSA_FLOW_DIR)/eco1_edit.tcl

# Load the start database with the change's constraints
# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
eco_load 5_7_start.odb 5_7_start.sdc
set stem $::env(RESULTS_DIR)/5_7_eco1
set ::block [ord::get_db_block]
set before [cell_snapshot]
extract_corners $stem.before
report_state "start database"

# Read the patched netlist and the start database's chains
read_patched $::env(RESULTS_DIR)/1_2_yosys.v
read_chains $::env(RESULTS_DIR)/5_7_start_scan_chains.txt
write_start_nets $::env(RESULTS_DIR)/5_7_start_nets.txt
set ::eco1_idle [unloaded_cells]
open_edits

# Give the clk_cfg synchronizer its third stage
set cfg_stage2 [register u_reset_cfg.stage2]
tie_high $cfg_stage2 RESET_B
set cfg_stage3 [add_register u_reset_cfg.stage3 $cfg_stage2 clk_cfg]
copy_cone [patched_register u_reset_cfg.stage3] D $cfg_stage3 D
insert_after $cfg_stage2 $cfg_stage3

# Build the clk_core reset synchronizer again in clk_cfg, beside the other
# The old flops stand about 1.5 mm from the nearest clk_cfg leaf, so they are
# removed and their registers built anew at the clk_cfg synchronizer. Only
# the first stage keeps the asynchronous clear from rst_core_n, so that a
# pulse of any width is caught and the core reset falls only after a clk_cfg
# edge.
set reset_port_net [pin_net [register u_reset_core.stage1] RESET_B]
foreach stage {stage1 stage2} {
  set flop [register u_reset_core.$stage]
  remove_from_chain $flop
  remove_cell $flop
}
set previous $cfg_stage3
foreach stage {stage1 stage2 stage3} {
  set flop [add_register u_reset_core.$stage $cfg_stage3 clk_cfg]
  copy_cone [patched_register u_reset_core.$stage] D $flop D
  insert_after $previous $flop
  set previous $flop
}
set core_stage1 [register u_reset_core.stage1]
set core_stage3 [register u_reset_core.stage3]
connect $core_stage1 RESET_B $reset_port_net

# Drive the test-mode bypass from the third stages
# The core reset's bypass mux stays where the old clk_core synchronizer
# stood, about 1.6 mm east of the new stages, so a buf_8 beside them drives
# that wire. From the flop alone it took 319 fF for a limit of 300 fF.
set core_bypass [driven_pin core_rst_n A0]
set core_drive [add_cell eco1_core_reset_drive sg13g2_buf_8 $core_stage3]
connect $core_drive A [pin_net $core_stage3 Q]
connect $core_drive X [add_net]
move_load $core_bypass [pin_net $core_drive X]
move_load [driven_pin cfg_rst_n A0] [pin_net $cfg_stage3 Q]

# Derive the link reset from the two domain resets
# Both link nets keep their trees and take the same function, so the link
# is never released before either domain and asserted no later.
foreach name {u_reset_link_core.stage1 u_reset_link_core.stage2 u_reset_link_cfg.stage1 u_reset_link_cfg.stage2} {
  set flop [register $name]
  remove_from_chain $flop
  remove_cell $flop
}
# The core reset's bypass mux stands 1.5 mm east of the link gates, so a
# buf_8 beside it drives that wire. Fed from the mux output alone, the
# repair strung five buf_1 along it.
set core_bypass_net [$::block findNet core_rst_n]
set core_link_drive [add_cell eco1_core_link_drive sg13g2_buf_8 [driver_inst $core_bypass_net]]
connect $core_link_drive A $core_bypass_net
connect $core_link_drive X [add_net]
foreach link {core_link_rst_n cfg_link_rst_n} {
  set net [$::block findNet $link]
  set gate [add_cell eco1_${link}_and sg13g2_and2_1 [driver_inst $net]]
  free_driver $net
  connect $gate A [pin_net $core_link_drive X]
  connect $gate B [$::block findNet cfg_rst_n]
  connect $gate X $net
}

# Clear the North and South output registers through their D inputs
# Each flop keeps its place. Its D input takes its old value gated by the
# domain reset from the flop's own reset net, and its clear is tied off, so
# the port changes only at a clock edge.
set cleared 0
foreach pattern {u_stripe_seq.seq_sts_ready u_stripe_seq.seq_cmd_valid {u_stripe_seq.seq_cmd_die\[*\]}
                 {u_stripe_seq.seq_cmd_row\[*\]} u_config.write_ready u_config.write_response u_config.read_ready
                 u_config.read_response {u_config.read_data\[*\]} u_config.irq} {
  foreach flop [registers $pattern] {
    clear_through_d $flop
    incr cleared
  }
}
puts "eco1: $cleared output registers cleared through D"

# Add the write response error and copy the changed enables from the patched netlist
set error [add_register u_config.write_error [register u_config.write_response] clk_cfg]
insert_after [register u_config.write_response] $error
copy_cone [patched_register u_config.write_error] D $error D
foreach byte {0 1 2} {
  set gate [$::block findInst [escaped "u_config.g_start_row\[$byte\].u_gate.u_cell"]]
  copy_cone "u_config.g_start_row\[$byte\].u_gate.u_cell" GATE $gate GATE
}

# Drive cfg_bresp[1] from the error flop through an output buffer
set port [$::block findBTerm "cfg_bresp\[1\]"]
set port_net [$port getNet]
free_driver $port_net
set buffer [add_cell eco1_output_bresp1 sg13g2_buf_1 $error]
connect $buffer A [pin_net $error Q]
connect $buffer X $port_net

# Mend the channel outputs
# Each channel drops the words that reach it for seven cycles after a block,
# through a gate on the encoder's word valid, whose every functional load is
# in that channel's staging logic. The page-sent toggle loses its clear and
# the cut is judged from it one cycle later.
foreach channel {0 1} {
  set unit u_channel$channel
  set chan_reset [register $unit.chan_reset]
  set counter {}
  foreach bit {0 1 2} {
    set flop [add_register "$unit.drop_count\[$bit\]" $chan_reset clk_core]
    insert_after $chan_reset $flop
    lappend counter $flop
  }
  foreach flop $counter bit {0 1 2} {
    copy_cone [patched_register "$unit.drop_count\[$bit\]"] D $flop D
  }

  # Gate the word valid while the count runs
  set valid [register "u_bch_encoder.out_valid\[$channel\]"]
  set valid_net [pin_net $valid Q]
  set loads [lsearch -all -inline -not [$valid_net getITerms] [$valid findITerm Q]]
  set idle [add_cell eco1_${unit}_drop_idle sg13g2_nor3_1 $valid]
  foreach pin {A B C} flop $counter {
    connect $idle $pin [pin_net $flop Q]
  }
  connect $idle Y [add_net]
  set gate [add_cell eco1_${unit}_drop_gate sg13g2_and2_1 $valid]
  connect $gate A $valid_net
  connect $gate B [pin_net $idle Y]
  connect $gate X [add_net]
  set moved 0
  foreach iterm $loads {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match sg13g2_antenna* $master]} {
      continue
    }
    move_load $iterm [pin_net $gate X]
    incr moved
  }
  puts "eco1: $moved loads of [$valid_net getName] moved behind the drop gate"

  # Keep the page-sent toggle through a clk_nand reset
  set sent [register $unit.sent_toggle]
  tie_high $sent RESET_B
  copy_cone [patched_register $unit.sent_toggle] D $sent D

  # Judge the cut one cycle after chan_reset rises
  set page_cut [register $unit.page_cut]
  set judged [add_register $unit.cut_judged $page_cut clk_core]
  insert_after $page_cut $judged
  copy_cone [patched_register $unit.cut_judged] D $judged D
  foreach name {page_open page_cut} {
    copy_cone [patched_register $unit.$name] D [register $unit.$name] D
  }
}

# Hold the record push while a started die page of its stripe is out
# The gates act on the two push registers' D inputs, so no start cell is
# removed. A page counts for the stripe at the push pointer when its channel
# job started and its channel's context matches. The page flags and the
# push pointer are taken from their flops' free Q_N pins. Their Q nets have
# up to eight loads already, and in run 34 the fanout repair split the page
# flag's with a sg13g2_dlygate4sd3_1 that drove the wire to the sequencer at
# 1.74 ns.
set pointer [register u_stripe_seq.push_pointer]
foreach flop [list $pointer [register u_channel0.page_open] [register u_channel1.page_open]] {
  if {[[$flop findITerm Q_N] getNet] ne "NULL"} {
    error "eco1: [$flop getName]/Q_N is already connected"
  }
}
set pointer_low [pin_net $pointer Q_N]
set sending [register u_stripe_seq.record_sending]
set toggle [register u_stripe_seq.record_toggle]
set page_wait {}
foreach channel {0 1} {
  set started [register "u_stripe_seq.channel_started\[$channel\]"]
  set same [add_cell eco1_record_context$channel sg13g2_xor2_1 $started]
  connect $same A [pin_net [register "u_stripe_seq.channel_context\[$channel\]"] Q]
  connect $same B $pointer_low
  connect $same X [add_net]
  set owned [add_cell eco1_record_owned$channel sg13g2_nand2_1 $started]
  connect $owned A [pin_net $started Q]
  connect $owned B [pin_net $same X]
  connect $owned Y [add_net]
  set page [register u_channel$channel.page_open]
  set waiting [add_cell eco1_record_page$channel sg13g2_nor2_1 $started]
  connect $waiting A [pin_net $owned Y]
  connect $waiting B [pin_net $page Q_N]
  connect $waiting Y [add_net]
  lappend page_wait [pin_net $waiting Y]
}
set hold [add_cell eco1_record_hold sg13g2_or2_1 $sending]
connect $hold A [lindex $page_wait 0]
connect $hold B [lindex $page_wait 1]
connect $hold X [add_net]

# Keep the toggle while held, and let a held sending flag only fall
set toggle_gate [add_cell eco1_record_toggle_hold sg13g2_mux2_1 $toggle]
connect $toggle_gate A0 [pin_net $toggle D]
connect $toggle_gate A1 [pin_net $toggle Q]
connect $toggle_gate S [pin_net $hold X]
connect $toggle_gate X [add_net]
connect $toggle D [pin_net $toggle_gate X]
set sending_open [add_cell eco1_record_sending_open sg13g2_nand2b_1 $sending]
connect $sending_open A_N [pin_net $sending Q]
connect $sending_open B [pin_net $hold X]
connect $sending_open Y [add_net]
set sending_gate [add_cell eco1_record_sending_hold sg13g2_and2_1 $sending]
connect $sending_gate A [pin_net $sending D]
connect $sending_gate B [pin_net $sending_open Y]
connect $sending_gate X [add_net]
connect $sending D [pin_net $sending_gate X]

# Remove the cells that lost their task
sweep_dead_cells
report_edits
write_chains $::env(RESULTS_DIR)/scan_chains.txt

# Repair the new paths on the start extraction
# New nets have no parasitics yet, so only hold and the electrical limits are
# repaired here, and the next session repairs on a fresh extraction.
set_max_fanout 8 [current_design]
repair_timing -hold -hold_margin 0.05 -verbose
# Treat a register rebuilt under a removed cell's name as new, so that it is
# placed and routed like the other new cells
set start [dict remove $before {*}$::eco1_removed]
write_start_cells $start $::env(RESULTS_DIR)/5_7_start_cells.txt
set held [hold_resized $start $start]
close_edits $start 5_7_eco1
release_held $held
write_db $stem.odb
write_sdc -no_timestamp $stem.sdc
