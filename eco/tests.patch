diff -ruN a/tests/formal/sequencer_core.sv b/tests/formal/sequencer_core.sv
--- a/tests/formal/sequencer_core.sv	2026-12-24 00:55:26.712221492 +0000
+++ b/tests/formal/sequencer_core.sv	2026-12-24 01:10:55.025638368 +0000
@@ -24,6 +24,7 @@
     input  wire [1:0]   open_done,
     input  wire [1:0]   chan_reset,
     input  wire [1:0]   page_cut,
+    input  wire [1:0]   page_out,
     input  wire [1:0]   word_credit,
 
     input  wire         arm_req,
@@ -257,6 +258,7 @@
         .open_done       (open_done),
         .chan_reset      (chan_reset),
         .page_cut        (page_cut),
+        .page_out        (page_out),
         .arm_req         (arm_req),
         .arm_row         (arm_row),
         .arm_ack         (arm_ack),
@@ -313,6 +315,18 @@
         end
     end
 
+    // Start the North outputs at their reset value
+    // They have no clear pin and load it only at the first edge, so both copies
+    // would otherwise start from free values.
+    always @(*) begin
+        if (!started) begin
+            assume (!u_stripe_seq.seq_sts_ready);
+            assume (!u_stripe_seq.seq_cmd_valid);
+            assume (u_stripe_seq.seq_cmd_die == 3'd0);
+            assume (u_stripe_seq.seq_cmd_row == 24'd0);
+        end
+    end
+
     // Hold the link in reset with the core
     // Both come from synchronizers on clk_core, and the link's source is
     // rst_core_n and rst_cfg_n combined, so it never leaves reset first.
@@ -322,6 +336,24 @@
         end
     end
 
+    // Open a page on a channel only after its open is reported
+    // The channel sets its page flag at the edge after open_done, the edge at
+    // which the sequencer drops the channel's started job.
+    reg [1:0] past_open_done = 2'b00;
+    reg [1:0] past_page_out = 2'b00;
+
+    always @(posedge clk) begin
+        past_open_done <= open_done;
+        past_page_out <= page_out;
+    end
+
+    always @(*) begin
+        if (started) begin
+            assume (!page_out[0] || past_page_out[0] || past_open_done[0]);
+            assume (!page_out[1] || past_page_out[1] || past_open_done[1]);
+        end
+    end
+
 `ifndef FREE
     // Invariants of the unchanged logic
     // Both copies prove them along with the comparison. They rule out the
diff -ruN a/tests/tready/run.sh b/tests/tready/run.sh
--- a/tests/tready/run.sh	2026-12-24 00:55:26.712691364 +0000
+++ b/tests/tready/run.sh	2026-12-24 00:55:26.739445573 +0000
@@ -37,7 +37,11 @@
   design=("$netlist" "$work/cells.v" tests/scan/sg13g2_slgcp_1.v)
 else
   echo "tready: RTL"
-  read -r -a files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
+  if [ -f design.json ]; then
+    read -r -a files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
+  else
+    files=(rtl/*.v)
+  fi
   design=("${files[@]}" tests/scan/sg13g2_slgcp_1.v)
 fi
 
@@ -55,8 +59,8 @@
 # Run the core reset test and list each fall
 echo "tready: running +test=reset_core $*"
 timeout 1800 "$work/obj/Vfsa_tb" +test=reset_core "$@" +period_ns=8.695 > "$work/reset_core.log" 2>&1 || true
-printf "%-18s %-18s %-14s %s\n" "clk_in phase ns" "clk_core phase ns" "edges ready" "words dropped"
-awk '/^PHASE/ { printf "%-18s %-18s %-14s %s\n", $3, $5, $7, $9 }' "$work/reset_core.log"
+printf "%-18s %-18s %-12s %-14s %s\n" "clk_cfg phase ns" "clk_in gap ns" "edges ready" "edges expected" "words dropped"
+awk '/^PHASE/ { printf "%-18s %-18s %-12s %-14s %s\n", $3, $5, $7, $9, $11 }' "$work/reset_core.log"
 grep "^ERROR\|clk_in edges at most" "$work/reset_core.log" || true
 [ "$(grep -c '^PHASE' "$work/reset_core.log")" -eq 8 ] || fail "eight core resets expected, see $work/reset_core.log"
 last=$(grep -v '^- ' "$work/reset_core.log" | tail -1)
diff -ruN a/tests/xcheck/fsa_xcheck_tb.v b/tests/xcheck/fsa_xcheck_tb.v
--- a/tests/xcheck/fsa_xcheck_tb.v	2026-12-24 00:55:26.713153691 +0000
+++ b/tests/xcheck/fsa_xcheck_tb.v	2026-12-24 00:55:26.739637122 +0000
@@ -8,10 +8,10 @@
     reg clk_cfg  = 1'b0;
     reg clk_in   = 1'b0;
     reg clk_nand = 1'b0;
-    reg rst_core_n = 1'b0;
-    reg rst_cfg_n  = 1'b0;
-    reg rst_in_n   = 1'b0;
-    reg rst_nand_n = 1'b0;
+    reg rst_core_n = 1'bx;
+    reg rst_cfg_n  = 1'bx;
+    reg rst_in_n   = 1'bx;
+    reg rst_nand_n = 1'bx;
 
     reg         in_tvalid = 1'b0;
     reg  [63:0] in_tdata  = 64'd0;
@@ -165,16 +165,50 @@
         end
     end
 
+    // Read the ports once the clocks have run this many clk_cfg cycles with
+    // every reset low. Fewer cycles than the specification's are given only to
+    // see the check fail.
+    integer power_up_cycles;
+
     initial begin
-        $display("xcheck: resets asserted");
-        #200;
+        if (!$value$plusargs("cycles=%d", power_up_cycles)) begin
+            power_up_cycles = 4;
+        end
+    end
+
+    // Start reading after the cycles of the power-up order, with the resets still low
+    integer cfg_cycles = 0;
+    reg     checking_from_reset = 1'b0;
+
+    always @(posedge clk_cfg) begin
+        cfg_cycles = cfg_cycles + 1;
+        if (cfg_cycles == power_up_cycles + 1 && !rst_core_n && !rst_cfg_n) begin
+            checking = 1'b1;
+            checking_from_reset = 1'b1;
+            $display("xcheck: %0d clk_cfg cycles with the resets low, checking control outputs from %t",
+                     power_up_cycles, $time);
+        end
+    end
+
+    // Drive the resets low just after power-up, so that the first stage of
+    // each reset capture sees a falling edge as it would at the pin.
+    initial begin
+        #0.001;
+        rst_core_n = 1'b0;
+        rst_cfg_n  = 1'b0;
+        rst_in_n   = 1'b0;
+        rst_nand_n = 1'b0;
+        $display("xcheck: resets asserted from power-up");
+        #199.999;
+        if (!checking) begin
+            $display("xcheck: resets released before the ports were read");
+        end
         rst_core_n = 1'b1;
         rst_cfg_n  = 1'b1;
         rst_in_n   = 1'b1;
         rst_nand_n = 1'b1;
         #500;
-        checking = 1'b1;
-        $display("xcheck: resets released, checking control outputs");
+        $display("xcheck: resets released, still checking control outputs");
 
         // Arm a start row
         @(posedge clk_cfg);
@@ -215,7 +249,7 @@
                          control_name[index], output_errors[index], output_first[index]);
             end
         end
-        if (errors == 0 && samples > 1000 && commands == 2 && beats >= 4208) begin
+        if (errors == 0 && samples > 1000 && commands == 2 && beats >= 4208 && checking_from_reset) begin
             $display("XCHECK PASS");
         end else begin
             $display("XCHECK FAIL");
diff -ruN a/tests/xcheck/run.sh b/tests/xcheck/run.sh
--- a/tests/xcheck/run.sh	2026-12-24 00:55:26.713211229 +0000
+++ b/tests/xcheck/run.sh	2026-12-24 00:55:26.739808454 +0000
@@ -9,9 +9,18 @@
 : "${PDK_ROOT:=/opt/pdk}"
 cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
 srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
-rtl=${XCHECK_RTL:-$files}
-design=${XCHECK_RTL:-the RTL}
+
+# Take the netlist given, or the RTL of this tree
+if [ -n "${XCHECK_RTL:-}" ]; then
+  rtl=$XCHECK_RTL
+  design=$XCHECK_RTL
+elif [ -f design.json ]; then
+  rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
+  design="the RTL"
+else
+  rtl=$(ls rtl/*.v | tr '\n' ' ')
+  design="the RTL"
+fi
 
 # Build with the kit's cell and memory models
 # Icarus reports each edge-sensitive ifnone path of the cells as unsupported.
@@ -26,5 +35,5 @@
 
 # Run and read the verdict
 echo "xcheck: running"
-vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
+vvp -n "$work/xcheck.vvp" "$@" | tee "$work/xcheck.log"
 grep -q "^XCHECK PASS" "$work/xcheck.log"
