diff --git a/tb/prs_model_pkg.sv b/tb/prs_model_pkg.sv
index 0c7e7be..53b0262 100644
--- a/tb/prs_model_pkg.sv
+++ b/tb/prs_model_pkg.sv
@@ -635,4 +635,35 @@ package prs_model_pkg;
     return results[0];
   endfunction
 
+  // ARBITER
+  // PRS_ECO selects the ECO revision, in which the deepest backlog goes first and round robin decides
+  // only among ties.
+`ifdef PRS_ECO
+  localparam bit DEEPEST_BACKLOG = 1;
+`else
+  localparam bit DEEPEST_BACKLOG = 0;
+`endif
+
+  // Lanes that may be picked, from those with a vector not yet granted and their backlog registers.
+  function automatic bit [LANES-1:0] arbiter_candidates(bit [LANES-1:0] eligible, int backlog [LANES]);
+    bit [LANES-1:0] candidates;
+    candidates = eligible;
+    if (DEEPEST_BACKLOG)
+      for (int lane = 0; lane < LANES; lane++)
+        for (int other = 0; other < LANES; other++)
+          if (eligible[other] && backlog[other] > backlog[lane])
+            candidates[lane] = 0;
+    return candidates;
+  endfunction
+
+  // The first candidate after the lane granted last, which comes last itself; -1 with none eligible.
+  function automatic int arbiter_pick(bit [LANES-1:0] eligible, int backlog [LANES], int last);
+    bit [LANES-1:0] candidates;
+    candidates = arbiter_candidates(eligible, backlog);
+    for (int step = 1; step <= LANES; step++)
+      if (candidates[(last + step) % LANES])
+        return (last + step) % LANES;
+    return -1;
+  endfunction
+
 endpackage
diff --git a/tb/prs_tb.sv b/tb/prs_tb.sv
index 925930f..1b9da73 100644
--- a/tb/prs_tb.sv
+++ b/tb/prs_tb.sv
@@ -1314,6 +1314,174 @@ module prs_tb;
       wait_drained();
     endtask
 
+    // DEEPEST BACKLOG
+    // With no downstream credit, each lane's first three vectors wait in the merge and the rest in the lane,
+    // so every backlog is known. A single credit, given once the lanes have settled, then makes one pick,
+    // which must be the model arbiter's. The bench follows the pointer from its reset value.
+    static int order_last;
+    static int order_picks;
+    static int order_by_backlog;
+    static int order_ties [PORTS][PORTS];
+    static int order_all_equal;
+    static int order_waiting [PORTS];
+    static int order_buffered [PORTS];
+    static int order_lanes [$];
+
+    static task automatic settle_lanes();
+      while (tx_queue[0].size() + tx_queue[1].size() + tx_queue[2].size() + tx_queue[3].size() > 0 ||
+             tx_busy[0] || tx_busy[1] || tx_busy[2] || tx_busy[3])
+        @(negedge clk);
+      wait_cycles(400);
+    endtask
+
+    static task automatic order_send(int port, int count);
+      for (int i = 0; i < count; i++)
+        send(port, workload_frame(1));
+      order_waiting[port] += count;
+      while (order_buffered[port] < LINK_CREDITS && order_waiting[port] > 0) begin
+        order_buffered[port]++;
+        order_waiting[port]--;
+      end
+    endtask
+
+    static task automatic order_grant(string what);
+      bit [PORTS-1:0] eligible;
+      bit [PORTS-1:0] deepest;
+      int             backlog [PORTS];
+      int             expected_lane;
+      int             lane;
+      int             largest;
+      for (int p = 0; p < PORTS; p++) begin
+        eligible[p] = order_buffered[p] > 0;
+        backlog[p] = order_waiting[p] > 7 ? 7 : order_waiting[p];
+      end
+      expected_lane = arbiter_pick(eligible, backlog, order_last);
+
+      // the cases met, by the specification's rule whatever the revision
+      largest = -1;
+      for (int p = 0; p < PORTS; p++)
+        if (eligible[p] && backlog[p] > largest)
+          largest = backlog[p];
+      for (int p = 0; p < PORTS; p++)
+        deepest[p] = eligible[p] && backlog[p] == largest;
+      if (deepest != eligible)
+        order_by_backlog++;
+      if ($countones(deepest) == 2)
+        for (int a = 0; a < PORTS; a++)
+          for (int b = a + 1; b < PORTS; b++)
+            if (deepest[a] && deepest[b])
+              order_ties[a][b]++;
+      if (deepest == 4'hf)
+        order_all_equal++;
+
+      lane = -1;
+      credit_force = 1;
+      for (int i = 0; i < 40; i++) begin
+        @(negedge clk);
+        if (vec_valid === 1'b1) begin
+          if (lane >= 0)
+            miss($sformatf("%s: two vectors for one credit", what));
+          lane = vec_meta[META_LANE +: 2];
+        end
+      end
+      order_picks++;
+      order_lanes.push_back(lane);
+      if (lane != expected_lane)
+        miss($sformatf("%s: lane %0d granted, expected lane %0d (buffers %0d %0d %0d %0d, backlogs %0d %0d %0d %0d, last %0d)",
+                       what, lane, expected_lane, order_buffered[0], order_buffered[1], order_buffered[2],
+                       order_buffered[3], backlog[0], backlog[1], backlog[2], backlog[3], order_last));
+      if (lane < 0)
+        return;
+      order_last = lane;
+      order_buffered[lane]--;
+      if (order_waiting[lane] > 0) begin
+        order_waiting[lane]--;
+        order_buffered[lane]++;
+      end
+    endtask
+
+    // Frames per port, then grants one at a time until the merge is empty; after `pause` grants the
+    // credits stay withheld while `more` frames reach port `late`.
+    static task automatic order_round(input string what, input int counts [PORTS], input int pause = -1,
+                                      input int late = 0, input int more = 0);
+      int grants;
+      for (int p = 0; p < PORTS; p++)
+        order_send(p, counts[p]);
+      settle_lanes();
+      grants = 0;
+      while (order_buffered[0] + order_buffered[1] + order_buffered[2] + order_buffered[3] > 0) begin
+        if (grants == pause) begin
+          order_send(late, more);
+          settle_lanes();
+        end
+        order_grant($sformatf("%s, grant %0d", what, grants));
+        grants++;
+      end
+    endtask
+
+    static task automatic test_backlog_order();
+      int        tenants [$];
+      bit [63:0] selects [$];
+      int        missing;
+      tenants = '{1};
+      selects = '{random_select()};
+      core_reset();
+      wait_core_ready();
+      standard_config(tenants, selects);
+      write_entry(TARGET_MERGE_CTRL, 0, 4'h0, 0);
+      credit_hold = 1;
+      credit_delay_max = 0;
+      for (int p = 0; p < PORTS; p++) begin
+        gap_percent[p] = 0;
+        order_waiting[p] = 0;
+        order_buffered[p] = 0;
+        for (int q = 0; q < PORTS; q++)
+          order_ties[p][q] = 0;
+      end
+      order_last = PORTS - 1;
+      order_lanes.delete();
+      order_picks = 0;
+      order_by_backlog = 0;
+      order_all_equal = 0;
+      set_enable(1);
+
+      // all four equal from the reset value of the pointer: 0, 1, 2, 3
+      order_round("all equal", '{5, 5, 5, 5});
+      if (order_lanes[0] != 0 || order_lanes[1] != 1 || order_lanes[2] != 2 || order_lanes[3] != 3)
+        miss($sformatf("first grants after the reset went to lanes %0d %0d %0d %0d, expected 0 1 2 3", order_lanes[0],
+                       order_lanes[1], order_lanes[2], order_lanes[3]));
+
+      // strict order, and a lane made the deepest while the credits are withheld
+      order_round("strict order", '{4, 7, 5, 9}, 3, 0, 7);
+
+      // every pair tied above two shallower lanes
+      for (int a = 0; a < PORTS; a++)
+        for (int b = a + 1; b < PORTS; b++) begin
+          int counts [PORTS];
+          for (int p = 0; p < PORTS; p++)
+            counts[p] = p == a || p == b ? 6 : 4;
+          order_round($sformatf("lanes %0d and %0d tied", a, b), counts);
+        end
+
+      // a lane that stays the shallowest, and backlogs held at 7
+      order_round("shallowest", '{12, 3, 10, 7});
+
+      missing = 0;
+      for (int a = 0; a < PORTS; a++)
+        for (int b = a + 1; b < PORTS; b++)
+          if (order_ties[a][b] == 0) begin
+            missing++;
+            miss($sformatf("lanes %0d and %0d never tied at the largest backlog", a, b));
+          end
+      if (order_by_backlog == 0 || order_all_equal == 0)
+        miss("the grants met no backlog difference or no four-way tie");
+      $display("backlog order: %0d grants checked, %0d with a shallower lane passed over, %0d with all four tied, %0d of 6 pairs tied",
+               order_picks, order_by_backlog, order_all_equal, 6 - missing);
+      credit_hold = 0;
+      wait_drained();
+      wait_credits_back();
+    endtask
+
     // CORE RESET
     static task automatic test_core_reset();
       int        tenants [$];
@@ -2507,7 +2675,10 @@ module prs_tb;
         steps::test_random();
         steps::test_keys();
       end
-      "credits":       steps::test_credits();
+      "credits": begin
+        steps::test_credits();
+        steps::test_backlog_order();
+      end
       "core_reset":    steps::test_core_reset();
       "apb_reset":     steps::test_apb_reset();
       "both_resets":   steps::test_both_resets();
