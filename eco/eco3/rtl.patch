diff -ru a/rtl/peak_readout.sv b/rtl/peak_readout.sv
--- a/rtl/peak_readout.sv	2026-12-27 13:58:31.703793366 +0000
+++ b/rtl/peak_readout.sv	2026-12-27 14:36:03.602494246 +0000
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
@@ -113,8 +115,13 @@
   end
 
   always_ff @(posedge clk) begin
+    // An entry without votes holds a sum of 0, so a floor above 0 passes only entries with a
+    // count of 1 or more. The working threshold then starts at 1, and an entry of a stale tag,
+    // whose count reads as 0, never passes: the floor's compare can take the raw sum, off the
+    // tag compare's path.
     if (start && !active) begin
-      threshold_held <= threshold;
+      threshold_held <= (threshold == '0 && charge_min != '0) ? COUNT_BITS'(1) : threshold;
+      charge_min_held <= charge_min;
     end
     if (issue) begin
       c_read_select <= c_select;
@@ -240,8 +247,24 @@
     result <= arrived;
   end
 
-  // result check: a stale tag reads as zero
+  // Floor compare in two steps around the result register (ECO 3): each half of the arriving
+  // sum is compared with the floor's half as the result is registered, and the emit cycle only
+  // joins the halves. The held floor changes only at a window start, when no result is in
+  // flight.
+  logic floor_high_above;
+  logic floor_high_equal;
+  logic floor_low_met;
+
+  always_ff @(posedge clk) begin
+    floor_high_above <= arrived.sum[SUM_BITS-1:4] > charge_min_held[SUM_BITS-1:4];
+    floor_high_equal <= arrived.sum[SUM_BITS-1:4] == charge_min_held[SUM_BITS-1:4];
+    floor_low_met <= arrived.sum[3:0] >= charge_min_held[3:0];
+  end
+
+  // result check: a stale tag reads as zero. From ECO 3 an entry also needs a charge sum at or
+  // above the window's floor; a saturated sum (255) passes every floor.
   logic tag_match;
+  logic floor_met;
   logic emit;
   point_t point;
 
@@ -252,7 +275,8 @@
   assign point.charge = head.charge;
   assign point.count = tag_match ? result.count : '0;
   assign point.sum = tag_match ? result.sum : '0;
-  assign emit = resolve_result && (point.count >= threshold_held);
+  assign floor_met = floor_high_above || (floor_high_equal && floor_low_met);
+  assign emit = resolve_result && (point.count >= threshold_held) && floor_met;
 
   // group progress for the vote interlock
   logic [GROUP_BITS-1:0] read_group;
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-27 13:58:31.703825640 +0000
+++ b/rtl/register_file.sv	2026-12-27 14:36:03.603201250 +0000
@@ -18,6 +18,7 @@
   input  logic [31:0] request_data,
   output logic acknowledge,
   output logic [31:0] read_data,
+  output logic [SUM_BITS-1:0] floor_read,   // CHARGE_MIN read back beside read_data (ECO 3)
 
   // control
   output logic enable,
@@ -34,6 +35,7 @@
   // configuration
   output geometry_t geometry,
   output logic [COUNT_BITS-1:0] threshold,
+  output logic [SUM_BITS-1:0] charge_min,   // floor on a space point's charge sum (ECO 3)
   output logic [15:0] timeout,
 
   // statistics inputs (pulses)
@@ -138,6 +140,7 @@
     if (reset) begin
       geometry <= '0;
       threshold <= COUNT_BITS'(1);
+      charge_min <= '0;
       timeout <= '0;
     end else if (write_access) begin
       case (held_address)
@@ -153,6 +156,7 @@
         REG_CHARGE_SHIFT: geometry.charge_shift <= held_data[3:0];
         REG_THRESHOLD: threshold <= held_data[COUNT_BITS-1:0];
         REG_TIMEOUT: timeout <= held_data[15:0];
+        REG_CHARGE_MIN: charge_min <= held_data[SUM_BITS-1:0];
         default: ;
       endcase
     end
@@ -376,10 +380,13 @@
     endcase
   end
 
-  // Read data is not reset and changes only while the acknowledge is low
+  // Read data is not reset and changes only while the acknowledge is low. CHARGE_MIN, added
+  // after the read multiplexer was laid out, reads back through a register of its own, which the
+  // register port ORs into the word.
   always_ff @(posedge clk) begin
     if (pending) begin
       read_data <= read_word;
+      floor_read <= (held_address == REG_CHARGE_MIN) ? charge_min : '0;
     end
   end
 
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
+++ b/rtl/spv_slice.sv	2026-12-27 14:36:08.371986562 +0000
@@ -104,6 +104,7 @@
   logic [31:0] request_data;
   logic core_acknowledge;
   logic [31:0] core_read_data;
+  logic [SUM_BITS-1:0] floor_read;
 
   register_port u_register_port (
     .reg_clk          (reg_clk),
@@ -119,7 +120,7 @@
     .request_address  (request_address),
     .request_data     (request_data),
     .core_acknowledge (core_acknowledge),
-    .core_read_data   (core_read_data)
+    .core_read_data   (core_read_data | 32'(floor_read))
   );
 
   logic enable;
@@ -135,6 +136,7 @@
   logic buffers_empty;
   geometry_t geometry;
   logic [COUNT_BITS-1:0] threshold;
+  logic [SUM_BITS-1:0] charge_min;
   logic [15:0] timeout;
 
   logic [2:0] overflow_drop;
@@ -161,6 +163,7 @@
     .request_data    (request_data),
     .acknowledge     (core_acknowledge),
     .read_data       (core_read_data),
+    .floor_read      (floor_read),
     .enable          (enable),
     .mbist_start     (mbist_start),
     .counters_clear  (counters_clear),
@@ -173,6 +176,7 @@
     .buffers_empty   (buffers_empty),
     .geometry        (geometry),
     .threshold       (threshold),
+    .charge_min      (charge_min),
     .timeout         (timeout),
     .overflow_drop   (overflow_drop),
     .timeout_close   (timeout_close),
@@ -554,6 +558,7 @@
     .c_select            (c_select),
     .c_count             (c_count),
     .threshold           (threshold),
+    .charge_min          (charge_min),
     .counters_clear      (counters_clear),
     .done                (readout_done),
     .group_done          (readout_group_done),
