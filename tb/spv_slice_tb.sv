// Self-checking testbench of spv_slice, one scenario per +test=NAME
module spv_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import spv_model_pkg::*;
  import spv_stimulus_pkg::*;

  localparam int REG_CONTROL = 'h00;
  localparam int REG_STATUS = 'h01;
  localparam int REG_MBIST_FAIL = 'h02;
  localparam int REG_LANES = 'h03;
  localparam int REG_KU = 'h04;
  localparam int REG_KV = 'h05;
  localparam int REG_C0 = 'h06;
  localparam int REG_HU = 'h07;
  localparam int REG_HV = 'h08;
  localparam int REG_H0 = 'h09;
  localparam int REG_H_MIN = 'h0A;
  localparam int REG_H_MAX = 'h0B;
  localparam int REG_TOLERANCE = 'h0C;
  localparam int REG_CHARGE_SHIFT = 'h0D;
  localparam int REG_THRESHOLD = 'h0E;
  localparam int REG_TIMEOUT = 'h0F;
  localparam int REG_READOUT_LATENCY = 'h1A;
  localparam int REG_FIRST_CHECK = 'h1B;
  localparam int REG_LAST_CHECK = 'h1C;
  localparam int REG_LANE_CHECKS = 'h20;

  localparam int STATUS_CLEAR_BUSY = 0;
  localparam int STATUS_MBIST_BUSY = 1;
  localparam int STATUS_MBIST_DONE = 2;
  localparam int STATUS_MBIST_FAIL = 3;
  localparam int STATUS_MBIST_REFUSED = 4;
  localparam int STATUS_SEQUENCER_IDLE = 5;
  localparam int STATUS_BUFFERS_EMPTY = 6;
  localparam int STATUS_ORDER_ERROR = 7;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real core_period = 0.666667;
  real reg_period = 4.0;

  // Ports
  logic [2:0] hit_valid;
  logic [63:0] hit_data [3];
  logic [2:0] hit_ready;
  logic [63:0] hit_u_data;
  logic [63:0] hit_v_data;
  logic [63:0] hit_c_data;
  logic sp_valid;
  logic [127:0] sp_data;
  logic sp_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;
  logic test_mode = 1'b0;

  spv_slice dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .hit_u_valid(hit_valid[0]),
    .hit_u_data(hit_u_data),
    .hit_u_ready(hit_ready[0]),
    .hit_v_valid(hit_valid[1]),
    .hit_v_data(hit_v_data),
    .hit_v_ready(hit_ready[1]),
    .hit_c_valid(hit_valid[2]),
    .hit_c_data(hit_c_data),
    .hit_c_ready(hit_ready[2]),
    .sp_valid(sp_valid),
    .sp_data(sp_data),
    .sp_ready(sp_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  assign hit_u_data = hit_data[0];
  assign hit_v_data = hit_data[1];
  assign hit_c_data = hit_data[2];

  // Bench state
  spv_model model = new();
  string test_name = "workload";
  int errors = 0;
  longint core_cycle = 0;
  longint watchdog_cycles = 200000;
  int reset_low_cycles = 0;
  bit reset_acted = 1'b0;
  int since_release = 0;
  int reg_reset_low = 0;
  bit ports_closed = 1'b1;
  bit reg_abort = 1'b0;
  bit reg_ack_before = 1'b0;
  bit reg_req_at_edge = 1'b0;
  realtime last_request_time = 0.0;
  realtime core_reset_fall = 0.0;

  // Hit drivers
  logic [63:0] presented_word [3];
  bit presented [3] = '{0, 0, 0};
  bit transfer_pending [3] = '{0, 0, 0};
  int gap_percent [3] = '{0, 0, 0};
  longint words_taken [3] = '{0, 0, 0};
  longint take_limit [3] = '{-1, -1, -1};
  realtime first_ready_time = 0.0;
  bit watch_first_ready = 1'b0;

  // Space-point monitor
  int sp_ready_percent = 100;
  bit sp_hold_low = 1'b0;
  bit sp_waiting = 1'b0;
  logic [127:0] sp_held = '0;
  longint points_seen = 0;
  longint points_flagged = 0;
  longint counts_saturated = 0;
  longint sums_saturated = 0;
  logic [15:0] banks_sum_saturated = '0;
  longint last_point_cycle = 0;

  logic [31:0] lanes_value = '0;

  spv_stimulus stimulus = new(32'h1234_5678);

  function automatic void note_error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // Core clock with exact mean period
  initial begin
    longint edges;
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      if (requested > 0.1)
        core_period = requested;
    edges = 0;
    forever begin
      edges++;
      #(edges * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // Register clock, asynchronous phase
  initial begin
    longint edges;
    real phase;
    string name;
    if ($value$plusargs("test=%s", name))
      if (name == "reset_sweep" || name == "reset_reg" || name == "mbist")
        reg_period = 4.0131;
    phase = 1.3791;
    edges = 0;
    #(phase);
    forever begin
      edges++;
      #(phase + edges * reg_period / 2.0 - $realtime);
      reg_clk = ~reg_clk;
    end
  end

  // Hit driver of one plane: valid with random gaps, held until the transfer
  function automatic void drive_plane(int p);
    if (transfer_pending[p])
      presented[p] = 1'b0;
    transfer_pending[p] = 1'b0;
    if (!presented[p] && stimulus.left(p) > 0 && (take_limit[p] < 0 || words_taken[p] < take_limit[p]))
      if ($urandom_range(99) >= gap_percent[p]) begin
        presented_word[p] = stimulus.pop(p);
        presented[p] = 1'b1;
      end
    hit_valid[p] = presented[p];
    hit_data[p] = presented[p] ? presented_word[p] : 64'($urandom()) << 32 | 64'($urandom());
    if (presented[p] && hit_ready[p] === 1'b1) begin
      transfer_pending[p] = 1'b1;
      words_taken[p]++;
      model.word_accepted(p, presented_word[p], $realtime);
    end
  endfunction

  // Drivers and monitors, all on the falling edge
  always @(negedge core_clk) begin
    core_cycle++;
    if (core_cycle > watchdog_cycles)
      fail($sformatf("watchdog expired after %0d core cycles: words taken %0d %0d %0d, left %0d %0d %0d, %0d points",
                     core_cycle, words_taken[0], words_taken[1], words_taken[2], stimulus.left(0),
                     stimulus.left(1), stimulus.left(2), points_seen));

    if (!core_rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles >= 5)
        reset_acted = 1'b1;
      since_release = 0;
    end else begin
      reset_low_cycles = 0;
      since_release++;
    end

    // Port closure checks
    for (int p = 0; p < 3; p++) begin
      if (core_rst_n && since_release > 4 && $isunknown(hit_ready[p]))
        note_error($sformatf("hit ready %0d unknown", p));
      if (reset_acted && hit_ready[p] === 1'b1) begin
        if (reset_low_cycles >= 5)
          note_error($sformatf("hit ready %0d high during core reset", p));
        if (core_rst_n && since_release <= 240)
          note_error($sformatf("hit ready %0d high %0d cycles after core reset, before the clear", p,
                               since_release));
        if (ports_closed)
          note_error($sformatf("hit ready %0d high while the ports must be closed", p));
        if (watch_first_ready) begin
          watch_first_ready = 1'b0;
          first_ready_time = $realtime;
        end
      end
    end

    for (int p = 0; p < 3; p++)
      drive_plane(p);
    if (reset_acted && !test_mode && scan_out !== 8'h00)
      note_error($sformatf("scan_out 0x%02h in functional mode", scan_out));

    // Space-point monitor
    if (core_rst_n && since_release > 4 && $isunknown(sp_valid))
      note_error("sp_valid unknown after reset");
    if (reset_low_cycles >= 5 && sp_valid === 1'b1)
      note_error("sp_valid high during core reset");
    if (sp_waiting && core_rst_n && since_release > 1)
      if (sp_valid !== 1'b1 || sp_data !== sp_held)
        note_error("space point withdrawn or changed before its transfer");
    if (sp_hold_low)
      sp_ready = 1'b0;
    else
      sp_ready = $urandom_range(99) < sp_ready_percent;
    if (reset_acted && sp_valid === 1'b1 && sp_ready) begin
      model.point_observed(sp_data, $realtime);
      points_seen++;
      points_flagged += sp_data[54];
      counts_saturated += sp_data[55];
      sums_saturated += sp_data[56];
      if (sp_data[56])
        banks_sum_saturated[sp_data[19:16]] = 1'b1;
      last_point_cycle = core_cycle;
    end
    sp_waiting = sp_valid === 1'b1 && !sp_ready && core_rst_n;
    sp_held = sp_data;
  end

  // Register port monitor
  always @(posedge reg_clk)
    reg_req_at_edge = reg_req;

  always @(negedge reg_clk) begin
    if (reg_rst_n)
      reg_reset_low = 0;
    else
      reg_reset_low++;
    if (reg_reset_low >= 5 && reg_ack !== 1'b0)
      note_error("reg_ack not low during register reset");
    if (reset_acted && reg_rst_n && reg_ack === 1'b1 && !reg_ack_before && !reg_req_at_edge)
      note_error("reg_ack raised without a request");
    reg_ack_before = reg_ack === 1'b1;
  end

  // Register controller: one process runs every 4-phase transfer
  bit request_pending = 1'b0;
  bit request_done = 1'b0;
  bit request_write = 1'b0;
  int request_address = 0;
  logic [31:0] request_data = '0;
  logic [31:0] response_data = '0;
  bit response_completed = 1'b0;
  realtime response_request_time = 0.0;
  realtime response_ack_time = 0.0;

  always begin
    int cycles;
    realtime request_time;
    realtime ack_time;
    wait (request_pending);
    response_completed = 1'b0;
    response_data = '0;
    @(negedge reg_clk);
    cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++cycles > 4000)
        fail("reg_ack stuck high before a request");
    end
    reg_we = request_write;
    reg_addr = request_address[7:0];
    reg_wdata = request_data;
    reg_req = 1'b1;
    request_time = $realtime;
    last_request_time = request_time;
    response_request_time = request_time;
    if (request_write && request_address == REG_CONTROL && request_data[0])
      ports_closed = 1'b0;
    cycles = 0;
    while (!reg_abort && reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++cycles > 4000)
        fail($sformatf("register access to 0x%02h got no acknowledge", request_address));
    end
    if (reg_abort) begin
      reg_req = 1'b0;
    end else begin
      response_data = reg_rdata;
      ack_time = $realtime;
      response_ack_time = ack_time;
      reg_req = 1'b0;
      if (request_write && request_address == REG_CONTROL && !request_data[0])
        ports_closed = 1'b1;
      if (request_write)
        model.register_write(request_address, request_data, request_time, ack_time);
      cycles = 0;
      do begin
        @(negedge reg_clk);
        if (++cycles > 4000)
          fail($sformatf("reg_ack of 0x%02h never fell", request_address));
      end while (!reg_abort && reg_ack !== 1'b0);
      response_completed = 1'b1;
    end
    request_pending = 1'b0;
    request_done = 1'b1;
  end

  // STATUS order_error bits against the model. A read that a core reset met is not judged.
  function automatic void check_order_bits(logic [31:0] status, realtime request, realtime ack);
    if (core_reset_fall > request)
      return;
    for (int p = 0; p < 3; p++) begin
      bit may_set;
      bit must_set;
      logic order_bit;
      string expected;
      model.order_expected(p, request, ack, may_set, must_set);
      order_bit = status[STATUS_ORDER_ERROR + p];
      expected = must_set ? "1" : may_set ? "0 or 1" : "0";
      if ($isunknown(order_bit) || (order_bit && !may_set) || (!order_bit && must_set))
        note_error($sformatf("STATUS order_error of plane %s reads %b, expected %s", model.plane_name[p], order_bit,
                             expected));
    end
  endfunction

  // 4-phase register transfer; completed = 0 when a register reset abandons it
  task automatic reg_transfer(input bit write, input int address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit completed);
    request_write = write;
    request_address = address;
    request_data = data;
    request_done = 1'b0;
    request_pending = 1'b1;
    wait (request_done);
    read_data = response_data;
    completed = response_completed;
    if (!write && completed && address == REG_STATUS)
      check_order_bits(read_data, response_request_time, response_ack_time);
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_transfer(1'b1, address, data, unused, completed);
    if (!completed)
      note_error($sformatf("write to 0x%02h abandoned", address));
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    bit completed;
    reg_transfer(1'b0, address, '0, data, completed);
    if (!completed)
      note_error($sformatf("read of 0x%02h abandoned", address));
  endtask

  task automatic expect_register(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      note_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // Resets
  task automatic core_reset(int cycles = 8);
    core_rst_n = 1'b0;
    core_reset_fall = $realtime;
    model.core_reset_begin($realtime);
    #(cycles * core_period);
    ports_closed = 1'b1;
    core_rst_n = 1'b1;
    model.core_reset_end($realtime);
  endtask

  task automatic reg_reset(int cycles = 8);
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    reg_req = 1'b0;
    #(cycles * reg_period);
    reg_rst_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  task automatic both_resets();
    fork
      core_reset(8);
      reg_reset(8);
    join
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Settings
  function automatic settings_t shower_settings();
    settings_t s;
    s.geometry.ku = 2048;
    s.geometry.kv = 2048;
    s.geometry.c0 = 0;
    s.geometry.hu = 4096;
    s.geometry.hv = -4096;
    s.geometry.h0 = 0;
    s.geometry.h_min = -384;
    s.geometry.h_max = 384;
    s.geometry.tolerance = 3;
    s.geometry.charge_shift = 4;
    s.threshold = 3;
    return s;
  endfunction

  task automatic write_settings(settings_t s);
    reg_write(REG_KU, 32'(s.geometry.ku) & 32'hFFFF);
    reg_write(REG_KV, 32'(s.geometry.kv) & 32'hFFFF);
    reg_write(REG_C0, 32'(s.geometry.c0) & 32'hFF_FFFF);
    reg_write(REG_HU, 32'(s.geometry.hu) & 32'hFFFF);
    reg_write(REG_HV, 32'(s.geometry.hv) & 32'hFFFF);
    reg_write(REG_H0, 32'(s.geometry.h0) & 32'hFF_FFFF);
    reg_write(REG_H_MIN, 32'(s.geometry.h_min) & 32'hFFFF);
    reg_write(REG_H_MAX, 32'(s.geometry.h_max) & 32'hFFFF);
    reg_write(REG_TOLERANCE, s.geometry.tolerance);
    reg_write(REG_CHARGE_SHIFT, s.geometry.charge_shift);
    reg_write(REG_THRESHOLD, s.threshold);
  endtask

  task automatic enable_ports();
    reg_write(REG_CONTROL, 32'h1);
  endtask

  // Wait until the accumulator clear after a core reset has finished
  task automatic wait_clear_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      wait_core(32);
      reg_read(REG_STATUS, status);
      if (++polls > 200)
        fail("STATUS.clear_busy never fell after reset");
    end while (status[STATUS_CLEAR_BUSY]);
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ports_closed = 1'b1;
    #(20 * reg_period + 0.37);
    reg_rst_n = 1'b1;
    #(3.1 * core_period);
    core_rst_n = 1'b1;
    model.core_reset_end($realtime);
  endtask

  task automatic wait_streams_empty();
    while (stimulus.size() > 0 || presented[0] || presented[1] || presented[2])
      @(negedge core_clk);
  endtask

  // Wait until every window the model closed has been read out and the sequencer is idle
  task automatic wait_idle();
    logic [31:0] status;
    logic [31:0] windows;
    forever begin
      wait_core(64);
      reg_read('h17, windows);
      reg_read(REG_STATUS, status);
      if (windows >= model.segment.order.size() - model.segment.clear_index &&
          status[STATUS_SEQUENCER_IDLE] && core_cycle - last_point_cycle > 64 && sp_valid !== 1'b1)
        break;
    end
  endtask

  // Close every data window with a marker of the next window, then let the slice drain. Every plane is then in
  // the next window with a buffer open, so no word waits at its head and every word has been taken.
  task automatic drain(int next_window);
    for (int p = 0; p < 3; p++)
      stimulus.push_marker(p, next_window);
    wait_streams_empty();
    wait_idle();
    model.order_settled($realtime);
  endtask

  // Check every counter against the model
  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] lanes;
    longint unsigned lane_sum;
    longint unsigned lane_max;
    logic [31:0] first_check;
    logic [31:0] last_check;
    string names [int];
    names['h10] = "OVERFLOW_U";
    names['h11] = "OVERFLOW_V";
    names['h12] = "OVERFLOW_C";
    names['h13] = "TIMEOUTS";
    names['h14] = "WIRE_DROPS";
    names['h15] = "LATE_WORDS";
    names['h16] = "START_DISCARDS";
    names['h17] = "WINDOWS";
    names['h18] = "SPACE_POINTS";
    names['h19] = "VOTES";
    model.finish($realtime);
    $display("scoreboard: %0d windows and %0d space points checked", model.windows_checked, model.points_checked);
    for (int a = 'h10; a <= 'h19; a++) begin
      reg_read(a, value);
      $display("%s %0d", names[a], value);
      if (value < model.expected_min[a] || value > model.expected_max[a])
        note_error($sformatf("%s reads %0d, expected %0d..%0d", names[a], value, model.expected_min[a],
                             model.expected_max[a]));
    end
    reg_read(REG_LANES, lanes);
    if (lanes < 2 || lanes > 8)
      note_error($sformatf("LANES reads %0d", lanes));
    lane_sum = 0;
    lane_max = 0;
    for (int l = 0; l < 16; l++) begin
      reg_read(REG_LANE_CHECKS + l, value);
      if (l >= lanes && value != 0)
        note_error($sformatf("LANE_CHECKS[%0d] of a missing lane reads %0d", l, value));
      lane_sum += value;
      if (value > lane_max)
        lane_max = value;
    end
    if (lane_sum < model.checks_min || lane_sum > model.checks_max)
      note_error($sformatf("pair checks over all lanes %0d, expected %0d..%0d", lane_sum, model.checks_min,
                           model.checks_max));
    reg_read(REG_FIRST_CHECK, first_check);
    reg_read(REG_LAST_CHECK, last_check);
    if (lane_sum == 0 && (first_check != 0 || last_check != 0))
      note_error($sformatf("FIRST_CHECK %0d and LAST_CHECK %0d without pair checks", first_check, last_check));
    if (lane_sum > 0 && (last_check < first_check || last_check - first_check + 1 < lane_max))
      note_error($sformatf("FIRST_CHECK %0d and LAST_CHECK %0d span fewer cycles than lane checks %0d",
                           first_check, last_check, lane_max));
    if (lane_sum > 0 && last_check - first_check > core_cycle)
      note_error($sformatf("FIRST_CHECK %0d and LAST_CHECK %0d span more cycles than the run", first_check,
                           last_check));
    reg_read(REG_STATUS, value);
    for (int a = 'h1D; a < 'h20; a++)
      expect_register(a, 0, "unlisted address");
  endtask

  // A scenario that never happened proves nothing
  task automatic expect_seen(longint amount, string what);
    if (amount == 0)
      note_error($sformatf("no %s in this run", what));
  endtask

  function automatic int window_points(int window);
    int found;
    found = 0;
    foreach (model.observed[k])
      found += model.observed[k].data[10:0] == window;
    return found;
  endfunction

  task automatic finish_run();
    if (model.errors > 0 || errors > 0)
      fail($sformatf("%0d scoreboard and %0d bench errors", model.errors, errors));
    $display("BENCH PASS");
    $finish;
  endtask

  // Lane pair rate figure from the lane counters
  task automatic report_lane_rate();
    real lowest;
    measure_lane_rate("lane_pair_rate", lowest);
  endtask

  task automatic measure_lane_rate(string figure, output real lowest);
    logic [31:0] lanes;
    logic [31:0] first_check;
    logic [31:0] last_check;
    logic [31:0] value;
    reg_read(REG_LANES, lanes);
    reg_read(REG_FIRST_CHECK, first_check);
    reg_read(REG_LAST_CHECK, last_check);
    lowest = 1.0e9;
    for (int l = 0; l < lanes; l++) begin
      real rate;
      reg_read(REG_LANE_CHECKS + l, value);
      rate = real'(value) / real'(last_check - first_check + 1);
      $display("lane %0d: %0d pair checks, %0.3f per cycle", l, value, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE %s %0.3f", figure, lowest);
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Dense shower run: every buffer full, readout of w overlapping votes of w+1
  task automatic run_workload();
    int first_window;
    int windows;
    first_window = 2042;
    windows = 20;
    write_settings(shower_settings());
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 4;
    sp_ready_percent = 90;
    for (int w = 0; w < windows; w++)
      stimulus.shower_window(first_window + w);
    wait_clear_done();
    enable_ports();
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    drain(first_window + windows);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    report_lane_rate();
    check_counters();
  endtask

  // Run without votes: V carries markers only, every in-range collection hit emits. Then votes go on while
  // the readout of the window before is held in its last group.
  task automatic run_latency();
    settings_t s;
    logic [31:0] latency;
    logic [31:0] votes_held;
    logic [31:0] votes_applied;
    s = shower_settings();
    s.threshold = 0;
    write_settings(s);
    for (int w = 0; w < 8; w++) begin
      stimulus.random_window(300 + w, 48, 0, 96, 20, 199, 600);
      stimulus.push_marker(PLANE_V, 300 + w, 5);
      stimulus.push_marker(PLANE_V, 300 + w, 20);
    end
    wait_clear_done();
    enable_ports();
    drain(308);
    reg_read(REG_READOUT_LATENCY, latency);
    $display("FIGURE readout_latency %0d", latency);
    if (latency > 8)
      note_error($sformatf("readout latency %0d cycles exceeds 8", latency));
    if (latency == 0)
      note_error("readout latency reads 0 after space points left");

    // Window 309 has its collection hits in group 7 only, so while sp_ready is low its readout has passed
    // groups 0 to 6. Window 310 votes in those groups in every bank, 24 distinct entries per bank (more than a
    // bank queue holds), and every one of its votes must be applied before sp_ready returns.
    s.geometry.ku = 4096;
    s.geometry.kv = 4096;
    s.geometry.c0 = 0;
    s.geometry.hu = 0;
    s.geometry.hv = 0;
    s.geometry.h0 = 0;
    s.geometry.h_min = 0;
    s.geometry.h_max = 0;
    s.geometry.tolerance = 31;
    write_settings(s);
    reg_read('h19, votes_held);
    sp_hold_low = 1'b1;
    stimulus.push_marker(PLANE_U, 309);
    stimulus.push_marker(PLANE_V, 309);
    for (int i = 0; i < 40; i++)
      stimulus.push_hit(PLANE_C, 309, 28 + i / 10, $urandom_range(511), 5);
    for (int i = 0; i < 48; i++)
      stimulus.push_hit(PLANE_U, 310, i * 28 / 48, i, $urandom_range(400, 10));
    for (int j = 0; j < 8; j++)
      stimulus.push_hit(PLANE_V, 310, j * 3, 32 * j, $urandom_range(400, 10));
    for (int i = 0; i < 20; i++)
      stimulus.push_hit(PLANE_C, 310, i, $urandom_range(511), 5);
    for (int p = 0; p < 3; p++)
      stimulus.push_marker(p, 311);
    wait_streams_empty();
    wait_core(1500);
    reg_read('h19, votes_applied);
    if (votes_applied - votes_held != 48 * 8)
      note_error($sformatf("%0d of %0d votes applied while the readout before was held past their groups",
                           votes_applied - votes_held, 48 * 8));
    sp_hold_low = 1'b0;
    drain(312);
    check_counters();
  endtask

  // Core reset in mid-traffic, once with the planes in one window and once with the planes in different windows
  task automatic run_reset_core();
    settings_t s;
    logic [31:0] value;
    longint limit_v;
    s = shower_settings();
    s.geometry.tolerance = 2;
    s.threshold = 1;
    write_settings(s);
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 10;
    sp_ready_percent = 80;
    for (int w = 0; w < 4; w++)
      stimulus.random_window(100 + w, 40, 40, 40);
    wait_clear_done();
    enable_ports();

    // Reset while window 101 is read out
    while (points_seen == 0 || model.observed[$].data[10:0] < 101)
      @(negedge core_clk);
    #(0.123);
    core_reset(8);
    reg_read(REG_STATUS, value);
    if (!value[STATUS_CLEAR_BUSY])
      note_error($sformatf("STATUS 0x%02h in the first cycle after core reset, clear_busy expected", value));
    expect_register(REG_THRESHOLD, 1, "THRESHOLD after core reset");
    expect_register(REG_KU, 0, "KU after core reset");
    write_settings(s);
    wait_clear_done();
    enable_ports();
    for (int w = 4; w < 7; w++)
      stimulus.random_window(100 + w, 40, 40, 40);

    // U runs one window ahead of V and C when the core is reset
    limit_v = stimulus.pushed[PLANE_V] + 1;
    take_limit[PLANE_V] = limit_v;
    take_limit[PLANE_C] = stimulus.pushed[PLANE_C] + 1;
    stimulus.random_window(107, 40, 40, 40);
    take_limit[PLANE_U] = stimulus.pushed[PLANE_U] + 3;
    stimulus.random_window(108, 40, 40, 40);
    while (words_taken[PLANE_U] < take_limit[PLANE_U] || words_taken[PLANE_V] < take_limit[PLANE_V] ||
           words_taken[PLANE_C] < take_limit[PLANE_C])
      @(negedge core_clk);
    wait_core(20);
    #(0.211);
    core_reset(8);
    for (int p = 0; p < 3; p++)
      take_limit[p] = -1;
    expect_register(REG_LANES, lanes_value, "LANES in the first cycle after core reset");
    write_settings(s);
    wait_clear_done();
    enable_ports();
    for (int w = 9; w < 12; w++)
      stimulus.random_window(100 + w, 40, 40, 40);
    drain(112);
    check_counters();
  endtask

  // Register reset alone in mid-transfer during traffic, then both resets together
  task automatic run_reset_reg();
    settings_t s;
    logic [31:0] value;
    bit completed;
    realtime request_time;
    s = shower_settings();
    s.threshold = 2;
    write_settings(s);
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 10;
    sp_ready_percent = 85;
    for (int w = 0; w < 8; w++)
      stimulus.random_window(500 + w, 64, 64, 64);
    wait_clear_done();
    enable_ports();
    wait_core(600);

    // Read abandoned by a register reset
    fork
      reg_transfer(1'b0, REG_KU, '0, value, completed);
      begin
        repeat (3) @(posedge reg_clk);
        #(0.7);
        reg_reset(8);
      end
    join
    if (completed && value !== 32'h800)
      note_error($sformatf("read of KU completed with 0x%08h", value));
    expect_register(REG_KU, 32'h800, "KU in the first cycle after register reset");

    // Write of H_MAX abandoned by a register reset: done or not, never partial
    request_time = $realtime;
    fork
      reg_transfer(1'b1, REG_H_MAX, 32'd200, value, completed);
      begin
        repeat (4) @(posedge reg_clk);
        #(1.3);
        reg_reset(8);
      end
    join
    reg_read(REG_H_MAX, value);
    if (value !== 32'd200 && value !== 32'd384)
      note_error($sformatf("H_MAX reads 0x%08h after an abandoned write", value));
    model.register_write(REG_H_MAX, value, request_time, $realtime);
    wait_core(800);

    // Both resets together at the minimum length
    #(0.05);
    both_resets();
    expect_register(REG_THRESHOLD, 1, "THRESHOLD in the first cycle after both resets");
    write_settings(s);
    wait_clear_done();
    enable_ports();
    for (int w = 8; w < 12; w++)
      stimulus.random_window(500 + w, 64, 64, 64);
    drain(512);
    check_counters();

    // In test mode the reset pins bypass the synchronizers. A write whose request was taken at a reg_clk edge
    // just before reg_rst_n fell never reaches the core, which sees the register reset at once.
    test_mode = 1'b1;
    reg_write(REG_KU, 32'h0123);
    expect_register(REG_KU, 32'h0123, "KU written in test mode");
    fork
      reg_transfer(1'b1, REG_KU, 32'h0456, value, completed);
      begin
        @(posedge reg_req);
        @(posedge reg_clk);
        #(0.1);
        reg_reset(8);
      end
    join
    expect_register(REG_KU, 32'h0123, "KU after a write cut by the register reset pin in test mode");
    test_mode = 1'b0;
  endtask

  // Register widths, reset values, and writes to read-only and unlisted addresses
  task automatic check_register_map();
    int writable [$];
    logic [31:0] widths [$];
    int read_only [$];
    writable = '{REG_KU, REG_KV, REG_C0, REG_HU, REG_HV, REG_H0, REG_H_MIN, REG_H_MAX, REG_TOLERANCE,
                 REG_CHARGE_SHIFT, REG_THRESHOLD, REG_TIMEOUT};
    widths = '{32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'hFFFF, 32'hFFFF, 32'h1F, 32'hF,
               32'h1F, 32'hFFFF};
    read_only = '{REG_STATUS, REG_MBIST_FAIL, REG_LANES, 'h10, 'h17, 'h18, REG_READOUT_LATENCY, REG_LAST_CHECK,
                  REG_LANE_CHECKS, 'h1D, 'h30, 'h80, 'hFF};
    foreach (writable[i])
      expect_register(writable[i], writable[i] == REG_THRESHOLD ? 1 : 0, "reset value");
    foreach (writable[i])
      reg_write(writable[i], 32'hFFFF_FFFF);
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF);
    foreach (writable[i])
      expect_register(writable[i], widths[i], "register width");
    foreach (read_only[i])
      expect_register(read_only[i], read_only[i] == REG_LANES ? lanes_value : read_only[i] == REG_STATUS ? 32'h60 : 0,
                      "write to a read-only address");
    foreach (writable[i])
      reg_write(writable[i], 32'h5555_5555);
    foreach (writable[i])
      expect_register(writable[i], widths[i] & 32'h5555_5555, "register pattern");
    expect_register(REG_CONTROL, 0, "CONTROL after reset");
    reg_write(REG_CONTROL, 32'h1);
    expect_register(REG_CONTROL, 1, "CONTROL enable");
    reg_write(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 0, "CONTROL disable");
    core_reset(8);
    foreach (writable[i])
      expect_register(writable[i], writable[i] == REG_THRESHOLD ? 1 : 0, "value after core reset");
  endtask

  // Resets in every cycle of a register transfer
  task automatic run_reset_sweep();
    logic [31:0] value;
    logic [31:0] known;
    bit completed;
    realtime start;
    int span;
    known = 32'h1357;
    check_register_map();

    // Length of one transfer in core cycles
    reg_write(REG_KU, known);
    start = $realtime;
    reg_read(REG_KU, value);
    span = int'(($realtime - start) / core_period) + 12;
    $display("register transfer spans about %0d core cycles", span - 12);

    // Core reset against a read and against a write
    for (int d = 0; d < span; d++) begin
      logic [31:0] written;
      written = 32'h2000 + d;
      reg_write(REG_KU, known);
      fork
        reg_transfer(1'b0, REG_KU, '0, value, completed);
        begin
          @(posedge reg_req);
          #(d * core_period + 0.05);
          core_reset(8);
        end
      join
      if (!completed || (value !== known && value !== 0))
        note_error($sformatf("read with core reset after %0d cycles: 0x%08h", d, value));
      fork
        reg_transfer(1'b1, REG_KU, written, value, completed);
        begin
          @(posedge reg_req);
          #(d * core_period + 0.05);
          core_reset(8);
        end
      join
      reg_read(REG_KU, value);
      if (!completed || (value !== written && value !== 0))
        note_error($sformatf("write with core reset after %0d cycles: KU reads 0x%08h", d, value));
    end

    // Register reset against a read and against a write
    for (int d = 0; d < span / 6 + 3; d++) begin
      logic [31:0] written;
      written = 32'h3000 + d;
      reg_write(REG_KU, known);
      fork
        reg_transfer(1'b0, REG_KU, '0, value, completed);
        begin
          @(posedge reg_req);
          #(d * reg_period + 0.3);
          reg_reset(8);
        end
      join
      if (completed && value !== known)
        note_error($sformatf("read with register reset after %0d cycles: 0x%08h", d, value));
      expect_register(REG_KU, known, "KU in the first cycle after register reset");
      fork
        reg_transfer(1'b1, REG_KU, written, value, completed);
        begin
          @(posedge reg_req);
          #(d * reg_period + 0.3);
          reg_reset(8);
        end
      join
      reg_read(REG_KU, value);
      if (value !== written && value !== known)
        note_error($sformatf("write with register reset after %0d cycles: KU reads 0x%08h", d, value));
    end

    // Both resets against a write
    for (int d = 0; d < span / 6 + 3; d++) begin
      logic [31:0] written;
      written = 32'h4000 + d;
      reg_write(REG_KU, known);
      fork
        reg_transfer(1'b1, REG_KU, written, value, completed);
        begin
          @(posedge reg_req);
          #(d * reg_period + 0.6);
          both_resets();
        end
      join
      reg_read(REG_KU, value);
      if (value !== written && value !== 0)
        note_error($sformatf("write with both resets after %0d cycles: KU reads 0x%08h", d, value));
      expect_register(REG_THRESHOLD, 1, "THRESHOLD after both resets");
    end
    wait_clear_done();
    check_counters();
  endtask

  // Traffic from a random start state (run with +verilator+rand+reset+2), ports opened before the clear ends
  task automatic run_random_start();
    settings_t s;
    s = shower_settings();
    s.threshold = 1;
    enable_ports();
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 20;
    sp_ready_percent = 70;
    for (int w = 0; w < 3; w++)
      stimulus.random_window(1000 + w, 50, 50, 50);
    expect_register(REG_MBIST_FAIL, 0, "MBIST_FAIL after reset");
    expect_register(REG_THRESHOLD, 1, "THRESHOLD after reset");
    wait_streams_empty();
    write_settings(s);
    for (int w = 3; w < 6; w++)
      stimulus.random_window(1000 + w, 50, 50, 50);
    drain(1006);
    check_counters();
  endtask

  // Every vote of a window to one bank; more than eight windows on the same words; charge sums past full scale
  // in every bank; V blocks reloaded while lanes are stalled on a full bank queue
  task automatic run_hot_bank();
    settings_t s;
    s.geometry.ku = 0;
    s.geometry.kv = 4096;
    s.geometry.c0 = 0;
    s.geometry.hu = 0;
    s.geometry.hv = 0;
    s.geometry.h0 = 0;
    s.geometry.h_min = 0;
    s.geometry.h_max = 0;
    s.geometry.tolerance = 31;
    s.geometry.charge_shift = 2;
    s.threshold = 0;
    write_settings(s);
    sp_ready_percent = 95;
    for (int w = 0; w < 12; w++)
      stimulus.hot_window(700 + w, (w % 3 == 0) ? 16 : 5, (w % 2) * 2);
    wait_clear_done();
    enable_ports();
    drain(712);

    // Sums past full scale in all 16 banks
    s.geometry.ku = 4096;
    s.geometry.kv = 0;
    s.geometry.charge_shift = 4;
    write_settings(s);
    stimulus.bank_sum_window(713);
    drain(714);
    if (banks_sum_saturated != 16'hFFFF)
      note_error($sformatf("charge sum saturated only in banks 0x%04h", banks_sum_saturated));

    // V block turnover. Each window is voted while the readout of the one before sits in group 4, so votes to
    // later groups wait in their bank queue. Twenty U hits fill the held bank's queue, and the one U hit on
    // the next V block then stalls its lane with most of the block still to read. The scheduler moves on, and
    // the block two ahead must not be loaded into that slot before the task ends. The U hits ahead change the
    // lane that takes the task, and a leading V block in every other window moves it to the other slot.
    s.geometry.kv = 4096;
    s.geometry.hv = 4096;
    s.geometry.h_max = 255;
    s.geometry.tolerance = 0;
    s.geometry.charge_shift = 2;
    s.threshold = 1;
    write_settings(s);
    sp_ready_percent = 100;
    for (int i = 0; i < 90; i++)
      stimulus.push_hit(PLANE_C, 714, 16, $urandom_range(511), 5);
    for (int w = 0; w < 24; w++)
      stimulus.turnover_window(715 + w, w % 13, w % 2, 3, 6);
    drain(739);
    queue_merge_rounds(740, 6);
    queue_merge_rounds(752, 16, 1'b1);
    check_counters();
    expect_seen(counts_saturated, "saturated count");
    expect_seen(sums_saturated, "saturated charge sum");
  endtask

  // Votes merged in the bank queues. A window of markers holds its readout in group 0, so every vote of the
  // next window waits in its bank queue and the later votes to an entry merge into it. Each bank takes eight
  // entries a round, so two rounds use all sixteen queue slots. Entries next to each other get two and three
  // votes, the order swapping every two rounds, and the charges of two votes add past 255. In the saturating
  // form each bank takes seven entries a round. The second gets 32 votes, so its increment saturates in the
  // queue, while its neighbours get one to three. The head entry takes a single vote, because a vote meeting
  // the head in an even slot opens a new entry. Sixteen rounds move the saturating entry through every slot,
  // and the slot after it last held a head entry, not a saturated one, since its next entry may come late.
  task automatic queue_merge_rounds(int first_window, int rounds, bit saturating = 1'b0);
    settings_t s;
    int entry_offsets [7] = '{0, 4, 8, 12, 16, 20, 24};
    int entry_votes [7] = '{1, 32, 2, 3, 2, 3, 2};
    s.geometry.ku = 4096;
    s.geometry.kv = 0;
    s.geometry.c0 = 0;
    s.geometry.hu = 0;
    s.geometry.hv = 0;
    s.geometry.h0 = 0;
    s.geometry.h_min = 0;
    s.geometry.h_max = 0;
    s.geometry.tolerance = 0;
    s.geometry.charge_shift = 0;
    s.threshold = 0;
    write_settings(s);
    for (int r = 0; r < rounds; r++) begin
      int held;
      int window;
      held = first_window + 2 * r;
      window = held + 1;
      sp_hold_low = 1'b1;
      stimulus.push_marker(PLANE_U, held);
      stimulus.push_marker(PLANE_V, held);
      for (int i = 0; i < 8; i++)
        stimulus.push_hit(PLANE_C, held, i % 4, $urandom_range(511), 5);
      if (saturating) begin
        for (int k = 0; k < 7; k++)
          for (int b = 0; b < 16; b++)
            stimulus.push_hit(PLANE_U, window, entry_offsets[k], 16 * k + b, $urandom_range(127, 60));
        for (int k = 0; k < 7; k++)
          for (int j = 0; j < entry_votes[k]; j++)
            stimulus.push_hit(PLANE_V, window, entry_offsets[k], $urandom_range(511), $urandom_range(127, 60));
        for (int k = 0; k < 7; k++)
          for (int b = 0; b < 16; b++)
            stimulus.push_hit(PLANE_C, window, entry_offsets[k], 16 * k + b, 5);
      end else begin
        for (int i = 0; i < 128; i++)
          stimulus.push_hit(PLANE_U, window, i / 4, i, $urandom_range(127, 60));
        for (int o = 0; o < 32; o++)
          for (int j = 0; j < 2 + (o / 4 + r / 2) % 2; j++)
            stimulus.push_hit(PLANE_V, window, o, $urandom_range(511), $urandom_range(127, 60));
        for (int i = 0; i < 128; i++)
          stimulus.push_hit(PLANE_C, window, i / 4, i, 5);
      end
      for (int p = 0; p < 3; p++)
        stimulus.push_marker(p, window + 1);
      wait_streams_empty();
      wait_core(1500);
      sp_hold_low = 1'b0;
      wait_idle();
      model.order_settled($realtime);
    end
  endtask

  // Scrub guard: a tag's window votes across one bank and the tag comes round again while that bank is kept
  // busy. The window's readout is held long enough for the bank's scrub to wrap while the tag is still in use,
  // so part of the bank keeps the entries. Seven windows of lookups in that bank then keep its scrub slow while
  // the other banks make their two passes, and the ninth window looks the entries up with no votes of its own:
  // counts must read 0. Nine empty windows first use every tag once (tag 7 counts as in use from reset to the
  // first readout), and a quiet spell before each round lets every other tag clear. Round r tests tag r + 1
  // (modulo 8), so eight rounds take every tag once.
  task automatic scrub_guard_rounds(int first_window, int rounds);
    settings_t s;
    int round_banks [8] = '{6, 11, 0, 5, 10, 15, 4, 11};
    s.geometry.ku = 4096;
    s.geometry.kv = 0;
    s.geometry.c0 = 0;
    s.geometry.hu = 0;
    s.geometry.hv = 0;
    s.geometry.h0 = 0;
    s.geometry.h_min = 0;
    s.geometry.h_max = 0;
    s.geometry.tolerance = 0;
    s.geometry.charge_shift = 2;
    s.threshold = 0;
    write_settings(s);
    for (int w = 0; w < 9; w++)
      for (int p = 0; p < 3; p++)
        stimulus.push_marker(p, first_window + w);
    wait_clear_done();
    enable_ports();
    for (int r = 0; r < rounds; r++) begin
      int base;
      int bank;
      wait_streams_empty();
      wait_idle();
      wait_core(1200);
      base = first_window + 9 + 9 * r;
      bank = round_banks[r % 8];
      sp_hold_low = 1'b1;
      for (int g = 0; g < 4; g++)
        stimulus.push_hit(PLANE_V, base, 8 * g, $urandom_range(511), $urandom_range(400, 10));
      for (int g = 0; g < 4; g++)
        for (int k = 0; k < 32; k++)
          stimulus.push_hit(PLANE_U, base, 8 * g, bank + 16 * k, $urandom_range(400, 10));
      for (int i = 0; i < 128; i++)
        stimulus.push_hit(PLANE_C, base, i / 4, (bank + 8) % 16 + 16 * $urandom_range(31), 5);
      for (int w = 1; w < 8; w++) begin
        stimulus.push_marker(PLANE_U, base + w);
        stimulus.push_marker(PLANE_V, base + w);
        for (int i = 0; i < 128; i++)
          stimulus.push_hit(PLANE_C, base + w, i / 4, bank + 16 * $urandom_range(31), 5);
      end
      stimulus.push_marker(PLANE_U, base + 8);
      stimulus.push_marker(PLANE_V, base + 8);
      for (int g = 0; g < 4; g++)
        for (int k = 0; k < 32; k++)
          stimulus.push_hit(PLANE_C, base + 8, 8 * g, bank + 16 * k, 5);
      for (int p = 0; p < 3; p++)
        stimulus.push_marker(p, base + 9);
      wait_core(700);
      sp_hold_low = 1'b0;
    end
    drain(first_window + 9 + 9 * rounds);
  endtask

  // Scrub guard rounds; quiet plane with markers, silent plane closed by timeout, and sp_ready held low; V silent
  // while U and C deliver every window, and then while they stop one window ahead of it
  task automatic run_quiet();
    settings_t s;
    logic [31:0] value;
    int polls;
    int windows_done;
    longint points_before;
    int v_ready_cycles;
    scrub_guard_rounds(119, 8);
    s = shower_settings();
    s.threshold = 0;
    write_settings(s);
    reg_write(REG_TIMEOUT, 64);
    sp_ready_percent = 90;
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 5;

    // V quiet in 201..204, markers only
    for (int w = 200; w < 209; w++) begin
      if (w >= 201 && w <= 204) begin
        stimulus.random_window(w, 30, 0, 30);
        stimulus.push_marker(PLANE_V, w, 7);
      end else
        stimulus.random_window(w, 30, 30, 30);
    end

    // V silent after 208; U and C skip 209 and 211
    stimulus.random_window(210, 20, 0, 20);
    stimulus.random_window(212, 20, 0, 20);
    wait_clear_done();
    enable_ports();
    polls = 0;
    do begin
      wait_core(100);
      reg_read('h13, value);
      if (++polls > 100)
        fail($sformatf("TIMEOUTS reached only %0d", value));
    end while (value < 3);
    for (int k = 0; k < 3; k++)
      model.timeout_close(PLANE_V, $realtime);
    wait_core(400);
    expect_register('h13, 3, "TIMEOUTS with V silent");

    // V resumes; then the cluster builder stalls for a long time
    stimulus.random_window(212, 0, 20, 0);
    for (int w = 213; w < 220; w++)
      stimulus.random_window(w, 40, 40, 40);
    wait_core(300);
    reg_write(REG_CONTROL, 32'h0);
    wait_core(500);
    reg_write(REG_CONTROL, 32'h1);
    while (sp_valid !== 1'b1 || model.observed.size() == 0 || model.observed[$].data[10:0] < 213)
      @(negedge core_clk);
    sp_hold_low = 1'b1;
    wait_core(5000);
    sp_hold_low = 1'b0;
    drain(220);

    // V silent from 220 while U and C deliver 220 to 229. U and C close each window with the first word of the
    // next and wait there for a buffer, so V lags by two and its windows 220 to 227 close by timeout.
    for (int w = 220; w < 230; w++)
      stimulus.random_window(w, 20, 0, 20);
    polls = 0;
    do begin
      wait_core(100);
      reg_read('h13, value);
      if (++polls > 200)
        fail($sformatf("slice waits with V silent: TIMEOUTS %0d, expected 11", value));
    end while (value < 11);
    for (int k = 0; k < 8; k++)
      model.timeout_close(PLANE_V, $realtime);
    wait_core(400);
    expect_register('h13, 11, "TIMEOUTS with V silent and every window on U and C");
    drain(230);

    // V silent from 230 while U and C deliver 230 to 235 and then stop. V times out in 230 to 233 and is left
    // one window behind in 234, which is not a lag, so window 234 waits although U and C have closed it.
    for (int w = 230; w < 236; w++)
      stimulus.random_window(w, 20, 0, 20);
    polls = 0;
    do begin
      wait_core(100);
      reg_read('h13, value);
      if (++polls > 200)
        fail($sformatf("V silent before U and C stop: TIMEOUTS %0d, expected 15", value));
    end while (value < 15);
    for (int k = 0; k < 4; k++)
      model.timeout_close(PLANE_V, $realtime);
    wait_streams_empty();
    wait_idle();
    windows_done = model.segment.order.size() - model.segment.clear_index;
    points_before = points_seen;
    v_ready_cycles = 0;
    for (int k = 0; k < 16 * 64; k++) begin
      @(negedge core_clk);
      v_ready_cycles += hit_ready[PLANE_V] === 1'b1 && hit_valid[PLANE_V] === 1'b0;
    end
    $display("window 234 waiting: V ready and idle in %0d of %0d cycles", v_ready_cycles, 16 * 64);
    expect_register('h13, 15, "TIMEOUTS with V one window behind U and C");
    expect_register('h17, windows_done, "WINDOWS with window 234 waiting");
    expect_register(REG_STATUS, 32'h20, "STATUS with window 234 waiting");
    if (points_seen != points_before || window_points(234) != 0)
      note_error($sformatf("window 234 read out without a word of 236: %0d points, %0d of window 234",
                           points_seen - points_before, window_points(234)));

    // One word of 236 on U alone puts V two windows behind, so 234 closes by timeout and every collection hit
    // reads out at count 0, flagged
    stimulus.push_marker(PLANE_U, 236);
    polls = 0;
    do begin
      wait_core(100);
      reg_read('h13, value);
      if (++polls > 50)
        fail($sformatf("window 234 not timed out after a word of 236: TIMEOUTS %0d, expected 16", value));
    end while (value < 16);
    model.timeout_close(PLANE_V, $realtime);
    wait_streams_empty();
    wait_idle();
    expect_register('h13, 16, "TIMEOUTS after a word of 236");
    expect_register('h17, windows_done + 1, "WINDOWS after a word of 236");
    if (window_points(234) != 20)
      note_error($sformatf("window 234 gave %0d space points, expected 20", window_points(234)));
    foreach (model.observed[k]) begin
      logic [127:0] point;
      point = model.observed[k].data;
      if (point[10:0] == 234 && (point[45:41] != 0 || !point[54]))
        note_error($sformatf("window 234 point %s, expected count 0 and the window flag", point_text(point)));
    end
    drain(237);
    check_counters();
    expect_seen(points_flagged, "flagged space point");
  endtask

  // Geometry and threshold written while windows vote and read out; charges near full scale
  task automatic run_regwrite();
    settings_t sets [4];
    int choice;
    sets[0] = shower_settings();
    sets[0].threshold = 1;
    sets[1] = sets[0];
    sets[1].geometry.c0 = 4096;
    sets[1].geometry.tolerance = 1;
    sets[1].threshold = 2;
    sets[2] = sets[0];
    sets[2].geometry.charge_shift = 0;
    sets[2].geometry.kv = 1024;
    sets[2].geometry.c0 = 1000000;
    sets[2].geometry.h_min = -50;
    sets[2].geometry.h_max = 32767;
    sets[3] = sets[0];
    sets[3].geometry.ku = -2048;
    sets[3].geometry.c0 = 511 * 2048;
    sets[3].geometry.hu = 32767;
    sets[3].geometry.h0 = -8388608;
    sets[3].geometry.h_min = -32768;
    sets[3].geometry.tolerance = 5;
    sets[3].threshold = 1;
    write_settings(sets[0]);
    sp_ready_percent = 85;
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 10;
    for (int w = 0; w < 14; w++) begin
      if (w % 3 == 1)
        stimulus.random_window(1500 + w, 48, 48, 48, 40000, 65535);
      else
        stimulus.random_window(1500 + w, 48, 48, 48);
    end

    // Start with TIMEOUT 1 and C idle after its first word. Before the start every plane's window reads 0,
    // and 0 is more than one window after 1500, so a lead taken from a plane that has not started would
    // close C's window 1500 by timeout. No plane passes 1500 until TIMEOUT is off again.
    reg_write(REG_TIMEOUT, 1);
    take_limit[PLANE_U] = 48;
    take_limit[PLANE_V] = 48;
    take_limit[PLANE_C] = 1;
    wait_clear_done();
    enable_ports();
    while (words_taken[PLANE_U] < 48 || words_taken[PLANE_V] < 48 || words_taken[PLANE_C] < 1)
      @(negedge core_clk);
    wait_core(50);
    reg_write(REG_TIMEOUT, 0);
    for (int p = 0; p < 3; p++)
      take_limit[p] = -1;
    for (int k = 0; k < 14; k++) begin
      wait_core($urandom_range(700, 150));
      choice = $urandom_range(3);
      if ($urandom_range(2) == 0)
        reg_write(REG_THRESHOLD, $urandom_range(4));
      else
        write_settings(sets[choice]);
    end
    drain(1514);
    check_counters();
  endtask

  // MBIST refused during traffic and with hits buffered, then a passing MBIST
  task automatic run_mbist();
    settings_t s;
    logic [31:0] status;
    int polls;
    int mbist_cycles;
    realtime busy_request;
    realtime mbist_start;
    s = shower_settings();
    s.threshold = 1;
    write_settings(s);
    sp_ready_percent = 90;
    for (int w = 0; w < 4; w++)
      stimulus.random_window(40 + w, 48, 48, 48);
    wait_clear_done();
    enable_ports();
    wait_core(300);
    reg_write(REG_CONTROL, 32'h3);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_MBIST_REFUSED] || status[STATUS_MBIST_BUSY])
      note_error($sformatf("MBIST start during traffic not refused, STATUS 0x%02h", status));
    drain(44);

    // Hits of window 45 buffered, window still open
    stimulus.random_window(45, 20, 20, 20);
    wait_streams_empty();
    wait_core(100);
    reg_write(REG_CONTROL, 32'h0);
    reg_read(REG_STATUS, status);
    if (status[STATUS_BUFFERS_EMPTY])
      note_error("STATUS.buffers_empty with hits buffered");
    reg_write(REG_CONTROL, 32'h2);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_MBIST_REFUSED] || status[STATUS_MBIST_BUSY] || status[STATUS_MBIST_DONE])
      note_error($sformatf("MBIST start with hits buffered not refused, STATUS 0x%02h", status));

    // Core reset empties the buffers; then MBIST runs and passes
    check_counters();
    core_reset(8);
    write_settings(s);
    wait_clear_done();
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUFFERS_EMPTY] || !status[STATUS_SEQUENCER_IDLE])
      note_error($sformatf("STATUS 0x%02h after reset, expected idle and empty", status));
    reg_write(REG_CONTROL, 32'h2);
    mbist_start = last_request_time;
    reg_write(REG_CONTROL, 32'h1);
    watch_first_ready = 1'b1;
    polls = 0;
    busy_request = 0.0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_MBIST_REFUSED])
        note_error("accepted MBIST start left mbist_refused set");
      if (status[STATUS_MBIST_BUSY] || !status[STATUS_MBIST_DONE])
        busy_request = last_request_time;
      else
        break;
      if (++polls > 400)
        fail("MBIST never finished");
      wait_core(64);
    end
    if (busy_request == 0.0)
      note_error("MBIST_BUSY never seen after an accepted start");

    // March C- makes ten passes over every address, 256 words and then 128 words
    mbist_cycles = int'(($realtime - mbist_start) / core_period);
    $display("MBIST done within %0d core cycles", mbist_cycles);
    if (mbist_cycles < 10 * (256 + 128))
      note_error($sformatf("MBIST finished in %0d core cycles, shorter than March C- on both macro groups",
                           mbist_cycles));
    if (!watch_first_ready && first_ready_time < busy_request)
      note_error($sformatf("hit ready high at %0.1f ns while MBIST was busy", first_ready_time));
    if (status[STATUS_MBIST_FAIL])
      note_error("MBIST failed");
    expect_register(REG_MBIST_FAIL, 0, "MBIST fail map");

    // Traffic after MBIST, then a counter clear
    for (int w = 0; w < 3; w++)
      stimulus.random_window(60 + w, 48, 48, 48);
    drain(63);
    check_counters();
    reg_write(REG_CONTROL, 32'h5);
    model.counters_cleared();
    expect_register(REG_CONTROL, 1, "CONTROL after counters_clear");
    for (int a = 'h10; a < 'h30; a++)
      expect_register(a, 0, "counter after counters_clear");
    for (int w = 0; w < 2; w++)
      stimulus.random_window(64 + w, 48, 48, 48);
    drain(66);
    check_counters();
    reg_read(REG_STATUS, status);
    if (status[STATUS_MBIST_DONE] !== 1'b1 || status[STATUS_MBIST_FAIL] !== 1'b0)
      note_error($sformatf("MBIST status lost after traffic: 0x%02h", status));
  endtask

  // Plane overflow, wide tolerance ranges, out-of-range wires, late words and window wrap
  task automatic run_limits();
    settings_t s;
    s = shower_settings();
    s.threshold = 0;
    s.geometry.tolerance = 3;
    write_settings(s);
    sp_ready_percent = 90;
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 8;

    // 2045: overflow on every plane
    stimulus.random_window(2045, 140, 135, 131);

    // 2046: all V hits on one tick, U around it
    stimulus.one_tick_window(2046, 15, 64, 12, 7);

    // 2047: collection wires out of range, reserved bits set
    stimulus.random_window(2047, 40, 40, 60, 20, 199, 4096);
    stimulus.push(PLANE_U, make_word(17, stimulus.tick_of(2047, 31), 99) | (64'h5 << 44));

    // 0 and 1: late words on every plane, charges near full scale in 0
    stimulus.random_window(0, 30, 30, 30, 40000, 65535);
    stimulus.push_hit(PLANE_U, 2047, 3, 10, 10);
    stimulus.push_hit(PLANE_V, 2047, 4, 10, 10);
    stimulus.push_hit(PLANE_C, 2047, 5, 10, 10);
    stimulus.random_window(1, 30, 30, 30);

    // 2: all V hits on one tick, voted with the widest tolerance written while the window is open
    stimulus.one_tick_window(2, 30, 32, 0, 32);
    wait_clear_done();
    enable_ports();
    wait_streams_empty();
    wait_idle();
    reg_write(REG_TOLERANCE, 31);
    stimulus.random_window(3, 10, 10, 10);
    drain(4);
    check_counters();
    expect_seen(points_flagged, "flagged space point");
    expect_seen(sums_saturated, "saturated charge sum");

    // 5 to 13: every pair votes, 16,384 votes a window, so VOTES carries out of its lower half twice
    s.geometry.ku = 4096;
    s.geometry.kv = 0;
    s.geometry.c0 = 0;
    s.geometry.hu = 0;
    s.geometry.hv = 0;
    s.geometry.h0 = 0;
    s.geometry.h_min = 0;
    s.geometry.h_max = 0;
    s.geometry.tolerance = 31;
    write_settings(s);
    for (int w = 5; w < 14; w++) begin
      for (int i = 0; i < 128; i++)
        stimulus.push_hit(PLANE_U, w, i / 4, i, $urandom_range(199, 20));
      for (int j = 0; j < 128; j++)
        stimulus.push_hit(PLANE_V, w, j / 4, $urandom_range(511), $urandom_range(199, 20));
      for (int i = 0; i < 8; i++)
        stimulus.push_hit(PLANE_C, w, 4 * i, 16 * i + i, 5);
    end
    drain(14);
    check_counters();
  endtask

  // Random windows, skipped windows, markers, overflow and register writes, many windows
  task automatic random_settings(output settings_t s);
    s = shower_settings();
    s.geometry.ku = 2048 + $urandom_range(512) - 256;
    s.geometry.kv = 2048 + $urandom_range(512) - 256;
    s.geometry.c0 = $urandom_range(400000) - 200000;
    s.geometry.hu = $urandom_range(1) ? 4096 : 2048;
    s.geometry.hv = -4096;
    s.geometry.h0 = $urandom_range(100000) - 50000;
    s.geometry.h_min = -($urandom_range(500));
    s.geometry.h_max = $urandom_range(500);
    s.geometry.tolerance = $urandom_range(6);
    s.geometry.charge_shift = $urandom_range(8);
    s.threshold = $urandom_range(4);
  endtask

  task automatic run_soak();
    settings_t s;
    int window;
    random_settings(s);
    write_settings(s);
    for (int p = 0; p < 3; p++)
      gap_percent[p] = $urandom_range(30);
    sp_ready_percent = 50 + $urandom_range(50);
    window = 1200;
    for (int w = 0; w < 40; w++) begin
      int hits [3];
      for (int p = 0; p < 3; p++) begin
        hits[p] = $urandom_range(100);
        if ($urandom_range(9) == 0)
          hits[p] = 0;
        if ($urandom_range(19) == 0)
          hits[p] = 129 + $urandom_range(10);
      end
      if ($urandom_range(9) == 0)
        stimulus.random_window(window, hits[0], hits[1], hits[2], 30000, 65535, 600);
      else
        stimulus.random_window(window, hits[0], hits[1], hits[2], 1, 400, 520);
      for (int p = 0; p < 3; p++)
        if (hits[p] == 0 && $urandom_range(1))
          stimulus.push_marker(p, window, $urandom_range(31));
      window += $urandom_range(3) == 0 ? 2 : 1;
    end
    wait_clear_done();
    enable_ports();
    while (stimulus.size() > 0) begin
      wait_core($urandom_range(1200, 200));
      if ($urandom_range(1)) begin
        random_settings(s);
        write_settings(s);
      end else
        reg_write(REG_THRESHOLD, $urandom_range(4));
    end
    drain(window);
    check_counters();
  endtask

  // A counter carried twice into its upper half, with no clear between. Once a plane is in 861 it takes a hit
  // of 860 as a late word in every cycle, so the three planes take LATE_WORDS past 131,072 in 44,000 cycles.
  task automatic run_counter_carry();
    int late_per_plane;
    late_per_plane = 44000;
    for (int p = 0; p < 3; p++) begin
      gap_percent[p] = 0;
      stimulus.push_marker(p, 860);
      stimulus.push_marker(p, 861);
      for (int i = 0; i < late_per_plane; i++)
        stimulus.push_hit(p, 860, i % 32, i % 512, 100);
    end
    wait_clear_done();
    enable_ports();
    wait_planes_settled();
    expect_register('h15, 3 * late_per_plane, "LATE_WORDS after its second carry");
    drain(862);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // CONTROL.close_windows (ECO 1)

  // Write the command and apply it to the model. Callers keep every stream idle around it, because the model
  // takes L from the windows it has seen.
  task automatic close_windows(logic [31:0] control = 32'h9);
    reg_write(REG_CONTROL, control | 32'h8);
    model.close_windows($realtime);
  endtask

  task automatic wait_timeouts(int target, string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      wait_core(100);
      reg_read('h13, value);
      if (++polls > 100)
        fail($sformatf("%s: TIMEOUTS %0d, expected %0d", what, value, target));
    end while (value < target);
  endtask

  task automatic wait_planes_settled();
    wait_streams_empty();
    wait_core(50);
  endtask

  // A window that waits for a plane: no window finishes and no space point leaves
  task automatic expect_window_waits(int window, string what);
    int windows_done;
    longint points_before;
    windows_done = model.segment.order.size() - model.segment.clear_index;
    points_before = points_seen;
    wait_core(600);
    expect_register('h17, windows_done, what);
    if (points_seen != points_before || window_points(window) != 0)
      note_error($sformatf("%s: %0d space points left, %0d of window %0d", what, points_seen - points_before,
                           window_points(window), window));
  endtask

  // Number of space points of a window and the window flag on each
  task automatic expect_window_points(int window, int expected, bit flag);
    int found;
    found = 0;
    foreach (model.observed[k]) begin
      logic [127:0] point;
      point = model.observed[k].data;
      if (point[10:0] != window)
        continue;
      found++;
      if (point[54] !== flag)
        note_error($sformatf("window %0d point %s, expected window flag %0b", window, point_text(point), flag));
    end
    if (found != expected)
      note_error($sformatf("window %0d gave %0d space points, expected %0d", window, found, expected));
  endtask

  function automatic settings_t close_settings();
    settings_t s;
    s = shower_settings();
    s.threshold = 0;
    return s;
  endfunction

  // The end of a run from the design review (M4): V times out in 401 and waits in 402, one window behind U and C,
  // which stop with 403 open. Then late words, the next window, and the flag rule with each plane ahead in turn.
  // Last, after a core reset, the same end of a run with the command written while U and C still hold their
  // last two words in the skid.
  task automatic run_close_m4();
    settings_t s;
    logic [31:0] windows;
    int polls;
    int cycles;
    s = close_settings();
    write_settings(s);
    reg_write(REG_TIMEOUT, 64);
    sp_ready_percent = 90;
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 5;

    stimulus.random_window(400, 20, 20, 20);
    stimulus.push_marker(PLANE_V, 401);
    for (int w = 401; w < 404; w++)
      stimulus.random_window(w, 20, 0, 20);
    wait_clear_done();
    enable_ports();
    wait_timeouts(1, "V two windows behind U and C");
    model.timeout_close(PLANE_V, $realtime);
    wait_streams_empty();
    wait_idle();
    expect_window_waits(402, "window 402 before close_windows");
    expect_register(REG_STATUS, 32'h20, "STATUS with window 402 waiting");

    // 0x8 closes the hit ports as well
    close_windows(32'h8);
    wait_idle();
    expect_register(REG_CONTROL, 0, "CONTROL after close_windows with enable 0");
    expect_register(REG_STATUS, 32'h60, "STATUS once windows 402 and 403 are read out");
    expect_register('h13, 1, "TIMEOUTS after close_windows");
    expect_register('h15, 0, "LATE_WORDS after close_windows");
    expect_window_points(402, 20, 1'b1);
    expect_window_points(403, 20, 1'b1);

    // Every plane is in 404 now, so words of 403 and earlier are late
    enable_ports();
    stimulus.push_hit(PLANE_U, 403, 30, 100, 50);
    stimulus.push_marker(PLANE_V, 402, 9);
    stimulus.push_hit(PLANE_C, 403, 31, 100, 50);
    stimulus.random_window(404, 24, 24, 24);
    wait_planes_settled();
    expect_register('h15, 3, "LATE_WORDS after words of closed windows");
    close_windows();
    wait_idle();
    expect_window_points(404, 24, 1'b0);

    // A word of 406 closes 405, which holds nothing
    stimulus.random_window(406, 16, 16, 16);
    wait_planes_settled();
    close_windows();
    wait_idle();
    expect_window_points(405, 0, 1'b0);
    expect_window_points(406, 16, 1'b0);

    // One plane a window ahead of the other two, which close that window flagged
    for (int ahead = 0; ahead < 3; ahead++) begin
      int window;
      window = 407 + 2 * ahead;
      stimulus.random_window(window, 16, 16, 16);
      for (int i = 0; i < 12; i++)
        stimulus.push_hit(ahead, window + 1, i * 2, $urandom_range(511), $urandom_range(199, 20));
      wait_planes_settled();
      close_windows();
      wait_idle();
      expect_window_points(window, 16, 1'b0);
      expect_window_points(window + 1, ahead == PLANE_C ? 12 : 0, 1'b1);
    end

    // A marker counts as a word of its window, a late word does not
    stimulus.random_window(413, 16, 0, 16);
    stimulus.push_marker(PLANE_V, 413, 4);
    wait_planes_settled();
    close_windows();
    wait_idle();
    expect_window_points(413, 16, 1'b0);
    stimulus.push_marker(PLANE_V, 413, 30);
    stimulus.random_window(414, 16, 0, 16);
    wait_planes_settled();
    close_windows();
    wait_idle();
    expect_window_points(414, 16, 1'b1);
    check_counters();

    // Early command. V stops in 229 and is timed out of 229 to 231. U and C end in 234 with 232 and 233
    // closed, the word of 234 at the skid head and the word of 235 behind it, so L comes from the skid.
    // 230 and 231 carry markers only. C frees a buffer only after readout, so with hits there C would reach
    // 234 well after U, and V's timeout of 232 would come too soon after the last word.
    core_reset(8);
    write_settings(s);
    reg_write(REG_TIMEOUT, 64);
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 0;
    stimulus.random_window(228, 16, 16, 16);
    stimulus.random_window(229, 16, 16, 16);
    for (int w = 230; w < 232; w++) begin
      stimulus.push_marker(PLANE_U, w);
      stimulus.push_marker(PLANE_C, w);
    end
    stimulus.random_window(232, 16, 0, 16);
    stimulus.random_window(233, 16, 0, 16);
    stimulus.push_marker(PLANE_U, 234);
    stimulus.push_hit(PLANE_C, 234, 6, 200, 80);
    stimulus.push_marker(PLANE_U, 235);
    stimulus.push_hit(PLANE_C, 235, 9, 300, 80);
    wait_clear_done();
    enable_ports();
    wait_streams_empty();

    // U and C can only take their last words once V's third timeout has freed a buffer
    repeat (3)
      model.timeout_close(PLANE_V, $realtime);

    // The command must be taken while both skid words wait. Taking a head word raises hit_ready for a cycle at
    // least, and the core has taken the command before reg_ack rises, so hit_ready must stay low until then.
    cycles = 0;
    fork
      close_windows();
      while (reg_ack !== 1'b1) begin
        if (hit_ready[PLANE_U] !== 1'b0 || hit_ready[PLANE_C] !== 1'b0)
          note_error($sformatf("hit_ready U %b C %b %0d cycles after the last word, before close_windows was acknowledged",
                               hit_ready[PLANE_U], hit_ready[PLANE_C], cycles));
        @(negedge core_clk);
        cycles++;
      end
    join
    $display("close_windows acknowledged %0d core cycles after the last word", cycles);

    // 232 to 235 read out, every plane in 236
    polls = 0;
    do begin
      wait_core(100);
      reg_read('h17, windows);
      polls++;
    end while (windows < 8 && polls < 40);
    if (windows < 8)
      note_error($sformatf("WINDOWS %0d after the early close_windows, expected 8 (228 to 235)", windows));
    else
      wait_idle();
    expect_register(REG_STATUS, 32'h60, "STATUS after the early close_windows");
    expect_register('h13, 3, "TIMEOUTS after the early close_windows");
    expect_register('h15, 0, "LATE_WORDS after the early close_windows");
    expect_window_points(228, 16, 1'b0);
    expect_window_points(229, 16, 1'b1);
    expect_window_points(230, 0, 1'b1);
    expect_window_points(231, 0, 1'b1);
    expect_window_points(232, 16, 1'b1);
    expect_window_points(233, 16, 1'b1);
    expect_window_points(234, 1, 1'b1);
    expect_window_points(235, 1, 1'b1);

    stimulus.random_window(236, 16, 16, 16);
    drain(237);
    expect_register('h15, 0, "LATE_WORDS after words of 236");
    expect_window_points(236, 16, 1'b0);
    check_counters();
  endtask

  // Words still arriving: V is behind in 430 and U streams 431 when the command comes. Without gaps a plane's
  // head is never empty, so both streams are stored whole before the planes close, and the model may take the
  // command once they have ended.
  task automatic run_close_flow();
    settings_t s;
    s = close_settings();
    write_settings(s);
    sp_ready_percent = 90;
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 0;
    stimulus.random_window(430, 30, 60, 30);
    stimulus.random_window(431, 64, 60, 30);
    take_limit[PLANE_U] = words_taken[PLANE_U] + 31;
    take_limit[PLANE_V] = words_taken[PLANE_V] + 1;
    wait_clear_done();
    enable_ports();
    while (words_taken[PLANE_U] < take_limit[PLANE_U] || words_taken[PLANE_V] < take_limit[PLANE_V] ||
           stimulus.left(PLANE_C) > 0)
      @(negedge core_clk);
    wait_core(50);
    take_limit[PLANE_U] = -1;
    take_limit[PLANE_V] = -1;
    wait_core(10);
    reg_write(REG_CONTROL, 32'h9);
    if (stimulus.left(PLANE_U) == 0 || stimulus.left(PLANE_V) == 0)
      note_error("U or V stream ended before close_windows was acknowledged");
    wait_planes_settled();
    model.close_windows($realtime);
    wait_idle();
    expect_register('h15, 0, "LATE_WORDS after close_windows with words flowing");
    expect_window_points(430, 30, 1'b0);
    expect_window_points(431, 30, 1'b0);

    // Words of 431 are late once every plane has closed it, 432 is a new window
    stimulus.push_hit(PLANE_U, 431, 31, 7, 50);
    stimulus.push_hit(PLANE_V, 430, 31, 7, 50);
    stimulus.push_hit(PLANE_C, 431, 31, 7, 50);
    stimulus.random_window(432, 30, 30, 30);
    drain(433);
    expect_register('h15, 3, "LATE_WORDS after words of 430 and 431");
    expect_window_points(432, 30, 1'b0);
    check_counters();
  endtask

  // sp_ready held low: C holds 440 in readout and 441 voted, and waits at 442 for a buffer with its hits still at
  // the port. U and V close 442 at once, C only once readout frees a buffer, and the repeated command finds the
  // same L. Then C's only word of 445 waits in its skid while U and V stop in 444, and last C waits for a buffer
  // with no word at all.
  task automatic run_close_stall();
    settings_t s;
    logic [31:0] status;
    longint points_before;
    s = close_settings();
    write_settings(s);
    sp_ready_percent = 90;
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 0;
    sp_hold_low = 1'b1;
    for (int w = 440; w < 443; w++)
      stimulus.random_window(w, 20, 20, 30);
    wait_clear_done();
    enable_ports();
    while (stimulus.left(PLANE_U) > 0 || stimulus.left(PLANE_V) > 0 || presented[PLANE_U] || presented[PLANE_V])
      @(negedge core_clk);
    wait_core(600);
    if (hit_ready[PLANE_C] !== 1'b0 || stimulus.left(PLANE_C) == 0)
      note_error("C is not waiting for a buffer with hits of 442 at its port");
    points_before = points_seen;
    reg_write(REG_CONTROL, 32'h9);
    reg_write(REG_CONTROL, 32'h9);
    wait_core(400);
    reg_read(REG_STATUS, status);
    if (points_seen != points_before || status[STATUS_SEQUENCER_IDLE] || status[STATUS_BUFFERS_EMPTY])
      note_error($sformatf("with sp_ready low: %0d space points, STATUS 0x%02h", points_seen - points_before,
                           status));

    // C takes its waiting hits without a gap and only then closes 442, so the model closes it after them
    sp_hold_low = 1'b0;
    wait_planes_settled();
    model.close_windows($realtime);
    wait_idle();
    expect_register('h15, 0, "LATE_WORDS after close_windows with sp_ready low");
    expect_window_points(442, 30, 1'b0);

    // A word waiting in C's skid counts for L: U and V close 444 and 445
    sp_hold_low = 1'b1;
    stimulus.random_window(443, 20, 20, 30);
    stimulus.random_window(444, 20, 20, 30);
    for (int i = 0; i < 10; i++)
      stimulus.push_hit(PLANE_C, 445, i * 3, $urandom_range(511), $urandom_range(199, 20));
    while (stimulus.left(PLANE_U) > 0 || stimulus.left(PLANE_V) > 0 || presented[PLANE_U] || presented[PLANE_V])
      @(negedge core_clk);
    wait_core(600);
    if (hit_ready[PLANE_C] !== 1'b0)
      note_error("C is not waiting for a buffer at 445");
    reg_write(REG_CONTROL, 32'h9);
    sp_hold_low = 1'b0;
    wait_planes_settled();
    model.close_windows($realtime);
    wait_idle();
    expect_window_points(444, 30, 1'b0);
    expect_window_points(445, 10, 1'b1);

    // C in 448 with 447 in readout, U and V in 449: C closes 448 and waits at 449 for a buffer with nothing at
    // its input. The C hits of 446 are out of range, so 447 is the readout that sp_ready holds.
    sp_hold_low = 1'b1;
    stimulus.random_window(446, 20, 20, 0);
    for (int i = 0; i < 5; i++)
      stimulus.push_hit(PLANE_C, 446, i * 6, 600 + i, 50);
    stimulus.random_window(447, 20, 20, 30);
    stimulus.random_window(448, 20, 20, 30);
    stimulus.random_window(449, 20, 20, 0);
    wait_streams_empty();
    wait_core(600);
    close_windows();
    close_windows();
    wait_core(200);
    sp_hold_low = 1'b0;
    wait_idle();
    expect_window_points(448, 30, 1'b0);
    check_counters();
  endtask

  // MBIST accepted with every plane holding a marker of 451, then the command twice: 451 waits until MBIST and
  // the clear are over
  task automatic run_close_mbist();
    settings_t s;
    logic [31:0] status;
    logic [31:0] windows;
    int windows_done;
    int polls;
    s = close_settings();
    write_settings(s);
    sp_ready_percent = 90;
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 5;
    stimulus.random_window(450, 20, 20, 20);
    wait_clear_done();
    enable_ports();
    drain(451);
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_CONTROL, 32'h2);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_MBIST_BUSY] || status[STATUS_MBIST_REFUSED])
      note_error($sformatf("MBIST start with markers of 451 refused, STATUS 0x%02h", status));
    windows_done = model.segment.order.size() - model.segment.clear_index;
    close_windows(32'h8);
    close_windows(32'h8);
    // WINDOWS is read first, so a STATUS read after it that still shows MBIST or the clear covers it
    polls = 0;
    forever begin
      reg_read('h17, windows);
      reg_read(REG_STATUS, status);
      if (status[STATUS_MBIST_BUSY] || status[STATUS_CLEAR_BUSY]) begin
        if (windows != windows_done)
          note_error($sformatf("WINDOWS %0d with STATUS 0x%02h after it, expected %0d until MBIST and the clear are over",
                               windows, status, windows_done));
      end else if (status[STATUS_MBIST_DONE])
        break;
      if (++polls > 200)
        fail("MBIST never finished");
      wait_core(64);
    end
    wait_idle();
    expect_register('h17, windows_done + 1, "WINDOWS after MBIST with 451 closed");
    expect_register(REG_MBIST_FAIL, 0, "MBIST fail map");
    enable_ports();
    stimulus.random_window(452, 20, 20, 20);
    drain(453);
    expect_window_points(452, 20, 1'b0);
    check_counters();
  endtask

  // The command twice in a row, again after one plane took a word, and with counters_clear in the same write
  task automatic run_close_repeat();
    settings_t s;
    s = close_settings();
    write_settings(s);
    sp_ready_percent = 90;
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 5;
    stimulus.random_window(460, 20, 20, 20);
    wait_clear_done();
    enable_ports();
    drain(461);

    stimulus.random_window(461, 20, 20, 20);
    wait_planes_settled();
    close_windows();
    close_windows();
    wait_idle();
    expect_register(REG_CONTROL, 1, "CONTROL after close_windows");
    expect_register('h17, 2, "WINDOWS after close_windows twice");
    expect_window_points(461, 20, 1'b0);

    // A marker of 462 on C alone: U and V close 462 flagged
    stimulus.push_marker(PLANE_C, 462, 3);
    wait_planes_settled();
    close_windows();
    wait_idle();
    expect_register('h17, 3, "WINDOWS after close_windows with a marker on C");

    // counters_clear in the same write: WINDOWS counts 463 from 0
    stimulus.push_hit(PLANE_U, 462, 5, 9, 60);
    stimulus.random_window(463, 20, 20, 20);
    wait_planes_settled();
    expect_register('h15, 1, "LATE_WORDS before counters_clear");
    reg_write(REG_CONTROL, 32'hD);
    model.counters_cleared();
    model.close_windows($realtime);
    wait_idle();
    expect_register('h17, 1, "WINDOWS after counters_clear and close_windows in one write");
    expect_window_points(463, 20, 1'b0);
    check_counters();
  endtask

  // Resets around the command: served in the first cycle after a core reset, then the review case with TIMEOUT 0
  // after a start window that V missed; a core reset just after the command; a register port reset just after it
  task automatic run_close_reset();
    settings_t s;
    logic [31:0] value;
    bit completed;
    int delays [4] = '{2, 5, 8, 14};
    s = close_settings();
    write_settings(s);
    sp_ready_percent = 90;
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 5;
    stimulus.random_window(1880, 20, 20, 20);
    stimulus.random_window(1881, 20, 20, 20);
    wait_clear_done();
    enable_ports();
    wait_planes_settled();

    // Raised during the reset, so the core takes it in its first cycle after it. There is no start window yet.
    fork
      core_reset(16);
      begin
        wait_core(6);
        reg_write(REG_CONTROL, 32'h8);
      end
    join
    model.close_windows($realtime);
    expect_register(REG_CONTROL, 0, "CONTROL after close_windows at the end of a core reset");
    write_settings(s);

    // V's first word is of 1899, so V starts in 1900 without a word of it
    stimulus.push_marker(PLANE_V, 1899, 20);
    stimulus.random_window(1900, 20, 0, 20);
    stimulus.random_window(1901, 20, 0, 20);
    wait_clear_done();
    enable_ports();
    wait_planes_settled();
    wait_idle();
    expect_window_waits(1900, "window 1900 with TIMEOUT 0");
    close_windows();
    wait_idle();
    expect_window_points(1900, 20, 1'b1);
    expect_window_points(1901, 20, 1'b1);

    // After the command a word before S is still a start discard, and one of 1901 is late
    stimulus.push_marker(PLANE_V, 1899, 25);
    stimulus.push_hit(PLANE_U, 1901, 30, 40, 50);
    wait_planes_settled();
    expect_register('h16, 2, "START_DISCARDS after words of 1899 on V");
    expect_register('h15, 1, "LATE_WORDS after a word of 1901 on U");
    check_counters();

    // Core reset a few cycles after the request, around the write. Traffic after it starts below L, where a
    // command left running would close the windows early.
    for (int k = 0; k < 4; k++) begin
      int window;
      window = 1910 + 10 * k;
      stimulus.random_window(window, 20, 20, 20);
      wait_planes_settled();
      fork
        reg_write(REG_CONTROL, 32'h8);
        begin
          @(posedge reg_req);
          #(delays[k] * core_period + 0.05);
          model.close_windows($realtime);
          core_reset(8);
        end
      join
      write_settings(s);
      stimulus.random_window(window - 5, 20, 20, 20);
      stimulus.random_window(window - 4, 20, 20, 20);
      wait_clear_done();
      enable_ports();
      drain(window - 3);
      expect_window_points(window - 5, 20, 1'b0);
      expect_window_points(window - 4, 20, 1'b0);
    end
    check_counters();

    // Register port reset once the write is acknowledged, then an access in its first cycle
    stimulus.random_window(1943, 20, 20, 20);
    wait_planes_settled();
    fork
      reg_transfer(1'b1, REG_CONTROL, 32'h9, value, completed);
      begin
        wait (reg_ack === 1'b1);
        #(0.3);
        reg_reset(8);
      end
    join
    model.close_windows($realtime);
    expect_register(REG_THRESHOLD, 0, "THRESHOLD in the first cycle after a register port reset");
    wait_idle();
    expect_window_points(1943, 20, 1'b0);

    // The controller repeats the write, which does nothing more
    close_windows();
    expect_window_waits(1944, "repeated close_windows");

    // A register port reset that may or may not cut the write, then the write again
    stimulus.random_window(1944, 20, 20, 20);
    wait_planes_settled();
    fork
      reg_transfer(1'b1, REG_CONTROL, 32'h9, value, completed);
      begin
        @(posedge reg_req);
        repeat (2) @(posedge reg_clk);
        #(0.7);
        reg_reset(8);
      end
    join
    close_windows();
    wait_idle();
    expect_window_points(1944, 20, 1'b0);
    check_counters();
  endtask

  // Every close_windows scenario in one run, a core reset between them
  task automatic run_close_all();
    run_close_m4();
    core_reset(8);
    run_close_flow();
    core_reset(8);
    run_close_stall();
    core_reset(8);
    run_close_repeat();
    core_reset(8);
    run_close_reset();
    core_reset(8);
    run_close_mbist();
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Tick order (ECO 2). U and V never both carry hits in these windows, so nothing votes and a hit out of order
  // changes no space point: with THRESHOLD 0 every collection hit leaves with count 0.

  // Every word accepted so far has been taken. No plane may be waiting for a buffer, since wait_idle does not see
  // a word held at a plane's head.
  task automatic order_settle();
    wait_streams_empty();
    wait_idle();
    model.order_settled($realtime);
  endtask

  // The order_error bits as C V U
  task automatic expect_order(logic [2:0] expected, string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[STATUS_ORDER_ERROR +: 3] !== expected)
      note_error($sformatf("%s: order_error (C V U) %b, expected %b", what, status[STATUS_ORDER_ERROR +: 3],
                           expected));
  endtask

  task automatic order_step(logic [2:0] expected, string what);
    order_settle();
    expect_order(expected, what);
  endtask

  task automatic counters_clear(logic [31:0] control = 32'h5);
    reg_write(REG_CONTROL, control);
    model.counters_cleared();
  endtask

  task automatic order_start();
    write_settings(close_settings());
    sp_ready_percent = 90;
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 5;
    wait_clear_done();
    enable_ports();
  endtask

  // One plane at the offsets given, the others in order
  task automatic push_order_window(int plane, int window, int offsets[$]);
    stimulus.push_offsets(plane, window, offsets);
    if (plane == PLANE_V)
      stimulus.push_offsets(PLANE_U, window, '{4}, 1'b1);
    else if (plane == PLANE_C)
      stimulus.push_offsets(PLANE_U, window, '{1, 8, 8, 20});
    if (plane != PLANE_V)
      stimulus.push_offsets(PLANE_V, window, '{6}, 1'b1);
    if (plane != PLANE_C)
      stimulus.push_offsets(PLANE_C, window, '{0, 5, 5, 27});
  endtask

  // Each plane alone, out of order at a window's second word and at its last word. Offsets 16 then 15 differ in
  // every bit, 3 then 2 only in the lowest.
  task automatic run_order_planes();
    order_start();
    stimulus.push_offsets(PLANE_U, 600, '{0, 0, 3, 3, 15, 16, 16, 31, 31});
    stimulus.push_offsets(PLANE_V, 600, '{0, 15, 15, 16, 31}, 1'b1);
    stimulus.push_offsets(PLANE_C, 600, '{2, 2, 9, 15, 16, 20, 20});
    order_step(3'b000, "window 600 in order, equal offsets");

    for (int p = 0; p < 3; p++) begin
      int window;
      window = 601 + 2 * p;
      push_order_window(p, window, '{16, 15, 20, 30});
      order_step(3'b001 << p, $sformatf("%s out of order at the second word of %0d", model.plane_name[p], window));
      counters_clear();
      expect_order(3'b000, "after counters_clear");
      push_order_window(p, window + 1, '{0, 2, 3, 2});
      order_step(3'b001 << p, $sformatf("%s out of order at the last word of %0d", model.plane_name[p], window + 1));
      counters_clear();
      expect_order(3'b000, "after counters_clear");
    end

    // The interface's example. The marker after the clear is still compared with the hit before it.
    push_order_window(PLANE_U, 607, '{3, 7});
    order_step(3'b000, "U at 3 and 7");
    stimulus.push_offsets(PLANE_U, 607, '{5});
    order_step(3'b001, "U at 3, 7 and 5");
    counters_clear();
    expect_order(3'b000, "after counters_clear");
    stimulus.push_marker(PLANE_U, 607, 0);
    order_step(3'b001, "U marker at 0 after the hit at 5");
    counters_clear();

    // Every plane at once
    stimulus.push_offsets(PLANE_U, 608, '{20, 10});
    stimulus.push_offsets(PLANE_V, 608, '{9, 8}, 1'b1);
    stimulus.push_offsets(PLANE_C, 608, '{31, 0});
    order_step(3'b111, "every plane out of order in 608");
    counters_clear();
    expect_order(3'b000, "after counters_clear");
    drain(609);
    check_counters();
  endtask

  // A window's first word is compared with nothing, after the window before was closed by a word of the next
  // or of a later one. The word after it is compared with it.
  task automatic run_order_edge();
    order_start();
    stimulus.push_offsets(PLANE_U, 620, '{10, 31});
    stimulus.push_offsets(PLANE_V, 620, '{30}, 1'b1);
    stimulus.push_offsets(PLANE_C, 620, '{5, 25});
    stimulus.push_offsets(PLANE_U, 621, '{0, 4});
    stimulus.push_offsets(PLANE_V, 621, '{1}, 1'b1);
    stimulus.push_offsets(PLANE_C, 621, '{2, 2});
    stimulus.push_offsets(PLANE_U, 623, '{0});
    stimulus.push_offsets(PLANE_V, 623, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_C, 623, '{1});
    order_step(3'b000, "lower offsets at the first words of 621 and 623");

    for (int p = 0; p < 3; p++) begin
      int window;
      window = 624 + p;
      push_order_window(p, window, p == PLANE_V ? '{12, 11} : '{31, 0});
      order_step(3'b001 << p, $sformatf("%s second word of %0d below the first", model.plane_name[p], window));
      counters_clear();
    end
    expect_order(3'b000, "after counters_clear");
    drain(627);
    check_counters();
  endtask

  // Markers are taken into their window like hits: compared, and the next word is compared with them
  task automatic run_order_markers();
    order_start();
    stimulus.push_offsets(PLANE_U, 640, '{0});
    stimulus.push_offsets(PLANE_U, 640, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_U, 640, '{5});
    stimulus.push_offsets(PLANE_U, 640, '{5}, 1'b1);
    stimulus.push_offsets(PLANE_U, 640, '{9});
    stimulus.push_offsets(PLANE_U, 640, '{31}, 1'b1);
    stimulus.push_offsets(PLANE_V, 640, '{3, 3, 30}, 1'b1);
    stimulus.push_offsets(PLANE_C, 640, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_C, 640, '{0, 20});
    stimulus.push_offsets(PLANE_C, 640, '{20}, 1'b1);
    order_step(3'b000, "markers in order in 640");

    // a marker below the hit before it
    push_order_window(PLANE_U, 641, '{4, 10});
    stimulus.push_marker(PLANE_U, 641, 6);
    order_step(3'b001, "U marker at 6 after a hit at 10");
    counters_clear();

    // a marker below the marker before it
    stimulus.push_offsets(PLANE_U, 642, '{4}, 1'b1);
    stimulus.push_offsets(PLANE_V, 642, '{5, 2}, 1'b1);
    stimulus.push_offsets(PLANE_C, 642, '{3, 9});
    order_step(3'b010, "V marker at 2 after one at 5");
    counters_clear();

    // a hit below the marker before it, the hit before the marker lower still
    stimulus.push_offsets(PLANE_U, 643, '{2, 30});
    stimulus.push_offsets(PLANE_V, 643, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_C, 643, '{1});
    stimulus.push_marker(PLANE_C, 643, 20);
    stimulus.push_offsets(PLANE_C, 643, '{12});
    order_step(3'b100, "C hit at 12 after a marker at 20");
    counters_clear();

    // a marker as the first word, then a hit below it
    stimulus.push_offsets(PLANE_U, 644, '{7}, 1'b1);
    stimulus.push_offsets(PLANE_V, 644, '{7}, 1'b1);
    stimulus.push_marker(PLANE_C, 644, 31);
    stimulus.push_offsets(PLANE_C, 644, '{0, 1});
    order_step(3'b100, "C hit at 0 after a first marker at 31");
    counters_clear();

    // one marker a window
    stimulus.push_marker(PLANE_U, 645, 31);
    stimulus.push_marker(PLANE_V, 645, 0);
    stimulus.push_marker(PLANE_C, 645, 15);
    order_step(3'b000, "a single marker in 645");
    drain(646);
    check_counters();
  endtask

  // Start discards and late words are not taken into the window: not compared, and the next word is not
  // compared with them
  task automatic run_order_late();
    order_start();

    // U's first word is of 809, so the start window is 810 and U's words of 809 are start discards
    stimulus.push_offsets(PLANE_U, 809, '{30, 1});
    stimulus.push_offsets(PLANE_U, 810, '{3});
    stimulus.push_offsets(PLANE_U, 809, '{31});
    stimulus.push_offsets(PLANE_U, 810, '{4});
    stimulus.push_offsets(PLANE_U, 809, '{0});
    stimulus.push_offsets(PLANE_U, 810, '{8});
    stimulus.push_offsets(PLANE_V, 810, '{5}, 1'b1);
    stimulus.push_offsets(PLANE_V, 809, '{2}, 1'b1);
    stimulus.push_offsets(PLANE_V, 810, '{9}, 1'b1);
    stimulus.push_offsets(PLANE_C, 810, '{6});
    stimulus.push_offsets(PLANE_C, 809, '{31});
    stimulus.push_offsets(PLANE_C, 810, '{7});
    order_step(3'b000, "start discards between words of 810");
    expect_register('h16, 6, "START_DISCARDS");

    // words of 810 are late once every plane is in 811
    stimulus.push_offsets(PLANE_U, 811, '{10});
    stimulus.push_offsets(PLANE_U, 810, '{2});
    stimulus.push_offsets(PLANE_U, 811, '{12});
    stimulus.push_offsets(PLANE_V, 811, '{8}, 1'b1);
    stimulus.push_offsets(PLANE_V, 810, '{31}, 1'b1);
    stimulus.push_offsets(PLANE_V, 811, '{9}, 1'b1);
    stimulus.push_offsets(PLANE_C, 811, '{20});
    stimulus.push_offsets(PLANE_C, 810, '{0, 31});
    stimulus.push_offsets(PLANE_C, 811, '{21});
    order_step(3'b000, "late words between words of 811");
    expect_register('h15, 4, "LATE_WORDS");

    // the next word is compared with the last word of 811, not with the late word
    stimulus.push_offsets(PLANE_U, 811, '{11});
    order_step(3'b001, "U at 11 after 12 and a late word at 2");
    counters_clear();
    drain(812);
    check_counters();
  endtask

  // Hits dropped from a full window are taken into it: compared, and the next word is compared with them
  task automatic run_order_overflow();
    int offsets [$];
    order_start();
    offsets.delete();
    for (int i = 0; i < 128; i++)
      offsets.push_back(i * 21 / 128);

    // U drops a hit below the last stored one, C drops hits in order
    stimulus.push_offsets(PLANE_U, 660, offsets);
    stimulus.push_offsets(PLANE_U, 660, '{10});
    stimulus.push_offsets(PLANE_V, 660, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_C, 660, offsets);
    stimulus.push_offsets(PLANE_C, 660, '{20, 25, 31});
    order_step(3'b001, "U drops a hit at 10 after one stored at 20");
    expect_register('h10, 1, "OVERFLOW_U");
    expect_register('h12, 3, "OVERFLOW_C");
    counters_clear();

    // V drops a hit at 31 and then one at 25, above every stored hit
    stimulus.push_offsets(PLANE_U, 661, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_V, 661, offsets);
    stimulus.push_offsets(PLANE_V, 661, '{31, 25});
    stimulus.push_offsets(PLANE_C, 661, '{1, 2});
    order_step(3'b010, "V drops a hit at 25 after one dropped at 31");
    expect_register('h11, 2, "OVERFLOW_V");
    counters_clear();

    // C drops a hit at 30 after a full window ending at 31
    offsets.delete();
    for (int i = 0; i < 128; i++)
      offsets.push_back(i / 4);
    stimulus.push_offsets(PLANE_U, 662, '{3, 4});
    stimulus.push_offsets(PLANE_V, 662, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_C, 662, offsets);
    stimulus.push_offsets(PLANE_C, 662, '{31, 30});
    order_step(3'b100, "C drops a hit at 30 after one at 31");
    expect_register('h12, 2, "OVERFLOW_C");
    counters_clear();
    drain(663);
    check_counters();
  endtask

  // A window closed by the timeout: its later words are late, and the first word of the next window is compared
  // with nothing
  task automatic run_order_timeout();
    order_start();
    reg_write(REG_TIMEOUT, 64);
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 0;
    stimulus.push_offsets(PLANE_U, 680, '{2, 9});
    stimulus.push_offsets(PLANE_V, 680, '{10, 20}, 1'b1);
    stimulus.push_offsets(PLANE_C, 680, '{4});
    for (int w = 681; w < 683; w++) begin
      stimulus.push_marker(PLANE_U, w);
      stimulus.push_marker(PLANE_C, w);
    end
    wait_timeouts(1, "V two windows behind U and C");
    model.timeout_close(PLANE_V, $realtime);

    stimulus.push_offsets(PLANE_V, 680, '{5}, 1'b1);
    stimulus.push_offsets(PLANE_V, 681, '{2, 3}, 1'b1);
    stimulus.push_offsets(PLANE_V, 682, '{0}, 1'b1);
    order_step(3'b000, "V after its window 680 timed out");
    expect_register('h13, 1, "TIMEOUTS");
    expect_register('h15, 1, "LATE_WORDS");

    stimulus.push_offsets(PLANE_V, 682, '{10, 9}, 1'b1);
    order_step(3'b010, "V marker at 9 after 10");
    counters_clear();
    drain(683);
    check_counters();
  endtask

  // Windows closed by close_windows: the same as for the timeout, and the command leaves the bits alone. A word
  // waiting at a plane's head when the command acts is compared as usual.
  task automatic run_order_close();
    order_start();
    stimulus.push_offsets(PLANE_U, 690, '{10, 20});
    stimulus.push_offsets(PLANE_V, 690, '{15}, 1'b1);
    stimulus.push_offsets(PLANE_C, 690, '{5, 25});
    wait_planes_settled();
    close_windows();
    stimulus.push_offsets(PLANE_U, 690, '{3});
    stimulus.push_offsets(PLANE_U, 691, '{1, 2});
    stimulus.push_offsets(PLANE_V, 690, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_V, 691, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_C, 691, '{0, 9});
    order_step(3'b000, "words after close_windows");
    expect_register('h15, 2, "LATE_WORDS after close_windows");

    stimulus.push_offsets(PLANE_C, 691, '{4});
    order_step(3'b100, "C at 4 after 9");
    close_windows();
    wait_idle();
    expect_order(3'b100, "after close_windows");
    counters_clear();

    // With sp_ready low, C holds 693 in readout and 694 closed, so its two words of 695 wait at its head and in
    // its skid when the command comes
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 0;
    sp_hold_low = 1'b1;
    for (int w = 693; w < 695; w++) begin
      stimulus.push_offsets(PLANE_U, w, '{3, 9});
      stimulus.push_offsets(PLANE_V, w, '{0}, 1'b1);
      stimulus.push_offsets(PLANE_C, w, '{1, 7, 19});
    end
    stimulus.push_offsets(PLANE_U, 695, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_V, 695, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_C, 695, '{12, 8});
    wait_streams_empty();
    wait_core(600);
    if (hit_ready[PLANE_C] !== 1'b0)
      note_error("C is not waiting for a buffer with its words of 695");
    reg_write(REG_CONTROL, 32'h9);
    sp_hold_low = 1'b0;
    wait_planes_settled();
    model.close_windows($realtime);
    order_step(3'b100, "C at 8 after 12, both waiting when close_windows came");
    expect_window_points(695, 2, 1'b0);
    counters_clear();
    drain(697);
    check_counters();
  endtask

  // MBIST takes no word and leaves the bits alone. A word pair out of order offered during the test is taken
  // once it is over.
  task automatic run_order_mbist();
    logic [31:0] status;
    int polls;
    int busy_reads;
    order_start();
    stimulus.push_offsets(PLANE_U, 750, '{20, 10});
    stimulus.push_offsets(PLANE_V, 750, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_C, 750, '{31, 30});
    order_step(3'b101, "U and C out of order in 750");
    drain(751);
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_CONTROL, 32'h2);
    reg_write(REG_CONTROL, 32'h1);
    stimulus.push_offsets(PLANE_V, 751, '{9, 3}, 1'b1);
    polls = 0;
    busy_reads = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_MBIST_BUSY] || status[STATUS_CLEAR_BUSY]) begin
        busy_reads++;
        if (status[STATUS_ORDER_ERROR +: 3] !== 3'b101)
          note_error($sformatf("order_error (C V U) %b during MBIST, expected 101", status[STATUS_ORDER_ERROR +: 3]));
      end else if (status[STATUS_MBIST_DONE])
        break;
      if (++polls > 400)
        fail("MBIST never finished");
      wait_core(64);
    end
    if (busy_reads == 0)
      note_error("no STATUS read during MBIST");
    if (status[STATUS_MBIST_FAIL] || status[STATUS_MBIST_REFUSED])
      note_error($sformatf("MBIST refused or failed, STATUS 0x%03h", status));
    order_step(3'b111, "after MBIST, with V's words taken after it");
    counters_clear();
    expect_order(3'b000, "after counters_clear");
    stimulus.random_window(752, 20, 0, 20);
    drain(753);
    check_counters();
  endtask

  // The bits clear only on counters_clear and core reset. A word taken while a counters_clear write is in
  // flight may or may not leave its bit set. The sweep moves the word through the write a core cycle at a time,
  // so it must find both outcomes, and a later word must never be cleared where an earlier one was not.
  task automatic run_order_clear();
    logic [31:0] status;
    bit kept [24];
    int first_kept;
    order_start();
    stimulus.push_offsets(PLANE_U, 700, '{8, 7});
    stimulus.push_offsets(PLANE_V, 700, '{4, 1}, 1'b1);
    stimulus.push_offsets(PLANE_C, 700, '{20, 19});
    order_step(3'b111, "every plane out of order in 700");
    expect_order(3'b111, "second STATUS read");
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_THRESHOLD, 0);
    reg_write(REG_TIMEOUT, 0);
    expect_order(3'b111, "after writes without counters_clear");
    counters_clear();
    expect_order(3'b000, "after counters_clear with enable");
    stimulus.push_offsets(PLANE_U, 700, '{6});
    order_step(3'b001, "U at 6 after 7, across the clear");
    counters_clear(32'h4);
    expect_order(3'b000, "after counters_clear with enable 0");
    enable_ports();

    for (int p = 0; p < 3; p++)
      gap_percent[p] = 0;
    first_kept = -1;
    for (int d = 0; d < 24; d++) begin
      stimulus.push_offsets(PLANE_U, 701 + d, '{20});
      stimulus.push_offsets(PLANE_V, 701 + d, '{0}, 1'b1);
      stimulus.push_offsets(PLANE_C, 701 + d, '{0});
      order_settle();
      counters_clear();
      fork
        counters_clear();
        begin
          @(posedge reg_req);
          wait_core(d);
          stimulus.push_offsets(PLANE_U, 701 + d, '{10});
        end
      join
      order_settle();
      reg_read(REG_STATUS, status);
      kept[d] = status[STATUS_ORDER_ERROR];
      if (status[STATUS_ORDER_ERROR + 1 +: 2] !== 2'b00)
        note_error($sformatf("order_error of V or C set in the sweep, STATUS 0x%03h", status));
      if (kept[d] && first_kept < 0)
        first_kept = d;
      if (d > 0 && kept[d - 1] && !kept[d])
        note_error($sformatf("word %0d core cycles after the clear request cleared, one a cycle earlier kept", d));
    end
    $display("word out of order during counters_clear: kept from %0d core cycles after the request", first_kept);
    if (first_kept <= 0)
      note_error($sformatf("the sweep does not straddle the clear: first kept at %0d", first_kept));
    counters_clear();
    expect_order(3'b000, "after the sweep");
    drain(725);
    check_counters();
  endtask

  // A core reset clears the bits, a register port reset leaves them
  task automatic run_order_reset();
    settings_t s;
    logic [31:0] status;
    bit completed;
    s = close_settings();
    order_start();
    stimulus.push_offsets(PLANE_U, 760, '{8, 7});
    stimulus.push_offsets(PLANE_V, 760, '{4, 1}, 1'b1);
    stimulus.push_offsets(PLANE_C, 760, '{20, 19});
    order_step(3'b111, "every plane out of order in 760");
    reg_reset(8);
    expect_order(3'b111, "first read after a register port reset");
    fork
      reg_transfer(1'b0, REG_STATUS, '0, status, completed);
      begin
        repeat (3) @(posedge reg_clk);
        #(0.7);
        reg_reset(8);
      end
    join
    expect_order(3'b111, "after a register port reset that cut a STATUS read");

    core_reset(8);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_CLEAR_BUSY] || status[STATUS_ORDER_ERROR +: 3] !== 3'b000)
      note_error($sformatf("STATUS 0x%03h in the first cycle after core reset, clear_busy and no order_error expected",
                           status));
    write_settings(s);
    wait_clear_done();
    enable_ports();

    // U's first word after the reset is below its last one before it
    stimulus.push_offsets(PLANE_U, 770, '{2, 5});
    stimulus.push_offsets(PLANE_V, 770, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_C, 770, '{0, 3});
    order_step(3'b000, "first words after core reset");
    stimulus.push_offsets(PLANE_U, 770, '{4});
    stimulus.push_offsets(PLANE_V, 770, '{0}, 1'b1);
    stimulus.push_offsets(PLANE_C, 770, '{1});
    order_step(3'b101, "U and C out of order after core reset");
    both_resets();
    expect_order(3'b000, "first read after both resets");
    write_settings(s);
    wait_clear_done();
    enable_ports();
    stimulus.random_window(780, 20, 0, 20);
    stimulus.push_marker(PLANE_V, 780, 16);
    drain(781);
    expect_order(3'b000, "after traffic in order");
    check_counters();
  endtask

  // The dense shower with markers and dropped hits out of order, which change no space point: a U marker in
  // 2044, a dropped V hit at the end of 2050 and a C marker as the first word of 2057
  task automatic run_order_shower();
    logic [31:0] status;
    int reads;
    write_settings(shower_settings());
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 4;
    sp_ready_percent = 90;
    for (int w = 0; w < 20; w++)
      stimulus.shower_window(2042 + w);
    stimulus.stream_u.insert(2 * 128 + 40, make_word(0, stimulus.tick_of(2044, 2), 0, 1'b1));
    stimulus.stream_v.insert(9 * 128, make_word(77, stimulus.tick_of(2050, 7), 90));
    stimulus.stream_c.insert(15 * 128, make_word(0, stimulus.tick_of(2057, 31), 0, 1'b1));
    wait_clear_done();
    enable_ports();
    reads = 0;
    while (stimulus.size() > 0) begin
      reg_read(REG_STATUS, status);
      reads++;
    end
    $display("%0d STATUS reads during the shower", reads);
    drain(2062);
    expect_order(3'b111, "after the shower");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Track shower: a dense shower whose tracks share collection wires, so its votes crowd into few banks at a
  // time. The hit finders send without gaps, and the command closes the last window.
  function automatic settings_t track_settings();
    settings_t s;
    s.geometry.ku = 2048;
    s.geometry.kv = 2048;
    s.geometry.c0 = 0;
    s.geometry.hu = 2048;
    s.geometry.hv = -2048;
    s.geometry.h0 = 0;
    s.geometry.h_min = -32768;
    s.geometry.h_max = 32767;
    s.geometry.tolerance = 3;
    s.geometry.charge_shift = 4;
    s.threshold = 4;
    return s;
  endfunction

  task automatic run_track_shower();
    real lowest;
    logic [15:0] banks_voted;
    for (int w = 0; w < TRACK_SHOWER_WINDOWS; w++)
      stimulus.track_window(TRACK_SHOWER_FIRST + w, TRACK_SHOWER[w]);
    for (int p = 0; p < 3; p++)
      gap_percent[p] = 0;
    sp_ready_percent = 90;
    wait_clear_done();
    write_settings(track_settings());
    reg_write(REG_TIMEOUT, 0);
    enable_ports();
    $display("FIGURE track_shower_start_ns %0.1f", $realtime);
    wait_planes_settled();
    close_windows();
    wait_idle();
    model.order_settled($realtime);
    $display("FIGURE track_shower_end_ns %0.1f", $realtime);

    // Lane rate against 0.7
    measure_lane_rate("track_shower_lane_pair_rate", lowest);
    if (lowest < 0.7)
      note_error($sformatf("lowest lane pair rate %0.3f in the track shower, 0.7 required", lowest));

    // Banks seen voting: a space point with a count proves votes in its wire's bank
    banks_voted = '0;
    foreach (model.observed[k])
      if (model.observed[k].data[45:41] != 0)
        banks_voted[model.observed[k].data[19:16]] = 1'b1;
    $display("space points with votes from %0d of 16 banks", $countones(banks_voted));
    if (banks_voted != 16'hFFFF)
      note_error($sformatf("space points with votes from banks 0x%04h only, every bank expected", banks_voted));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------------------
  initial begin
    int seed;
    for (int p = 0; p < 3; p++) begin
      hit_valid[p] = 1'b0;
      hit_data[p] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      stimulus.state = 32'h1234_5678 ^ seed;
    case (test_name)
      "workload": watchdog_cycles = 60000;
      "reset_sweep": watchdog_cycles = 150000;
      "mbist": watchdog_cycles = 60000;
      "hot_bank": watchdog_cycles = 120000;
      "limits": watchdog_cycles = 120000;
      "quiet": watchdog_cycles = 80000;
      "close_windows": watchdog_cycles = 120000;
      default: watchdog_cycles = 60000;
    endcase
    $display("test %s, core_clk %0.6f ns, reg_clk %0.4f ns", test_name, core_period, reg_period);
    power_on();
    reg_read(REG_LANES, lanes_value);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_sweep": run_reset_sweep();
      "random_start": run_random_start();
      "hot_bank": run_hot_bank();
      "quiet": run_quiet();
      "regwrite": run_regwrite();
      "mbist": run_mbist();
      "limits": run_limits();
      "soak": run_soak();
      "counter_carry": run_counter_carry();
      "close_m4": run_close_m4();
      "close_flow": run_close_flow();
      "close_stall": run_close_stall();
      "close_mbist": run_close_mbist();
      "close_repeat": run_close_repeat();
      "close_reset": run_close_reset();
      "close_windows": run_close_all();
      "order_planes": run_order_planes();
      "order_edge": run_order_edge();
      "order_markers": run_order_markers();
      "order_late": run_order_late();
      "order_overflow": run_order_overflow();
      "order_timeout": run_order_timeout();
      "order_close": run_order_close();
      "order_mbist": run_order_mbist();
      "order_clear": run_order_clear();
      "order_reset": run_order_reset();
      "order_shower": run_order_shower();
      "track_shower": run_track_shower();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
