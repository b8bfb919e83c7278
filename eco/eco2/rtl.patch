diff -ruN a/rtl/hit_ingest.sv b/rtl/hit_ingest.sv
--- a/rtl/hit_ingest.sv
+++ b/rtl/hit_ingest.sv
@@ -5,6 +5,8 @@
 // processed. After reset the first word is held until all planes have one, and words older
 // than the common start window are discarded. On the close command the plane closes its
 // windows up to the command's target, one a cycle, as if marker words had arrived (ECO 1).
+// A word taken into the current window with a lower tick offset than the word taken before
+// it in that window sets a sticky order error (ECO 2).
 module hit_ingest
   import spv_pkg::*;
 (
@@ -53,7 +55,11 @@
   output logic overflow_drop,
   output logic timeout_close,
   output logic late_word,
-  output logic start_discard
+  output logic start_discard,
+
+  // tick order (ECO 2)
+  input  logic order_clear,          // counters_clear pulse
+  output logic order_error
 );
 
   // Two-entry skid. Words are written by pointer, so the head word is never moved and the
@@ -420,6 +426,38 @@
     end
   end
 
+  // Tick order within the window, in two stages. The head decision leaves no room for a compare
+  // in its cycle, so the take and the head word's offset are registered first and compared with
+  // the last offset of the window a cycle later. has_word marks a word taken before in this
+  // window, so the first word after a window change is never compared. A set wins over a clear
+  // in the same cycle.
+  logic [OFFSET_BITS-1:0] head_offset;
+  logic [OFFSET_BITS-1:0] taken_offset;
+  logic [OFFSET_BITS-1:0] last_offset;
+  logic taken;
+  logic taken_later;
+
+  assign head_offset = head_data[HIT_TICK_LSB +: OFFSET_BITS];
+
+  always_ff @(posedge clk) begin
+    taken <= take_current;
+    taken_later <= take_current && has_word;
+    taken_offset <= head_offset;
+    if (taken) begin
+      last_offset <= taken_offset;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      order_error <= 1'b0;
+    end else if (taken_later && (taken_offset < last_offset)) begin
+      order_error <= 1'b1;
+    end else if (order_clear) begin
+      order_error <= 1'b0;
+    end
+  end
+
   // buffer write port
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -41,6 +41,7 @@
   input  logic [2:0] timeout_close,
   input  logic [2:0] late_word,
   input  logic [2:0] start_discard,
+  input  logic [2:0] order_error,    // sticky tick-order errors of the planes (ECO 2)
   input  logic wire_drop,
   input  logic window_finished,
   input  logic point_emitted,
@@ -327,8 +328,8 @@
     read_word = '0;
     case (held_address)
       REG_CONTROL: read_word[0] = enable;
-      REG_STATUS: read_word[6:0] = {buffers_empty, sequencer_idle, mbist_refused, |mbist_fail_map,
-                                    mbist_done, mbist_busy, clear_busy};
+      REG_STATUS: read_word[9:0] = {order_error, buffers_empty, sequencer_idle, mbist_refused,
+                                    |mbist_fail_map, mbist_done, mbist_busy, clear_busy};
       REG_MBIST_FAIL: read_word[MACROS-1:0] = mbist_fail_map;
       REG_LANES: read_word[3:0] = 4'(N_LANES);
       REG_KU: read_word[15:0] = geometry.ku;
diff -ruN a/rtl/spv_slice.sv b/rtl/spv_slice.sv
--- a/rtl/spv_slice.sv
+++ b/rtl/spv_slice.sv
@@ -141,6 +141,7 @@
   logic [2:0] timeout_close;
   logic [2:0] late_word;
   logic [2:0] start_discard;
+  logic [2:0] order_error;
   logic wire_drop;
   logic window_finished;
   logic point_emitted;
@@ -177,6 +178,7 @@
     .timeout_close   (timeout_close),
     .late_word       (late_word),
     .start_discard   (start_discard),
+    .order_error     (order_error),
     .wire_drop       (wire_drop),
     .window_finished (window_finished),
     .point_emitted   (point_emitted),
@@ -373,7 +375,9 @@
       .overflow_drop        (overflow_drop[plane]),
       .timeout_close        (timeout_close[plane]),
       .late_word            (late_word[plane]),
-      .start_discard        (start_discard[plane])
+      .start_discard        (start_discard[plane]),
+      .order_clear          (counters_clear),
+      .order_error          (order_error[plane])
     );
 
     hit_buffer #(
