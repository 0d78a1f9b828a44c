diff -ruN a/rtl/afifo.v b/rtl/afifo.v
--- a/rtl/afifo.v	2026-12-24 00:59:49.739702653 +0000
+++ b/rtl/afifo.v	2026-12-24 00:59:49.743737282 +0000
@@ -17,7 +17,8 @@
   input  wire             rd_ready,
   output wire [WIDTH-1:0] rd_data,
   output wire             rd_blocked,
-  output wire             rd_peer_reset
+  output wire             rd_peer_reset,
+  output wire             rd_flush
 );
 
   localparam DEPTH = 1 << ADDR_BITS;
@@ -142,6 +143,7 @@
   assign rd_blocked    = ~rd_idle | rd_ack | ~wr_idle_sync | wr_ack_sync;
   assign rd_valid      = ~rd_blocked & ~rd_empty;
   assign rd_peer_reset = ~wr_idle_sync;
+  assign rd_flush      = rd_clear;
   assign rd_data       = storage[rd_binary[ADDR_BITS-1:0]];
 
   // Advance or clear the read pointer
diff -ruN a/rtl/channel_out.v b/rtl/channel_out.v
--- a/rtl/channel_out.v	2026-12-24 00:59:49.739804184 +0000
+++ b/rtl/channel_out.v	2026-12-24 00:59:49.743144640 +0000
@@ -15,6 +15,7 @@
   input  wire         open_req,
   output reg          open_done,
   output reg          page_cut,
+  output wire         page_out,
   input  wire         clk_nand,
   input  wire         rst_nand_n,
   output reg          ch_valid,
@@ -36,6 +37,7 @@
   wire [32:0] beat_write;
   wire        nand_blocked;
   wire        core_in_reset;
+  wire        nand_flush;
   wire        head_valid;
   wire        head_pop;
   wire [32:0] head;
@@ -45,7 +47,8 @@
   reg  [STAGE_BITS:0]      stage_read;
   wire [66*STAGE_DEPTH-1:0] stage_flat;
   wire                     stage_empty = (stage_write == stage_read);
