diff -ruN a/rtl/configuration.v b/rtl/configuration.v
--- a/rtl/configuration.v	2026-12-22 08:35:36.838324971 +0000
+++ b/rtl/configuration.v	2026-12-22 10:04:15.640704585 +0000
@@ -58,7 +58,9 @@
     assign write_fire = write_ready & cfg_awvalid & cfg_wvalid;
     assign write_address = cfg_awaddr[11:2];
 
-    always @(posedge clk or negedge rst_n) begin
+    // Clear the South outputs through D, not by a clear pin, so that their fall at a
+    // configuration reset is timed against the output budget like any other change.
+    always @(posedge clk) begin
         if (!rst_n) begin
             write_ready <= 1'b0;
         end else begin
@@ -66,7 +68,7 @@
         end
     end
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge clk) begin
         if (!rst_n) begin
             write_response <= 1'b0;
         end else if (write_fire) begin
@@ -79,7 +81,6 @@
     assign cfg_awready = write_ready;
     assign cfg_wready = write_ready;
     assign cfg_bvalid = write_response;
-    assign cfg_bresp = 2'b00;
 
     // Decode register writes
     wire write_ctrl;
@@ -90,6 +91,22 @@
     assign write_start_row = write_fire & (write_address == ADDRESS_START_ROW);
     assign write_pop = write_fire & (write_address == ADDRESS_RECORD_POP);
 
+    // Refuse START_ROW with SLVERR while the link is held in reset
+    reg  write_error;
+    wire start_row_taken;
+
+    assign start_row_taken = write_start_row & link_rst_n;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            write_error <= 1'b0;
+        end else if (write_fire) begin
+            write_error <= write_start_row & ~link_rst_n;
+        end
+    end
+
+    assign cfg_bresp = {write_error, 1'b0};
+
     // CTRL
     reg irq_enable;
     wire irq_enable_next;
@@ -113,7 +130,7 @@
         for (byte_index = 0; byte_index < 3; byte_index = byte_index + 1) begin : g_start_row
             clock_gate u_gate (
                 .clk       (clk),
-                .enable    (write_start_row & cfg_wstrb[byte_index]),
+                .enable    (start_row_taken & cfg_wstrb[byte_index]),
                 .test_mode (test_mode),
                 .gclk      (start_row_clock[byte_index])
             );
@@ -146,8 +163,8 @@
     // Send the row arm request
     // A START_ROW write while a request is in flight sets arm_wanted again, so the
     // core always ends up with the last value written. A write while the link is
-    // held in reset, which lasts two cycles past the end of a core reset, does not
-    // arm the row.
+    // held in reset is refused: START_ROW keeps its value, and arm_wanted, which
+    // the link reset holds clear, is not armed.
     reg  arm_toggle;
     reg  arm_wanted;
     wire arm_in_flight;
@@ -304,7 +321,7 @@
     // Interrupt
     reg irq;
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge clk) begin
         if (!rst_n) begin
             irq <= 1'b0;
         end else begin
@@ -318,7 +335,7 @@
     assign read_fire = read_ready & cfg_arvalid;
     assign row_armed_status = row_armed | arm_wanted | arm_in_flight;
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge clk) begin
         if (!rst_n) begin
             read_ready <= 1'b0;
         end else begin
@@ -351,7 +368,7 @@
         endcase
     end
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge clk) begin
         if (!rst_n) begin
             read_data <= 32'd0;
         end else if (read_fire) begin
@@ -359,7 +376,7 @@
         end
     end
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge clk) begin
         if (!rst_n) begin
             read_response <= 1'b0;
         end else if (read_fire) begin
diff -ruN a/rtl/fsa.v b/rtl/fsa.v
--- a/rtl/fsa.v	2026-12-22 08:35:36.838670909 +0000
+++ b/rtl/fsa.v	2026-12-22 09:36:04.010898367 +0000
@@ -69,24 +69,27 @@
     localparam ENC_WIDTH = 32;
 
     // Synchronize the resets
-    wire core_rst_n;
-    wire cfg_rst_n;
+    // The core reset is taken on clk_cfg like the configuration reset, so both domains
+    // and the link between them assert and release at clk_cfg edges.
     wire in_rst_n;
     wire nand_rst_n;
-    wire link_rst_raw_n;
-    wire core_link_rst_n;
-    wire cfg_link_rst_n;
 
-    assign link_rst_raw_n = rst_core_n & rst_cfg_n;
+    // These resets clear the port registers through D and the other flops by their
+    // clear pins, so each is flopped both ways on purpose.
+    /* verilator lint_off SYNCASYNCNET */
+    wire core_rst_n;
+    wire cfg_rst_n;
+    wire link_rst_n;
+    /* verilator lint_on SYNCASYNCNET */
 
