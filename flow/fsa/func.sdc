# Dalianite-FSA functional mode

source /opt/signoff/sdc.tcl

# Clocks
# clk_cfg comes from the same divider as clk_core with its rising edges
# aligned, so the two are timed together as synchronous clocks.
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_cfg -period 17.39 -waveform {0 8.695} [get_ports clk_cfg]
create_clock -name clk_in -period 10.0 [get_ports clk_in]
create_clock -name clk_nand -period 10.0 [get_ports clk_nand]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.522 [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_in clk_nand}]
# Hold takes the specification's 0.05 ns and a 0.02 ns margin for the
# chip's flat timing, so that sign-off holds the block to 0.07 ns.
set_clock_uncertainty -hold 0.07 [all_clocks]

# Test inputs
# The flow leaves scan_en free, so that hold repair covers the shift paths too.
if {![info exists ::env(FSA_SCAN_EN_FREE)]} {
  # Hold scan shift off in functional mode
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only between shift and capture, so it is bounded by one
  # core period into every clock domain and gets no hold repair of its own.
  set_input_delay 0.0 -clock clk_core [get_ports scan_en]
  set_max_delay 8.695 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
# Hold the test bypasses off in functional mode
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limit
# A tenth of the clk_core period, well inside the cells' tables, which reach
# 2.51 ns at the slow corner.
set_max_transition 0.87 [current_design]

# Ingest, West, clk_in
set ingest_clock [at_mean_arrival clk_in]
set ingest_inputs [get_ports {in_tvalid in_tdata[*] in_tuser[*] in_tlast}]
set_input_delay -max 4.5 {*}$ingest_clock $ingest_inputs
set_input_delay -min 0.0 {*}$ingest_clock $ingest_inputs
set_output_delay -max 5.0 {*}$ingest_clock [get_ports in_tready]
set_output_delay -min 0.0 {*}$ingest_clock [get_ports in_tready]

# Channel streams, East, clk_nand
set channel_clock [at_mean_arrival clk_nand]
set channel_inputs [get_ports {ch0_ready ch1_ready}]
set channel_outputs [get_ports {ch0_valid ch0_data[*] ch0_last ch0_abort ch1_valid ch1_data[*] ch1_last ch1_abort}]
set_input_delay -max 4.5 {*}$channel_clock $channel_inputs
set_input_delay -min 0.0 {*}$channel_clock $channel_inputs
set_output_delay -max 5.5 {*}$channel_clock $channel_outputs
set_output_delay -min 0.0 {*}$channel_clock $channel_outputs

# Die commands and status, North, clk_core
set sequencer_clock [at_mean_arrival clk_core]
set sequencer_inputs [get_ports {seq_rb[*] seq_cmd_ready seq_sts_valid seq_sts_die[*] seq_sts_fail}]
set sequencer_outputs [get_ports {seq_cmd_valid seq_cmd_die[*] seq_cmd_row[*] seq_sts_ready}]
set_input_delay -max 3.5 {*}$sequencer_clock $sequencer_inputs
set_input_delay -min 0.0 {*}$sequencer_clock $sequencer_inputs
set_output_delay -max 4.0 {*}$sequencer_clock $sequencer_outputs
set_output_delay -min 0.0 {*}$sequencer_clock $sequencer_outputs

# Configuration, South, clk_cfg
set config_clock [at_mean_arrival clk_cfg]
set config_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set config_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*] cfg_irq}]
set_input_delay -max 7.0 {*}$config_clock $config_inputs
set_input_delay -min 0.0 {*}$config_clock $config_inputs
set_output_delay -max 7.8 {*}$config_clock $config_outputs
set_output_delay -min 0.0 {*}$config_clock $config_outputs

# Scan ports
# scan_en holds every chain off in this mode, so scan_in reaches no register,
# and test_mode holds every scan_out low at its port gate.
# The flow leaves scan_en free, so there each scan input is clocked by its
# chain's clock and the first flops are timed. Chains 0 to 3 and 7 run on
# clk_core, 4 on clk_cfg, 5 on clk_in and 6 on clk_nand.
if {[info exists ::env(FSA_SCAN_EN_FREE)]} {
  foreach {clock chains} {clk_core {0 1 2 3 7} clk_cfg {4} clk_in {5} clk_nand {6}} {
    foreach chain $chains {
      set_input_delay 0.0 {*}[at_mean_arrival $clock] [get_ports "scan_in\[$chain\]"]
      set_output_delay 0.0 {*}[at_mean_arrival $clock] [get_ports "scan_out\[$chain\]"]
    }
  }
} else {
  # Tie the scan inputs off, as the chip does outside test
  set_case_analysis 0 [get_ports scan_in*]
}

# Ingest FIFO, clk_in and clk_core
# Pointers cross in Gray code and the flush handshake as levels, each into the
# first stage of a two-flop synchronizer, so only the delay counts: each is
# bounded by one period of the capturing clock, without a hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_in] -to [get_cells {u_ingest.u_fifo.*rd_wr*stage1*}]
set_false_path -hold -from [get_clocks clk_in] -to [get_cells {u_ingest.u_fifo.*rd_wr*stage1*}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_ingest.u_fifo.*wr_rd*stage1*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_ingest.u_fifo.*wr_rd*stage1*}]
# A FIFO word is read straight from its storage flops, which were written at
# least two clk_core edges before the synchronized pointer shows it, so the
# read path is bounded like the pointers.
set_max_delay 8.695 -ignore_clock_latency -from [get_cells {u_ingest.u_fifo.storage*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_ingest.u_fifo.storage*}] -to [get_clocks clk_core]

# Channel FIFOs and page-open toggles, clk_core and clk_nand
# The same holds for both channels' FIFOs, and the page-open request, its
# acknowledge and the page-sent toggles enter two-flop synchronizers too.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_channel*.u_fifo.*rd_wr*stage1* u_channel*.u_nand_open.stage1*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_channel*.u_fifo.*rd_wr*stage1* u_channel*.u_nand_open.stage1*}]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_nand] -to [get_cells {u_channel*.u_fifo.*wr_rd*stage1* u_channel*.u_core_open_ack.stage1* u_channel*.u_core_sent.stage1*}]
set_false_path -hold -from [get_clocks clk_nand] -to [get_cells {u_channel*.u_fifo.*wr_rd*stage1* u_channel*.u_core_open_ack.stage1* u_channel*.u_core_sent.stage1*}]
# Channel words are read straight from storage, as in the ingest FIFO.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_channel*.u_fifo.storage*}] -to [get_clocks clk_nand]
set_false_path -hold -from [get_cells {u_channel*.u_fifo.storage*}] -to [get_clocks clk_nand]

# Resets
# Each reset port is asserted asynchronously and released through reset
# synchronizers, so it gets a bound of one period of the fastest clock that it
# resets in place of an input delay, and no hold check. rst_core_n and
# rst_cfg_n also reach the clk_core link synchronizer. Each exception names
# the synchronizers' clear pins, so that it covers them alone and not the
# antenna diodes on the reset nets, nor the test-mode multiplexer inputs that
# the case analysis of test_mode stops.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}] \
  -to [get_pins {u_reset_core.stage*/RESET_B u_reset_cfg.stage*/RESET_B u_reset_link_core.stage*/RESET_B u_reset_link_cfg.stage*/RESET_B}]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_in_n rst_nand_n}] \
  -to [get_pins {u_reset_in.stage*/RESET_B u_reset_nand.stage*/RESET_B}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_in_n rst_nand_n}] -to [get_pins {u_reset_*.stage*/RESET_B}]
