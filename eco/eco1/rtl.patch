diff -ru a/rtl/hit_ingest.sv b/rtl/hit_ingest.sv
--- a/rtl/hit_ingest.sv	2026-12-26 04:52:06.567353096 +0000
+++ b/rtl/hit_ingest.sv	2026-12-26 04:52:06.569200198 +0000
@@ -3,7 +3,8 @@
 // plane's current window. A later window closes the open buffer and opens the next free one,
 // an idle lagging plane is closed by timeout, and the sequencer frees buffers once they are
 // processed. After reset the first word is held until all planes have one, and words older
-// than the common start window are discarded.
+// than the common start window are discarded. On the close command the plane closes its
+// windows up to the command's target, one a cycle, as if marker words had arrived (ECO 1).
 module hit_ingest
   import spv_pkg::*;
 (
@@ -27,6 +28,12 @@
   input  logic [WINDOW_BITS-1:0] lead_window,  // the latest current_window of the other two planes
   input  logic lead_valid,
 
+  // closing the windows (ECO 1)
+  input  logic close_start,          // pulse: close every window up to close_target
+  input  logic [WINDOW_BITS-1:0] close_target,
+  output logic holds_word,           // a word of the current window taken, or one waiting
+  output logic [WINDOW_BITS-1:0] reach_window,  // the current window, or a later one waiting
+
   // buffer writes
   output logic write_enable,
   output logic write_select,
@@ -137,7 +144,22 @@
   // the timeout waits for the skid to drain, so it never overtakes an accepted word
   assign fire_timeout = started && open_valid && !head_valid && (timeout != '0)
                         && (idle_count >= timeout);
-  assign close_open = take_later || fire_timeout;
+  // Closing the windows: while the command is active and the current window is not later than
+  // its target, an open window with no word waiting at the head is closed as if a marker of
+  // the next window had arrived. A waiting word is handled first.
+  logic closing;
+  logic has_word;
+  logic [WINDOW_BITS-1:0] close_distance;
+  logic close_passed;
+  logic close_now;
+  logic step_close;
+
+  assign close_distance = window - close_target;
+  assign close_passed = (close_distance != '0) && !close_distance[WINDOW_BITS-1];
+  assign close_now = closing && !close_passed && started && open_valid && !head_valid;
+  assign step_close = fire_timeout || close_now;
+
+  assign close_open = take_later || step_close;
   assign other_free = !busy[!open_select];
   assign allocate = started && !open_valid && (busy != 2'b11);
 
@@ -267,8 +289,11 @@
       // close the open buffer
       if (close_open) begin
         buffer_closed[open_select] <= 1'b1;
-        if (fire_timeout) begin
-          buffer_flag[open_select] <= 1'b1;
+        if (step_close) begin
+          // a plane that sent no word of the window has it flagged
+          if (fire_timeout || !has_word) begin
+            buffer_flag[open_select] <= 1'b1;
+          end
           window <= window + 1'b1;
         end else begin
           window <= head_window;
@@ -300,7 +325,7 @@
           buffer_count[b] <= '0;
           buffer_flag[b] <= 1'b0;
           if (close_open) begin
-            buffer_window[b] <= fire_timeout ? window + 1'b1 : head_window;
+            buffer_window[b] <= step_close ? window + 1'b1 : head_window;
           end else if (!started) begin
             buffer_window[b] <= start_window;
           end else begin
@@ -319,6 +344,54 @@
   assign current_window = window;
   assign oldest_closed_select = (buffer_closed == 2'b11) ? older_select : buffer_closed[1];
 
+  // Close command state. has_word is set by any word of the current window, marker or hit,
+  // and cleared when the window closes. The command stays active until the current window is
+  // later than its target.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      has_word <= 1'b0;
+      closing <= 1'b0;
+    end else begin
+      if (close_open) begin
+        has_word <= 1'b0;
+      end else if (take_current) begin
+        has_word <= 1'b1;
+      end
+      if (close_start) begin
+        closing <= 1'b1;
+      end else if (close_passed) begin
+        closing <= 1'b0;
+      end
+    end
+  end
+
+  // What the plane holds for the close command, registered for the compare across the planes.
+  // Words arrive in window order, so the newest word waiting is the last one accepted, whose
+  // window is kept from the port rather than picked out of the skid.
+  logic [WINDOW_BITS-1:0] newest_window;
+  logic [WINDOW_BITS-1:0] newest_distance;
+
+  always_ff @(posedge clk) begin
+    if (accept) begin
+      newest_window <= hit_data[HIT_TICK_LSB+OFFSET_BITS +: WINDOW_BITS];
+    end
+  end
+
+  assign newest_distance = newest_window - window;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      holds_word <= 1'b0;
+    end else begin
+      holds_word <= started && (has_word || head_valid);
+    end
+    if (head_valid && (newest_distance != '0) && !newest_distance[WINDOW_BITS-1]) begin
+      reach_window <= newest_window;
+    end else begin
+      reach_window <= window;
+    end
+  end
+
   // Timeout counter. The lag flag is registered as well, so the counter follows a new lead
   // two cycles late. The flag is dropped for the cycle after a window change, because the
   // compare then still describes the closed window. The timeout so fires a few cycles later,
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-26 04:52:06.567472469 +0000
+++ b/rtl/register_file.sv	2026-12-26 04:52:06.569308548 +0000
@@ -23,6 +23,7 @@
   output logic enable,
   output logic mbist_start,          // pulse, accepted start
   output logic counters_clear,       // pulse
+  output logic close_windows,        // pulse: close every open window (ECO 1)
   input  logic mbist_busy,
   input  logic mbist_done,
   input  logic [MACROS-1:0] mbist_fail_map,
@@ -114,12 +115,15 @@
       mbist_start <= 1'b0;
       mbist_refused <= 1'b0;
       counters_clear <= 1'b0;
+      close_windows <= 1'b0;
     end else begin
       mbist_start <= 1'b0;
       counters_clear <= 1'b0;
+      close_windows <= 1'b0;
       if (control_write) begin
         enable <= held_data[0];
         counters_clear <= held_data[2];
+        close_windows <= held_data[3];
         if (held_data[1]) begin
           mbist_start <= mbist_allowed;
           mbist_refused <= !mbist_allowed;
diff -ru a/rtl/spv_slice.sv b/rtl/spv_slice.sv
--- a/rtl/spv_slice.sv	2026-12-26 04:52:06.567625026 +0000
+++ b/rtl/spv_slice.sv	2026-12-26 04:52:06.569369157 +0000
@@ -125,6 +125,7 @@
   logic enable;
   logic mbist_start;
   logic counters_clear;
+  logic close_windows;
   logic mbist_busy;
   logic mbist_finished;
   logic mbist_done;
@@ -162,6 +163,7 @@
     .enable          (enable),
     .mbist_start     (mbist_start),
     .counters_clear  (counters_clear),
+    .close_windows   (close_windows),
     .mbist_busy      (mbist_busy),
     .mbist_done      (mbist_done),
     .mbist_fail_map  (mbist_fail_map),
@@ -247,6 +249,8 @@
   logic [2:0] oldest_closed_select;
   logic [2:0][1:0] release_buffer;
   logic [2:0] plane_empty;
+  logic close_start;
+  logic [WINDOW_BITS-1:0] close_target;
 
   assign buffers_empty = &plane_empty;
 
@@ -281,6 +285,46 @@
     end
   end
 
+  // Closing the windows (ECO 1). The command is taken a cycle late, against the planes'
+  // registered state of the cycle after the write. If some plane holds a word, the latest
+  // window that such a plane has reached or holds a word of becomes the target up to which
+  // every plane closes its windows.
+  logic [2:0] holds_word;
+  logic [2:0][WINDOW_BITS-1:0] reach_window;
+  logic close_request;
+  logic [WINDOW_BITS-1:0] latest_window;
+  logic close_accept;
+
+  // The three compares run side by side, and the choice among the planes that hold a word
+  // follows them.
+  logic u_over_v;
+  logic u_over_c;
+  logic v_over_c;
+  logic [2:0] choose;
+
+  assign u_over_v = later_window(reach_window[1], reach_window[0]) == reach_window[0];
+  assign u_over_c = later_window(reach_window[2], reach_window[0]) == reach_window[0];
+  assign v_over_c = later_window(reach_window[2], reach_window[1]) == reach_window[1];
+  assign choose[0] = holds_word[0] && (!holds_word[1] || u_over_v) && (!holds_word[2] || u_over_c);
+  assign choose[1] = !choose[0] && holds_word[1] && (!holds_word[2] || v_over_c);
+  assign choose[2] = !choose[0] && !choose[1];
+  assign latest_window = choose[0] ? reach_window[0] : (choose[1] ? reach_window[1] : reach_window[2]);
+
+  assign close_accept = close_request && (holds_word != 3'b000);
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      close_request <= 1'b0;
+      close_start <= 1'b0;
+    end else begin
+      close_request <= close_windows;
+      close_start <= close_accept;
+    end
+    if (close_accept) begin
+      close_target <= latest_window;
+    end
+  end
+
   // Read ports of the three hit buffers
   logic [2:0] read_enable;
   logic [2:0] read_select;
@@ -311,6 +355,10 @@
       .started              (started[plane]),
       .lead_window          (lead_window[plane]),
       .lead_valid           (lead_valid[plane]),
+      .close_start          (close_start),
+      .close_target         (close_target),
+      .holds_word           (holds_word[plane]),
+      .reach_window         (reach_window[plane]),
       .write_enable         (write_enable[plane]),
       .write_select         (write_select[plane]),
       .write_index          (write_index[plane]),
diff -ru a/rtl/window_sequencer.sv b/rtl/window_sequencer.sv
--- a/rtl/window_sequencer.sv	2026-12-26 04:52:06.567853084 +0000
+++ b/rtl/window_sequencer.sv	2026-12-26 04:52:06.569467812 +0000
@@ -252,7 +252,7 @@
 
   assign settled = settle_count == '0;
   assign launch = next_ready && settled && !voting && !voted && !clearing && !mbist_busy
-                  && tag_clean[tag_count];
+                  && !mbist_finished && tag_clean[tag_count];
 
   // pending readout of the voting window
   logic [WINDOW_BITS-1:0] vote_window;
