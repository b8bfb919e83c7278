diff -ruN a/model/spv_model_pkg.sv b/model/spv_model_pkg.sv
--- a/model/spv_model_pkg.sv
+++ b/model/spv_model_pkg.sv
@@ -50,6 +50,13 @@
     realtime time_ns;
   } point_t;
 
+  // A word taken out of tick order, and the time from which the slice has surely taken it (negative until known)
+  typedef struct {
+    int plane;
+    realtime accepted;
+    realtime settled;
+  } order_break_t;
+
   // Hit word fields
   function automatic int unsigned word_window(logic [63:0] word);
     return int'(word[27:17]);
@@ -270,6 +277,10 @@
     realtime state_ack[$];
     int unsigned counters[int];
     int clear_index;
+    int unsigned last_offset[PLANES];
+    order_break_t order_breaks[$];
+    realtime clear_request[$];
+    realtime clear_ack[$];
 
     function new(realtime t);
       start_time = t;
@@ -340,6 +351,10 @@
 
     function void register_write(int unsigned address, logic [31:0] value, realtime request, realtime ack);
       settings_t s;
+      if (address == 'h00 && value[2]) begin
+        segment.clear_request.push_back(request);
+        segment.clear_ack.push_back(ack);
+      end
       s = segment.states[$];
       if (!apply_write(s, address, value))
         return;
@@ -426,6 +441,9 @@
         w = get_window(position);
         w.buffered[plane] = 1'b1;
       end
+      if (segment.has_word[plane] && word_offset(word) < segment.last_offset[plane])
+        order_broken(plane, t);
+      segment.last_offset[plane] = word_offset(word);
       segment.has_word[plane] = 1'b1;
       w = get_window(position);
       if (word[63])
@@ -438,6 +456,53 @@
       w.add_hit(plane, word_hit(word));
     endfunction
 
+    // Tick order. A word taken into its window with a lower offset than the word taken before it there sets the
+    // plane's order_error bit. The model takes words at the port, so the bench marks the points by which the
+    // slice has taken every word, and a STATUS read is judged against the words and clears around it.
+    function void order_broken(int plane, realtime t);
+      order_break_t order_break;
+      order_break.plane = plane;
+      order_break.accepted = t;
+      order_break.settled = -1.0;
+      segment.order_breaks.push_back(order_break);
+    endfunction
+
+    // Every word accepted before t has been taken by t
+    function void order_settled(realtime t);
+      foreach (segment.order_breaks[i])
+        if (segment.order_breaks[i].settled < 0.0 && segment.order_breaks[i].accepted < t)
+          segment.order_breaks[i].settled = t;
+    endfunction
+
+    // Bounds on one plane's bit for a STATUS read requested at request and acknowledged at ack. may_set is 0 when
+    // no word can have set the bit since the last clear, must_set is 1 when a word surely set it and no clear
+    // came after. A word taken while a counters_clear write is in flight may or may not leave the bit set.
+    function void order_expected(int plane, realtime request, realtime ack, output bit may_set, output bit must_set);
+      may_set = 1'b0;
+      must_set = 1'b0;
+      foreach (segment.order_breaks[i]) begin
+        order_break_t order_break;
+        bit kept;
+        bit cleared;
+        order_break = segment.order_breaks[i];
+        if (order_break.plane != plane || order_break.accepted >= ack)
+          continue;
+        kept = order_break.settled >= 0.0 && order_break.settled <= request;
+        cleared = 1'b0;
+        foreach (segment.clear_request[k]) begin
+          if (segment.clear_ack[k] <= order_break.accepted || segment.clear_request[k] >= ack)
+            continue;
+          kept = 1'b0;
+          if (order_break.settled >= 0.0 && segment.clear_request[k] >= order_break.settled)
+            cleared = 1'b1;
+        end
+        if (!cleared)
+          may_set = 1'b1;
+        if (kept)
+          must_set = 1'b1;
+      end
+    endfunction
+
     // Plane moves its current window to position
     function void close_plane(int plane, longint position, realtime t);
       segment.current[plane] = position;
