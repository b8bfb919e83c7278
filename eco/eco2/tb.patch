diff -ruN a/tb/spv_slice_tb.sv b/tb/spv_slice_tb.sv
--- a/tb/spv_slice_tb.sv
+++ b/tb/spv_slice_tb.sv
@@ -33,6 +33,7 @@
   localparam int STATUS_MBIST_REFUSED = 4;
   localparam int STATUS_SEQUENCER_IDLE = 5;
   localparam int STATUS_BUFFERS_EMPTY = 6;
+  localparam int STATUS_ORDER_ERROR = 7;
 
   // Clocks and resets
   logic core_clk = 1'b0;
@@ -109,6 +110,7 @@
   bit reg_ack_before = 1'b0;
   bit reg_req_at_edge = 1'b0;
   realtime last_request_time = 0.0;
+  realtime core_reset_fall = 0.0;
 
   // Hit drivers
   logic [63:0] presented_word [3];
@@ -291,6 +293,8 @@
   logic [31:0] request_data = '0;
   logic [31:0] response_data = '0;
   bit response_completed = 1'b0;
+  realtime response_request_time = 0.0;
+  realtime response_ack_time = 0.0;
 
   always begin
     int cycles;
@@ -312,6 +316,7 @@
     reg_req = 1'b1;
     request_time = $realtime;
     last_request_time = request_time;
+    response_request_time = request_time;
     if (request_write && request_address == REG_CONTROL && request_data[0])
       ports_closed = 1'b0;
     cycles = 0;
@@ -325,6 +330,7 @@
     end else begin
       response_data = reg_rdata;
       ack_time = $realtime;
+      response_ack_time = ack_time;
       reg_req = 1'b0;
       if (request_write && request_address == REG_CONTROL && !request_data[0])
         ports_closed = 1'b1;
@@ -342,6 +348,24 @@
     request_done = 1'b1;
   end
 
+  // STATUS order_error bits against the model. A read that a core reset met is not judged.
+  function automatic void check_order_bits(logic [31:0] status, realtime request, realtime ack);
+    if (core_reset_fall > request)
+      return;
+    for (int p = 0; p < 3; p++) begin
+      bit may_set;
+      bit must_set;
+      logic order_bit;
+      string expected;
+      model.order_expected(p, request, ack, may_set, must_set);
+      order_bit = status[STATUS_ORDER_ERROR + p];
+      expected = must_set ? "1" : may_set ? "0 or 1" : "0";
+      if ($isunknown(order_bit) || (order_bit && !may_set) || (!order_bit && must_set))
+        note_error($sformatf("STATUS order_error of plane %s reads %b, expected %s", model.plane_name[p], order_bit,
+                             expected));
+    end
+  endfunction
+
   // 4-phase register transfer; completed = 0 when a register reset abandons it
   task automatic reg_transfer(input bit write, input int address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit completed);
@@ -353,6 +377,8 @@
     wait (request_done);
     read_data = response_data;
     completed = response_completed;
+    if (!write && completed && address == REG_STATUS)
+      check_order_bits(read_data, response_request_time, response_ack_time);
   endtask
 
   task automatic reg_write(int address, logic [31:0] data);
@@ -380,6 +406,7 @@
   // Resets
   task automatic core_reset(int cycles = 8);
     core_rst_n = 1'b0;
+    core_reset_fall = $realtime;
     model.core_reset_begin($realtime);
     #(cycles * core_period);
     ports_closed = 1'b1;
@@ -485,12 +512,14 @@
     end
   endtask
 
-  // Close every data window with a marker of the next window, then let the slice drain
+  // Close every data window with a marker of the next window, then let the slice drain. Every plane is then in
+  // the next window with a buffer open, so no word waits at its head and every word has been taken.
   task automatic drain(int next_window);
     for (int p = 0; p < 3; p++)
       stimulus.push_marker(p, next_window);
     wait_streams_empty();
     wait_idle();
+    model.order_settled($realtime);
   endtask
 
   // Check every counter against the model
@@ -547,6 +576,7 @@
     if (lane_sum > 0 && last_check - first_check > core_cycle)
       note_error($sformatf("FIRST_CHECK %0d and LAST_CHECK %0d span more cycles than the run", first_check,
                            last_check));
+    reg_read(REG_STATUS, value);
     for (int a = 'h1D; a < 'h20; a++)
       expect_register(a, 0, "unlisted address");
   endtask
