diff -ru a/rtl/peak_readout.sv b/rtl/peak_readout.sv
--- a/rtl/peak_readout.sv	2026-12-27 13:58:31.703793366 +0000
+++ b/rtl/peak_readout.sv	2026-12-27 13:58:31.823261836 +0000
@@ -19,6 +19,7 @@
   input  logic c_select,
   input  logic [HIT_COUNT_BITS-1:0] c_count,
   input  logic [COUNT_BITS-1:0] threshold,     // captured at start
+  input  logic [SUM_BITS-1:0] charge_min,      // captured at start (ECO 3)
   output logic done,                 // last space point of the window has left sp_data
   output logic [GROUP_BITS:0] group_done,      // groups below this are passed
 
@@ -73,6 +74,7 @@
   } pending_t;
 
   logic [COUNT_BITS-1:0] threshold_held;
+  logic [SUM_BITS-1:0] charge_min_held;
   logic [HIT_COUNT_BITS-1:0] read_count;
   logic [2:0] outstanding;
   logic [2:0] queue_count;
@@ -115,6 +117,7 @@
   always_ff @(posedge clk) begin
     if (start && !active) begin
       threshold_held <= threshold;
+      charge_min_held <= charge_min;
     end
     if (issue) begin
       c_read_select <= c_select;
@@ -240,8 +243,10 @@
     result <= arrived;
   end
 
-  // result check: a stale tag reads as zero
+  // result check: a stale tag reads as zero. From ECO 3 an entry also needs a charge sum at or
+  // above the window's floor; a saturated sum (255) passes every floor.
   logic tag_match;
+  logic floor_met;
   logic emit;
   point_t point;
 
@@ -252,7 +257,8 @@
   assign point.charge = head.charge;
   assign point.count = tag_match ? result.count : '0;
   assign point.sum = tag_match ? result.sum : '0;
-  assign emit = resolve_result && (point.count >= threshold_held);
+  assign floor_met = point.sum >= charge_min_held;
+  assign emit = resolve_result && (point.count >= threshold_held) && floor_met;
 
   // group progress for the vote interlock
   logic [GROUP_BITS-1:0] read_group;
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-27 13:58:31.703825640 +0000
+++ b/rtl/register_file.sv	2026-12-27 13:58:31.821342104 +0000
@@ -34,6 +34,7 @@
   // configuration
   output geometry_t geometry,
   output logic [COUNT_BITS-1:0] threshold,
+  output logic [SUM_BITS-1:0] charge_min,   // floor on a space point's charge sum (ECO 3)
   output logic [15:0] timeout,
 
   // statistics inputs (pulses)
@@ -138,6 +139,7 @@
     if (reset) begin
       geometry <= '0;
       threshold <= COUNT_BITS'(1);
+      charge_min <= '0;
       timeout <= '0;
     end else if (write_access) begin
       case (held_address)
@@ -153,6 +155,7 @@
         REG_CHARGE_SHIFT: geometry.charge_shift <= held_data[3:0];
         REG_THRESHOLD: threshold <= held_data[COUNT_BITS-1:0];
         REG_TIMEOUT: timeout <= held_data[15:0];
+        REG_CHARGE_MIN: charge_min <= held_data[SUM_BITS-1:0];
         default: ;
       endcase
     end
@@ -366,6 +369,7 @@
       REG_READOUT_LATENCY: read_word[3:0] = latency_q;
       REG_FIRST_CHECK: read_word = first_check;
       REG_LAST_CHECK: read_word = last_check;
+      REG_CHARGE_MIN: read_word[SUM_BITS-1:0] = charge_min;
       default: begin
         for (int l = 0; l < N_LANES; l++) begin
           if (held_address == REG_LANE_CHECKS + 8'(l)) begin
diff -ru a/rtl/spv_pkg.sv b/rtl/spv_pkg.sv
--- a/rtl/spv_pkg.sv	2026-12-27 13:58:31.703911314 +0000
+++ b/rtl/spv_pkg.sv	2026-12-27 13:58:31.820577189 +0000
@@ -103,5 +103,6 @@
   localparam logic [7:0] REG_FIRST_CHECK = 8'h1B;
   localparam logic [7:0] REG_LAST_CHECK = 8'h1C;
   localparam logic [7:0] REG_LANE_CHECKS = 8'h20;
+  localparam logic [7:0] REG_CHARGE_MIN = 8'h30;       // ECO 3: floor on the charge sum
 
 endpackage
diff -ru a/rtl/spv_slice.sv b/rtl/spv_slice.sv
--- a/rtl/spv_slice.sv	2026-12-27 13:58:31.703937688 +0000
+++ b/rtl/spv_slice.sv	2026-12-27 13:58:35.948386877 +0000
@@ -135,6 +135,7 @@
   logic buffers_empty;
   geometry_t geometry;
   logic [COUNT_BITS-1:0] threshold;
+  logic [SUM_BITS-1:0] charge_min;
   logic [15:0] timeout;
 
   logic [2:0] overflow_drop;
@@ -173,6 +174,7 @@
     .buffers_empty   (buffers_empty),
     .geometry        (geometry),
     .threshold       (threshold),
+    .charge_min      (charge_min),
     .timeout         (timeout),
     .overflow_drop   (overflow_drop),
     .timeout_close   (timeout_close),
@@ -554,6 +556,7 @@
     .c_select            (c_select),
     .c_count             (c_count),
     .threshold           (threshold),
+    .charge_min          (charge_min),
     .counters_clear      (counters_clear),
     .done                (readout_done),
     .group_done          (readout_group_done),
