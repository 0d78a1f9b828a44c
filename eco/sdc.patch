diff -ruN a/flow/fsa/func.sdc b/flow/fsa/func.sdc
--- a/flow/fsa/func.sdc	2026-12-25 22:33:58.767921654 +0000
+++ b/flow/fsa/func.sdc	2026-12-25 22:34:04.893100726 +0000
@@ -16,6 +16,13 @@
 # Hold takes the specification's 0.05 ns and a 0.02 ns margin for the
 # chip's flat timing, so that sign-off holds the block to 0.07 ns.
 set_clock_uncertainty -hold 0.07 [all_clocks]
+# The chip may bring the clk_cfg and clk_core pins up to 0.15 ns apart at
+# every corner, so paths between the two clocks carry that on top, in both
+# directions.
+set_clock_uncertainty -setup 0.411 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
+set_clock_uncertainty -setup 0.672 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
+set_clock_uncertainty -hold 0.22 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
+set_clock_uncertainty -hold 0.22 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
 
 # Test inputs
 # The flow leaves scan_en free, so that hold repair covers the shift paths too.
@@ -100,11 +107,14 @@
 
 # Ingest FIFO, clk_in and clk_core
 # Pointers cross in Gray code and the flush handshake as levels, each into the
-# first stage of a two-flop synchronizer, so only the delay counts: each is
-# bounded by one period of the capturing clock, without a hold check.
+# first stage of a two-flop synchronizer, without a hold check. A pointer can
+# step at consecutive edges of the clock that launches it, so each bit is
+# bounded by the shorter of the two periods. The bits of a pointer then reach
+# the synchronizer within one launching period of each other, and a capturing
+# edge sees at most one step in flight.
 set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_in] -to [get_cells {u_ingest.u_fifo.*rd_wr*stage1*}]
 set_false_path -hold -from [get_clocks clk_in] -to [get_cells {u_ingest.u_fifo.*rd_wr*stage1*}]
-set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_ingest.u_fifo.*wr_rd*stage1*}]
+set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_ingest.u_fifo.*wr_rd*stage1*}]
 set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_ingest.u_fifo.*wr_rd*stage1*}]
 # A FIFO word is read straight from its storage flops, which were written at
 # least two clk_core edges before the synchronized pointer shows it, so the
@@ -115,7 +125,7 @@
 # Channel FIFOs and page-open toggles, clk_core and clk_nand
 # The same holds for both channels' FIFOs, and the page-open request, its
 # acknowledge and the page-sent toggles enter two-flop synchronizers too.
-set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_channel*.u_fifo.*rd_wr*stage1* u_channel*.u_nand_open.stage1*}]
+set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_channel*.u_fifo.*rd_wr*stage1* u_channel*.u_nand_open.stage1*}]
 set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_channel*.u_fifo.*rd_wr*stage1* u_channel*.u_nand_open.stage1*}]
 set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_nand] -to [get_cells {u_channel*.u_fifo.*wr_rd*stage1* u_channel*.u_core_open_ack.stage1* u_channel*.u_core_sent.stage1*}]
 set_false_path -hold -from [get_clocks clk_nand] -to [get_cells {u_channel*.u_fifo.*wr_rd*stage1* u_channel*.u_core_open_ack.stage1* u_channel*.u_core_sent.stage1*}]
@@ -127,12 +137,12 @@
 # Each reset port is asserted asynchronously and released through reset
 # synchronizers, so it gets a bound of one period of the fastest clock that it
 # resets in place of an input delay, and no hold check. rst_core_n and
-# rst_cfg_n also reach the clk_core link synchronizer. Each exception names
-# the synchronizers' clear pins, so that it covers them alone and not the
-# antenna diodes on the reset nets, nor the test-mode multiplexer inputs that
-# the case analysis of test_mode stops.
+# rst_cfg_n each clear only the first stage of a clk_cfg synchronizer. Each
+# exception names the synchronizers' clear pins, so that it covers them alone
+# and not the antenna diodes on the reset nets, nor the test-mode multiplexer
+# inputs that the case analysis of test_mode stops.
 set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}] \
-  -to [get_pins {u_reset_core.stage*/RESET_B u_reset_cfg.stage*/RESET_B u_reset_link_core.stage*/RESET_B u_reset_link_cfg.stage*/RESET_B}]
+  -to [get_pins {u_reset_core.stage1*/RESET_B u_reset_cfg.stage1*/RESET_B}]
 set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_in_n rst_nand_n}] \
   -to [get_pins {u_reset_in.stage*/RESET_B u_reset_nand.stage*/RESET_B}]
 set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_in_n rst_nand_n}] -to [get_pins {u_reset_*.stage*/RESET_B}]
diff -ruN a/flow/fsa/shift.sdc b/flow/fsa/shift.sdc
--- a/flow/fsa/shift.sdc	2026-12-25 22:33:58.768032091 +0000
+++ b/flow/fsa/shift.sdc	2026-12-25 22:33:58.773196602 +0000
@@ -12,6 +12,10 @@
 set_clock_uncertainty -setup 1.2 [all_clocks]
 # Hold carries the same 0.02 ns margin as in functional mode.
 set_clock_uncertainty -hold 0.07 [all_clocks]
+# Paths between clk_cfg and clk_core carry the 0.15 ns pin allowance of
+# functional mode too.
+set_clock_uncertainty -hold 0.22 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
+set_clock_uncertainty -hold 0.22 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
 
 # Test inputs
 # Select the scan path and pass the raw resets and clock gates in shift.
