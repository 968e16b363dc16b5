diff --git a/rtl/merge/prs_merge_arbiter.sv b/rtl/merge/prs_merge_arbiter.sv
index 0a86b45..f7fd5ac 100644
--- a/rtl/merge/prs_merge_arbiter.sv
+++ b/rtl/merge/prs_merge_arbiter.sv
@@ -1,17 +1,31 @@
-// Round-robin arbiter over the four lane buffers of the merge.
+// Arbiter over the four lane buffers of the merge, deepest backlog first and round robin among ties.
 module prs_merge_arbiter (
   input  logic            clk,
   input  logic            reset,
   input  logic            allow,                       // parse enable and a downstream credit
   input  logic [3:0]      request,                     // lanes with a vector not yet granted
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [3:0][2:0] backlog,                     // registered link backlog, read only by the arbiter ECO
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [3:0][2:0] backlog,                     // registered link backlog
   output logic [3:0]      pick,                        // grant made this cycle
   output logic [3:0]      grant                        // registered grant
 );
 
   logic [1:0] last_q;                                  // lane granted last
+  logic [3:0] deeper;                                  // another requesting lane reports more
+  logic [3:0] candidate;
+
+  // DEEPEST BACKLOG
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      deeper[lane] = 1'b0;
+      for (int other = 0; other < 4; other++) begin
+        if (other != lane && request[other] && backlog[other] > backlog[lane]) begin
+          deeper[lane] = 1'b1;
+        end
+      end
+    end
+  end
+
+  assign candidate = request & ~deeper;
 
   // PICK
   // The search runs from the lane after the last grant, and a nearer lane
@@ -19,7 +33,7 @@ module prs_merge_arbiter (
   always_comb begin
     pick = 4'd0;
     for (int step = 4; step >= 1; step--) begin
-      if (request[2'(last_q + 2'(step))]) begin
+      if (candidate[2'(last_q + 2'(step))]) begin
         pick = 4'd1 << 2'(last_q + 2'(step));
       end
     end