@@ -1084,6 +1114,7 @@
       wait_core(1500);
       sp_hold_low = 1'b0;
       wait_idle();
+      model.order_settled($realtime);
     end
   endtask
 
@@ -2137,6 +2168,535 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------------------
+  // Tick order (ECO 2). U and V never both carry hits in these windows, so nothing votes and a hit out of order
+  // changes no space point: with THRESHOLD 0 every collection hit leaves with count 0.
+
+  // Every word accepted so far has been taken. No plane may be waiting for a buffer, since wait_idle does not see
+  // a word held at a plane's head.
+  task automatic order_settle();
+    wait_streams_empty();
+    wait_idle();
+    model.order_settled($realtime);
+  endtask
+
+  // The order_error bits as C V U
+  task automatic expect_order(logic [2:0] expected, string what);
+    logic [31:0] status;
+    reg_read(REG_STATUS, status);
+    if (status[STATUS_ORDER_ERROR +: 3] !== expected)
+      note_error($sformatf("%s: order_error (C V U) %b, expected %b", what, status[STATUS_ORDER_ERROR +: 3],
+                           expected));
+  endtask
+
+  task automatic order_step(logic [2:0] expected, string what);
+    order_settle();
+    expect_order(expected, what);
+  endtask
+
+  task automatic counters_clear(logic [31:0] control = 32'h5);
+    reg_write(REG_CONTROL, control);
+    model.counters_cleared();
+  endtask
+
+  task automatic order_start();
+    write_settings(close_settings());
+    sp_ready_percent = 90;
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 5;
+    wait_clear_done();
+    enable_ports();
+  endtask
+
+  // One plane at the offsets given, the others in order
+  task automatic push_order_window(int plane, int window, int offsets[$]);
+    stimulus.push_offsets(plane, window, offsets);
+    if (plane == PLANE_V)
+      stimulus.push_offsets(PLANE_U, window, '{4}, 1'b1);
+    else if (plane == PLANE_C)
+      stimulus.push_offsets(PLANE_U, window, '{1, 8, 8, 20});
+    if (plane != PLANE_V)
+      stimulus.push_offsets(PLANE_V, window, '{6}, 1'b1);
+    if (plane != PLANE_C)
+      stimulus.push_offsets(PLANE_C, window, '{0, 5, 5, 27});
+  endtask
+
+  // Each plane alone, out of order at a window's second word and at its last word. Offsets 16 then 15 differ in
+  // every bit, 3 then 2 only in the lowest.
+  task automatic run_order_planes();
+    order_start();
+    stimulus.push_offsets(PLANE_U, 600, '{0, 0, 3, 3, 15, 16, 16, 31, 31});
+    stimulus.push_offsets(PLANE_V, 600, '{0, 15, 15, 16, 31}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 600, '{2, 2, 9, 15, 16, 20, 20});
+    order_step(3'b000, "window 600 in order, equal offsets");
+
+    for (int p = 0; p < 3; p++) begin
+      int window;
+      window = 601 + 2 * p;
+      push_order_window(p, window, '{16, 15, 20, 30});
+      order_step(3'b001 << p, $sformatf("%s out of order at the second word of %0d", model.plane_name[p], window));
+      counters_clear();
+      expect_order(3'b000, "after counters_clear");
+      push_order_window(p, window + 1, '{0, 2, 3, 2});
+      order_step(3'b001 << p, $sformatf("%s out of order at the last word of %0d", model.plane_name[p], window + 1));
+      counters_clear();
+      expect_order(3'b000, "after counters_clear");
+    end
+
+    // The interface's example. The marker after the clear is still compared with the hit before it.
+    push_order_window(PLANE_U, 607, '{3, 7});
+    order_step(3'b000, "U at 3 and 7");
+    stimulus.push_offsets(PLANE_U, 607, '{5});
+    order_step(3'b001, "U at 3, 7 and 5");
+    counters_clear();
+    expect_order(3'b000, "after counters_clear");
+    stimulus.push_marker(PLANE_U, 607, 0);
+    order_step(3'b001, "U marker at 0 after the hit at 5");
+    counters_clear();
+
+    // Every plane at once
+    stimulus.push_offsets(PLANE_U, 608, '{20, 10});
+    stimulus.push_offsets(PLANE_V, 608, '{9, 8}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 608, '{31, 0});
+    order_step(3'b111, "every plane out of order in 608");
+    counters_clear();
+    expect_order(3'b000, "after counters_clear");
+    drain(609);
+    check_counters();
+  endtask
+
+  // A window's first word is compared with nothing, after the window before was closed by a word of the next
+  // or of a later one. The word after it is compared with it.
+  task automatic run_order_edge();
+    order_start();
+    stimulus.push_offsets(PLANE_U, 620, '{10, 31});
+    stimulus.push_offsets(PLANE_V, 620, '{30}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 620, '{5, 25});
+    stimulus.push_offsets(PLANE_U, 621, '{0, 4});
+    stimulus.push_offsets(PLANE_V, 621, '{1}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 621, '{2, 2});
+    stimulus.push_offsets(PLANE_U, 623, '{0});
+    stimulus.push_offsets(PLANE_V, 623, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 623, '{1});
+    order_step(3'b000, "lower offsets at the first words of 621 and 623");
+
+    for (int p = 0; p < 3; p++) begin
+      int window;
+      window = 624 + p;
+      push_order_window(p, window, p == PLANE_V ? '{12, 11} : '{31, 0});
+      order_step(3'b001 << p, $sformatf("%s second word of %0d below the first", model.plane_name[p], window));
+      counters_clear();
+    end
+    expect_order(3'b000, "after counters_clear");
+    drain(627);
+    check_counters();
+  endtask
+
+  // Markers are taken into their window like hits: compared, and the next word is compared with them
+  task automatic run_order_markers();
+    order_start();
+    stimulus.push_offsets(PLANE_U, 640, '{0});
+    stimulus.push_offsets(PLANE_U, 640, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_U, 640, '{5});
+    stimulus.push_offsets(PLANE_U, 640, '{5}, 1'b1);
+    stimulus.push_offsets(PLANE_U, 640, '{9});
+    stimulus.push_offsets(PLANE_U, 640, '{31}, 1'b1);
+    stimulus.push_offsets(PLANE_V, 640, '{3, 3, 30}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 640, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 640, '{0, 20});
+    stimulus.push_offsets(PLANE_C, 640, '{20}, 1'b1);
+    order_step(3'b000, "markers in order in 640");
+
+    // a marker below the hit before it
+    push_order_window(PLANE_U, 641, '{4, 10});
+    stimulus.push_marker(PLANE_U, 641, 6);
+    order_step(3'b001, "U marker at 6 after a hit at 10");
+    counters_clear();
+
+    // a marker below the marker before it
+    stimulus.push_offsets(PLANE_U, 642, '{4}, 1'b1);
+    stimulus.push_offsets(PLANE_V, 642, '{5, 2}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 642, '{3, 9});
+    order_step(3'b010, "V marker at 2 after one at 5");
+    counters_clear();
+
+    // a hit below the marker before it, the hit before the marker lower still
+    stimulus.push_offsets(PLANE_U, 643, '{2, 30});
+    stimulus.push_offsets(PLANE_V, 643, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 643, '{1});
+    stimulus.push_marker(PLANE_C, 643, 20);
+    stimulus.push_offsets(PLANE_C, 643, '{12});
+    order_step(3'b100, "C hit at 12 after a marker at 20");
+    counters_clear();
+
+    // a marker as the first word, then a hit below it
+    stimulus.push_offsets(PLANE_U, 644, '{7}, 1'b1);
+    stimulus.push_offsets(PLANE_V, 644, '{7}, 1'b1);
+    stimulus.push_marker(PLANE_C, 644, 31);
+    stimulus.push_offsets(PLANE_C, 644, '{0, 1});
+    order_step(3'b100, "C hit at 0 after a first marker at 31");
+    counters_clear();
+
+    // one marker a window
+    stimulus.push_marker(PLANE_U, 645, 31);
+    stimulus.push_marker(PLANE_V, 645, 0);
+    stimulus.push_marker(PLANE_C, 645, 15);
+    order_step(3'b000, "a single marker in 645");
+    drain(646);
+    check_counters();
+  endtask
+
+  // Start discards and late words are not taken into the window: not compared, and the next word is not
+  // compared with them
+  task automatic run_order_late();
+    order_start();
+
+    // U's first word is of 809, so the start window is 810 and U's words of 809 are start discards
+    stimulus.push_offsets(PLANE_U, 809, '{30, 1});
+    stimulus.push_offsets(PLANE_U, 810, '{3});
+    stimulus.push_offsets(PLANE_U, 809, '{31});
+    stimulus.push_offsets(PLANE_U, 810, '{4});
+    stimulus.push_offsets(PLANE_U, 809, '{0});
+    stimulus.push_offsets(PLANE_U, 810, '{8});
+    stimulus.push_offsets(PLANE_V, 810, '{5}, 1'b1);
+    stimulus.push_offsets(PLANE_V, 809, '{2}, 1'b1);
+    stimulus.push_offsets(PLANE_V, 810, '{9}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 810, '{6});
+    stimulus.push_offsets(PLANE_C, 809, '{31});
+    stimulus.push_offsets(PLANE_C, 810, '{7});
+    order_step(3'b000, "start discards between words of 810");
+    expect_register('h16, 6, "START_DISCARDS");
+
+    // words of 810 are late once every plane is in 811
+    stimulus.push_offsets(PLANE_U, 811, '{10});
+    stimulus.push_offsets(PLANE_U, 810, '{2});
+    stimulus.push_offsets(PLANE_U, 811, '{12});
+    stimulus.push_offsets(PLANE_V, 811, '{8}, 1'b1);
+    stimulus.push_offsets(PLANE_V, 810, '{31}, 1'b1);
+    stimulus.push_offsets(PLANE_V, 811, '{9}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 811, '{20});
+    stimulus.push_offsets(PLANE_C, 810, '{0, 31});
+    stimulus.push_offsets(PLANE_C, 811, '{21});
+    order_step(3'b000, "late words between words of 811");
+    expect_register('h15, 4, "LATE_WORDS");
+
+    // the next word is compared with the last word of 811, not with the late word
+    stimulus.push_offsets(PLANE_U, 811, '{11});
+    order_step(3'b001, "U at 11 after 12 and a late word at 2");
+    counters_clear();
+    drain(812);
+    check_counters();
+  endtask
+
+  // Hits dropped from a full window are taken into it: compared, and the next word is compared with them
+  task automatic run_order_overflow();
+    int offsets [$];
+    order_start();
+    offsets.delete();
+    for (int i = 0; i < 128; i++)
+      offsets.push_back(i * 21 / 128);
+
+    // U drops a hit below the last stored one, C drops hits in order
+    stimulus.push_offsets(PLANE_U, 660, offsets);
+    stimulus.push_offsets(PLANE_U, 660, '{10});
+    stimulus.push_offsets(PLANE_V, 660, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 660, offsets);
+    stimulus.push_offsets(PLANE_C, 660, '{20, 25, 31});
+    order_step(3'b001, "U drops a hit at 10 after one stored at 20");
+    expect_register('h10, 1, "OVERFLOW_U");
+    expect_register('h12, 3, "OVERFLOW_C");
+    counters_clear();
+
+    // V drops a hit at 31 and then one at 25, above every stored hit
+    stimulus.push_offsets(PLANE_U, 661, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_V, 661, offsets);
+    stimulus.push_offsets(PLANE_V, 661, '{31, 25});
+    stimulus.push_offsets(PLANE_C, 661, '{1, 2});
+    order_step(3'b010, "V drops a hit at 25 after one dropped at 31");
+    expect_register('h11, 2, "OVERFLOW_V");
+    counters_clear();
+
+    // C drops a hit at 30 after a full window ending at 31
+    offsets.delete();
+    for (int i = 0; i < 128; i++)
+      offsets.push_back(i / 4);
+    stimulus.push_offsets(PLANE_U, 662, '{3, 4});
+    stimulus.push_offsets(PLANE_V, 662, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 662, offsets);
+    stimulus.push_offsets(PLANE_C, 662, '{31, 30});
+    order_step(3'b100, "C drops a hit at 30 after one at 31");
+    expect_register('h12, 2, "OVERFLOW_C");
+    counters_clear();
+    drain(663);
+    check_counters();
+  endtask
+
+  // A window closed by the timeout: its later words are late, and the first word of the next window is compared
+  // with nothing
+  task automatic run_order_timeout();
+    order_start();
+    reg_write(REG_TIMEOUT, 64);
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 0;
+    stimulus.push_offsets(PLANE_U, 680, '{2, 9});
+    stimulus.push_offsets(PLANE_V, 680, '{10, 20}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 680, '{4});
+    for (int w = 681; w < 683; w++) begin
+      stimulus.push_marker(PLANE_U, w);
+      stimulus.push_marker(PLANE_C, w);
+    end
+    wait_timeouts(1, "V two windows behind U and C");
+    model.timeout_close(PLANE_V, $realtime);
+
+    stimulus.push_offsets(PLANE_V, 680, '{5}, 1'b1);
+    stimulus.push_offsets(PLANE_V, 681, '{2, 3}, 1'b1);
+    stimulus.push_offsets(PLANE_V, 682, '{0}, 1'b1);
+    order_step(3'b000, "V after its window 680 timed out");
+    expect_register('h13, 1, "TIMEOUTS");
+    expect_register('h15, 1, "LATE_WORDS");
+
+    stimulus.push_offsets(PLANE_V, 682, '{10, 9}, 1'b1);
+    order_step(3'b010, "V marker at 9 after 10");
+    counters_clear();
+    drain(683);
+    check_counters();
+  endtask
+
+  // Windows closed by close_windows: the same as for the timeout, and the command leaves the bits alone. A word
+  // waiting at a plane's head when the command acts is compared as usual.
+  task automatic run_order_close();
+    order_start();
+    stimulus.push_offsets(PLANE_U, 690, '{10, 20});
+    stimulus.push_offsets(PLANE_V, 690, '{15}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 690, '{5, 25});
+    wait_planes_settled();
+    close_windows();
+    stimulus.push_offsets(PLANE_U, 690, '{3});
+    stimulus.push_offsets(PLANE_U, 691, '{1, 2});
+    stimulus.push_offsets(PLANE_V, 690, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_V, 691, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 691, '{0, 9});
+    order_step(3'b000, "words after close_windows");
+    expect_register('h15, 2, "LATE_WORDS after close_windows");
+
+    stimulus.push_offsets(PLANE_C, 691, '{4});
+    order_step(3'b100, "C at 4 after 9");
+    close_windows();
+    wait_idle();
+    expect_order(3'b100, "after close_windows");
+    counters_clear();
+
+    // With sp_ready low, C holds 693 in readout and 694 closed, so its two words of 695 wait at its head and in
+    // its skid when the command comes
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 0;
+    sp_hold_low = 1'b1;
+    for (int w = 693; w < 695; w++) begin
+      stimulus.push_offsets(PLANE_U, w, '{3, 9});
+      stimulus.push_offsets(PLANE_V, w, '{0}, 1'b1);
+      stimulus.push_offsets(PLANE_C, w, '{1, 7, 19});
+    end
+    stimulus.push_offsets(PLANE_U, 695, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_V, 695, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 695, '{12, 8});
+    wait_streams_empty();
+    wait_core(600);
+    if (hit_ready[PLANE_C] !== 1'b0)
+      note_error("C is not waiting for a buffer with its words of 695");
+    reg_write(REG_CONTROL, 32'h9);
+    sp_hold_low = 1'b0;
+    wait_planes_settled();
+    model.close_windows($realtime);
+    order_step(3'b100, "C at 8 after 12, both waiting when close_windows came");
+    expect_window_points(695, 2, 1'b0);
+    counters_clear();
+    drain(697);
+    check_counters();
+  endtask
+
+  // MBIST takes no word and leaves the bits alone. A word pair out of order offered during the test is taken
+  // once it is over.
+  task automatic run_order_mbist();
+    logic [31:0] status;
+    int polls;
+    int busy_reads;
+    order_start();
+    stimulus.push_offsets(PLANE_U, 750, '{20, 10});
+    stimulus.push_offsets(PLANE_V, 750, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 750, '{31, 30});
+    order_step(3'b101, "U and C out of order in 750");
+    drain(751);
+    reg_write(REG_CONTROL, 32'h0);
+    reg_write(REG_CONTROL, 32'h2);
+    reg_write(REG_CONTROL, 32'h1);
+    stimulus.push_offsets(PLANE_V, 751, '{9, 3}, 1'b1);
+    polls = 0;
+    busy_reads = 0;
+    forever begin
+      reg_read(REG_STATUS, status);
+      if (status[STATUS_MBIST_BUSY] || status[STATUS_CLEAR_BUSY]) begin
+        busy_reads++;
+        if (status[STATUS_ORDER_ERROR +: 3] !== 3'b101)
+          note_error($sformatf("order_error (C V U) %b during MBIST, expected 101", status[STATUS_ORDER_ERROR +: 3]));
+      end else if (status[STATUS_MBIST_DONE])
+        break;
+      if (++polls > 400)
+        fail("MBIST never finished");
+      wait_core(64);
+    end
+    if (busy_reads == 0)
+      note_error("no STATUS read during MBIST");
+    if (status[STATUS_MBIST_FAIL] || status[STATUS_MBIST_REFUSED])
+      note_error($sformatf("MBIST refused or failed, STATUS 0x%03h", status));
+    order_step(3'b111, "after MBIST, with V's words taken after it");
+    counters_clear();
+    expect_order(3'b000, "after counters_clear");
+    stimulus.random_window(752, 20, 0, 20);
+    drain(753);
+    check_counters();
+  endtask
+
+  // The bits clear only on counters_clear and core reset. A word taken while a counters_clear write is in
+  // flight may or may not leave its bit set. The sweep moves the word through the write a core cycle at a time,
+  // so it must find both outcomes, and a later word must never be cleared where an earlier one was not.
+  task automatic run_order_clear();
+    logic [31:0] status;
+    bit kept [24];
+    int first_kept;
+    order_start();
+    stimulus.push_offsets(PLANE_U, 700, '{8, 7});
+    stimulus.push_offsets(PLANE_V, 700, '{4, 1}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 700, '{20, 19});
+    order_step(3'b111, "every plane out of order in 700");
+    expect_order(3'b111, "second STATUS read");
+    reg_write(REG_CONTROL, 32'h1);
+    reg_write(REG_THRESHOLD, 0);
+    reg_write(REG_TIMEOUT, 0);
+    expect_order(3'b111, "after writes without counters_clear");
+    counters_clear();
+    expect_order(3'b000, "after counters_clear with enable");
+    stimulus.push_offsets(PLANE_U, 700, '{6});
+    order_step(3'b001, "U at 6 after 7, across the clear");
+    counters_clear(32'h4);
+    expect_order(3'b000, "after counters_clear with enable 0");
+    enable_ports();
+
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 0;
+    first_kept = -1;
+    for (int d = 0; d < 24; d++) begin
+      stimulus.push_offsets(PLANE_U, 701 + d, '{20});
+      stimulus.push_offsets(PLANE_V, 701 + d, '{0}, 1'b1);
+      stimulus.push_offsets(PLANE_C, 701 + d, '{0});
+      order_settle();
+      counters_clear();
+      fork
+        counters_clear();
+        begin
+          @(posedge reg_req);
+          wait_core(d);
+          stimulus.push_offsets(PLANE_U, 701 + d, '{10});
+        end
+      join
+      order_settle();
+      reg_read(REG_STATUS, status);
+      kept[d] = status[STATUS_ORDER_ERROR];
+      if (status[STATUS_ORDER_ERROR + 1 +: 2] !== 2'b00)
+        note_error($sformatf("order_error of V or C set in the sweep, STATUS 0x%03h", status));
+      if (kept[d] && first_kept < 0)
+        first_kept = d;
+      if (d > 0 && kept[d - 1] && !kept[d])
+        note_error($sformatf("word %0d core cycles after the clear request cleared, one a cycle earlier kept", d));
+    end
+    $display("word out of order during counters_clear: kept from %0d core cycles after the request", first_kept);
+    if (first_kept <= 0)
+      note_error($sformatf("the sweep does not straddle the clear: first kept at %0d", first_kept));
+    counters_clear();
+    expect_order(3'b000, "after the sweep");
+    drain(725);
+    check_counters();
+  endtask
+
+  // A core reset clears the bits, a register port reset leaves them
+  task automatic run_order_reset();
+    settings_t s;
+    logic [31:0] status;
+    bit completed;
+    s = close_settings();
+    order_start();
+    stimulus.push_offsets(PLANE_U, 760, '{8, 7});
+    stimulus.push_offsets(PLANE_V, 760, '{4, 1}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 760, '{20, 19});
+    order_step(3'b111, "every plane out of order in 760");
+    reg_reset(8);
+    expect_order(3'b111, "first read after a register port reset");
+    fork
+      reg_transfer(1'b0, REG_STATUS, '0, status, completed);
+      begin
+        repeat (3) @(posedge reg_clk);
+        #(0.7);
+        reg_reset(8);
+      end
+    join
+    expect_order(3'b111, "after a register port reset that cut a STATUS read");
+
+    core_reset(8);
+    reg_read(REG_STATUS, status);
+    if (!status[STATUS_CLEAR_BUSY] || status[STATUS_ORDER_ERROR +: 3] !== 3'b000)
+      note_error($sformatf("STATUS 0x%03h in the first cycle after core reset, clear_busy and no order_error expected",
+                           status));
+    write_settings(s);
+    wait_clear_done();
+    enable_ports();
+
+    // U's first word after the reset is below its last one before it
+    stimulus.push_offsets(PLANE_U, 770, '{2, 5});
+    stimulus.push_offsets(PLANE_V, 770, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 770, '{0, 3});
+    order_step(3'b000, "first words after core reset");
+    stimulus.push_offsets(PLANE_U, 770, '{4});
+    stimulus.push_offsets(PLANE_V, 770, '{0}, 1'b1);
+    stimulus.push_offsets(PLANE_C, 770, '{1});
+    order_step(3'b101, "U and C out of order after core reset");
+    both_resets();
+    expect_order(3'b000, "first read after both resets");
+    write_settings(s);
+    wait_clear_done();
+    enable_ports();
+    stimulus.random_window(780, 20, 0, 20);
+    stimulus.push_marker(PLANE_V, 780, 16);
+    drain(781);
+    expect_order(3'b000, "after traffic in order");
+    check_counters();
+  endtask
+
+  // The dense shower with markers and dropped hits out of order, which change no space point: a U marker in
+  // 2044, a dropped V hit at the end of 2050 and a C marker as the first word of 2057
+  task automatic run_order_shower();
+    logic [31:0] status;
+    int reads;
+    write_settings(shower_settings());
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 4;
+    sp_ready_percent = 90;
+    for (int w = 0; w < 20; w++)
+      stimulus.shower_window(2042 + w);
+    stimulus.stream_u.insert(2 * 128 + 40, make_word(0, stimulus.tick_of(2044, 2), 0, 1'b1));
+    stimulus.stream_v.insert(9 * 128, make_word(77, stimulus.tick_of(2050, 7), 90));
+    stimulus.stream_c.insert(15 * 128, make_word(0, stimulus.tick_of(2057, 31), 0, 1'b1));
+    wait_clear_done();
+    enable_ports();
+    reads = 0;
+    while (stimulus.size() > 0) begin
+      reg_read(REG_STATUS, status);
+      reads++;
+    end
+    $display("%0d STATUS reads during the shower", reads);
+    drain(2062);
+    expect_order(3'b111, "after the shower");
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------------------------------------
   initial begin
     int seed;
     for (int p = 0; p < 3; p++) begin
@@ -2179,6 +2739,17 @@
       "close_repeat": run_close_repeat();
       "close_reset": run_close_reset();
       "close_windows": run_close_all();
+      "order_planes": run_order_planes();
+      "order_edge": run_order_edge();
+      "order_markers": run_order_markers();
+      "order_late": run_order_late();
+      "order_overflow": run_order_overflow();
+      "order_timeout": run_order_timeout();
+      "order_close": run_order_close();
+      "order_mbist": run_order_mbist();
+      "order_clear": run_order_clear();
+      "order_reset": run_order_reset();
+      "order_shower": run_order_shower();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/spv_stimulus_pkg.sv b/tb/spv_stimulus_pkg.sv
--- a/tb/spv_stimulus_pkg.sv
+++ b/tb/spv_stimulus_pkg.sv
@@ -65,6 +65,15 @@
       push(plane, make_word(0, tick_of(window, offset), 0, 1'b1));
     endfunction
 
+    // Words of one plane at the offsets given, in that order: hits on random wires, or markers
+    function void push_offsets(int plane, int window, int offsets[$], bit markers = 1'b0);
+      foreach (offsets[i])
+        if (markers)
+          push_marker(plane, window, offsets[i]);
+        else
+          push_hit(plane, window, offsets[i], $urandom_range(511), $urandom_range(199, 20));
+    endfunction
+
     function int size();
       return stream_u.size() + stream_v.size() + stream_c.size();
     endfunction
