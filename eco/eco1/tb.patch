diff --git a/tb/spv_slice_tb.sv b/tb/spv_slice_tb.sv
index 81d5041..f7d8b01 100644
--- a/tb/spv_slice_tb.sv
+++ b/tb/spv_slice_tb.sv
@@ -1562,6 +1562,580 @@ module spv_slice_tb;
     check_counters();
   endtask
 
+  // ---------------------------------------------------------------------------------------------------------
+  // CONTROL.close_windows (ECO 1)
+
+  // Write the command and apply it to the model. Callers keep every stream idle around it, because the model
+  // takes L from the windows it has seen.
+  task automatic close_windows(logic [31:0] control = 32'h9);
+    reg_write(REG_CONTROL, control | 32'h8);
+    model.close_windows($realtime);
+  endtask
+
+  task automatic wait_timeouts(int target, string what);
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      wait_core(100);
+      reg_read('h13, value);
+      if (++polls > 100)
+        fail($sformatf("%s: TIMEOUTS %0d, expected %0d", what, value, target));
+    end while (value < target);
+  endtask
+
+  task automatic wait_planes_settled();
+    wait_streams_empty();
+    wait_core(50);
+  endtask
+
+  // A window that waits for a plane: no window finishes and no space point leaves
+  task automatic expect_window_waits(int window, string what);
+    int windows_done;
+    longint points_before;
+    windows_done = model.segment.order.size() - model.segment.clear_index;
+    points_before = points_seen;
+    wait_core(600);
+    expect_register('h17, windows_done, what);
+    if (points_seen != points_before || window_points(window) != 0)
+      note_error($sformatf("%s: %0d space points left, %0d of window %0d", what, points_seen - points_before,
+                           window_points(window), window));
+  endtask
+
+  // Number of space points of a window and the window flag on each
+  task automatic expect_window_points(int window, int expected, bit flag);
+    int found;
+    found = 0;
+    foreach (model.observed[k]) begin
+      logic [127:0] point;
+      point = model.observed[k].data;
+      if (point[10:0] != window)
+        continue;
+      found++;
+      if (point[54] !== flag)
+        note_error($sformatf("window %0d point %s, expected window flag %0b", window, point_text(point), flag));
+    end
+    if (found != expected)
+      note_error($sformatf("window %0d gave %0d space points, expected %0d", window, found, expected));
+  endtask
+
+  function automatic settings_t close_settings();
+    settings_t s;
+    s = shower_settings();
+    s.threshold = 0;
+    return s;
+  endfunction
+
+  // The end of a run from the design review (M4): V times out in 401 and waits in 402, one window behind U and C,
+  // which stop with 403 open. Then late words, the next window, and the flag rule with each plane ahead in turn.
+  // Last, after a core reset, the same end of a run with the command written while U and C still hold their
+  // last two words in the skid.
+  task automatic run_close_m4();
+    settings_t s;
+    logic [31:0] windows;
+    int polls;
+    int cycles;
+    s = close_settings();
+    write_settings(s);
+    reg_write(REG_TIMEOUT, 64);
+    sp_ready_percent = 90;
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 5;
+
+    stimulus.random_window(400, 20, 20, 20);
+    stimulus.push_marker(PLANE_V, 401);
+    for (int w = 401; w < 404; w++)
+      stimulus.random_window(w, 20, 0, 20);
+    wait_clear_done();
+    enable_ports();
+    wait_timeouts(1, "V two windows behind U and C");
+    model.timeout_close(PLANE_V, $realtime);
+    wait_streams_empty();
+    wait_idle();
+    expect_window_waits(402, "window 402 before close_windows");
+    expect_register(REG_STATUS, 32'h20, "STATUS with window 402 waiting");
+
+    // 0x8 closes the hit ports as well
+    close_windows(32'h8);
+    wait_idle();
+    expect_register(REG_CONTROL, 0, "CONTROL after close_windows with enable 0");
+    expect_register(REG_STATUS, 32'h60, "STATUS once windows 402 and 403 are read out");
+    expect_register('h13, 1, "TIMEOUTS after close_windows");
+    expect_register('h15, 0, "LATE_WORDS after close_windows");
+    expect_window_points(402, 20, 1'b1);
+    expect_window_points(403, 20, 1'b1);
+
+    // Every plane is in 404 now, so words of 403 and earlier are late
+    enable_ports();
+    stimulus.push_hit(PLANE_U, 403, 30, 100, 50);
+    stimulus.push_marker(PLANE_V, 402, 9);
+    stimulus.push_hit(PLANE_C, 403, 31, 100, 50);
+    stimulus.random_window(404, 24, 24, 24);
+    wait_planes_settled();
+    expect_register('h15, 3, "LATE_WORDS after words of closed windows");
+    close_windows();
+    wait_idle();
+    expect_window_points(404, 24, 1'b0);
+
+    // A word of 406 closes 405, which holds nothing
+    stimulus.random_window(406, 16, 16, 16);
+    wait_planes_settled();
+    close_windows();
+    wait_idle();
+    expect_window_points(405, 0, 1'b0);
+    expect_window_points(406, 16, 1'b0);
+
+    // One plane a window ahead of the other two, which close that window flagged
+    for (int ahead = 0; ahead < 3; ahead++) begin
+      int window;
+      window = 407 + 2 * ahead;
+      stimulus.random_window(window, 16, 16, 16);
+      for (int i = 0; i < 12; i++)
+        stimulus.push_hit(ahead, window + 1, i * 2, $urandom_range(511), $urandom_range(199, 20));
+      wait_planes_settled();
+      close_windows();
+      wait_idle();
+      expect_window_points(window, 16, 1'b0);
+      expect_window_points(window + 1, ahead == PLANE_C ? 12 : 0, 1'b1);
+    end
+
+    // A marker counts as a word of its window, a late word does not
+    stimulus.random_window(413, 16, 0, 16);
+    stimulus.push_marker(PLANE_V, 413, 4);
+    wait_planes_settled();
+    close_windows();
+    wait_idle();
+    expect_window_points(413, 16, 1'b0);
+    stimulus.push_marker(PLANE_V, 413, 30);
+    stimulus.random_window(414, 16, 0, 16);
+    wait_planes_settled();
+    close_windows();
+    wait_idle();
+    expect_window_points(414, 16, 1'b1);
+    check_counters();
+
+    // Early command. V stops in 229 and is timed out of 229 to 231. U and C end in 234 with 232 and 233
+    // closed, the word of 234 at the skid head and the word of 235 behind it, so L comes from the skid.
+    // 230 and 231 carry markers only. C frees a buffer only after readout, so with hits there C would reach
+    // 234 well after U, and V's timeout of 232 would come too soon after the last word.
+    core_reset(8);
+    write_settings(s);
+    reg_write(REG_TIMEOUT, 64);
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 0;
+    stimulus.random_window(228, 16, 16, 16);
+    stimulus.random_window(229, 16, 16, 16);
+    for (int w = 230; w < 232; w++) begin
+      stimulus.push_marker(PLANE_U, w);
+      stimulus.push_marker(PLANE_C, w);
+    end
+    stimulus.random_window(232, 16, 0, 16);
+    stimulus.random_window(233, 16, 0, 16);
+    stimulus.push_marker(PLANE_U, 234);
+    stimulus.push_hit(PLANE_C, 234, 6, 200, 80);
+    stimulus.push_marker(PLANE_U, 235);
+    stimulus.push_hit(PLANE_C, 235, 9, 300, 80);
+    wait_clear_done();
+    enable_ports();
+    wait_streams_empty();
+
+    // U and C can only take their last words once V's third timeout has freed a buffer
+    repeat (3)
+      model.timeout_close(PLANE_V, $realtime);
+
+    // The command must be taken while both skid words wait. Taking a head word raises hit_ready for a cycle at
+    // least, and the core has taken the command before reg_ack rises, so hit_ready must stay low until then.
+    cycles = 0;
+    fork
+      close_windows();
+      while (reg_ack !== 1'b1) begin
+        if (hit_ready[PLANE_U] !== 1'b0 || hit_ready[PLANE_C] !== 1'b0)
+          note_error($sformatf("hit_ready U %b C %b %0d cycles after the last word, before close_windows was acknowledged",
+                               hit_ready[PLANE_U], hit_ready[PLANE_C], cycles));
+        @(negedge core_clk);
+        cycles++;
+      end
+    join
+    $display("close_windows acknowledged %0d core cycles after the last word", cycles);
+
+    // 232 to 235 read out, every plane in 236
+    polls = 0;
+    do begin
+      wait_core(100);
+      reg_read('h17, windows);
+      polls++;
+    end while (windows < 8 && polls < 40);
+    if (windows < 8)
+      note_error($sformatf("WINDOWS %0d after the early close_windows, expected 8 (228 to 235)", windows));
+    else
+      wait_idle();
+    expect_register(REG_STATUS, 32'h60, "STATUS after the early close_windows");
+    expect_register('h13, 3, "TIMEOUTS after the early close_windows");
+    expect_register('h15, 0, "LATE_WORDS after the early close_windows");
+    expect_window_points(228, 16, 1'b0);
+    expect_window_points(229, 16, 1'b1);
+    expect_window_points(230, 0, 1'b1);
+    expect_window_points(231, 0, 1'b1);
+    expect_window_points(232, 16, 1'b1);
+    expect_window_points(233, 16, 1'b1);
+    expect_window_points(234, 1, 1'b1);
+    expect_window_points(235, 1, 1'b1);
+
+    stimulus.random_window(236, 16, 16, 16);
+    drain(237);
+    expect_register('h15, 0, "LATE_WORDS after words of 236");
+    expect_window_points(236, 16, 1'b0);
+    check_counters();
+  endtask
+
+  // Words still arriving: V is behind in 430 and U streams 431 when the command comes. Without gaps a plane's
+  // head is never empty, so both streams are stored whole before the planes close, and the model may take the
+  // command once they have ended.
+  task automatic run_close_flow();
+    settings_t s;
+    s = close_settings();
+    write_settings(s);
+    sp_ready_percent = 90;
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 0;
+    stimulus.random_window(430, 30, 60, 30);
+    stimulus.random_window(431, 64, 60, 30);
+    take_limit[PLANE_U] = words_taken[PLANE_U] + 31;
+    take_limit[PLANE_V] = words_taken[PLANE_V] + 1;
+    wait_clear_done();
+    enable_ports();
+    while (words_taken[PLANE_U] < take_limit[PLANE_U] || words_taken[PLANE_V] < take_limit[PLANE_V] ||
+           stimulus.left(PLANE_C) > 0)
+      @(negedge core_clk);
+    wait_core(50);
+    take_limit[PLANE_U] = -1;
+    take_limit[PLANE_V] = -1;
+    wait_core(10);
+    reg_write(REG_CONTROL, 32'h9);
+    if (stimulus.left(PLANE_U) == 0 || stimulus.left(PLANE_V) == 0)
+      note_error("U or V stream ended before close_windows was acknowledged");
+    wait_planes_settled();
+    model.close_windows($realtime);
+    wait_idle();
+    expect_register('h15, 0, "LATE_WORDS after close_windows with words flowing");
+    expect_window_points(430, 30, 1'b0);
+    expect_window_points(431, 30, 1'b0);
+
+    // Words of 431 are late once every plane has closed it, 432 is a new window
+    stimulus.push_hit(PLANE_U, 431, 31, 7, 50);
+    stimulus.push_hit(PLANE_V, 430, 31, 7, 50);
+    stimulus.push_hit(PLANE_C, 431, 31, 7, 50);
+    stimulus.random_window(432, 30, 30, 30);
+    drain(433);
+    expect_register('h15, 3, "LATE_WORDS after words of 430 and 431");
+    expect_window_points(432, 30, 1'b0);
+    check_counters();
+  endtask
+
+  // sp_ready held low: C holds 440 in readout and 441 voted, and waits at 442 for a buffer with its hits still at
+  // the port. U and V close 442 at once, C only once readout frees a buffer, and the repeated command finds the
+  // same L. Then C's only word of 445 waits in its skid while U and V stop in 444, and last C waits for a buffer
+  // with no word at all.
+  task automatic run_close_stall();
+    settings_t s;
+    logic [31:0] status;
+    longint points_before;
+    s = close_settings();
+    write_settings(s);
+    sp_ready_percent = 90;
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 0;
+    sp_hold_low = 1'b1;
+    for (int w = 440; w < 443; w++)
+      stimulus.random_window(w, 20, 20, 30);
+    wait_clear_done();
+    enable_ports();
+    while (stimulus.left(PLANE_U) > 0 || stimulus.left(PLANE_V) > 0 || presented[PLANE_U] || presented[PLANE_V])
+      @(negedge core_clk);
+    wait_core(600);
+    if (hit_ready[PLANE_C] !== 1'b0 || stimulus.left(PLANE_C) == 0)
+      note_error("C is not waiting for a buffer with hits of 442 at its port");
+    points_before = points_seen;
+    reg_write(REG_CONTROL, 32'h9);
+    reg_write(REG_CONTROL, 32'h9);
+    wait_core(400);
+    reg_read(REG_STATUS, status);
+    if (points_seen != points_before || status[STATUS_SEQUENCER_IDLE] || status[STATUS_BUFFERS_EMPTY])
+      note_error($sformatf("with sp_ready low: %0d space points, STATUS 0x%02h", points_seen - points_before,
+                           status));
+
+    // C takes its waiting hits without a gap and only then closes 442, so the model closes it after them
+    sp_hold_low = 1'b0;
+    wait_planes_settled();
+    model.close_windows($realtime);
+    wait_idle();
+    expect_register('h15, 0, "LATE_WORDS after close_windows with sp_ready low");
+    expect_window_points(442, 30, 1'b0);
+
+    // A word waiting in C's skid counts for L: U and V close 444 and 445
+    sp_hold_low = 1'b1;
+    stimulus.random_window(443, 20, 20, 30);
+    stimulus.random_window(444, 20, 20, 30);
+    for (int i = 0; i < 10; i++)
+      stimulus.push_hit(PLANE_C, 445, i * 3, $urandom_range(511), $urandom_range(199, 20));
+    while (stimulus.left(PLANE_U) > 0 || stimulus.left(PLANE_V) > 0 || presented[PLANE_U] || presented[PLANE_V])
+      @(negedge core_clk);
+    wait_core(600);
+    if (hit_ready[PLANE_C] !== 1'b0)
+      note_error("C is not waiting for a buffer at 445");
+    reg_write(REG_CONTROL, 32'h9);
+    sp_hold_low = 1'b0;
+    wait_planes_settled();
+    model.close_windows($realtime);
+    wait_idle();
+    expect_window_points(444, 30, 1'b0);
+    expect_window_points(445, 10, 1'b1);
+
+    // C in 448 with 447 in readout, U and V in 449: C closes 448 and waits at 449 for a buffer with nothing at
+    // its input. The C hits of 446 are out of range, so 447 is the readout that sp_ready holds.
+    sp_hold_low = 1'b1;
+    stimulus.random_window(446, 20, 20, 0);
+    for (int i = 0; i < 5; i++)
+      stimulus.push_hit(PLANE_C, 446, i * 6, 600 + i, 50);
+    stimulus.random_window(447, 20, 20, 30);
+    stimulus.random_window(448, 20, 20, 30);
+    stimulus.random_window(449, 20, 20, 0);
+    wait_streams_empty();
+    wait_core(600);
+    close_windows();
+    close_windows();
+    wait_core(200);
+    sp_hold_low = 1'b0;
+    wait_idle();
+    expect_window_points(448, 30, 1'b0);
+    check_counters();
+  endtask
+
+  // MBIST accepted with every plane holding a marker of 451, then the command twice: 451 waits until MBIST and
+  // the clear are over
+  task automatic run_close_mbist();
+    settings_t s;
+    logic [31:0] status;
+    logic [31:0] windows;
+    int windows_done;
+    int polls;
+    s = close_settings();
+    write_settings(s);
+    sp_ready_percent = 90;
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 5;
+    stimulus.random_window(450, 20, 20, 20);
+    wait_clear_done();
+    enable_ports();
+    drain(451);
+    reg_write(REG_CONTROL, 32'h0);
+    reg_write(REG_CONTROL, 32'h2);
+    reg_read(REG_STATUS, status);
+    if (!status[STATUS_MBIST_BUSY] || status[STATUS_MBIST_REFUSED])
+      note_error($sformatf("MBIST start with markers of 451 refused, STATUS 0x%02h", status));
+    windows_done = model.segment.order.size() - model.segment.clear_index;
+    close_windows(32'h8);
+    close_windows(32'h8);
+    // WINDOWS is read first, so a STATUS read after it that still shows MBIST or the clear covers it
+    polls = 0;
+    forever begin
+      reg_read('h17, windows);
+      reg_read(REG_STATUS, status);
+      if (status[STATUS_MBIST_BUSY] || status[STATUS_CLEAR_BUSY]) begin
+        if (windows != windows_done)
+          note_error($sformatf("WINDOWS %0d with STATUS 0x%02h after it, expected %0d until MBIST and the clear are over",
+                               windows, status, windows_done));
+      end else if (status[STATUS_MBIST_DONE])
+        break;
+      if (++polls > 200)
+        fail("MBIST never finished");
+      wait_core(64);
+    end
+    wait_idle();
+    expect_register('h17, windows_done + 1, "WINDOWS after MBIST with 451 closed");
+    expect_register(REG_MBIST_FAIL, 0, "MBIST fail map");
+    enable_ports();
+    stimulus.random_window(452, 20, 20, 20);
+    drain(453);
+    expect_window_points(452, 20, 1'b0);
+    check_counters();
+  endtask
+
+  // The command twice in a row, again after one plane took a word, and with counters_clear in the same write
+  task automatic run_close_repeat();
+    settings_t s;
+    s = close_settings();
+    write_settings(s);
+    sp_ready_percent = 90;
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 5;
+    stimulus.random_window(460, 20, 20, 20);
+    wait_clear_done();
+    enable_ports();
+    drain(461);
+
+    stimulus.random_window(461, 20, 20, 20);
+    wait_planes_settled();
+    close_windows();
+    close_windows();
+    wait_idle();
+    expect_register(REG_CONTROL, 1, "CONTROL after close_windows");
+    expect_register('h17, 2, "WINDOWS after close_windows twice");
+    expect_window_points(461, 20, 1'b0);
+
+    // A marker of 462 on C alone: U and V close 462 flagged
+    stimulus.push_marker(PLANE_C, 462, 3);
+    wait_planes_settled();
+    close_windows();
+    wait_idle();
+    expect_register('h17, 3, "WINDOWS after close_windows with a marker on C");
+
+    // counters_clear in the same write: WINDOWS counts 463 from 0
+    stimulus.push_hit(PLANE_U, 462, 5, 9, 60);
+    stimulus.random_window(463, 20, 20, 20);
+    wait_planes_settled();
+    expect_register('h15, 1, "LATE_WORDS before counters_clear");
+    reg_write(REG_CONTROL, 32'hD);
+    model.counters_cleared();
+    model.close_windows($realtime);
+    wait_idle();
+    expect_register('h17, 1, "WINDOWS after counters_clear and close_windows in one write");
+    expect_window_points(463, 20, 1'b0);
+    check_counters();
+  endtask
+
+  // Resets around the command: served in the first cycle after a core reset, then the review case with TIMEOUT 0
+  // after a start window that V missed; a core reset just after the command; a register port reset just after it
+  task automatic run_close_reset();
+    settings_t s;
+    logic [31:0] value;
+    bit completed;
+    int delays [4] = '{2, 5, 8, 14};
+    s = close_settings();
+    write_settings(s);
+    sp_ready_percent = 90;
+    for (int p = 0; p < 3; p++)
+      gap_percent[p] = 5;
+    stimulus.random_window(1880, 20, 20, 20);
+    stimulus.random_window(1881, 20, 20, 20);
+    wait_clear_done();
+    enable_ports();
+    wait_planes_settled();
+
+    // Raised during the reset, so the core takes it in its first cycle after it. There is no start window yet.
+    fork
+      core_reset(16);
+      begin
+        wait_core(6);
+        reg_write(REG_CONTROL, 32'h8);
+      end
+    join
+    model.close_windows($realtime);
+    expect_register(REG_CONTROL, 0, "CONTROL after close_windows at the end of a core reset");
+    write_settings(s);
+
+    // V's first word is of 1899, so V starts in 1900 without a word of it
+    stimulus.push_marker(PLANE_V, 1899, 20);
+    stimulus.random_window(1900, 20, 0, 20);
+    stimulus.random_window(1901, 20, 0, 20);
+    wait_clear_done();
+    enable_ports();
+    wait_planes_settled();
+    wait_idle();
+    expect_window_waits(1900, "window 1900 with TIMEOUT 0");
+    close_windows();
+    wait_idle();
+    expect_window_points(1900, 20, 1'b1);
+    expect_window_points(1901, 20, 1'b1);
+
+    // After the command a word before S is still a start discard, and one of 1901 is late
+    stimulus.push_marker(PLANE_V, 1899, 25);
+    stimulus.push_hit(PLANE_U, 1901, 30, 40, 50);
+    wait_planes_settled();
+    expect_register('h16, 2, "START_DISCARDS after words of 1899 on V");
+    expect_register('h15, 1, "LATE_WORDS after a word of 1901 on U");
+    check_counters();
+
+    // Core reset a few cycles after the request, around the write. Traffic after it starts below L, where a
+    // command left running would close the windows early.
+    for (int k = 0; k < 4; k++) begin
+      int window;
+      window = 1910 + 10 * k;
+      stimulus.random_window(window, 20, 20, 20);
+      wait_planes_settled();
+      fork
+        reg_write(REG_CONTROL, 32'h8);
+        begin
+          @(posedge reg_req);
+          #(delays[k] * core_period + 0.05);
+          model.close_windows($realtime);
+          core_reset(8);
+        end
+      join
+      write_settings(s);
+      stimulus.random_window(window - 5, 20, 20, 20);
+      stimulus.random_window(window - 4, 20, 20, 20);
+      wait_clear_done();
+      enable_ports();
+      drain(window - 3);
+      expect_window_points(window - 5, 20, 1'b0);
+      expect_window_points(window - 4, 20, 1'b0);
+    end
+    check_counters();
+
+    // Register port reset once the write is acknowledged, then an access in its first cycle
+    stimulus.random_window(1943, 20, 20, 20);
+    wait_planes_settled();
+    fork
+      reg_transfer(1'b1, REG_CONTROL, 32'h9, value, completed);
+      begin
+        wait (reg_ack === 1'b1);
+        #(0.3);
+        reg_reset(8);
+      end
+    join
+    model.close_windows($realtime);
+    expect_register(REG_THRESHOLD, 0, "THRESHOLD in the first cycle after a register port reset");
+    wait_idle();
+    expect_window_points(1943, 20, 1'b0);
+
+    // The controller repeats the write, which does nothing more
+    close_windows();
+    expect_window_waits(1944, "repeated close_windows");
+
+    // A register port reset that may or may not cut the write, then the write again
+    stimulus.random_window(1944, 20, 20, 20);
+    wait_planes_settled();
+    fork
+      reg_transfer(1'b1, REG_CONTROL, 32'h9, value, completed);
+      begin
+        @(posedge reg_req);
+        repeat (2) @(posedge reg_clk);
+        #(0.7);
+        reg_reset(8);
+      end
+    join
+    close_windows();
+    wait_idle();
+    expect_window_points(1944, 20, 1'b0);
+    check_counters();
+  endtask
+
+  // Every close_windows scenario in one run, a core reset between them
+  task automatic run_close_all();
+    run_close_m4();
+    core_reset(8);
+    run_close_flow();
+    core_reset(8);
+    run_close_stall();
+    core_reset(8);
+    run_close_repeat();
+    core_reset(8);
+    run_close_reset();
+    core_reset(8);
+    run_close_mbist();
+  endtask
+
   // ---------------------------------------------------------------------------------------------------------
   initial begin
     int seed;
@@ -1579,6 +2153,7 @@ module spv_slice_tb;
       "hot_bank": watchdog_cycles = 120000;
       "limits": watchdog_cycles = 120000;
       "quiet": watchdog_cycles = 80000;
+      "close_windows": watchdog_cycles = 120000;
       default: watchdog_cycles = 60000;
     endcase
     $display("test %s, core_clk %0.6f ns, reg_clk %0.4f ns", test_name, core_period, reg_period);
@@ -1597,6 +2172,13 @@ module spv_slice_tb;
       "mbist": run_mbist();
       "limits": run_limits();
       "soak": run_soak();
+      "close_m4": run_close_m4();
+      "close_flow": run_close_flow();
+      "close_stall": run_close_stall();
+      "close_mbist": run_close_mbist();
+      "close_repeat": run_close_repeat();
+      "close_reset": run_close_reset();
+      "close_windows": run_close_all();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
