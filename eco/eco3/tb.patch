diff -ru a/tb/spv_slice_tb.sv b/tb/spv_slice_tb.sv
--- a/tb/spv_slice_tb.sv	2026-12-27 14:41:55.000000000 +0000
+++ b/tb/spv_slice_tb.sv	2026-12-27 15:05:39.292401458 +0000
@@ -25,6 +25,7 @@
   localparam int REG_FIRST_CHECK = 'h1B;
   localparam int REG_LAST_CHECK = 'h1C;
   localparam int REG_LANE_CHECKS = 'h20;
+  localparam int REG_CHARGE_MIN = 'h30;
 
   localparam int STATUS_CLEAR_BUSY = 0;
   localparam int STATUS_MBIST_BUSY = 1;
@@ -595,6 +596,13 @@
     return found;
   endfunction
 
+  function automatic realtime first_point_time(int window);
+    foreach (model.observed[k])
+      if (model.observed[k].data[10:0] == window)
+        return model.observed[k].time_ns;
+    return 1.0e18;
+  endfunction
+
   task automatic finish_run();
     if (model.errors > 0 || errors > 0)
       fail($sformatf("%0d scoreboard and %0d bench errors", model.errors, errors));
@@ -604,11 +612,16 @@
 
   // Lane pair rate figure from the lane counters
   task automatic report_lane_rate();
+    real lowest;
+    lowest_lane_rate(lowest);
+    $display("FIGURE lane_pair_rate %0.3f", lowest);
+  endtask
+
+  task automatic lowest_lane_rate(output real lowest);
     logic [31:0] lanes;
     logic [31:0] first_check;
     logic [31:0] last_check;
     logic [31:0] value;
-    real lowest;
     reg_read(REG_LANES, lanes);
     reg_read(REG_FIRST_CHECK, first_check);
     reg_read(REG_LAST_CHECK, last_check);
@@ -621,7 +634,6 @@
       if (rate < lowest)
         lowest = rate;
     end
-    $display("FIGURE lane_pair_rate %0.3f", lowest);
   endtask
 
   // ---------------------------------------------------------------------------------------------------------
@@ -850,11 +862,11 @@
     logic [31:0] widths [$];
     int read_only [$];
     writable = '{REG_KU, REG_KV, REG_C0, REG_HU, REG_HV, REG_H0, REG_H_MIN, REG_H_MAX, REG_TOLERANCE,
-                 REG_CHARGE_SHIFT, REG_THRESHOLD, REG_TIMEOUT};
+                 REG_CHARGE_SHIFT, REG_THRESHOLD, REG_TIMEOUT, REG_CHARGE_MIN};
     widths = '{32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'hFFFF, 32'hFFFF, 32'h1F, 32'hF,
-               32'h1F, 32'hFFFF};
+               32'h1F, 32'hFFFF, 32'hFF};
     read_only = '{REG_STATUS, REG_MBIST_FAIL, REG_LANES, 'h10, 'h17, 'h18, REG_READOUT_LATENCY, REG_LAST_CHECK,
-                  REG_LANE_CHECKS, 'h1D, 'h30, 'h80, 'hFF};
+                  REG_LANE_CHECKS, 'h1D, 'h31, 'h80, 'hFF};
     foreach (writable[i])
       expect_register(writable[i], writable[i] == REG_THRESHOLD ? 1 : 0, "reset value");
     foreach (writable[i])
