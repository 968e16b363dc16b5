diff --git a/rtl/lane/prs_lane_leaf.sv b/rtl/lane/prs_lane_leaf.sv
index 010d5d4..5bd5579 100644
--- a/rtl/lane/prs_lane_leaf.sv
+++ b/rtl/lane/prs_lane_leaf.sv
@@ -44,8 +44,8 @@ module prs_lane_leaf
   assign match = ((slice ^ leaf[LEAF_VALUE +: 16]) & leaf[LEAF_MASK +: 16]) == 16'd0;
 
   // NEXT STATE AND STATUS
-  // This transition's overrun compare arrives apart from the sticky flag, so that a truncation
-  // end can be put at the head of the priority without a new register.
+  // A length field past the received bytes ends the parse ahead of every other condition. Its
+  // compare comes from the offset-update stage apart from the sticky flag.
   logic [3:0] next_state;
   logic       leaf_end;
   logic       parse_end;
@@ -53,10 +53,12 @@ module prs_lane_leaf
 
   assign next_state = match ? leaf[LEAF_MATCH_STATE +: 4] : leaf[LEAF_MISS_STATE +: 4];
   assign leaf_end = match ? leaf[LEAF_MATCH_END] : leaf[LEAF_MISS_END];
-  assign parse_end = leaf_end | end_offset_hit | end_limit_hit;
+  assign parse_end = overrun_hit | leaf_end | end_offset_hit | end_limit_hit;
 
   always_comb begin
-    if (leaf_end) begin
+    if (overrun_hit) begin
+      status = STATUS_TRUNC;
+    end else if (leaf_end) begin
       status = STATUS_DONE;
     end else if (end_offset_hit) begin
       status = STATUS_OFFSET;