-    reset_sync u_reset_core (
-        .clk       (clk_core),
+    reset_capture u_reset_core (
+        .clk       (clk_cfg),
         .rst_n_in  (rst_core_n),
         .test_mode (test_mode),
         .rst_n_out (core_rst_n)
     );
 
-    reset_sync u_reset_cfg (
+    reset_capture u_reset_cfg (
         .clk       (clk_cfg),
         .rst_n_in  (rst_cfg_n),
         .test_mode (test_mode),
@@ -107,19 +110,8 @@
         .rst_n_out (nand_rst_n)
     );
 
-    reset_sync u_reset_link_core (
-        .clk       (clk_core),
-        .rst_n_in  (link_rst_raw_n),
-        .test_mode (test_mode),
-        .rst_n_out (core_link_rst_n)
-    );
-
-    reset_sync u_reset_link_cfg (
-        .clk       (clk_cfg),
-        .rst_n_in  (link_rst_raw_n),
-        .test_mode (test_mode),
-        .rst_n_out (cfg_link_rst_n)
-    );
+    // Hold the link in reset while either domain is
+    assign link_rst_n = core_rst_n & cfg_rst_n;
 
     // Ingest
     wire        word_valid;
@@ -399,7 +391,7 @@
     ) u_stripe_seq (
         .clk             (clk_core),
         .rst_n           (core_rst_n),
-        .link_rst_n      (core_link_rst_n),
+        .link_rst_n      (link_rst_n),
         .seq_rb          (seq_rb),
         .seq_cmd_valid   (seq_cmd_valid),
         .seq_cmd_ready   (seq_cmd_ready),
@@ -449,7 +441,7 @@
     configuration u_config (
         .clk           (clk_cfg),
         .rst_n         (cfg_rst_n),
-        .link_rst_n    (cfg_link_rst_n),
+        .link_rst_n    (link_rst_n),
         .test_mode     (test_mode),
         .cfg_awvalid   (cfg_awvalid),
         .cfg_awready   (cfg_awready),
diff -ruN a/rtl/reset_capture.v b/rtl/reset_capture.v
--- a/rtl/reset_capture.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/reset_capture.v	2026-12-22 09:23:15.678685850 +0000
@@ -0,0 +1,34 @@
+// Reset capture synchronizer
+
+module reset_capture (
+  input  wire clk,
+  input  wire rst_n_in,
+  input  wire test_mode,
+  output wire rst_n_out
+);
+
+  reg stage1;
+  reg stage2;
+  reg stage3;
+
+  // Capture the fall at once, so that no pulse is lost
+  always @(posedge clk or negedge rst_n_in) begin
+    if (!rst_n_in) begin
+      stage1 <= 1'b0;
+    end else begin
+      stage1 <= 1'b1;
+    end
+  end
+
+  // Assert and release on the clock
+  // These two stages have no clear, so the output changes only after an edge of clk
+  // and every flop it clears changes on a timed path.
+  always @(posedge clk) begin
+    stage2 <= stage1;
+    stage3 <= stage2;
+  end
+
+  // Pass the raw reset in test mode, so that a shifted 0 never resets a chain
+  assign rst_n_out = test_mode ? rst_n_in : stage3;
+
+endmodule
diff -ruN a/rtl/stripe_seq.v b/rtl/stripe_seq.v
--- a/rtl/stripe_seq.v	2026-12-22 08:35:36.839459696 +0000
+++ b/rtl/stripe_seq.v	2026-12-22 09:31:53.551898198 +0000
@@ -89,7 +89,6 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             ready_busy <= 8'd0;
-            seq_sts_ready <= 1'b0;
             status_valid <= 1'b0;
             status_die <= 3'd0;
             status_fail <= 1'b0;
@@ -97,7 +96,6 @@
             parity_active <= 2'b11;
         end else begin
             ready_busy <= seq_rb;
-            seq_sts_ready <= 1'b1;
             status_valid <= seq_sts_valid & seq_sts_ready;
             if (seq_sts_valid & seq_sts_ready) begin
                 status_die <= seq_sts_die;
@@ -108,6 +106,17 @@
         end
     end
 
+    // Take status once out of reset
+    // The North outputs are cleared through D, not by a clear pin, so that their fall
+    // at a core reset is timed against the output budget like any other change.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            seq_sts_ready <= 1'b0;
+        end else begin
+            seq_sts_ready <= 1'b1;
+        end
+    end
+
     // Link state, cleared by either domain's reset
     reg link_up;
 
@@ -738,8 +747,9 @@
     // Issue the program command
     // Only the valid bit depends on seq_rb. The die and row follow the check while
     // the command is not yet offered, and the reservation moves to a new die in
-    // STATE_SWITCH, one cycle after the command is raised.
-    always @(posedge clk or negedge rst_n) begin
+    // STATE_SWITCH, one cycle after the command is raised. The command outputs are
+    // cleared through D like seq_sts_ready.
+    always @(posedge clk) begin
         if (!rst_n) begin
             seq_cmd_valid <= 1'b0;
         end else if (recheck_command) begin
@@ -749,14 +759,20 @@
         end
     end
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge clk) begin
         if (!rst_n) begin
             seq_cmd_die <= 3'd0;
             seq_cmd_row <= 24'd0;
-            command_mask <= 8'd0;
         end else if (state == STATE_RECHOOSE) begin
             seq_cmd_die <= encoded_choice;
             seq_cmd_row <= context_row[dispatch_context*24 +: 24];
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            command_mask <= 8'd0;
+        end else if (state == STATE_RECHOOSE) begin
             command_mask <= choice;
         end
     end