-  wire                     stage_push  = in_valid & ~core_blocked;
+  reg  [2:0]               drop_count;
+  wire                     stage_push  = in_valid & ~core_blocked & (drop_count == 3'd0);
   wire [65:0]              stage_head  = stage_flat[66*stage_read[STAGE_BITS-1:0] +: 66];
   wire                     stage_pop;
 
@@ -64,6 +67,19 @@
     end
   endgenerate
 
+  // Drop the words of a job that a channel reset dropped
+  // The drain stops issuing only once chan_reset is set, one cycle into the
+  // block, and a word reaches this input seven cycles after its issue at an
+  // encoder width of 32. Words are therefore dropped until seven cycles after
+  // the block ends, whatever its length. The drain issues again ten cycles
+  // after the block at the earliest, so no word of a later job is dropped.
+  always @(posedge clk_core) begin
+    if (core_blocked)
+      drop_count <= 3'd7;
+    else if (drop_count != 3'd0)
+      drop_count <= drop_count - 3'd1;
+  end
+
   // Move the staging pointers, cleared while the channel is blocked
   always @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
@@ -195,15 +211,17 @@
   end
 
   // Page sent, core side
-  // A die page is open on the channel from its open until its last beat is
-  // taken, so the open and sent toggles differ while it is out. The flag
-  // follows them only while the channel is unblocked, because a clk_nand reset
-  // clears both toggles and the flag must still show the page when the reset
-  // is seen.
+  // A die page is out on the channel from its open until the core sees its
+  // sent toggle. The toggle keeps its value through a clk_nand reset until
+  // the flush clears it, which the core sees at least three cycles after
+  // chan_reset rises, so the cut is judged one cycle after chan_reset rises,
+  // once every toggle sent before the reset has passed the synchronizer.
   reg  sent_toggle;
   wire sent_sync;
   reg  sent_seen;
   reg  page_open;
+  reg  cut_judged;
+  wire sent_new = (sent_sync != sent_seen);
 
   sync_bit #(.RESET_VALUE(1'b0)) u_core_sent (
     .clk   (clk_core),
@@ -218,12 +236,23 @@
       page_open <= 1'b0;
     end else begin
       sent_seen <= sent_sync;
-      page_open <= ~core_blocked & (open_ack_seen ^ sent_seen);
+      if (cut_judged)
+        page_open <= 1'b0;
+      else if (open_done)
+        page_open <= 1'b1;
+      else if (sent_new)
+        page_open <= 1'b0;
     end
   end
 
+  always @(posedge clk_core) begin
+    cut_judged <= chan_reset;
+  end
+
+  assign page_out = page_open;
+
   // Return a credit per popped word and report the channel state
-  // A channel that blocks with a die page still open has cut that page.
+  // A channel that blocks with a die page still out has cut that page.
   always @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       word_credit <= 1'b0;
@@ -232,7 +261,7 @@
     end else begin
       word_credit <= stage_pop;
       chan_reset  <= core_blocked;
-      page_cut    <= core_blocked & ~chan_reset & page_open;
+      page_cut    <= chan_reset & ~cut_judged & page_open & ~sent_new;
     end
   end
 
@@ -256,7 +285,8 @@
     .rd_ready      (head_pop),
     .rd_data       (head),
     .rd_blocked    (nand_blocked),
-    .rd_peer_reset (core_in_reset)
+    .rd_peer_reset (core_in_reset),
+    .rd_flush      (nand_flush)
   );
 
   // Page open request, clk_nand side
@@ -303,11 +333,11 @@
   // A new page opens only once the last beat of the previous one is taken,
   // so the open and sent toggles never run more than one page apart. A page
   // completed with zero beats is not reported, because the core half that
-  // opened it has been reset.
-  always @(posedge clk_nand or negedge rst_nand_n) begin
-    if (!rst_nand_n)
-      sent_toggle <= 1'b0;
-    else if (nand_blocked)
+  // opened it has been reset. The toggle has no reset of its own and is
+  // cleared with the FIFO pointers, only after the core side has seen the
+  // block, so a reset just after a page's last beat cannot hide that beat.
+  always @(posedge clk_nand) begin
+    if (nand_flush)
       sent_toggle <= 1'b0;
     else if (final_sent)
       sent_toggle <= ~sent_toggle;
diff -ruN a/rtl/configuration.v b/rtl/configuration.v
--- a/rtl/configuration.v	2026-12-24 00:59:49.739872822 +0000
+++ b/rtl/configuration.v	2026-12-24 00:59:49.743312445 +0000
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
--- a/rtl/fsa.v	2026-12-24 00:59:49.739980334 +0000
+++ b/rtl/fsa.v	2026-12-24 00:59:49.743380152 +0000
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
@@ -337,6 +329,7 @@
     wire [1:0] open_req;
     wire [1:0] open_done;
     wire [1:0] page_cut;
+    wire [1:0] page_out;
 
     channel_out u_channel0 (
         .clk_core       (clk_core),
@@ -353,6 +346,7 @@
         .open_req       (open_req[0]),
         .open_done      (open_done[0]),
         .page_cut       (page_cut[0]),
+        .page_out       (page_out[0]),
         .ch_valid       (ch0_valid),
         .ch_ready       (ch0_ready),
         .ch_data        (ch0_data),
@@ -375,6 +369,7 @@
         .open_req       (open_req[1]),
         .open_done      (open_done[1]),
         .page_cut       (page_cut[1]),
+        .page_out       (page_out[1]),
         .ch_valid       (ch1_valid),
         .ch_ready       (ch1_ready),
         .ch_data        (ch1_data),
@@ -399,7 +394,7 @@
     ) u_stripe_seq (
         .clk             (clk_core),
         .rst_n           (core_rst_n),
-        .link_rst_n      (core_link_rst_n),
+        .link_rst_n      (link_rst_n),
         .seq_rb          (seq_rb),
         .seq_cmd_valid   (seq_cmd_valid),
         .seq_cmd_ready   (seq_cmd_ready),
@@ -433,6 +428,7 @@
         .open_done       (open_done),
         .chan_reset      (chan_reset),
         .page_cut        (page_cut),
+        .page_out        (page_out),
         .arm_req         (arm_req),
         .arm_row         (arm_row),
         .arm_ack         (arm_ack),
@@ -449,7 +445,7 @@
     configuration u_config (
         .clk           (clk_cfg),
         .rst_n         (cfg_rst_n),
-        .link_rst_n    (cfg_link_rst_n),
+        .link_rst_n    (link_rst_n),
         .test_mode     (test_mode),
         .cfg_awvalid   (cfg_awvalid),
         .cfg_awready   (cfg_awready),
diff -ruN a/rtl/ingest.v b/rtl/ingest.v
--- a/rtl/ingest.v	2026-12-24 00:59:49.740019658 +0000
+++ b/rtl/ingest.v	2026-12-24 00:59:49.743488615 +0000
@@ -42,7 +42,10 @@
     /* verilator lint_off PINCONNECTEMPTY */
     .rd_blocked    (),
     /* verilator lint_on PINCONNECTEMPTY */
-    .rd_peer_reset (in_reset)
+    .rd_peer_reset (in_reset),
+    /* verilator lint_off PINCONNECTEMPTY */
+    .rd_flush      ()
+    /* verilator lint_on PINCONNECTEMPTY */
   );
 
   assign word_data = head[63:0];
diff -ruN a/rtl/reset_capture.v b/rtl/reset_capture.v
--- a/rtl/reset_capture.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/reset_capture.v	2026-12-24 00:59:49.743520976 +0000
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
--- a/rtl/stripe_seq.v	2026-12-24 00:59:49.740186821 +0000
+++ b/rtl/stripe_seq.v	2026-12-24 00:59:49.743768761 +0000
@@ -44,6 +44,7 @@
     input  wire [1:0]   open_done,
     input  wire [1:0]   chan_reset,
     input  wire [1:0]   page_cut,
+    input  wire [1:0]   page_out,
 
     input  wire         arm_req,
     input  wire [23:0]  arm_row,
@@ -89,7 +90,6 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             ready_busy <= 8'd0;
-            seq_sts_ready <= 1'b0;
             status_valid <= 1'b0;
             status_die <= 3'd0;
             status_fail <= 1'b0;
@@ -97,7 +97,6 @@
             parity_active <= 2'b11;
         end else begin
             ready_busy <= seq_rb;
-            seq_sts_ready <= 1'b1;
             status_valid <= seq_sts_valid & seq_sts_ready;
             if (seq_sts_valid & seq_sts_ready) begin
                 status_die <= seq_sts_die;
@@ -108,6 +107,17 @@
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
 
@@ -412,6 +422,12 @@
             wire [7:0] cut0_mask = (page_cut[0] & channel_started[0] & (channel_context[0] == context_index)) ? (8'd1 << channel_die[2:0]) : 8'd0;
             wire [7:0] cut1_mask = (page_cut[1] & channel_started[1] & (channel_context[1] == context_index)) ? (8'd1 << channel_die[5:3]) : 8'd0;
 
+            // A started die page stays out on its channel until its last beat is
+            // taken or its cut is judged, and the record waits for either, so that a
+            // status taken just after a clk_nand reset cannot hand it over before
+            // the drain-failed bit is set.
+            wire [1:0] page_out_here = page_out & channel_started & {channel_context[1] == context_index, channel_context[0] == context_index};
+
             // Track the stripe
             always @(posedge clk or negedge rst_n) begin
                 if (!rst_n) begin
@@ -523,7 +539,7 @@
             assign context_closed[context_index] = closed;
             assign context_parity_sent[context_index] = parity_sent;
             assign context_first_command[context_index] = first_command;
-            assign context_complete[context_index] = active & closed & parity_sent & (drain_wait == 8'd0) & (status_wait == 8'd0);
+            assign context_complete[context_index] = active & closed & parity_sent & (drain_wait == 8'd0) & (status_wait == 8'd0) & (page_out_here == 2'b00);
             assign context_pages[context_index*3 +: 3] = pages;
             assign context_used[context_index*8 +: 8] = used;
             assign context_row[context_index*24 +: 24] = row;
@@ -738,8 +754,9 @@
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
@@ -749,14 +766,20 @@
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