@@ -2697,6 +2709,441 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------------------
+  // CHARGE_MIN (ECO 3). The directed windows use c = u, h = 0, tolerance 0 and no charge shift, so the
+  // stimulus sets each entry's sum exactly (see floor_window).
+
+  function automatic settings_t floor_settings();
+    settings_t s;
+    s.geometry.ku = 4096;
+    s.geometry.kv = 0;
+    s.geometry.c0 = 0;
+    s.geometry.hu = 0;
+    s.geometry.hv = 0;
+    s.geometry.h0 = 0;
+    s.geometry.h_min = 0;
+    s.geometry.h_max = 0;
+    s.geometry.tolerance = 0;
+    s.geometry.charge_shift = 0;
+    s.threshold = 1;
+    return s;
+  endfunction
+
+  task automatic floor_start(settings_t s);
+    write_settings(s);
+    sp_ready_percent = 90;
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 5;
+    wait_clear_done();
+    enable_ports();
+  endtask
+
+  task automatic write_floor(int value);
+    reg_write(REG_CHARGE_MIN, value);
+    expect_register(REG_CHARGE_MIN, value & 'hFF, "CHARGE_MIN read back");
+  endtask
+
+  // Points that a floor_window entry gives: -1 saturates to 255 with count 2, -2 has no vote
+  function automatic int floor_expected(int sums[$], int threshold, int floor_value);
+    int found;
+    found = 0;
+    foreach (sums[i]) begin
+      int count;
+      int sum;
+      count = sums[i] == -2 ? 0 : sums[i] == -1 ? 2 : 1;
+      sum = sums[i] == -2 ? 0 : sums[i] == -1 ? 255 : sums[i];
+      found += count >= threshold && sum >= floor_value;
+    end
+    return found;
+  endfunction
+
+  // Sums around a floor in both halves: below, equal and above, and the upper half one up or down with the
+  // lower half at its other end
+  function automatic void floor_edge_sums(int floor_value, ref int sums[$]);
+    int high;
+    int low;
+    high = floor_value >> 4;
+    low = floor_value & 'hF;
+    sums.delete();
+    sums.push_back(floor_value);
+    if (floor_value > 0)
+      sums.push_back(floor_value - 1);
+    if (floor_value < 255)
+      sums.push_back(floor_value + 1);
+    if (high < 15)
+      sums.push_back((high + 1) << 4);
+    if (high > 0)
+      sums.push_back(((high - 1) << 4) | 'hF);
+    if (low > 0)
+      sums.push_back(high << 4);
+    if (low < 15)
+      sums.push_back((high << 4) | 'hF);
+    sums.push_back(255);
+    sums.push_back(0);
+    sums.push_back(-2);
+  endfunction
+
+  // One directed window with its entries spread over the offsets, closed by a marker of the next window
+  task automatic floor_window_run(int window, int sums[$], int threshold, int floor_value, string what);
+    int offsets[$];
+    int expected;
+    foreach (sums[i])
+      offsets.push_back(i * 30 / sums.size());
+    stimulus.floor_window(window, offsets, sums, 40);
+    drain(window + 1);
+    expected = floor_expected(sums, threshold, floor_value);
+    expect_window_points(window, expected, 1'b0);
+    $display("%s: window %0d, floor %0d, %0d of %0d entries emitted", what, window, floor_value,
+             window_points(window), sums.size());
+  endtask
+
+  // Floor 0 at reset and written as 0, with THRESHOLD 0 and 1, zero sums, stale tags and random traffic: every
+  // point against the model, and the model's points at floor 0 against those without the floor
+  task automatic run_floor_zero();
+    settings_t s;
+    int sums[$];
+    model.compare_unfloored = 1'b1;
+    s = floor_settings();
+    s.threshold = 0;
+    floor_start(s);
+    expect_register(REG_CHARGE_MIN, 0, "CHARGE_MIN at reset");
+    sums = '{0, 0, 1, 15, 16, 255, -1, -2, -2, 7, 0, 200};
+    floor_window_run(100, sums, 0, 0, "reset floor, THRESHOLD 0");
+    reg_write(REG_THRESHOLD, 1);
+    floor_window_run(102, sums, 1, 0, "reset floor, THRESHOLD 1");
+    write_floor(0);
+    reg_write(REG_THRESHOLD, 0);
+    floor_window_run(104, sums, 0, 0, "floor written 0, THRESHOLD 0");
+
+    // Stale tags: the entries of 106 read again in 107 without votes
+    stimulus.floor_window(106, '{0, 1, 2, 3}, '{50, 60, 70, 80}, 40);
+    stimulus.floor_window(107, '{0, 1, 2, 3, 20}, '{-2, -2, -2, -2, 30}, 40);
+    drain(108);
+    expect_window_points(107, 5, 1'b0);
+
+    // Random traffic with the shower geometry
+    s = shower_settings();
+    s.threshold = 0;
+    write_settings(s);
+    for (int w = 0; w < 4; w++)
+      stimulus.random_window(110 + w, 48, 48, 48);
+    reg_write(REG_THRESHOLD, 2);
+    for (int w = 4; w < 8; w++)
+      stimulus.random_window(110 + w, 48, 48, 48);
+    drain(118);
+    check_counters();
+    $display("floor 0: %0d windows compared with the readout without the floor", model.windows_unfloored);
+    if (model.windows_unfloored != model.windows_checked || model.windows_floor_set != 0)
+      note_error($sformatf("%0d of %0d windows compared at floor 0, %0d under a floor", model.windows_unfloored,
+                           model.windows_checked, model.windows_floor_set));
+    expect_seen(model.windows_unfloored, "window compared at floor 0");
+  endtask
+
+  // Sums at, below and above several floors, every entry suppressed in one window, and stale tags under a floor
+  // of 1 with THRESHOLD 0
+  task automatic run_floor_edge();
+    settings_t s;
+    int sums[$];
+    int floors[$];
+    s = floor_settings();
+    floor_start(s);
+
+    // Nothing passes: no point, no count and no latency figure
+    counters_clear();
+    write_floor(200);
+    floor_window_run(200, '{199, 150, 100, 0, 198, 1, -2}, 1, 200, "all below");
+    expect_register(REG_READOUT_LATENCY, 0, "READOUT_LATENCY after a window without points");
+    expect_register('h18, 0, "SPACE_POINTS after a window without points");
+    expect_register('h17, 1, "WINDOWS after a window without points");
+
+    floors = '{100, 1, 16, 15, 128, 143, 240, 254, 79};
+    foreach (floors[f]) begin
+      write_floor(floors[f]);
+      floor_edge_sums(floors[f], sums);
+      floor_window_run(202 + 2 * f, sums, 1, floors[f], "edge");
+    end
+
+    // Stale tags: 230 votes its entries and 231 reads them without votes as its first collection hits, while
+    // the scrub has had little time to clear them. THRESHOLD 0 with a floor of 1.
+    reg_write(REG_THRESHOLD, 0);
+    write_floor(1);
+    stimulus.floor_window(230, '{0, 0, 1, 1, 2, 2, 3, 3}, '{50, 90, 60, 255, 70, 1, 80, 200}, 40);
+    stimulus.floor_window(231, '{0, 0, 1, 1, 2, 2, 3, 3, 20, 21}, '{-2, -2, -2, -2, -2, -2, -2, -2, 1, 0}, 40);
+    drain(232);
+    expect_window_points(230, 8, 1'b0);
+    expect_window_points(231, 1, 1'b0);
+
+    // The same at floor 0: stale entries emit with count 0 and sum 0
+    write_floor(0);
+    stimulus.floor_window(233, '{0, 1, 2, 3}, '{50, 90, 60, 255}, 40);
+    stimulus.floor_window(234, '{0, 1, 2, 3, 20}, '{-2, -2, -2, -2, 0}, 40);
+    drain(235);
+    expect_window_points(234, 5, 1'b0);
+    check_counters();
+  endtask
+
+  // Saturated sums under a floor of 255: two votes past full scale, and one vote capped at 255
+  task automatic run_floor_saturated();
+    settings_t s;
+    int sums[$];
+    longint saturated_before;
+    s = floor_settings();
+    floor_start(s);
+    write_floor(255);
+    saturated_before = sums_saturated;
+    sums = '{-1, 254, 255, 253, -1, 128, 255, 0, -2, -1};
+    floor_window_run(300, sums, 1, 255, "floor 255");
+    if (sums_saturated - saturated_before != 5)
+      note_error($sformatf("%0d points with a saturated sum under floor 255, expected 5",
+                           sums_saturated - saturated_before));
+
+    // A U hit of charge 1000 adds 255 at once
+    stimulus.push_hit(PLANE_U, 302, 4, 90, 1000);
+    stimulus.push_hit(PLANE_V, 302, 4, 7, 0);
+    stimulus.push_hit(PLANE_C, 302, 4, 90, 33);
+    stimulus.push_hit(PLANE_C, 302, 6, 91, 34);
+    drain(303);
+    expect_window_points(302, 1, 1'b0);
+    write_floor(240);
+    floor_window_run(304, sums, 1, 240, "floor 240");
+    check_counters();
+    expect_seen(sums_saturated, "saturated charge sum");
+  endtask
+
+  // Writes while a window is read out keep to its copy, and a sweep of writes across readout starts. Read-back
+  // beside the other registers.
+  task automatic run_floor_write();
+    settings_t s;
+    int sums[$];
+    int offsets[$];
+    int old_points;
+    int new_points;
+    int floor_value;
+    real newest_old;
+    real oldest_new;
+    int old_seen;
+    int new_seen;
+    s = floor_settings();
+    floor_start(s);
+
+    // Read-back, and no trace of CHARGE_MIN in its neighbours or in other registers
+    write_floor(32'hFFFF_FF81);
+    expect_register(REG_THRESHOLD, 1, "THRESHOLD beside CHARGE_MIN 0x81");
+    expect_register(REG_KU, 4096, "KU beside CHARGE_MIN 0x81");
+    expect_register('h2F, 0, "LANE_CHECKS[15] beside CHARGE_MIN 0x81");
+    expect_register('h31, 0, "0x31 beside CHARGE_MIN 0x81");
+    expect_register(REG_LANES, lanes_value, "LANES beside CHARGE_MIN 0x81");
+    reg_write('h31, 32'h7E);
+    reg_write('h20, 32'h7E);
+    expect_register(REG_CHARGE_MIN, 'h81, "CHARGE_MIN after writes to 0x31 and 0x20");
+    write_floor('h7E);
+    expect_register('h31, 0, "0x31 beside CHARGE_MIN 0x7E");
+    expect_register(REG_TOLERANCE, 0, "TOLERANCE beside CHARGE_MIN 0x7E");
+    write_floor(0);
+
+    // A long window at floor 0, written to 100 once its first point has left: 400 keeps floor 0 for all 128 of
+    // its entries, and 402, read out after the write, takes 100
+    sums.delete();
+    for (int i = 0; i < 128; i++) begin
+      offsets.push_back(i / 4);
+      sums.push_back(i % 2 ? 150 : 50);
+    end
+    stimulus.floor_window(400, offsets, sums, 200);
+    for (int p = 0; p < 3; p++)
+      stimulus.push_marker(p, 401);
+    stimulus.floor_window(402, offsets, sums, 200);
+    for (int p = 0; p < 3; p++)
+      stimulus.push_marker(p, 403);
+    while (window_points(400) == 0)
+      @(negedge core_clk);
+    reg_write(REG_CHARGE_MIN, 100);
+    if (window_points(400) >= 100)
+      note_error($sformatf("write to CHARGE_MIN done after %0d of 128 points of window 400", window_points(400)));
+    wait_streams_empty();
+    wait_idle();
+    expect_window_points(400, 128, 1'b0);
+    expect_window_points(402, 64, 1'b0);
+
+    // The same in the lower half of the floor: 404 holds 0x64 against a write of 0x6F, where the entries at
+    // 0x66 pass only the held floor
+    sums.delete();
+    for (int i = 0; i < 128; i++)
+      sums.push_back(i % 2 ? 'h66 : 'h62);
+    stimulus.floor_window(404, offsets, sums, 200);
+    for (int p = 0; p < 3; p++)
+      stimulus.push_marker(p, 405);
+    stimulus.floor_window(406, offsets, sums, 200);
+    for (int p = 0; p < 3; p++)
+      stimulus.push_marker(p, 407);
+    while (window_points(404) == 0)
+      @(negedge core_clk);
+    reg_write(REG_CHARGE_MIN, 'h6F);
+    if (window_points(404) >= 50)
+      note_error($sformatf("write to CHARGE_MIN done after %0d of 64 points of window 404", window_points(404)));
+    wait_streams_empty();
+    wait_idle();
+    expect_window_points(404, 64, 1'b0);
+    expect_window_points(406, 0, 1'b0);
+    write_floor(100);
+
+    // Sweep: a window closes, and CHARGE_MIN is written a little later, one core cycle further each time. The
+    // scrub guard can hold a readout start back, so each write is placed against the window's first point,
+    // which leaves a fixed time after its readout start (first entry at 150 under either floor, sp_ready high).
+    // Writes with the most time before the first point must take the new floor and the latest the old one.
+    // Where the start falls within a write's transfer the model takes either.
+    sums = '{150, 50, 150, 50, 150, 50};
+    offsets = '{2, 5, 9, 14, 20, 27};
+    floor_value = 100;
+    oldest_new = 1.0e18;
+    newest_old = -1.0e18;
+    old_seen = 0;
+    new_seen = 0;
+    sp_ready_percent = 100;
+    for (int k = 0; k < 120; k++) begin
+      int window;
+      int found;
+      int next_floor;
+      realtime lead;
+      realtime request;
+      window = 420 + 2 * k;
+      next_floor = floor_value == 100 ? 0 : 100;
+      old_points = floor_expected(sums, 1, floor_value);
+      new_points = floor_expected(sums, 1, next_floor);
+      stimulus.floor_window(window, offsets, sums, 60);
+      wait_streams_empty();
+      wait_core(30);
+      for (int p = 0; p < 3; p++)
+        stimulus.push_marker(p, window + 1);
+      wait_streams_empty();
+      wait_core(k);
+      reg_write(REG_CHARGE_MIN, next_floor);
+      request = response_request_time;
+      wait_idle();
+      found = window_points(window);
+      lead = first_point_time(window) - request;
+      if (found == new_points) begin
+        new_seen++;
+        if (lead < oldest_new)
+          oldest_new = lead;
+      end else if (found == old_points) begin
+        old_seen++;
+        if (lead > newest_old)
+          newest_old = lead;
+      end else begin
+        note_error($sformatf("window %0d gave %0d points, expected %0d (old floor) or %0d (new floor)", window,
+                             found, old_points, new_points));
+      end
+      floor_value = next_floor;
+    end
+    $display("sweep: %0d windows took the new floor with writes requested %0.1f ns or more before their first point, %0d kept the old one with writes up to %0.1f ns before it",
+             new_seen, oldest_new, old_seen, newest_old);
+    if (newest_old > oldest_new + core_period)
+      note_error($sformatf("a window kept its floor against a write %0.1f ns before its first point, another took one %0.1f ns before",
+                           newest_old, oldest_new));
+    expect_seen(new_seen, "window that took a floor written after its close");
+    expect_seen(old_seen, "window that kept its floor against a write after its readout start");
+    check_counters();
+  endtask
+
+  // The register across a register port reset, counters_clear, MBIST, close_windows and a core reset
+  task automatic run_floor_reset();
+    settings_t s;
+    int sums[$];
+    logic [31:0] status;
+    int polls;
+    s = floor_settings();
+    expect_register(REG_CHARGE_MIN, 0, "CHARGE_MIN after power-on");
+    floor_start(s);
+    sums = '{10, 99, 100, 101, 150, 200, 255, 0, -2, 80};
+    write_floor(100);
+    floor_window_run(500, sums, 1, 100, "floor 100");
+
+    reg_reset(8);
+    expect_register(REG_CHARGE_MIN, 100, "CHARGE_MIN after a register port reset");
+    floor_window_run(502, sums, 1, 100, "after a register port reset");
+
+    counters_clear();
+    expect_register(REG_CHARGE_MIN, 100, "CHARGE_MIN after counters_clear");
+    floor_window_run(504, sums, 1, 100, "after counters_clear");
+
+    // MBIST with the ports closed and every buffer empty
+    reg_write(REG_CONTROL, 32'h0);
+    wait_idle();
+    reg_write(REG_CONTROL, 32'h2);
+    polls = 0;
+    do begin
+      wait_core(64);
+      reg_read(REG_STATUS, status);
+      if (++polls > 400)
+        fail("MBIST never finished");
+    end while (status[STATUS_MBIST_BUSY] || !status[STATUS_MBIST_DONE] || status[STATUS_CLEAR_BUSY]);
+    if (status[STATUS_MBIST_REFUSED] || status[STATUS_MBIST_FAIL])
+      note_error($sformatf("MBIST with CHARGE_MIN 100: STATUS 0x%03h", status));
+    expect_register(REG_CHARGE_MIN, 100, "CHARGE_MIN after MBIST");
+    enable_ports();
+    floor_window_run(506, sums, 1, 100, "after MBIST");
+
+    // close_windows: 508 and 509 stay open until the command, and take floors 60 and 100 at their readout starts
+    write_floor(60);
+    stimulus.floor_window(508, '{1, 3, 5, 7, 9}, '{59, 60, 99, 100, 30}, 40);
+    wait_planes_settled();
+    close_windows();
+    wait_idle();
+    expect_window_points(508, 3, 1'b0);
+    write_floor(100);
+    stimulus.floor_window(510, '{1, 3, 5, 7, 9}, '{59, 60, 99, 100, 30}, 40);
+    wait_planes_settled();
+    close_windows();
+    wait_idle();
+    expect_window_points(510, 1, 1'b0);
+    expect_register(REG_CHARGE_MIN, 100, "CHARGE_MIN after close_windows");
+    check_counters();
+
+    // Core reset: the register reads 0 and floor 0 is in force
+    core_reset(8);
+    expect_register(REG_CHARGE_MIN, 0, "CHARGE_MIN after a core reset");
+    floor_start(s);
+    floor_window_run(520, sums, 1, 0, "after a core reset");
+    check_counters();
+  endtask
+
+  // The dense shower of the workload run under a floor that drops a good share of its points. Lane rate and
+  // readout latency as the workload and latency runs take them, printed in words of its own.
+  task automatic run_floor_shower();
+    int first_window;
+    int windows;
+    logic [31:0] latency;
+    real lowest;
+    real dropped;
+    first_window = 2042;
+    windows = 20;
+    write_settings(shower_settings());
+    write_floor(60);
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 4;
+    sp_ready_percent = 90;
+    for (int w = 0; w < windows; w++)
+      stimulus.shower_window(first_window + w);
+    wait_clear_done();
+    enable_ports();
+    drain(first_window + windows);
+    lowest_lane_rate(lowest);
+    reg_read(REG_READOUT_LATENCY, latency);
+    check_counters();
+    dropped = model.points_unfloored > 0 ? 1.0 - real'(model.points_floor_set) / real'(model.points_unfloored) : 0.0;
+    $display("shower under floor 60: lowest lane rate %0.3f, readout latency %0d cycles, %0d of %0d points dropped (%0.2f)",
+             lowest, latency, model.points_unfloored - model.points_floor_set, model.points_unfloored, dropped);
+    if (lowest < 0.7)
+      note_error($sformatf("lane rate %0.3f under the floor, below 0.7", lowest));
+    if (latency > 8)
+      note_error($sformatf("readout latency %0d cycles under the floor exceeds 8", latency));
+    if (latency == 0)
+      note_error("readout latency reads 0 after space points left");
+    if (model.windows_floor_set != windows || dropped < 0.3)
+      note_error($sformatf("%0d of %0d windows under the floor, %0.2f of the points dropped", model.windows_floor_set,
+                           windows, dropped));
+  endtask
+
+  // ---------------------------------------------------------------------------------------------------------
   initial begin
     int seed;
     for (int p = 0; p < 3; p++) begin
@@ -2714,6 +3161,7 @@
       "limits": watchdog_cycles = 120000;
       "quiet": watchdog_cycles = 80000;
       "close_windows": watchdog_cycles = 120000;
+      "floor_write": watchdog_cycles = 150000;
       default: watchdog_cycles = 60000;
     endcase
     $display("test %s, core_clk %0.6f ns, reg_clk %0.4f ns", test_name, core_period, reg_period);
@@ -2750,6 +3198,12 @@
       "order_clear": run_order_clear();
       "order_reset": run_order_reset();
       "order_shower": run_order_shower();
+      "floor_zero": run_floor_zero();
+      "floor_edge": run_floor_edge();
+      "floor_saturated": run_floor_saturated();
+      "floor_write": run_floor_write();
+      "floor_reset": run_floor_reset();
+      "floor_shower": run_floor_shower();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ru a/tb/spv_stimulus_pkg.sv b/tb/spv_stimulus_pkg.sv
--- a/tb/spv_stimulus_pkg.sv	2026-12-27 14:41:55.000000000 +0000
+++ b/tb/spv_stimulus_pkg.sv	2026-12-27 14:52:32.802294770 +0000
@@ -162,6 +162,28 @@
         push_hit(PLANE_C, window, i, 64 + i, $urandom_range(65535));
     endfunction
 
+    // Entries of known charge sum for c = u, h = 0, tolerance 0 and no charge shift. Entry i sits on wire
+    // first_wire + i at offsets[i], which must not fall. Its U hit carries sums[i] and votes with one V hit of
+    // charge 0 at that offset. A sum of -1 takes two U hits of 200 and saturates, and -2 leaves the entry
+    // without a vote. Every entry has one collection hit.
+    function void floor_window(int window, int offsets[$], int sums[$], int first_wire);
+      int voted_offset;
+      voted_offset = -1;
+      foreach (offsets[i]) begin
+        if (sums[i] >= 0) begin
+          push_hit(PLANE_U, window, offsets[i], first_wire + i, sums[i]);
+        end else if (sums[i] == -1) begin
+          push_hit(PLANE_U, window, offsets[i], first_wire + i, 200);
+          push_hit(PLANE_U, window, offsets[i], first_wire + i, 200);
+        end
+        if (sums[i] != -2 && offsets[i] != voted_offset) begin
+          push_hit(PLANE_V, window, offsets[i], 500, 0);
+          voted_offset = offsets[i];
+        end
+        push_hit(PLANE_C, window, offsets[i], first_wire + i, 1000 + i);
+      end
+    endfunction
+
     // V blocks of 16 for c = u + v and h = v (tolerance 0): a block with a few U partners, a block with one
     // U hit on all its entries, and two blocks that never vote. Twenty U hits at offset 20 vote into the
     // held bank, and the collection hits at offset 16 keep a readout in group 4.
