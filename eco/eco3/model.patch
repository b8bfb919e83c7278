diff -ru a/model/spv_model_pkg.sv b/model/spv_model_pkg.sv
--- a/model/spv_model_pkg.sv	2026-12-27 14:41:55.000000000 +0000
+++ b/model/spv_model_pkg.sv	2026-12-27 15:36:13.287908233 +0000
@@ -43,6 +43,7 @@
   typedef struct {
     geometry_t geometry;
     int unsigned threshold;
+    int unsigned charge_min;
   } settings_t;
 
   typedef struct {
@@ -96,6 +97,7 @@
     settings_t s;
     s.geometry = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
     s.threshold = 1;
+    s.charge_min = 0;
     return s;
   endfunction
 
@@ -121,6 +123,7 @@
       'h0C: s.geometry.tolerance = int'(value[4:0]);
       'h0D: s.geometry.charge_shift = int'(value[3:0]);
       'h0E: s.threshold = int'(value[4:0]);
+      'h30: s.charge_min = int'(value[7:0]);
       default: return 1'b0;
     endcase
     return 1'b1;
@@ -210,21 +213,36 @@
       end
     endfunction
 
-    // Space points of the window in collection-hit order
-    function void readout(int unsigned window, bit flag, int unsigned threshold, ref hit_t c_hits[$],
-                          ref logic [127:0] points[$], output int unsigned wire_drops);
+    // Space points of the window in collection-hit order. An entry without votes in this window reads count 0
+    // and sum 0, as one of a stale tag does in the slice.
+    function void readout(int unsigned window, bit flag, int unsigned threshold, int unsigned charge_min,
+                          ref hit_t c_hits[$], ref logic [127:0] points[$], output int unsigned wire_drops);
       wire_drops = 0;
       points.delete();
       foreach (c_hits[i]) begin
+        int unsigned entry_count;
+        int unsigned entry_sum;
         if (c_hits[i].wire_number >= WIRES) begin
           wire_drops++;
           continue;
         end
-        if (count[c_hits[i].wire_number][c_hits[i].offset] >= threshold)
+        entry_count = count[c_hits[i].wire_number][c_hits[i].offset];
+        entry_sum = sum[c_hits[i].wire_number][c_hits[i].offset];
+        if (entry_count >= threshold && entry_sum >= charge_min)
+          points.push_back(make_point(window, c_hits[i].offset, c_hits[i].wire_number, c_hits[i].charge,
+                                      entry_count, entry_sum, flag));
+      end
+    endfunction
+
+    // Release 4.0's readout, which knows no floor
+    function void readout_unfloored(int unsigned window, bit flag, int unsigned threshold, ref hit_t c_hits[$],
+                                    ref logic [127:0] points[$]);
+      points.delete();
+      foreach (c_hits[i])
+        if (c_hits[i].wire_number < WIRES && count[c_hits[i].wire_number][c_hits[i].offset] >= threshold)
           points.push_back(make_point(window, c_hits[i].offset, c_hits[i].wire_number, c_hits[i].charge,
                                       count[c_hits[i].wire_number][c_hits[i].offset],
                                       sum[c_hits[i].wire_number][c_hits[i].offset], flag));
-      end
     endfunction
   endclass
 
@@ -311,6 +329,14 @@
     int windows_checked;
     int points_checked;
 
+    // Floor figures of the matched windows. With compare_unfloored set, every window at floor 0 is compared
+    // with release 4.0's readout. Under a floor, points_unfloored counts what that readout would have given.
+    bit compare_unfloored;
+    int windows_unfloored;
+    int windows_floor_set;
+    int points_floor_set;
+    int points_unfloored;
+
     function new();
       accumulator = new();
       segment = new(0.0);
@@ -616,6 +642,10 @@
       index = 0;
       windows_checked = 0;
       points_checked = 0;
+      windows_unfloored = 0;
+      windows_floor_set = 0;
+      points_floor_set = 0;
+      points_unfloored = 0;
       foreach (segments[s]) begin
         point_t points[$];
         while (index < observed.size() && observed[index].time_ns < segments[s].end_time) begin
@@ -688,8 +718,8 @@
             bit prefix;
             if (threshold_list[b] < threshold_floor || threshold_list[b] < geometry_list[a])
               continue;
-            accumulator.readout(w.window, w.flag, s.states[threshold_list[b]].threshold, w.hits_c, expected,
-                                wire_drops);
+            accumulator.readout(w.window, w.flag, s.states[threshold_list[b]].threshold,
+                                s.states[threshold_list[b]].charge_min, w.hits_c, expected, wire_drops);
             same = expected.size() == seen.size();
             prefix = seen.size() <= expected.size();
             foreach (seen[k])
@@ -726,6 +756,14 @@
         if (matched) begin
           windows_checked++;
           points_checked += seen.size();
+          if (s.states[best_threshold].charge_min != 0) begin
+            windows_floor_set++;
+            points_floor_set += seen.size();
+          end
+          if (compare_unfloored || s.states[best_threshold].charge_min != 0)
+            compare_unfloored_window(w, s.states[best_geometry].geometry, s.states[best_threshold]);
+        end else if (compare_unfloored && geometry_list.size() > 0) begin
+          compare_unfloored_window(w, s.states[geometry_list[0]].geometry, s.states[threshold_list[$]]);
         end
         if (matched && i >= s.clear_index) begin
           votes += votes_low;
@@ -779,8 +817,8 @@
       if (errors > max_errors)
         return;
       accumulator.vote_window(s.states[geometry_list[0]].geometry, w.hits_u, w.hits_v);
-      accumulator.readout(w.window, w.flag, s.states[threshold_list[$]].threshold, w.hits_c, expected,
-                          wire_drops);
+      accumulator.readout(w.window, w.flag, s.states[threshold_list[$]].threshold,
+                          s.states[threshold_list[$]].charge_min, w.hits_c, expected, wire_drops);
       $display("  window %0d: hits U %0d V %0d C %0d, flag %0b, expected %0d points, seen %0d",
                w.window, w.hits_u.size(), w.hits_v.size(), w.hits_c.size(), w.flag, expected.size(),
                seen.size());
@@ -794,6 +832,32 @@
         break;
       end
     endfunction
+
+    // A matched window's points against release 4.0's readout of the same votes, compared at floor 0
+    function void compare_unfloored_window(spv_window w, geometry_t g, settings_t settings);
+      logic [127:0] floored[$];
+      logic [127:0] unfloored[$];
+      int unsigned wire_drops;
+      accumulator.vote_window(g, w.hits_u, w.hits_v);
+      accumulator.readout_unfloored(w.window, w.flag, settings.threshold, w.hits_c, unfloored);
+      if (settings.charge_min != 0) begin
+        points_unfloored += unfloored.size();
+        return;
+      end
+      accumulator.readout(w.window, w.flag, settings.threshold, 0, w.hits_c, floored, wire_drops);
+      windows_unfloored++;
+      if (floored.size() != unfloored.size()) begin
+        error($sformatf("window %0d: %0d points at floor 0, %0d without the floor", w.window, floored.size(),
+                        unfloored.size()));
+        return;
+      end
+      foreach (floored[k])
+        if (floored[k] !== unfloored[k]) begin
+          error($sformatf("window %0d: point %0d at floor 0 is %s, without the floor %s", w.window, k,
+                          point_text(floored[k]), point_text(unfloored[k])));
+          return;
+        end
+    endfunction
   endclass
 
 endpackage
