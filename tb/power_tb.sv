// Units' bench: register file counters, one accumulator bank, one plane, two window
// sequencers, one pair lane and the vote crossbar
module power_tb;
  import spv_pkg::*;

  localparam int N_LANES = 6;
  localparam int COUNTERS = 10 + N_LANES;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.333 clk = !clk;

  // register access
  logic request = 1'b0;
  logic request_write = 1'b0;
  logic [7:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic acknowledge;
  logic [31:0] read_data;

  // statistics pulses
  logic [2:0] overflow_drop = '0;
  logic [2:0] timeout_close = '0;
  logic [2:0] late_word = '0;
  logic [2:0] start_discard = '0;
  logic wire_drop = 1'b0;
  logic window_finished = 1'b0;
  logic point_emitted = 1'b0;
  logic [BANKS-1:0] vote_applied = '0;
  logic [N_LANES-1:0] pair_check = '0;

  logic enable;
  logic mbist_start;
  logic counters_clear;
  logic close_windows;
  geometry_t geometry;
  logic [COUNT_BITS-1:0] threshold;
  logic [15:0] timeout;

  register_file #(.N_LANES(N_LANES)) dut (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (1'b0),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .enable          (enable),
    .mbist_start     (mbist_start),
    .counters_clear  (counters_clear),
    .close_windows   (close_windows),
    .mbist_busy      (1'b0),
    .mbist_done      (1'b0),
    .mbist_fail_map  ('0),
    .clear_busy      (1'b0),
    .sequencer_idle  (1'b1),
    .buffers_empty   (1'b1),
    .geometry        (geometry),
    .threshold       (threshold),
    .timeout         (timeout),
    .overflow_drop   (overflow_drop),
    .timeout_close   (timeout_close),
    .late_word       (late_word),
    .start_discard   (start_discard),
    .wire_drop       (wire_drop),
    .window_finished (window_finished),
    .point_emitted   (point_emitted),
    .vote_applied    (vote_applied),
    .latency_max     (4'd0),
    .pair_check      (pair_check)
  );

  // One accumulator bank with its slot phase, idle tags and no readout
  logic bank_phase;
  logic push = 1'b0;
  bank_vote_t push_vote = '0;
  logic [1:0] credit_return;
  logic lookup_valid = 1'b0;
  logic [BANK_ADDR_BITS-1:0] lookup_address = '0;
  logic [1:0] lookup_entry = '0;
  logic lookup_result_valid;
  entry_t lookup_result;
  logic clear_start = 1'b0;
  logic clear_busy;
  logic bank_idle;
  logic [TAG_BITS-1:0] vote_tag = '0;
  logic [TAG_BITS-1:0] read_tag = 3'd7;
  logic scrub_enable = 1'b0;
  logic scrub_pass_done;
  logic bank_readout_active = 1'b0;
  logic [GROUP_BITS:0] bank_group_done = 4'd8;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_phase <= 1'b0;
    end else begin
      bank_phase <= !bank_phase;
    end
  end

  accumulator_bank #(.BANK(0)) bank (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (1'b0),
    .slot_phase          (bank_phase),
    .push                (push),
    .push_vote           (push_vote),
    .credit_return       (credit_return),
    .vote_tag            (vote_tag),
    .read_tag            (read_tag),
    .readout_active      (bank_readout_active),
    .readout_group_done  (bank_group_done),
    .lookup_valid        (lookup_valid),
    .lookup_address      (lookup_address),
    .lookup_entry        (lookup_entry),
    .lookup_result_valid (lookup_result_valid),
    .lookup_result       (lookup_result),
    .clear_start         (clear_start),
    .clear_busy          (clear_busy),
    .scrub_enable        (scrub_enable),
    .scrub_pass_done     (scrub_pass_done),
    .idle                (bank_idle),
    .vote_applied        (),
    .mbist_active        (1'b0),
    .mbist_write         (1'b0),
    .mbist_read          (1'b0),
    .mbist_address       ('0),
    .mbist_data          (1'b0),
    .mbist_expect        (1'b0),
    .mbist_clear_fail    (1'b0),
    .mbist_fail          ()
  );

  // One plane, started alone, with its lead and the close command driven here
  logic hit_valid = 1'b0;
  logic [HIT_BITS-1:0] hit_data = '0;
  logic hit_ready;
  logic start_release = 1'b0;
  logic first_word_held;
  logic [WINDOW_BITS-1:0] plane_window;
  logic plane_started;
  logic [WINDOW_BITS-1:0] lead_window = '0;
  logic lead_valid = 1'b0;
  logic close_start = 1'b0;
  logic [WINDOW_BITS-1:0] close_target = '0;
  logic [2:0] plane_timeout_close;

  hit_ingest plane (
    .clk                  (clk),
    .reset                (reset),
    .hit_valid            (hit_valid),
    .hit_data             (hit_data),
    .hit_ready            (hit_ready),
    .ports_open           (1'b1),
    .timeout              (16'd20),
    .start_release        (start_release),
    .start_window         (WINDOW_BITS'(5)),
    .first_word_held      (first_word_held),
    .first_window         (),
    .current_window       (plane_window),
    .started              (plane_started),
    .lead_window          (lead_window),
    .lead_valid           (lead_valid),
    .close_start          (close_start),
    .close_target         (close_target),
    .holds_word           (),
    .reach_window         (),
    .write_enable         (),
    .write_select         (),
    .write_index          (),
    .write_data           (),
    .buffer_closed        (),
    .buffer_window        (),
    .buffer_count         (),
    .buffer_flag          (),
    .oldest_closed_select (),
    .release_buffer       (2'b00),
    .empty                (),
    .overflow_drop        (),
    .timeout_close        (plane_timeout_close[0]),
    .late_word            (),
    .start_discard        ()
  );

  assign plane_timeout_close[2:1] = '0;

  // The sequencer with three planes that always hold closed, empty windows, and idle voting
  logic [2:0][WINDOW_BITS-1:0] next_window;
  logic [2:0][1:0] seq_closed;
  logic [2:0][1:0][WINDOW_BITS-1:0] seq_buffer_window;
  logic [2:0] seq_oldest;
  logic [2:0][1:0] seq_release;
  logic [2:0][WINDOW_BITS-1:0] seq_plane_window;
  logic seq_vote_start;
  logic seq_readout_start;
  logic seq_clear_busy;
  logic seq_readout_done = 1'b0;
  logic [BANKS-1:0] seq_pass_done = '0;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (reset) begin
        seq_closed[p] <= 2'b11;
        seq_buffer_window[p][0] <= WINDOW_BITS'(0);
        seq_buffer_window[p][1] <= WINDOW_BITS'(1);
        seq_oldest[p] <= 1'b0;
        next_window[p] <= WINDOW_BITS'(2);
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (seq_release[p][b]) begin
            seq_buffer_window[p][b] <= next_window[p];
            seq_oldest[p] <= !b[0];
          end
        end
        if (seq_release[p] != '0) begin
          next_window[p] <= next_window[p] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      seq_plane_window[p] = next_window[p];
    end
  end

  // the C buffer is released at the end of the readout
  always_ff @(posedge clk) begin
    seq_readout_done <= seq_readout_start;
  end

  window_sequencer sequencer (
    .clk                  (clk),
    .reset                (reset),
    .enable               (1'b1),
    .mbist_busy           (1'b0),
    .mbist_finished       (1'b0),
    .ports_open           (),
    .clear_busy           (seq_clear_busy),
    .idle                 (),
    .slot_phase           (),
    .plane_started        (3'b111),
    .plane_window         (seq_plane_window),
    .buffer_closed        (seq_closed),
    .buffer_window        (seq_buffer_window),
    .buffer_count         ('0),
    .buffer_flag          ('0),
    .oldest_closed_select (seq_oldest),
    .release_buffer       (seq_release),
    .first_word_held      (3'b111),
    .first_window         ('0),
    .start_release        (),
    .start_window         (),
    .vote_start           (seq_vote_start),
    .u_select             (),
    .u_count              (),
    .v_select             (),
    .v_count              (),
    .scheduler_done       (1'b1),
    .crossbar_idle        (1'b1),
    .bank_idle            ('1),
    .vote_tag             (),
    .readout_start        (seq_readout_start),
    .readout_window       (),
    .readout_flag         (),
    .c_select             (),
    .c_count              (),
    .readout_done         (seq_readout_done),
    .read_tag             (),
    .readout_active       (),
    .clear_start          (),
    .bank_clear_busy      ('0),
    .scrub_enable         (),
    .scrub_pass_done      (seq_pass_done),
    .window_finished      ()
  );

  // One pair lane, popped here, with the scheduler's geometry driven here
  logic lane_push = 1'b0;
  logic signed [28:0] lane_wire_term = '0;
  logic signed [28:0] lane_height_term = '0;
  logic [OFFSET_BITS-1:0] lane_offset = '0;
  logic [CHARGE_BITS-1:0] lane_charge = '0;
  logic lane_slot = 1'b0;
  logic [3:0] lane_first = '0;
  logic [3:0] lane_last = '0;
  logic lane_task_ready;
  logic lane_task_idle;
  logic lane_idle;
  logic [31:0][27:0] lane_v_wire_term;
  logic [31:0][27:0] lane_v_height_term;
  logic [31:0][CHARGE_BITS-1:0] lane_v_charge;
  logic signed [15:0] broadcast_height_min = -16'sd100;
  logic signed [15:0] broadcast_height_max = 16'sd100;
  logic [3:0] broadcast_charge_shift = 4'd0;
  vote_t lane_vote;
  logic [BANKS-1:0] lane_request;
  logic lane_pop = 1'b0;
  logic lane_pair_check;

  // entry k lands in bank k mod 16 at height 50, with a charge of k + 1
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      lane_v_wire_term[k] = 28'(k) << 12;
      lane_v_height_term[k] = 28'(50) << 12;
      lane_v_charge[k] = CHARGE_BITS'(k + 1);
    end
  end

  pair_lane lane (
    .clk              (clk),
    .reset            (reset),
    .task_push        (lane_push),
    .task_wire_term   (lane_wire_term),
    .task_height_term (lane_height_term),
    .task_offset      (lane_offset),
    .task_charge      (lane_charge),
    .task_slot        (lane_slot),
    .task_first       (lane_first),
    .task_last        (lane_last),
    .task_ready       (lane_task_ready),
    .task_idle        (lane_task_idle),
    .slot_busy        (),
    .idle             (lane_idle),
    .v_wire_term      (lane_v_wire_term),
    .v_height_term    (lane_v_height_term),
    .v_charge         (lane_v_charge),
    .height_min       (broadcast_height_min),
    .height_max       (broadcast_height_max),
    .charge_shift     (broadcast_charge_shift),
    .lane_vote        (lane_vote),
    .lane_request     (lane_request),
    .lane_pop         (lane_pop),
    .pair_check       (lane_pair_check)
  );

  // A second sequencer whose planes are driven by the tests. Each buffer's count is the low
  // byte of its window, so the counts of a launch show which windows it took.
  logic order_reset = 1'b1;
  logic [2:0][WINDOW_BITS-1:0] order_plane_window = '0;
  logic [2:0][1:0] order_closed = '0;
  logic [2:0][1:0] order_released;
  logic [2:0][1:0][WINDOW_BITS-1:0] order_buffer_window = '0;
  logic [2:0][1:0][HIT_COUNT_BITS-1:0] order_buffer_count;
  logic [2:0][1:0] order_release;
  logic order_clear_busy;
  logic order_vote_start;
  logic order_readout_start;
  logic order_readout_done = 1'b0;
  logic [HIT_COUNT_BITS-1:0] order_u_count;
  logic [HIT_COUNT_BITS-1:0] order_v_count;
  logic [HIT_COUNT_BITS-1:0] order_c_count;
  logic [WINDOW_BITS-1:0] order_readout_window;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int b = 0; b < 2; b++) begin
        order_buffer_count[p][b] = order_buffer_window[p][b][HIT_COUNT_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_reset) begin
      order_released <= '0;
    end else begin
      order_released <= order_released | order_release;
    end
    order_readout_done <= order_readout_start;
  end

  window_sequencer order_sequencer (
    .clk                  (clk),
    .reset                (order_reset),
    .enable               (1'b1),
    .mbist_busy           (1'b0),
    .mbist_finished       (1'b0),
    .ports_open           (),
    .clear_busy           (order_clear_busy),
    .idle                 (),
    .slot_phase           (),
    .plane_started        (3'b111),
    .plane_window         (order_plane_window),
    .buffer_closed        (order_closed & ~order_released),
    .buffer_window        (order_buffer_window),
    .buffer_count         (order_buffer_count),
    .buffer_flag          ('0),
    .oldest_closed_select (3'b000),
    .release_buffer       (order_release),
    .first_word_held      (3'b111),
    .first_window         ('0),
    .start_release        (),
    .start_window         (),
    .vote_start           (order_vote_start),
    .u_select             (),
    .u_count              (order_u_count),
    .v_select             (),
    .v_count              (order_v_count),
    .scheduler_done       (1'b1),
    .crossbar_idle        (1'b1),
    .bank_idle            ('1),
    .vote_tag             (),
    .readout_start        (order_readout_start),
    .readout_window       (order_readout_window),
    .readout_flag         (),
    .c_select             (),
    .c_count              (order_c_count),
    .readout_done         (order_readout_done),
    .read_tag             (),
    .readout_active       (),
    .clear_start          (),
    .bank_clear_busy      ('0),
    .scrub_enable         (),
    .scrub_pass_done      ('0),
    .window_finished      ()
  );

  // The crossbar between six lane heads driven by the tests and sixteen banks that return
  // each credit eight cycles after the push
  localparam int RETURN_DELAY = 8;

  vote_t [N_LANES-1:0] xbar_lane_vote = '0;
  logic [N_LANES-1:0][BANKS-1:0] xbar_request = '0;
  logic [N_LANES-1:0] xbar_pop;
  logic [N_LANES-1:0] xbar_popped;
  logic [BANKS-1:0] xbar_push;
  bank_vote_t [BANKS-1:0] xbar_bank_vote;
  logic [BANKS-1:0][1:0] xbar_credit_return;
  logic [BANKS-1:0][RETURN_DELAY-1:0] xbar_return_pipe;
  logic xbar_idle;

  vote_crossbar #(.N_LANES(N_LANES)) crossbar (
    .clk                (clk),
    .reset              (reset),
    .lane_vote          (xbar_lane_vote),
    .lane_request       (xbar_request),
    .lane_pop           (xbar_pop),
    .bank_push          (xbar_push),
    .bank_vote          (xbar_bank_vote),
    .bank_credit_return (xbar_credit_return),
    .idle               (xbar_idle)
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      xbar_credit_return[b] = {1'b0, xbar_return_pipe[b][RETURN_DELAY-1]};
    end
  end

  // Every vote from its grant until its credit leaves the bank keeps idle low. Idle is
  // registered twice behind the grant, so it is held against the state two cycles before.
  int xbar_owed;
  int xbar_pushes;
  int xbar_idle_faults;
  logic [1:0] xbar_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_return_pipe <= '0;
      xbar_popped <= '0;
      xbar_owed <= 0;
      xbar_pushes <= 0;
      xbar_idle_faults <= 0;
      xbar_busy <= 2'b11;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        xbar_return_pipe[b] <= {xbar_return_pipe[b][RETURN_DELAY-2:0], xbar_push[b]};
      end
      xbar_popped <= xbar_pop;
      xbar_owed <= xbar_owed + $countones(xbar_pop) - $countones(xbar_credit_return);
      xbar_pushes <= xbar_pushes + $countones(xbar_push);
      xbar_busy <= {xbar_busy[0], (xbar_pop != '0) || (xbar_owed != 0)};
      if (xbar_idle && xbar_busy[1]) begin
        xbar_idle_faults <= xbar_idle_faults + 1;
      end
    end
  end

  // Expected counts, in register order from OVERFLOW_U
  logic [31:0] expected [COUNTERS];
  int errors = 0;

  function automatic logic [7:0] counter_address(input int c);
    return (c < 10) ? REG_OVERFLOW_U + 8'(c) : REG_LANE_CHECKS + 8'(c - 10);
  endfunction

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(posedge clk);
    request_write <= write;
    request_address <= address;
    request_data <= data;
    request <= 1'b1;
    do @(posedge clk); while (!acknowledge);
    value = read_data;
    request <= 1'b0;
    do @(posedge clk); while (acknowledge);
  endtask

  // One cycle of random pulses, each line busy about nine cycles in ten
  task automatic pulse_cycle();
    logic [2:0] overflow;
    logic [2:0] timeouts;
    logic [2:0] late;
    logic [2:0] discards;
    logic [BANKS-1:0] votes;
    logic [N_LANES-1:0] checks;
    logic [2:0] singles;

    overflow = 3'($urandom) | 3'($urandom) | 3'($urandom);
    timeouts = 3'($urandom) | 3'($urandom) | 3'($urandom);
    late = 3'($urandom) | 3'($urandom) | 3'($urandom);
    discards = 3'($urandom) | 3'($urandom) | 3'($urandom);
    votes = 16'($urandom) | 16'($urandom) | 16'($urandom);
    checks = 6'($urandom) | 6'($urandom) | 6'($urandom);
    singles = 3'($urandom) | 3'($urandom) | 3'($urandom);

    @(posedge clk);
    overflow_drop <= overflow;
    timeout_close <= timeouts;
    late_word <= late;
    start_discard <= discards;
    wire_drop <= singles[0];
    window_finished <= singles[1];
    point_emitted <= singles[2];
    vote_applied <= votes;
    pair_check <= checks;

    for (int p = 0; p < 3; p++) begin
      expected[p] += 32'(overflow[p]);
    end
    expected[3] += 32'($countones(timeouts));
    expected[4] += 32'(singles[0]);
    expected[5] += 32'($countones(late));
    expected[6] += 32'($countones(discards));
    expected[7] += 32'(singles[1]);
    expected[8] += 32'(singles[2]);
    expected[9] += 32'($countones(votes));
    for (int l = 0; l < N_LANES; l++) begin
      expected[10 + l] += 32'(checks[l]);
    end
  endtask

  task automatic quiet_inputs();
    @(posedge clk);
    overflow_drop <= '0;
    timeout_close <= '0;
    late_word <= '0;
    start_discard <= '0;
    wire_drop <= 1'b0;
    window_finished <= 1'b0;
    point_emitted <= 1'b0;
    vote_applied <= '0;
    pair_check <= '0;
    repeat (8) @(posedge clk);
  endtask

  task automatic check_counters(input string phase);
    logic [31:0] value;
    for (int c = 0; c < COUNTERS; c++) begin
      access(1'b0, counter_address(c), '0, value);
      if (value !== expected[c]) begin
        $display("ERROR %s: counter at 0x%02h reads %0d, expected %0d", phase, counter_address(c), value,
                 expected[c]);
        errors++;
      end
    end
  endtask

  task automatic run_counters(input int cycles, input string phase);
    for (int i = 0; i < cycles; i++) begin
      pulse_cycle();
    end
    quiet_inputs();
    check_counters(phase);
  endtask

  // One lookup, sent while slot_phase is 1, with its result four cycles later
  task automatic bank_lookup(input logic [BANK_ADDR_BITS-1:0] address, input logic [1:0] entry,
                             output logic valid, output entry_t result);
    do @(negedge clk); while (!bank_phase);
    lookup_valid = 1'b1;
    lookup_address = address;
    lookup_entry = entry;
    @(negedge clk);
    lookup_valid = 1'b0;
    repeat (3) @(negedge clk);
    valid = lookup_result_valid;
    result = lookup_result;
  endtask

  task automatic bank_clear();
    @(posedge clk);
    clear_start <= 1'b1;
    @(posedge clk);
    clear_start <= 1'b0;
    do @(posedge clk); while (clear_busy);
    repeat (6) @(posedge clk);
  endtask

  task automatic bank_vote(input logic [BANK_ADDR_BITS-1:0] address, input logic [1:0] entry,
                           input logic [SUM_BITS-1:0] charge);
    @(posedge clk);
    push <= 1'b1;
    push_vote <= '{address: address, entry: entry, charge: charge};
    @(posedge clk);
    push <= 1'b0;
    do @(posedge clk); while (!bank_idle);
  endtask

  // An entry left by window tag 0 must be zeroed by the scrub once tag 0 is neither voting
  // nor in readout. Here window 1 is in readout and nothing votes after it, which is how a
  // run ends, so the vote tag stays at 1 while the readout tag moves from 0 to 1.
  task automatic bank_scrub();
    logic valid;
    entry_t result;
    entry_t voted;

    voted.tag = 3'd0;
    voted.count = 5'd1;
    voted.sum = 8'd33;

    bank_clear();
    vote_tag <= 3'd0;
    read_tag <= 3'd7;
    bank_vote(8'h51, 2'd2, 8'd33);
    bank_lookup(8'h51, 2'd2, valid, result);
    if (!valid || (result !== voted)) begin
      $display("ERROR bank: entry after the vote reads %h", result);
      errors++;
    end

    // window 0 in readout, then window 1 voting and in readout
    @(posedge clk);
    read_tag <= 3'd0;
    repeat (4) @(posedge clk);
    vote_tag <= 3'd1;
    repeat (4) @(posedge clk);
    read_tag <= 3'd1;
    repeat (4) @(posedge clk);

    // two wraps make sure that one whole pass ran with these tags
    scrub_enable <= 1'b1;
    for (int wrap = 0; wrap < 2; wrap++) begin
      do @(posedge clk); while (!scrub_pass_done);
    end
    scrub_enable <= 1'b0;
    repeat (8) @(posedge clk);
    bank_lookup(8'h51, 2'd2, valid, result);
    if (!valid || (result !== '0)) begin
      $display("ERROR bank: entry of tag 0 reads %h after a scrub pass with tags 1 and 1", result);
      errors++;
    end
  endtask

  // A burst of votes to two entries in turn. All but the first few merge on arrival into the
  // entry waiting with the same key, so their credits come back at once, while a bank without
  // merging returns one credit per slot pair.
  task automatic bank_merge();
    localparam int VOTES = 12;
    int returned;
    entry_t merged;
    logic valid;
    entry_t result;

    merged.tag = 3'd0;
    merged.count = 5'(VOTES / 2);
    merged.sum = 8'(10 * VOTES / 2);

    bank_clear();
    returned = 0;
    for (int i = 0; i < VOTES + 4; i++) begin
      @(posedge clk);
      push <= (i < VOTES);
      push_vote <= (i % 2 == 0) ? '{address: 8'h2B, entry: 2'd1, charge: 8'd10}
                                : '{address: 8'h2C, entry: 2'd3, charge: 8'd10};
      returned += int'(credit_return);
    end
    push <= 1'b0;
    if (returned < VOTES - 2) begin
      $display("ERROR bank: %0d of %0d credits back by the fourth cycle after the burst", returned, VOTES);
      errors++;
    end

    for (int i = 0; i < 64; i++) begin
      @(posedge clk);
      returned += int'(credit_return);
    end
    if (returned != VOTES) begin
      $display("ERROR bank: %0d credits returned for %0d votes", returned, VOTES);
      errors++;
    end
    if (!bank_idle) begin
      $display("ERROR bank: not idle after the burst");
      errors++;
    end

    bank_lookup(8'h2B, 2'd1, valid, result);
    if (!valid || (result !== merged)) begin
      $display("ERROR bank: lookup of 0x2B gives valid %0b, entry %h", valid, result);
      errors++;
    end
    bank_lookup(8'h2C, 2'd3, valid, result);
    if (!valid || (result !== merged)) begin
      $display("ERROR bank: lookup of 0x2C gives valid %0b, entry %h", valid, result);
      errors++;
    end
    @(negedge clk);
    if (lookup_result_valid || (lookup_result != '0)) begin
      $display("ERROR bank: lookup result not cleared after its cycle");
      errors++;
    end
  endtask

  // Votes that merge into every queue slot, checked by lookup against the saturating sum of
  // their charges. The readout holds every group back while a round queues its first votes, so
  // each second vote finds its entry waiting, and the second votes arrive in odd slots, where
  // the head takes a merge too. A full queue would leave no credit for the second votes, so a
  // round queues eight and two rounds cover the sixteen slots. Their sums are odd, so the low
  // bit of every merged charge counts. A third round saturates and holds a low carry back.
  localparam int MERGE_KEYS = 20;

  function automatic logic [BANK_ADDR_BITS-1:0] merge_address(input int key);
    return BANK_ADDR_BITS'(8'h80 + key);
  endfunction

  function automatic logic [SUM_BITS-1:0] merge_charge(input int key, input int vote);
    logic [SUM_BITS-1:0] first [4] = '{8'd200, 8'd250, 8'd129, 8'h3C};
    logic [SUM_BITS-1:0] second [4] = '{8'd55, 8'd7, 8'd128, 8'h25};

    if (key < 16) begin
      return (vote == 0) ? SUM_BITS'(6 * key + 3) : SUM_BITS'(10 * key + 4);
    end
    return (vote == 0) ? first[key - 16] : second[key - 16];
  endfunction

  task automatic merge_round(input int first_key, input int keys);
    int cycle;

    bank_readout_progress(1'b1, 4'd0);
    repeat (4) @(posedge clk);
    bank_issues_seen = bank_issues;

    // queue the first votes back to back
    for (int key = first_key; key < first_key + keys; key++) begin
      @(negedge clk);
      push = 1'b1;
      push_vote = '{address: merge_address(key), entry: 2'(key), charge: merge_charge(key, 0)};
    end
    @(negedge clk);
    push = 1'b0;

    // merge the second votes, each arriving in an odd slot
    for (int key = first_key; key < first_key + keys; key++) begin
      do @(negedge clk); while (!bank_phase);
      push = 1'b1;
      push_vote = '{address: merge_address(key), entry: 2'(key), charge: merge_charge(key, 1)};
      @(negedge clk);
      push = 1'b0;
    end
    bank_expect_issues(8, keys, $sformatf("merges of keys %0d to %0d", first_key, first_key + keys - 1));

    // let the queue drain
    bank_readout_progress(1'b0, 4'd8);
    cycle = 0;
    do begin
      @(posedge clk);
      cycle++;
    end while ((!bank_idle || cycle < 4) && cycle < 200);
    bank_expect_issues(0, keys, $sformatf("issues of keys %0d to %0d", first_key, first_key + keys - 1));
  endtask

  task automatic bank_merge_slots();
    int sum;
    entry_t expected_entry;
    logic valid;
    entry_t result;

    bank_clear();
    merge_round(0, 8);
    merge_round(8, 8);
    merge_round(16, 4);

    for (int key = 0; key < MERGE_KEYS; key++) begin
      sum = int'(merge_charge(key, 0)) + int'(merge_charge(key, 1));
      expected_entry.tag = 3'd0;
      expected_entry.count = 5'd2;
      expected_entry.sum = (sum > 255) ? 8'd255 : 8'(sum);
      bank_lookup(merge_address(key), 2'(key), valid, result);
      if (!valid || (result !== expected_entry)) begin
        $display("ERROR bank: merged entry 0x%02h.%0d reads valid %0b, count %0d, sum %0d, expected count 2, sum %0d",
                 merge_address(key), key % 4, valid, result.count, result.sum, expected_entry.sum);
        errors++;
      end
    end
  endtask

  // The plane lags for a few cycles, then the close command moves it on by one window while it
  // still lags. The window change drops the lag flag for the cycle after it, so the count
  // restarts there and steps in the twenty cycles that follow. The timeout fires in the next
  // cycle and its statistics pulse is registered, which puts the pulse exactly 22 cycles after
  // the change, whatever the count was at the close. The counts tried at the close reach from
  // one step to most of TIMEOUT.
  task automatic ingest_restart(input int lag_cycles);
    int count_at_close;
    int waited;

    reset <= 1'b1;
    start_release <= 1'b0;
    lead_valid <= 1'b0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;

    @(negedge clk);
    hit_valid = 1'b1;
    hit_data = '0;
    hit_data[HIT_TICK_LSB +: TICK_BITS] = 16'(5 * 32 + 3);
    hit_data[HIT_WIRE_LSB +: WIRE_BITS] = 12'd7;
    while (!hit_ready) @(negedge clk);
    @(negedge clk);
    hit_valid = 1'b0;
    do @(negedge clk); while (!first_word_held);
    start_release = 1'b1;
    do @(negedge clk); while (!plane_started);
    repeat (4) @(negedge clk);

    // lag, then close window 5
    lead_window = WINDOW_BITS'(8);
    lead_valid = 1'b1;
    do @(negedge clk); while (plane.idle_count == '0);
    repeat (lag_cycles - 1) @(negedge clk);
    close_target = WINDOW_BITS'(5);
    close_start = 1'b1;
    @(negedge clk);
    close_start = 1'b0;

    waited = 0;
    while (plane_window == WINDOW_BITS'(5) && !plane_timeout_close[0] && waited < 8) begin
      count_at_close = int'(plane.idle_count);
      @(negedge clk);
      waited++;
    end
    if (plane_window != WINDOW_BITS'(6) || plane_timeout_close[0]) begin
      $display("ERROR plane: window %0d, timeout %0b, %0d cycles after the close command at a count of %0d",
               plane_window, plane_timeout_close[0], waited, lag_cycles);
      errors++;
    end
    if (count_at_close == 0) begin
      $display("ERROR plane: no count left when the window moved, after a count of %0d", lag_cycles);
      errors++;
    end

    // the timeout of window 6, counted from the window change
    waited = 0;
    while (!plane_timeout_close[0] && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (plane_window != WINDOW_BITS'(7)) begin
      $display("ERROR plane: window %0d after the close and the timeout, expected 7", plane_window);
      errors++;
    end
    if (waited != 22) begin
      $display("ERROR plane: timeout %0d cycles after the window change at a count of %0d, expected 22", waited,
               count_at_close);
      errors++;
    end
  endtask

  // After a clear every tag is clean but tag 7, which both tag outputs show during the clear.
  // With no scrub wrap the windows of tags 0 to 6 start and the eighth waits. Two wraps of
  // every bank then free tag 7, and the windows go on.
  task automatic sequencer_guard();
    int launches;

    launches = 0;
    do @(negedge clk); while (seq_clear_busy);
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      launches += int'(seq_vote_start);
    end
    if (launches != 7) begin
      $display("ERROR sequencer: %0d windows started after a clear without scrub wraps, expected 7", launches);
      errors++;
    end

    for (int wrap = 0; wrap < 2; wrap++) begin
      seq_pass_done = '1;
      @(negedge clk);
      seq_pass_done = '0;
      repeat (20) @(negedge clk);
    end
    launches = 0;
    for (int i = 0; i < 1000; i++) begin
      @(negedge clk);
      launches += int'(seq_vote_start);
    end
    if (launches == 0) begin
      $display("ERROR sequencer: no window started after two wraps of every bank");
      errors++;
    end
  endtask

  task automatic lane_copies_equal(input logic signed [15:0] height_min,
                                  input logic signed [15:0] height_max,
                                  input logic [3:0] charge_shift, input string phase);
    if (lane.lane_height_min !== height_min || lane.lane_height_max !== height_max
        || lane.lane_charge_shift !== charge_shift) begin
      $display("ERROR lane %s: copies %0d to %0d, shift %0d, expected %0d to %0d, shift %0d", phase,
               lane.lane_height_min, lane.lane_height_max, lane.lane_charge_shift,
               height_min, height_max, charge_shift);
      errors++;
    end
  endtask

  task automatic lane_push_task(input logic slot, input logic [3:0] last,
                                input logic [OFFSET_BITS-1:0] offset);
    while (!lane_task_ready) @(negedge clk);
    lane_push = 1'b1;
    lane_wire_term = '0;
    lane_height_term = '0;
    lane_offset = offset;
    lane_charge = CHARGE_BITS'(20);
    lane_slot = slot;
    lane_first = 4'd0;
    lane_last = last;
    @(negedge clk);
    lane_push = 1'b0;
  endtask

  // A lane's geometry copies load only while it has no task, since the scheduler changes the
  // geometry only when every lane is idle. Here the geometry changes while the lane holds a
  // queued and an active task and pairs pass its check stage, and is put back before the lane
  // runs dry, so every vote must still come from the first geometry.
  task automatic lane_geometry();
    localparam int PAIRS = 24;
    vote_t votes [$];
    vote_t expected_vote;
    int queued_cycles;
    int active_cycles;
    int checked_pairs;
    int cycle;

    repeat (4) @(negedge clk);
    if (!lane_idle) begin
      $display("ERROR lane: not idle after reset");
      errors++;
    end
    lane_copies_equal(-16'sd100, 16'sd100, 4'd0, "idle after reset");

    // A single pair keeps the lane from idle in every stage until its vote is popped
    lane_push_task(1'b0, 4'd0, 5'd4);
    cycle = 0;
    while (lane_request == '0 && cycle < 20) begin
      if (lane_idle) begin
        $display("ERROR lane: idle with a pair in flight, %0d cycles after the push", cycle);
        errors++;
      end
      @(negedge clk);
      cycle++;
    end
    lane_pop = 1'b1;
    @(negedge clk);
    lane_pop = 1'b0;
    if (cycle >= 20 || !lane_idle) begin
      $display("ERROR lane: the single pair's vote came after %0d cycles, idle %0b after its pop",
               cycle, lane_idle);
      errors++;
    end

    // 16 pairs of slot 0, then 8 of slot 1
    lane_push_task(1'b0, 4'd15, 5'd4);
    lane_push_task(1'b1, 4'd7, 5'd9);

    // another geometry while the lane holds its tasks, with a pop every third cycle
    broadcast_height_min = 16'sd60;
    broadcast_height_max = 16'sd200;
    broadcast_charge_shift = 4'd3;
    queued_cycles = 0;
    active_cycles = 0;
    checked_pairs = 0;
    cycle = 0;
    while (active_cycles < 4 && cycle < 200) begin
      lane_pop = (cycle % 3 == 0) && (lane_request != '0);
      if (lane_pop) begin
        votes.push_back(lane_vote);
      end
      @(negedge clk);
      cycle++;
      checked_pairs += int'(lane_pair_check);
      if (lane_task_idle) begin
        $display("ERROR lane: ran out of tasks while the geometry differed");
        errors++;
        break;
      end
      queued_cycles += int'(!lane_task_ready);
      active_cycles += int'(lane_task_ready);
      lane_copies_equal(-16'sd100, 16'sd100, 4'd0, "holding a task");
    end
    lane_pop = 1'b0;
    if (queued_cycles == 0 || active_cycles < 4 || checked_pairs == 0) begin
      $display("ERROR lane: %0d cycles queued, %0d active alone, %0d pairs checked under the other geometry",
               queued_cycles, active_cycles, checked_pairs);
      errors++;
    end

    // first geometry back, then drain
    broadcast_height_min = -16'sd100;
    broadcast_height_max = 16'sd100;
    broadcast_charge_shift = 4'd0;
    cycle = 0;
    while (!lane_idle && cycle < 200) begin
      lane_pop = (lane_request != '0);
      if (lane_pop) begin
        votes.push_back(lane_vote);
      end
      @(negedge clk);
      cycle++;
    end
    lane_pop = 1'b0;

    // every pair is inside the first geometry, so every pair votes
    if (votes.size() != PAIRS) begin
      $display("ERROR lane: %0d votes for %0d pairs", votes.size(), PAIRS);
      errors++;
    end
    foreach (votes[i]) begin
      if (i >= PAIRS) begin
        break;
      end
      expected_vote.bank = 4'(i);
      expected_vote.address = {5'(i >> 4), (i < 16) ? 3'd1 : 3'd2};
      expected_vote.entry = (i < 16) ? 2'd0 : 2'd1;
      expected_vote.charge = SUM_BITS'(21 + i);
      if (votes[i] !== expected_vote) begin
        $display("ERROR lane: vote %0d is %h, expected %h", i, votes[i], expected_vote);
        errors++;
      end
    end

    // idle, so the copies take a new geometry at the next edge
    broadcast_height_min = -16'sd30;
    broadcast_height_max = 16'sd70;
    broadcast_charge_shift = 4'd1;
    @(negedge clk);
    lane_copies_equal(-16'sd30, 16'sd70, 4'd1, "idle with a new geometry");
  endtask

  // Interlock: issues show as credits back, since no vote here merges
  task automatic bank_push_vote(input logic [BANK_ADDR_BITS-1:0] address, input logic [1:0] entry);
    @(posedge clk);
    push <= 1'b1;
    push_vote <= '{address: address, entry: entry, charge: 8'd5};
    @(posedge clk);
    push <= 1'b0;
  endtask

  int bank_issues;
  int bank_issues_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_issues <= 0;
    end else begin
      bank_issues <= bank_issues + int'(credit_return);
    end
  end

  task automatic bank_expect_issues(input int cycles, input int expected_issues, input string phase);
    repeat (cycles) @(posedge clk);
    if (bank_issues - bank_issues_seen != expected_issues) begin
      $display("ERROR interlock %s: %0d votes issued, expected %0d", phase, bank_issues - bank_issues_seen,
               expected_issues);
      errors++;
    end
    bank_issues_seen = bank_issues;
  endtask

  task automatic bank_readout_progress(input logic active, input logic [GROUP_BITS:0] done);
    @(posedge clk);
    bank_readout_active <= active;
    bank_group_done <= done;
  endtask

  // Interlock watch. The queue is modelled in push order, and each credit must name its head
  // at the macro's address port. A credit follows the verdict's progress by two cycles and its
  // readout_active by one, so an issue is checked against those. A head that the progress has
  // let through must issue within ISSUE_WAIT cycles.
  localparam int ISSUE_WAIT = 6;
  localparam int QUEUE_SLOTS = 16;
  logic interlock_watch = 1'b0;
  bank_vote_t waiting_votes [$];
  logic active_before = 1'b0;
  logic [GROUP_BITS:0] done_before = '0;
  logic [GROUP_BITS:0] done_earlier = '0;
  int head_wait = 0;

  always @(posedge clk) begin
    bank_vote_t issued;
    logic [GROUP_BITS-1:0] group;

    if (interlock_watch) begin
      if (credit_return != 2'd0) begin
        head_wait = 0;
        if ((credit_return != 2'd1) || (waiting_votes.size() == 0)) begin
          $display("ERROR interlock: %0d credits back with %0d votes waiting", credit_return, waiting_votes.size());
          errors++;
        end else begin
          issued = waiting_votes.pop_front();
          group = issued.address[GROUP_BITS-1:0];
          if (bank.u_sram.address !== issued.address) begin
            $display("ERROR interlock: word 0x%02h read where the head 0x%02h issues", bank.u_sram.address,
                     issued.address);
            errors++;
          end
          if (active_before && ({1'b0, group} >= done_earlier)) begin
            $display("ERROR interlock: vote to 0x%02h issued while the readout had passed only groups below %0d",
                     issued.address, done_earlier);
            errors++;
          end
        end
      end else if ((waiting_votes.size() != 0)
                   && (!bank_readout_active || ({1'b0, waiting_votes[0].address[GROUP_BITS-1:0]} < bank_group_done))) begin
        head_wait++;
        if (head_wait == ISSUE_WAIT) begin
          $display("ERROR interlock: vote to 0x%02h held %0d cycles after the readout passed its group",
                   waiting_votes[0].address, ISSUE_WAIT);
          errors++;
        end
      end else begin
        head_wait = 0;
      end
      if (push) begin
        waiting_votes.push_back(push_vote);
      end
    end

    active_before = bank_readout_active;
    done_earlier = done_before;
    done_before = bank_group_done;
  end

  // During a readout that has passed groups 0 to 3, a vote to group 6 waits and one to group 1
  // goes on. The blocked vote comes both into an empty queue and as the entry behind a head that
  // issues, and each goes once the readout has passed its group.
  task automatic bank_interlock();
    bank_clear();
    bank_issues_seen = bank_issues;
    interlock_watch = 1'b1;
    bank_readout_progress(1'b1, 4'd4);

    // into an empty queue, a passed group and then a waiting one
    bank_push_vote(8'h11, 2'd0);
    bank_expect_issues(20, 1, "group 1 alone");
    bank_push_vote(8'h36, 2'd1);
    bank_expect_issues(40, 0, "group 6 alone");
    if (bank_idle) begin
      $display("ERROR interlock: bank idle with a vote waiting");
      errors++;
    end
    bank_readout_progress(1'b1, 4'd7);
    bank_expect_issues(8, 1, "group 6 once group 6 passed");

    // a waiting group first, then a passed one behind it, which keeps its place
    bank_readout_progress(1'b1, 4'd4);
    repeat (4) @(posedge clk);
    bank_push_vote(8'h45, 2'd2);
    bank_expect_issues(30, 0, "group 5 alone");
    bank_push_vote(8'h52, 2'd3);
    bank_expect_issues(30, 0, "group 2 behind group 5");
    bank_readout_progress(1'b1, 4'd6);
    bank_expect_issues(12, 2, "group 5 and group 2 once group 5 passed");

    // a passed head with a waiting vote behind it, pushed back to back
    bank_readout_progress(1'b1, 4'd4);
    repeat (4) @(posedge clk);
    @(posedge clk);
    push <= 1'b1;
    push_vote <= '{address: 8'h63, entry: 2'd0, charge: 8'd5};
    @(posedge clk);
    push_vote <= '{address: 8'h77, entry: 2'd0, charge: 8'd5};
    @(posedge clk);
    push <= 1'b0;
    bank_expect_issues(40, 1, "group 3 ahead of group 7");
    bank_readout_progress(1'b1, 4'd8);
    bank_expect_issues(8, 1, "group 7 once group 7 passed");

    // the waiting vote pushed as the head issues
    bank_readout_progress(1'b1, 4'd2);
    repeat (4) @(posedge clk);
    bank_push_vote(8'h80, 2'd1);
    bank_push_vote(8'h93, 2'd1);
    bank_expect_issues(40, 1, "group 0 ahead of group 3");
    bank_readout_progress(1'b1, 4'd4);
    bank_expect_issues(8, 1, "group 3 once group 3 passed");

    // no readout, no wait
    bank_readout_progress(1'b0, 4'd0);
    bank_push_vote(8'hA7, 2'd2);
    bank_expect_issues(20, 1, "group 7 without a readout");
    bank_readout_progress(1'b0, 4'd8);
    repeat (8) @(posedge clk);
    if (!bank_idle) begin
      $display("ERROR interlock: bank not idle at the end");
      errors++;
    end

    // bursts at every fill, slot phase and progress step
    for (int stale = 0; stale < 2; stale++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int length = 1; length <= 6; length++) begin
          for (int blocked = -1; blocked < length; blocked++) begin
            interlock_burst((stale == 1) ? 3'd7 : 3'd0, 1'(phase), length, blocked, -1, 4'd4);
            for (int step = 0; step <= 4; step += 2) begin
              interlock_burst((stale == 1) ? 3'd7 : 3'd0, 1'(phase), length, blocked, step, 4'd6);
              interlock_burst((stale == 1) ? 3'd7 : 3'd0, 1'(phase), length, blocked, step, 4'd7);
            end
          end
        end
      end
    end
  endtask

  // A burst of votes pushed back to back into an empty queue, starting in either slot phase,
  // during a readout that has passed groups 0 to 3. The vote at blocked_position goes to group
  // 6, the others to groups 1 to 3. Across lengths and phases the group 6 vote thus arrives at
  // fills 0 to 3, both as the head issues and between issues. The progress may step to
  // step_done during the burst, and later steps to 6 (not past group 6) and then to 7.
  //
  // Every queue slot is first loaded with a vote to stale_group, so a verdict that takes its
  // group from the stale tail slot instead of the arriving vote lets a group 6 vote through
  // early (stale group 0) or holds a passed one (stale group 7).
  logic [4:0] interlock_serial = '0;

  task automatic interlock_burst(input logic [GROUP_BITS-1:0] stale_group, input logic start_phase,
                                 input int length, input int blocked_position, input int step_cycle,
                                 input logic [GROUP_BITS:0] step_done);
    logic [GROUP_BITS-1:0] group;

    // load every slot
    bank_readout_progress(1'b0, 4'd8);
    for (int i = 0; i < QUEUE_SLOTS; i++) begin
      push <= 1'b1;
      push_vote <= '{address: {interlock_serial, stale_group}, entry: 2'd0, charge: 8'd5};
      interlock_serial++;
      @(posedge clk);
    end
    push <= 1'b0;
    do @(posedge clk); while (!bank_idle);

    bank_readout_progress(1'b1, 4'd4);
    repeat (3) @(posedge clk);
    do @(posedge clk); while (bank_phase != start_phase);

    // the burst
    for (int i = 0; (i < length) || (i <= step_cycle); i++) begin
      if (i < length) begin
        group = (i == blocked_position) ? 3'd6 : 3'(1 + i % 3);
        push <= 1'b1;
        push_vote <= '{address: {interlock_serial, group}, entry: 2'(i), charge: 8'd5};
        interlock_serial++;
      end else begin
        push <= 1'b0;
      end
      if (i == step_cycle) begin
        bank_group_done <= step_done;
      end
      @(posedge clk);
    end
    push <= 1'b0;
    repeat (24) @(posedge clk);

    // not past group 6, then past it
    if (bank_group_done < 4'd6) begin
      bank_readout_progress(1'b1, 4'd6);
      repeat (16) @(posedge clk);
    end
    if (bank_group_done < 4'd7) begin
      bank_readout_progress(1'b1, 4'd7);
      repeat (16) @(posedge clk);
    end
    if (waiting_votes.size() != 0) begin
      $display("ERROR interlock: %0d of %0d votes left once group 6 passed", waiting_votes.size(), length);
      $display("  stale group %0d, phase %0b, group 6 at %0d, step at %0d", stale_group, start_phase,
               blocked_position, step_cycle);
      errors++;
    end

    bank_readout_progress(1'b0, 4'd8);
    do @(posedge clk); while (!bank_idle);
  endtask

  // Planes 1 and 2 hold window 5 closed, and plane 0 is still in window 4. At a time swept
  // over the first cycles after the clear, a word of window 7 closes window 4 on plane 0, so
  // window 4 turns up there after the sequencer has picked window 5 as the next one, and plane
  // 0 has passed window 5 in the same cycle. Window 4 must run first, and every launch must
  // take only buffers of its own window.
  task automatic sequencer_order();
    logic [WINDOW_BITS-1:0] window;
    logic [HIT_COUNT_BITS-1:0] u_count;
    logic [HIT_COUNT_BITS-1:0] v_count;
    logic [1:0] windows_seen;
    int readouts;
    int cycle;

    for (int delay = 0; delay < 40; delay++) begin
      order_reset = 1'b1;
      order_plane_window = '0;
      order_plane_window[0] = WINDOW_BITS'(4);
      order_plane_window[1] = WINDOW_BITS'(6);
      order_plane_window[2] = WINDOW_BITS'(6);
      order_buffer_window = '0;
      order_buffer_window[0][0] = WINDOW_BITS'(4);
      order_buffer_window[1][0] = WINDOW_BITS'(5);
      order_buffer_window[2][0] = WINDOW_BITS'(5);
      order_closed = '0;
      order_closed[1][0] = 1'b1;
      order_closed[2][0] = 1'b1;
      repeat (4) @(negedge clk);
      order_reset = 1'b0;

      windows_seen = '0;
      readouts = 0;
      u_count = '0;
      v_count = '0;
      cycle = 0;
      while (readouts < 2 && cycle < 400) begin
        if (cycle == delay) begin
          order_closed[0][0] = 1'b1;
          order_plane_window[0] = WINDOW_BITS'(7);
          order_buffer_window[0][1] = WINDOW_BITS'(7);
        end
        @(negedge clk);
        cycle++;
        if (order_vote_start) begin
          u_count = order_u_count;
          v_count = order_v_count;
        end
        if (order_readout_start) begin
          window = order_readout_window;
          readouts++;
          if (readouts == 1 && window != WINDOW_BITS'(4)) begin
            $display("ERROR sequencer order: window %0d ran before window 4, plane 0 closing at cycle %0d", window,
                     delay);
            errors++;
          end
          if (window == WINDOW_BITS'(4) || window == WINDOW_BITS'(5)) begin
            if (windows_seen[window - 4]) begin
              $display("ERROR sequencer order: window %0d ran twice, plane 0 closing at cycle %0d", window, delay);
              errors++;
            end
            windows_seen[window - 4] = 1'b1;
          end
          if ((u_count != '0 && u_count != window[7:0]) || (v_count != '0 && v_count != window[7:0])
              || (order_c_count != '0 && order_c_count != window[7:0])) begin
            $display("ERROR sequencer order: window %0d took buffers of windows %0d, %0d and %0d, plane 0 closing at cycle %0d",
                     window, u_count, v_count, order_c_count, delay);
            errors++;
          end
        end
      end
      if (windows_seen != 2'b11) begin
        $display("ERROR sequencer order: windows 4 and 5 ran as %b in %0d cycles, plane 0 closing at cycle %0d",
                 windows_seen, cycle, delay);
        errors++;
      end
    end
  endtask

  // Lane votes to given banks, each held until the crossbar pops it
  task automatic crossbar_send(input int lane, input logic [3:0] bank, input int gap);
    while (xbar_request[lane] != '0) @(negedge clk);
    repeat (gap) @(negedge clk);
    xbar_lane_vote[lane] = '{bank: bank, address: 8'(lane * 16 + int'(bank)), entry: 2'(lane), charge: 8'd1};
    xbar_request[lane] = BANKS'(1) << bank;
  endtask

  task automatic crossbar_wait_idle(input string phase);
    int cycle;
    cycle = 0;
    while ((xbar_request != '0 || xbar_owed != 0 || !xbar_idle) && cycle < 200) begin
      @(negedge clk);
      cycle++;
    end
    if (!xbar_idle) begin
      $display("ERROR crossbar %s: not idle %0d cycles on, %0d credits out", phase, cycle, xbar_owed);
      errors++;
    end
  endtask

  // A vote in the crossbar must keep idle low from its grant until its credit is back, also
  // when it is the only vote of the window and sits between the stages
  task automatic crossbar_idle();
    int sent;

    repeat (20) @(negedge clk);
    if (!xbar_idle) begin
      $display("ERROR crossbar: not idle after reset");
      errors++;
    end

    // one vote alone, on every lane in turn
    sent = 0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      crossbar_send(lane, 4'(3 * lane + 1), 0);
      sent++;
      crossbar_wait_idle("after a single vote");
    end

    // sparse votes with gaps of up to a dozen cycles
    for (int i = 0; i < 40; i++) begin
      crossbar_send(i % N_LANES, 4'($urandom), $urandom_range(0, 12));
      sent++;
    end
    crossbar_wait_idle("after sparse votes");

    // every lane at once, mostly into two banks, so the credits run low
    for (int i = 0; i < 20; i++) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (xbar_request[lane] == '0) begin
          xbar_lane_vote[lane] = '{bank: 4'(i % 2), address: 8'(i), entry: 2'(lane), charge: 8'd1};
          xbar_request[lane] = BANKS'(1) << (i % 2);
          sent++;
        end
      end
      @(negedge clk);
    end
    crossbar_wait_idle("after a burst");

    if (xbar_pushes != sent) begin
      $display("ERROR crossbar: %0d votes reached the banks, %0d sent", xbar_pushes, sent);
      errors++;
    end
    if (xbar_idle_faults != 0) begin
      $display("ERROR crossbar: idle in %0d cycles with a vote in flight", xbar_idle_faults);
      errors++;
    end
  endtask

  // lane model: a popped head is gone after the edge
  always @(negedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (xbar_popped[lane]) begin
        xbar_request[lane] = '0;
      end
    end
  end

  initial begin
    string test;
    logic [31:0] value;

    if (!$value$plusargs("test=%s", test)) begin
      test = "counters";
    end
    for (int c = 0; c < COUNTERS; c++) begin
      expected[c] = '0;
    end

    repeat (6) @(posedge clk);
    reset <= 1'b0;
    repeat (4) @(posedge clk);

    if (test == "bank_merge") begin
      bank_merge();
    end else if (test == "sequencer_guard") begin
      sequencer_guard();
    end else if (test == "bank_merge_slots") begin
      bank_merge_slots();
    end else if (test == "bank_scrub") begin
      bank_scrub();
    end else if (test == "bank_interlock") begin
      bank_interlock();
    end else if (test == "sequencer_order") begin
      sequencer_order();
    end else if (test == "crossbar_idle") begin
      crossbar_idle();
    end else if (test == "lane_geometry") begin
      lane_geometry();
    end else if (test == "ingest_restart") begin
      for (int count = 1; count <= 16; count++) begin
        ingest_restart(count);
      end
    end else begin
      counters();
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  task automatic counters();
    logic [31:0] value;

    // Every counter carries its lower half at least twice, so the copy of the upper half
    // must have followed the first carry.
    run_counters(160000, "first run");
    if (expected[0] < 32'd131072) begin
      $display("ERROR the first run gave only %0d events per counter", expected[0]);
      errors++;
    end

    // counters_clear restarts both halves and the copy
    access(1'b1, REG_CONTROL, 32'h4, value);
    quiet_inputs();
    for (int c = 0; c < COUNTERS; c++) begin
      expected[c] = '0;
    end
    check_counters("after counters_clear");
    run_counters(140000, "after counters_clear and a second run");

    // a core reset clears them too
    @(posedge clk);
    reset <= 1'b1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (4) @(posedge clk);
    for (int c = 0; c < COUNTERS; c++) begin
      expected[c] = '0;
    end
    check_counters("after reset");
    run_counters(70000, "after reset and a third run");
  endtask

endmodule
