diff --git a/tb/prs_bench_pkg.sv b/tb/prs_bench_pkg.sv
index 4850be4..e22b91e 100644
--- a/tb/prs_bench_pkg.sv
+++ b/tb/prs_bench_pkg.sv
@@ -486,4 +486,80 @@ package prs_bench_pkg;
     return p;
   endfunction
 
+  // LENGTH GRAPH
+  // State 0 loops on itself with the length from the byte at len_offset plus len_add. Key byte 0 is window
+  // byte 1, and 0xee there ends the parse. Containers 0 and 13 take window bytes 0 and 52 on, and every
+  // transition marks L3.
+  function automatic void length_tenant(ref command_t list [$], input bit [3:0] lane_mask, input bit [3:0] tenant,
+                                        input bit [7:0] base, input int len_offset, input int len_add);
+    field_t f;
+    int     bits [$];
+    leaf_t  leaves [$];
+    f = field_rule(len_offset, 0, 8'hff, 0, len_add, 1);
+    f.mark_l3 = 1;
+    extract(f, 0, 0);
+    extract(f, 13, 52);
+    add_write(list, TARGET_FIELD, {tenant, 4'd0}, lane_mask, pack_field(f));
+    leaves.push_back(leaf(16'hee00, 16'hff00, 0, 0, 1, 0, 0));
+    add_root(list, lane_mask, base, 0, build_tree(list, lane_mask, bits, leaves));
+  endfunction
+
+  // A packet of the length graph whose last planned header sits at last_offset as header number headers,
+  // with its next offset and leaf end as given. The headers before it chain from 0 in steps of 2 or more
+  // and stay within the received bytes. Returns 0 where the bytes cannot be placed so.
+  function automatic bit length_frame(output frame_t p, input bit [3:0] tenant, input int len_offset,
+                                      input int len_add, input int length, input int headers,
+                                      input int last_offset, input int next_offset, input bit done);
+    bit set [160];
+    int received;
+    int at;
+    int left;
+    p = random_frame(length, tenant);
+    received = length > 128 ? 128 : length;
+    if (headers < 1 || last_offset < 2 * (headers - 1) || last_offset > received || last_offset > 127 ||
+        (headers == 1 && last_offset != 0))
+      return 0;
+    for (int i = 0; i < 160; i++)
+      set[i] = 0;
+
+    at = 0;
+    left = last_offset;
+    for (int header = 1; header <= headers; header++) begin
+      int step;
+      int field_at;
+      bit last;
+      bit [7:0] key;
+      last = header == headers;
+      if (last)
+        step = next_offset - at;
+      else if (header == headers - 1)
+        step = left;
+      else
+        step = $urandom_range(2, left - 2 * (headers - 1 - header));
+      key = last && done ? 8'hee : 8'h00;
+      if (at + 1 < received) begin
+        if (set[at+1] && p.data[at+1] != key)
+          return 0;
+        p.data[at+1] = key;
+        set[at+1] = 1;
+      end
+      else if (last && done)
+        return 0;
+      field_at = at + len_offset;
+      if (field_at < received) begin
+        if (step < len_add || step - len_add > 255 || (set[field_at] && p.data[field_at] != 8'(step - len_add)))
+          return 0;
+        p.data[field_at] = 8'(step - len_add);
+        set[field_at] = 1;
+      end
+      else if (step != len_add)
+        return 0;
+      if (!last) begin
+        at += step;
+        left -= step;
+      end
+    end
+    return 1;
+  endfunction
+
 endpackage
diff --git a/tb/prs_model_pkg.sv b/tb/prs_model_pkg.sv
index 0c7e7be..476dad6 100644
--- a/tb/prs_model_pkg.sv
+++ b/tb/prs_model_pkg.sv
@@ -417,6 +417,52 @@ package prs_model_pkg;
     return (i < p.length && i < 128) ? p.data[i] : 8'h00;
   endfunction
 
+  // LENGTH CHECK
+  // PRS_ECO selects the ECO revision, in which a length field past the received bytes ends the parse.
+`ifdef PRS_ECO
+  localparam bit LENGTH_CHECK = 1;
+`else
+  localparam bit LENGTH_CHECK = 0;
+`endif
+
+  // Cases of a transition with a length rule; one transition can fall under several.
+  localparam int LENGTH_IN_RANGE    = 0;   // o2 below the received count B
+  localparam int LENGTH_AT_END      = 1;   // o2 equal to B
+  localparam int LENGTH_ONE_PAST    = 2;   // o2 equal to B + 1
+  localparam int LENGTH_FAR_PAST    = 3;   // o2 above B + 1
+  localparam int LENGTH_ZERO_PAST   = 4;   // field of zero, o + len_add past B
+  localparam int LENGTH_ZERO_WITHIN = 5;   // field of zero, o + len_add not past B
+  localparam int LENGTH_LAST_BYTE   = 6;   // field in packet byte B - 1
+  localparam int LENGTH_BYTE_55     = 7;   // field in window byte 55, below B
+  localparam int LENGTH_UNRECEIVED  = 8;   // field at or past B, read as zero
+  localparam int LENGTH_CASES       = 9;
+
+  // Transitions by case and by the end conditions {DONE, OFFSET, LIMIT} met in them.
+  int length_cases [LENGTH_CASES][8];
+
+  function automatic void clear_length_cases();
+    for (int c = 0; c < LENGTH_CASES; c++)
+      for (int k = 0; k < 8; k++)
+        length_cases[c][k] = 0;
+  endfunction
+
+  function automatic bit [LENGTH_CASES-1:0] length_case(int received, int offset, field_t f, bit [7:0] field, int offset2);
+    bit [LENGTH_CASES-1:0] cases;
+    int position;
+    position = offset + f.len_offset;
+    cases = '0;
+    cases[LENGTH_IN_RANGE] = offset2 < received;
+    cases[LENGTH_AT_END] = offset2 == received;
+    cases[LENGTH_ONE_PAST] = offset2 == received + 1;
+    cases[LENGTH_FAR_PAST] = offset2 > received + 1;
+    cases[LENGTH_ZERO_PAST] = field == 0 && offset2 > received;
+    cases[LENGTH_ZERO_WITHIN] = field == 0 && offset2 <= received;
+    cases[LENGTH_LAST_BYTE] = position == received - 1;
+    cases[LENGTH_BYTE_55] = f.len_offset == 55 && position < received;
+    cases[LENGTH_UNRECEIVED] = position >= received;
+    return cases;
+  endfunction
+
   // Runs one transition at table version v; returns 1 when the parse ends.
   function automatic bit transition(packet_t p, input walk_t w, int v, output walk_t next,
                                     output bit [2:0] status, output bit [7:0] end_offset,
@@ -434,6 +480,8 @@ package prs_model_pkg;
     bit [3:0]   leaf_state;
     int         length;
     int         offset2;
+    bit [7:0]   field;
+    bit         truncated;
     bit [3:0]   count1;
     bit [3:0]   limit_value;
 
@@ -461,11 +509,13 @@ package prs_model_pkg;
     end
 
     // length rule and marks
-    length = int'(((window[f.len_offset] >> f.len_shift) & f.len_mask)) << f.len_scale;
+    field = (window[f.len_offset] >> f.len_shift) & f.len_mask;
+    length = int'(field) << f.len_scale;
     length = length + f.len_add;
     offset2 = w.offset + length;
     if (f.len_mask != 0 && offset2 > p.length)
       next.overrun = 1;
+    truncated = LENGTH_CHECK && f.len_mask != 0 && offset2 > p.length;
     if (f.mark_l3)
       next.l3 = w.offset;
     if (f.mark_l4)
@@ -501,8 +551,17 @@ package prs_model_pkg;
     end_offset = offset2 > 255 ? 8'd255 : 8'(offset2);
     limit_value = lookup(TARGET_LANE_CTRL, p.lane, 0, v, known)[3:0];
     conditions = {leaf_end, offset2 > 127, count1 >= limit_value};
+    if (f.len_mask != 0) begin
+      bit [LENGTH_CASES-1:0] cases;
+      cases = length_case(p.length, w.offset, f, field, offset2);
+      for (int c = 0; c < LENGTH_CASES; c++)
+        if (cases[c])
+          length_cases[c][conditions]++;
+    end
     status = 0;
-    if (leaf_end)
+    if (truncated)
+      status = STATUS_TRUNC;
+    else if (leaf_end)
       status = STATUS_DONE;
     else if (offset2 > 127)
       status = STATUS_OFFSET;
diff --git a/tb/prs_model_test_pkg.sv b/tb/prs_model_test_pkg.sv
index eb87230..3c8db28 100644
--- a/tb/prs_model_test_pkg.sv
+++ b/tb/prs_model_test_pkg.sv
@@ -74,8 +74,10 @@ package prs_model_test_pkg;
     standard_tenant(list, 4'hf, 1, 8'h10);
     standard_tenant(list, 4'hf, 2, 8'h20);
     ends_tenant(list, 4'hf, 3, 8'h30, 0);
+    length_tenant(list, 4'hf, 10, 8'ha0, 55, 8);
     for (int t = 1; t <= 3; t++)
       add_write(list, TARGET_TENANT_BASE, 8'(t), 4'hf, 128'(16 * t));
+    add_write(list, TARGET_TENANT_BASE, 10, 4'hf, 128'(160));
     add_write(list, TARGET_XBAR, 2, 4'h0, {64'h0, reverse_select()});
     add_write(list, TARGET_LANE_CTRL, 0, 4'b0010, 3);
     add_write(list, TARGET_LANE_CTRL, 0, 4'b1000, 2);
@@ -115,7 +117,7 @@ package prs_model_test_pkg;
     bytes = {bytes, 8'h1f, 8'h90, 8'h01, 8'hbb, 8'ha1, 8'ha2, 8'ha3, 8'ha4, 8'h00, 8'h00, 8'h00, 8'h00,
              8'hf0, 8'h02, 8'h72, 8'h10};
     p = bytes_packet(bytes, 100, 2, 1);
-    misses += check_case("done and offset", p, meta(2, 1, 16'hfbe0, 1, 4, 134, 100, 3, 14, 74, 1),
+    misses += check_case("done and offset", p, meta(2, 1, 16'hfbe0, LENGTH_CHECK ? 4 : 1, 4, 134, 100, 3, 14, 74, 1),
                          '{15, 32'h00112233, 14, 32'h44556677, 13, 32'h8899aabb, 12, 32'h08004f00,
                            11, 32'hac100001, 9, 32'hac100002, 8, 32'h40061234,
                            7, 32'h1f9001bb, 6, 32'ha1a2a3a4, 5, 32'hf0027210});
@@ -147,17 +149,17 @@ package prs_model_test_pkg;
     // offset loop on lane 3, limit 2
     bytes = '{8'hc8, 8'h00, 8'h12, 8'h34};
     p = bytes_packet(bytes, 64, 3, 3);
-    misses += check_case("offset", p, meta(3, 3, 16'h0001, 2, 0, 200, 64, 1, 0, 0, 1),
+    misses += check_case("offset", p, meta(3, 3, 16'h0001, LENGTH_CHECK ? 4 : 2, 0, 200, 64, 1, 0, 0, 1),
                          '{0, 32'hc8001234});
 
     bytes = '{8'h0a, 8'h00, 8'haa, 8'hbb, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hfa, 8'h00, 8'hcc, 8'hdd};
     p = bytes_packet(bytes, 64, 3, 3);
-    misses += check_case("offset and limit", p, meta(3, 3, 16'h0001, 2, 0, 255, 64, 2, 0, 0, 1),
+    misses += check_case("offset and limit", p, meta(3, 3, 16'h0001, LENGTH_CHECK ? 4 : 2, 0, 255, 64, 2, 0, 0, 1),
                          '{0, 32'hfa00ccdd});
 
     bytes[11] = 8'hee;
     p = bytes_packet(bytes, 64, 3, 3);
-    misses += check_case("done, offset and limit", p, meta(3, 3, 16'h0001, 1, 0, 255, 64, 2, 0, 0, 1),
+    misses += check_case("done, offset and limit", p, meta(3, 3, 16'h0001, LENGTH_CHECK ? 4 : 1, 0, 255, 64, 2, 0, 0, 1),
                          '{0, 32'hfaeeccdd});
 
     bytes[10] = 8'h05;
@@ -173,7 +175,7 @@ package prs_model_test_pkg;
     // boundaries: 128 is past 127, and an offset equal to the received count is not past it
     bytes = '{8'h80, 8'h00};
     p = bytes_packet(bytes, 64, 3, 3);
-    misses += check_case("offset at 128", p, meta(3, 3, 16'h0001, 2, 0, 128, 64, 1, 0, 0, 1),
+    misses += check_case("offset at 128", p, meta(3, 3, 16'h0001, LENGTH_CHECK ? 4 : 2, 0, 128, 64, 1, 0, 0, 1),
                          '{0, 32'h80000000});
 
     bytes = '{8'h7f, 8'h00, 8'h11};
@@ -187,8 +189,75 @@ package prs_model_test_pkg;
                          '{0, 32'h00000000});
 
     p = bytes_packet(bytes, 63, 3, 3);
-    misses += check_case("next offset past the received count", p, meta(3, 3, 16'h0001, 3, 0, 64, 63, 2, 0, 0, 1),
+    if (LENGTH_CHECK)
+      misses += check_case("next offset past the received count", p, meta(3, 3, 16'h0001, 4, 0, 64, 63, 1, 0, 0, 1),
+                           '{0, 32'h40001122});
+    else
+      misses += check_case("next offset past the received count", p, meta(3, 3, 16'h0001, 3, 0, 64, 63, 2, 0, 0, 1),
+                           '{0, 32'h00000000});
+
+    // LENGTH CHECK CASES
+    // 128 bytes with the length exactly at the end: OFFSET and no overrun; one byte fewer truncates
+    bytes = '{8'h80, 8'h00};
+    p = bytes_packet(bytes, 128, 3, 3);
+    misses += check_case("length at 128 of 128", p, meta(3, 3, 16'h0001, 2, 0, 128, 128, 1, 0, 0, 0),
+                         '{0, 32'h80000000});
+    p = bytes_packet(bytes, 127, 3, 3);
+    misses += check_case("length one past 127", p, meta(3, 3, 16'h0001, LENGTH_CHECK ? 4 : 2, 0, 128, 127, 1, 0, 0, 1),
+                         '{0, 32'h80000000});
+
+    // at the received count the parse goes on to the limit; one past it truncates at once
+    bytes = '{8'h0a, 8'h00};
+    p = bytes_packet(bytes, 10, 3, 0);
+    misses += check_case("length at the received count", p, meta(3, 0, 16'h0001, 3, 0, 10, 10, 8, 0, 0, 0),
                          '{0, 32'h00000000});
+    bytes = '{8'h0b, 8'h00};
+    p = bytes_packet(bytes, 10, 3, 0);
+    if (LENGTH_CHECK)
+      misses += check_case("length one past the received count", p, meta(3, 0, 16'h0001, 4, 0, 11, 10, 1, 0, 0, 1),
+                           '{0, 32'h0b000000});
+    else
+      misses += check_case("length one past the received count", p, meta(3, 0, 16'h0001, 3, 0, 11, 10, 8, 0, 0, 1),
+                           '{0, 32'h00000000});
+
+    // truncation at the limit with a leaf end, and with a leaf end and an offset past 127
+    bytes = '{8'h04, 8'h00, 8'h00, 8'h00, 8'h04, 8'h00, 8'h00, 8'h00, 8'h40, 8'hee};
+    p = bytes_packet(bytes, 40, 3, 1);
+    misses += check_case("truncation, done and limit", p, meta(3, 1, 16'h0001, LENGTH_CHECK ? 4 : 1, 0, 72, 40, 3, 0, 0, 1),
+                         '{0, 32'h40ee0000});
+    bytes = '{8'h04, 8'h00, 8'h00, 8'h00, 8'hc8, 8'hee};
+    p = bytes_packet(bytes, 64, 3, 3);
+    misses += check_case("truncation, done, offset and limit", p, meta(3, 3, 16'h0001, LENGTH_CHECK ? 4 : 1, 0, 204, 64, 2, 0, 0, 1),
+                         '{0, 32'hc8ee0000});
+
+    // A field past the received bytes reads zero and leaves len_add (8) alone, past the one byte received.
+    // The base goes on over zero windows to the limit.
+    bytes = '{8'h33};
+    p = bytes_packet(bytes, 1, 10, 0);
+    if (LENGTH_CHECK)
+      misses += check_case("zero field past the received count", p, meta(10, 0, 16'h2001, 4, 0, 8, 1, 1, 0, 0, 1),
+                           '{0, 32'h33000000, 13, 32'h00000000});
+    else
+      misses += check_case("zero field past the received count", p, meta(10, 0, 16'h2001, 3, 0, 64, 1, 8, 56, 0, 1),
+                           '{0, 32'h00000000, 13, 32'h00000000});
+
+    // length field in window byte 55, the last received byte at 56 bytes and read as zero at 55
+    bytes.delete();
+    repeat (56) bytes.push_back(8'h00);
+    bytes[0] = 8'h01;
+    bytes[1] = 8'hee;
+    bytes[55] = 8'h10;
+    p = bytes_packet(bytes, 56, 10, 0);
+    misses += check_case("field in the last byte", p, meta(10, 0, 16'h2001, 1, 0, 24, 56, 1, 0, 0, 0),
+                         '{0, 32'h01ee0000, 13, 32'h00000010});
+    p = bytes_packet(bytes, 55, 10, 0);
+    misses += check_case("field one byte past the received count", p, meta(10, 0, 16'h2001, 1, 0, 8, 55, 1, 0, 0, 0),
+                         '{0, 32'h01ee0000, 13, 32'h00000000});
+    bytes[55] = 8'h40;
+    p = bytes_packet(bytes, 56, 10, 0);
+    misses += check_case("field in the last byte past the received count", p,
+                         meta(10, 0, 16'h2001, LENGTH_CHECK ? 4 : 1, 0, 72, 56, 1, 0, 0, 1),
+                         '{0, 32'h01ee0000, 13, 32'h00000040});
 
     reset_all();
     return misses;
diff --git a/tb/prs_tb.sv b/tb/prs_tb.sv
index 925930f..b3c534b 100644
--- a/tb/prs_tb.sv
+++ b/tb/prs_tb.sv
@@ -1834,6 +1834,205 @@ module prs_tb;
                          offset < 0 ? "after" : "before"));
     endtask
 
+    // LENGTH CHECK
+    // Tenant 9 takes its length from window byte 0 and tenant 10 from byte 55 plus 8. The model picks
+    // packets until every case of the length rule has met every set of end conditions {DONE, OFFSET, LIMIT}
+    // in one transition. An o2 below the received count is never past 127, so those four sets cannot occur.
+    static function automatic bit length_cell_possible(int rule_case, int conditions);
+      return !(rule_case == LENGTH_IN_RANGE && conditions[1]);
+    endfunction
+
+    static function automatic int pick(int low, int high);
+      return low > high ? -1 : $urandom_range(low, high);
+    endfunction
+
+    // One try at a packet for a case and a set of end conditions; the model says what it really gives.
+    static function automatic bit plan_length_frame(input int rule_case, input int conditions, input int limits [PORTS],
+                                                    output frame_t f, output int lane);
+      bit done;
+      bit offset;
+      bit far;
+      int tenant;
+      int len_offset;
+      int len_add;
+      int received;
+      int at;
+      int next;
+      int headers;
+      done = conditions[2];
+      offset = conditions[1];
+      if (conditions[0])
+        lane = $urandom_range(PORTS - 1);
+      else
+        lane = $urandom_range(2);
+      headers = conditions[0] ? limits[lane] : $urandom_range(1, limits[lane] - 1);
+      tenant = $urandom_range(9, 10);
+      far = $urandom_range(1);
+      received = -1;
+      at = -1;
+      next = -1;
+      case (rule_case)
+        LENGTH_IN_RANGE: begin
+          received = pick(2, 128);
+          at = pick(0, received - 1);
+          next = pick(at, received - 1);
+        end
+        LENGTH_AT_END: begin
+          received = offset ? 128 : pick(1, 127);
+          at = far ? pick(0, received) : pick(received - 10 < 0 ? 0 : received - 10, received);
+          next = received;
+        end
+        LENGTH_ONE_PAST: begin
+          received = offset ? pick(127, 128) : pick(1, 126);
+          at = far ? pick(0, received) : pick(received - 10 < 0 ? 0 : received - 10, received);
+          next = received + 1;
+        end
+        LENGTH_FAR_PAST: begin
+          received = offset ? pick(1, 128) : pick(1, 125);
+          at = pick(0, received);
+          next = offset ? pick(received + 2 > 128 ? received + 2 : 128, at + 255) : pick(received + 2, 127);
+        end
+        LENGTH_ZERO_PAST: begin
+          tenant = 10;
+          if (offset) begin
+            at = pick(120, 127);
+            received = pick(at, at + 7 > 128 ? 128 : at + 7);
+          end
+          else begin
+            received = pick(1, 127);
+            at = pick(received - 7 < 0 ? 0 : received - 7, received > 119 ? 119 : received);
+          end
+          next = at + 8;
+        end
+        LENGTH_ZERO_WITHIN: begin
+          if (offset) begin
+            tenant = 10;
+            at = 120;
+            received = 128;
+          end
+          else if (tenant == 9) begin
+            received = pick(1, 128);
+            at = pick(0, received > 127 ? 127 : received);
+          end
+          else begin
+            received = pick(8, 128);
+            at = pick(0, received - 8 > 119 ? 119 : received - 8);
+          end
+          next = tenant == 9 ? at : at + 8;
+        end
+        LENGTH_LAST_BYTE, LENGTH_BYTE_55: begin
+          if (rule_case == LENGTH_BYTE_55)
+            tenant = 10;
+          if (tenant == 9) begin
+            received = pick(1, 128);
+            at = received - 1;
+          end
+          else begin
+            received = pick(56, 128);
+            at = rule_case == LENGTH_LAST_BYTE ? received - 56 : pick(0, received - 56);
+          end
+          len_add = tenant == 9 ? 0 : 8;
+          next = offset ? pick(128, at + len_add + 255) : pick(at + len_add, 127);
+        end
+        default: begin
+          if (offset)
+            tenant = 10;
+          if (tenant == 9) begin
+            received = pick(1, 127);
+            at = received;
+            next = at;
+          end
+          else begin
+            at = offset ? pick(120, 127) : pick(0, 127);
+            received = pick(at < 1 ? 1 : at, at + 55 > 128 ? 128 : at + 55);
+            next = at + 8;
+          end
+        end
+      endcase
+      if (received < 1 || at < 0 || next < 0)
+        return 0;
+      len_offset = tenant == 9 ? 0 : 55;
+      len_add = tenant == 9 ? 0 : 8;
+      return length_frame(f, 4'(tenant), len_offset, len_add, received == 128 ? pick(128, 160) : received, headers,
+                          at, next, done);
+    endfunction
+
+    static task automatic test_length_check();
+      command_t  list [$];
+      int        tenants [$];
+      bit [63:0] selects [$];
+      int        limits [PORTS];
+      int        planned [LENGTH_CASES][8];
+      frame_t    frames [$];
+      int        frame_lanes [$];
+      int        tries;
+      int        covered;
+      int        possible;
+      length_tenant(list, 4'hf, 9, 144, 0, 0);
+      length_tenant(list, 4'hf, 10, 160, 55, 8);
+      program_tables(list);
+      tenants = '{9, 10};
+      selects = '{identity_select(), reverse_select()};
+      standard_config(tenants, selects);
+      limits = '{6, 3, 2, 1};
+      for (int lane = 0; lane < PORTS; lane++)
+        write_entry(TARGET_LANE_CTRL, 0, 4'(1 << lane), 128'(limits[lane]));
+      credit_delay_max = 3;
+      for (int p = 0; p < PORTS; p++)
+        gap_percent[p] = 10;
+
+      // plan by the model, then send
+      for (int c = 0; c < LENGTH_CASES; c++)
+        for (int k = 0; k < 8; k++)
+          planned[c][k] = 0;
+      tries = 0;
+      for (int c = 0; c < LENGTH_CASES; c++)
+        for (int k = 0; k < 8; k++) begin
+          int attempts;
+          attempts = 0;
+          while (length_cell_possible(c, k) && planned[c][k] == 0 && attempts < 400) begin
+            frame_t  f;
+            int      lane;
+            result_t r;
+            bit      unknown;
+            attempts++;
+            if (!plan_length_frame(c, k, limits, f, lane))
+              continue;
+            clear_length_cases();
+            r = expect_now(received(f, lane), unknown);
+            if (length_cases[c][k] == 0)
+              continue;
+            for (int c2 = 0; c2 < LENGTH_CASES; c2++)
+              for (int k2 = 0; k2 < 8; k2++)
+                planned[c2][k2] += length_cases[c2][k2];
+            frames.push_back(f);
+            frame_lanes.push_back(lane);
+          end
+          tries += attempts;
+        end
+      $display("length check: %0d packets planned in %0d tries", frames.size(), tries);
+
+      clear_length_cases();
+      foreach (frames[i])
+        send(frame_lanes[i], frames[i]);
+      wait_drained();
+
+      covered = 0;
+      possible = 0;
+      for (int c = 0; c < LENGTH_CASES; c++)
+        for (int k = 0; k < 8; k++)
+          if (length_cell_possible(c, k)) begin
+            possible++;
+            if (length_cases[c][k] > 0)
+              covered++;
+            else
+              miss($sformatf("length case %0d never met the end conditions %03b (DONE, OFFSET, LIMIT)", c, k));
+          end
+      $display("length check: %0d of %0d cases and end conditions met in the packets checked", covered, possible);
+      $display("length check: 128 bytes with o2 at 128 in %0d transitions", length_cases[LENGTH_AT_END][2] +
+               length_cases[LENGTH_AT_END][3] + length_cases[LENGTH_AT_END][6] + length_cases[LENGTH_AT_END][7]);
+    endtask
+
     // TABLE ACCESS AGAINST TRAFFIC
     static task automatic access_loop(bit [7:0] field_index, bit [127:0] field_versions [2], bit [7:0] leaf_address,
                                bit [127:0] leaf_versions [2]);
@@ -2516,6 +2715,7 @@ module prs_tb;
       "ends": begin
         steps::test_ends();
         steps::test_limit_writes();
+        steps::test_length_check();
       end
       "table_traffic": steps::test_table_traffic();
       "credit_init":   steps::test_credit_init();
