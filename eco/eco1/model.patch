diff --git a/model/spv_model_pkg.sv b/model/spv_model_pkg.sv
index 2c6d186..6cc93b3 100644
--- a/model/spv_model_pkg.sv
+++ b/model/spv_model_pkg.sv
@@ -261,6 +261,7 @@ package spv_model_pkg;
     realtime first_time[PLANES];
     bit plane_started[PLANES];
     longint current[PLANES];
+    bit has_word[PLANES];
     int unsigned start_window;
     spv_window windows[longint];
     spv_window order[$];
@@ -404,11 +405,13 @@ package spv_model_pkg;
       longint position;
       spv_window w;
       position = unwrap(word_window(word), segment.current[plane]);
+      // words before S are start discards for as long as the start check lasts, 512 windows
+      if (position < longint'(segment.start_window) &&
+          segment.current[plane] - longint'(segment.start_window) < 512) begin
+        count(A_START_DISCARDS);
+        return;
+      end
       if (!segment.plane_started[plane]) begin
-        if (position < longint'(segment.start_window)) begin
-          count(A_START_DISCARDS);
-          return;
-        end
         segment.plane_started[plane] = 1'b1;
         segment.current[plane] = segment.start_window;
         w = get_window(segment.start_window);
@@ -423,6 +426,7 @@ package spv_model_pkg;
         w = get_window(position);
         w.buffered[plane] = 1'b1;
       end
+      segment.has_word[plane] = 1'b1;
       w = get_window(position);
       if (word[63])
         return;
@@ -437,6 +441,7 @@ package spv_model_pkg;
     // Plane moves its current window to position
     function void close_plane(int plane, longint position, realtime t);
       segment.current[plane] = position;
+      segment.has_word[plane] = 1'b0;
       update_closed(t);
     endfunction
 
@@ -455,6 +460,48 @@ package spv_model_pkg;
       w.buffered[plane] = 1'b1;
     endfunction
 
+    // CONTROL.close_windows. L is the latest reach of the planes that hold a word, and every plane
+    // closes its windows up to L as if markers of the next window had arrived. A window is flagged
+    // on a plane that sent no word of it. The model takes a word as soon as the port accepts it, so
+    // a word still waiting in a plane's skid has already set has_word and moved the current window
+    // to its own, which is the plane's reach. A late word waiting in the skid would hold a word in
+    // the slice but not here, so callers apply the command with no late word in flight.
+    function void close_windows(realtime t);
+      longint latest;
+      bit holds;
+      if (in_reset || !segment.started)
+        return;
+      holds = 1'b0;
+      for (int p = 0; p < PLANES; p++)
+        if (segment.has_word[p] && (!holds || segment.current[p] > latest)) begin
+          latest = segment.current[p];
+          holds = 1'b1;
+        end
+      if (!holds)
+        return;
+      for (int p = 0; p < PLANES; p++) begin
+        spv_window w;
+
+        // a plane whose words all came before the start window sits in S
+        if (!segment.plane_started[p]) begin
+          segment.plane_started[p] = 1'b1;
+          w = get_window(segment.current[p]);
+          w.buffered[p] = 1'b1;
+        end
+
+        while (segment.current[p] <= latest) begin
+          w = get_window(segment.current[p]);
+          if (!segment.has_word[p])
+            w.flag = 1'b1;
+          segment.current[p]++;
+          segment.has_word[p] = 1'b0;
+          w = get_window(segment.current[p]);
+          w.buffered[p] = 1'b1;
+        end
+      end
+      update_closed(t);
+    endfunction
+
     // Windows every plane has passed are ready for voting, in window order
     function void update_closed(realtime t);
       longint position;
