// Control, configuration and statistics registers in the core_clk domain. The request
// level from the register port is synchronized here, the access is done once per request,
// and the acknowledge is held until the request falls, with the read data held beside it.
// Statistics pulses are registered on entry, because their sources lie along the strip.
module register_file
  import spv_pkg::*;
#(
  parameter int N_LANES = 6
) (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,           // reg_rst_n synchronized into core_clk

  // crossing from the register port (request raw from reg_clk, qualified fields)
  input  logic request,
  input  logic request_write,
  input  logic [7:0] request_address,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic [31:0] read_data,

  // control
  output logic enable,
  output logic mbist_start,          // pulse, accepted start
  output logic counters_clear,       // pulse
  output logic close_windows,        // pulse: close every open window (ECO 1)
  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic [MACROS-1:0] mbist_fail_map,
  input  logic clear_busy,
  input  logic sequencer_idle,
  input  logic buffers_empty,

  // configuration
  output geometry_t geometry,
  output logic [COUNT_BITS-1:0] threshold,
  output logic [15:0] timeout,

  // statistics inputs (pulses)
  input  logic [2:0] overflow_drop,
  input  logic [2:0] timeout_close,
  input  logic [2:0] late_word,
  input  logic [2:0] start_discard,
  input  logic [2:0] order_error,    // sticky tick-order errors of the planes (ECO 2)
  input  logic wire_drop,
  input  logic window_finished,
  input  logic point_emitted,
  input  logic [BANKS-1:0] vote_applied,
  input  logic [3:0] latency_max,
  input  logic [N_LANES-1:0] pair_check
);

  // Request crossing
  logic request_synced;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // The fields are copied into the core in the first cycle, the access is done from the
  // copies in the second and the read data registered in the third. Only the copy's enable
  // depends on the crossing, so no logic sits between the two clock domains.
  logic capture;
  logic access;
  logic pending;
  logic write_access;
  logic held_write;
  logic [7:0] held_address;
  logic [31:0] held_data;

  // No access while the register port's own domain is in reset, because its request
  // flop is only defined once that reset has acted.
  assign capture = request_synced && !acknowledge && !access && !pending && !reset && !port_reset;
  assign write_access = access && held_write;

  always_ff @(posedge clk) begin
    if (capture) begin
      held_write <= request_write;
      held_address <= request_address;
      held_data <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    access <= capture;
    pending <= access;
  end

  // Reset leaves a raised acknowledge alone until the request falls, so that a read served
  // just before the reset still completes with its data.
  always_ff @(posedge clk) begin
    if (!request_synced) begin
      acknowledge <= 1'b0;
    end else if (pending && !reset) begin
      acknowledge <= 1'b1;
    end
  end

  // Control
  logic control_write;
  logic mbist_allowed;
  logic mbist_refused;

  assign control_write = write_access && (held_address == REG_CONTROL);

  // A start is also refused when the same write sets enable, because the ports would
  // open under the test.
  assign mbist_allowed = !enable && !held_data[0] && sequencer_idle && buffers_empty
                         && !clear_busy && !mbist_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      mbist_start <= 1'b0;
      mbist_refused <= 1'b0;
      counters_clear <= 1'b0;
      close_windows <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      counters_clear <= 1'b0;
      close_windows <= 1'b0;
      if (control_write) begin
        enable <= held_data[0];
        counters_clear <= held_data[2];
        close_windows <= held_data[3];
        if (held_data[1]) begin
          mbist_start <= mbist_allowed;
          mbist_refused <= !mbist_allowed;
        end
      end
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      geometry <= '0;
      threshold <= COUNT_BITS'(1);
      timeout <= '0;
    end else if (write_access) begin
      case (held_address)
        REG_KU: geometry.ku <= held_data[15:0];
        REG_KV: geometry.kv <= held_data[15:0];
        REG_C0: geometry.c0 <= held_data[23:0];
        REG_HU: geometry.hu <= held_data[15:0];
        REG_HV: geometry.hv <= held_data[15:0];
        REG_H0: geometry.h0 <= held_data[23:0];
        REG_H_MIN: geometry.h_min <= held_data[15:0];
        REG_H_MAX: geometry.h_max <= held_data[15:0];
        REG_TICK_TOLERANCE: geometry.tolerance <= held_data[4:0];
        REG_CHARGE_SHIFT: geometry.charge_shift <= held_data[3:0];
        REG_THRESHOLD: threshold <= held_data[COUNT_BITS-1:0];
        REG_TIMEOUT: timeout <= held_data[15:0];
        default: ;
      endcase
    end
  end

  // Statistics inputs, registered on entry
  logic [2:0] overflow_q;
  logic [2:0] timeout_q;
  logic [2:0] late_q;
  logic [2:0] discard_q;
  logic wire_drop_q;
  logic window_q;
  logic point_q;
  logic [BANKS-1:0] vote_q;
  logic [3:0] latency_q;
  logic [N_LANES-1:0] check_q;

  always_ff @(posedge clk) begin
    overflow_q <= overflow_drop;
    timeout_q <= timeout_close;
    late_q <= late_word;
    discard_q <= start_discard;
    wire_drop_q <= wire_drop;
    window_q <= window_finished;
    point_q <= point_emitted;
    vote_q <= vote_applied;
    latency_q <= latency_max;
    check_q <= pair_check;
  end

  // Several planes can report in the same cycle
  logic [1:0] timeout_events;
  logic [1:0] late_events;
  logic [1:0] discard_events;

  assign timeout_events = 2'(timeout_q[0]) + 2'(timeout_q[1]) + 2'(timeout_q[2]);
  assign late_events = 2'(late_q[0]) + 2'(late_q[1]) + 2'(late_q[2]);
  assign discard_events = 2'(discard_q[0]) + 2'(discard_q[1]) + 2'(discard_q[2]);

  // Up to 16 banks apply a vote in one cycle, so the vote count is summed in three stages:
  // four banks at a time, then pairs of those sums, then the total
  logic [3:0][2:0] vote_quarter;
  logic [1:0][3:0] vote_half;
  logic [4:0] vote_events;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      vote_quarter[g] <= 3'(vote_q[4*g]) + 3'(vote_q[4*g+1]) + 3'(vote_q[4*g+2]) + 3'(vote_q[4*g+3]);
    end
    for (int h = 0; h < 2; h++) begin
      vote_half[h] <= 4'(vote_quarter[2*h]) + 4'(vote_quarter[2*h+1]);
    end
    vote_events <= 5'(vote_half[0]) + 5'(vote_half[1]);
  end

  // Counters. Each is kept as two 16-bit halves. The upper half loads a copy of itself plus
  // one, made in advance, when the lower half carries, so no 32-bit carry chain is left. The
  // lower half carries at most once in 4096 cycles, long after the copy has caught up.
  // A step is at most 16, so between two carries the lower half passes through every block
  // of 4096 values. The copy loads only while the lower half is in 4096 to 8191, which it
  // passes after every carry, and a counter that stays low never opens its gate.
  localparam int EVENT_COUNTERS = 10 + N_LANES;
  localparam int COUNT_OVERFLOW = 0;
  localparam int COUNT_TIMEOUTS = 3;
  localparam int COUNT_WIRE_DROPS = 4;
  localparam int COUNT_LATE = 5;
  localparam int COUNT_DISCARDS = 6;
  localparam int COUNT_WINDOWS = 7;
  localparam int COUNT_POINTS = 8;
  localparam int COUNT_VOTES = 9;
  localparam int COUNT_LANE_CHECKS = 10;

  logic clear;
  logic [EVENT_COUNTERS-1:0][4:0] event_step;
  logic [EVENT_COUNTERS-1:0] event_seen;
  logic [EVENT_COUNTERS-1:0][31:0] event_count;
  logic [EVENT_COUNTERS-1:0][15:0] upper_next;
  logic [EVENT_COUNTERS-1:0][15:0] lower_sum;
  logic [EVENT_COUNTERS-1:0][4:0] low_bits_sum;
  logic [EVENT_COUNTERS-1:0] lower_carry;

  assign clear = reset || counters_clear;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      event_step[COUNT_OVERFLOW + p] = 5'(overflow_q[p]);
    end
    event_step[COUNT_TIMEOUTS] = 5'(timeout_events);
    event_step[COUNT_WIRE_DROPS] = 5'(wire_drop_q);
    event_step[COUNT_LATE] = 5'(late_events);
    event_step[COUNT_DISCARDS] = 5'(discard_events);
    event_step[COUNT_WINDOWS] = 5'(window_q);
    event_step[COUNT_POINTS] = 5'(point_q);
    event_step[COUNT_VOTES] = vote_events;
    for (int l = 0; l < N_LANES; l++) begin
      event_step[COUNT_LANE_CHECKS + l] = 5'(check_q[l]);
    end
    for (int p = 0; p < 3; p++) begin
      event_seen[COUNT_OVERFLOW + p] = overflow_q[p];
    end
    event_seen[COUNT_TIMEOUTS] = |timeout_q;
    event_seen[COUNT_WIRE_DROPS] = wire_drop_q;
    event_seen[COUNT_LATE] = |late_q;
    event_seen[COUNT_DISCARDS] = |discard_q;
    event_seen[COUNT_WINDOWS] = window_q;
    event_seen[COUNT_POINTS] = point_q;
    event_seen[COUNT_VOTES] = |vote_events;
    for (int l = 0; l < N_LANES; l++) begin
      event_seen[COUNT_LANE_CHECKS + l] = check_q[l];
    end
    for (int c = 0; c < EVENT_COUNTERS; c++) begin
      lower_sum[c] = event_count[c][15:0] + 16'(event_step[c]);
    end

    // The carry opens the upper half's clock gate, so it is not taken from the 16-bit sum.
    // With a step of at most 16 the lower half can only carry from 65,520 up.
    for (int c = 0; c < EVENT_COUNTERS; c++) begin
      low_bits_sum[c] = 5'(event_count[c][3:0]) + event_step[c];
      lower_carry[c] = (event_count[c][15:4] == '1) && low_bits_sum[c][4];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < EVENT_COUNTERS; c++) begin
      if (clear) begin
        event_count[c] <= '0;
        upper_next[c] <= 16'd1;
      end else begin
        if (event_seen[c]) begin
          event_count[c][15:0] <= lower_sum[c][15:0];
        end
        if (lower_carry[c]) begin
          event_count[c][31:16] <= upper_next[c];
        end
        if (event_count[c][15:12] == 4'd1) begin
          upper_next[c] <= event_count[c][31:16] + 16'd1;
        end
      end
    end
  end

  // Free-running cycle count, split in the same way
  logic [31:0] cycle_count;
  logic [15:0] cycle_upper_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
      cycle_upper_next <= 16'd1;
    end else begin
      cycle_count[15:0] <= cycle_count[15:0] + 16'd1;
      if (cycle_count[15:0] == '1) begin
        cycle_count[31:16] <= cycle_upper_next;
      end
      cycle_upper_next <= cycle_count[31:16] + 16'd1;
    end
  end

  // Cycle stamps of the first and latest pair check
  logic [31:0] first_check;
  logic [31:0] last_check;
  logic check_seen;

  always_ff @(posedge clk) begin
    if (clear) begin
      first_check <= '0;
      last_check <= '0;
      check_seen <= 1'b0;
    end else if (|check_q) begin
      last_check <= cycle_count;
      check_seen <= 1'b1;
      if (!check_seen) begin
        first_check <= cycle_count;
      end
    end
  end

  // Read mux
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (held_address)
      REG_CONTROL: read_word[0] = enable;
      REG_STATUS: read_word[9:0] = {order_error, buffers_empty, sequencer_idle, mbist_refused,
                                    |mbist_fail_map, mbist_done, mbist_busy, clear_busy};
      REG_MBIST_FAIL: read_word[MACROS-1:0] = mbist_fail_map;
      REG_LANES: read_word[3:0] = 4'(N_LANES);
      REG_KU: read_word[15:0] = geometry.ku;
      REG_KV: read_word[15:0] = geometry.kv;
      REG_C0: read_word[23:0] = geometry.c0;
      REG_HU: read_word[15:0] = geometry.hu;
      REG_HV: read_word[15:0] = geometry.hv;
      REG_H0: read_word[23:0] = geometry.h0;
      REG_H_MIN: read_word[15:0] = geometry.h_min;
      REG_H_MAX: read_word[15:0] = geometry.h_max;
      REG_TICK_TOLERANCE: read_word[4:0] = geometry.tolerance;
      REG_CHARGE_SHIFT: read_word[3:0] = geometry.charge_shift;
      REG_THRESHOLD: read_word[COUNT_BITS-1:0] = threshold;
      REG_TIMEOUT: read_word[15:0] = timeout;
      REG_OVERFLOW_U: read_word = event_count[COUNT_OVERFLOW];
      REG_OVERFLOW_V: read_word = event_count[COUNT_OVERFLOW + 1];
      REG_OVERFLOW_C: read_word = event_count[COUNT_OVERFLOW + 2];
      REG_TIMEOUTS: read_word = event_count[COUNT_TIMEOUTS];
      REG_WIRE_DROPS: read_word = event_count[COUNT_WIRE_DROPS];
      REG_LATE_WORDS: read_word = event_count[COUNT_LATE];
      REG_START_DISCARDS: read_word = event_count[COUNT_DISCARDS];
      REG_WINDOWS: read_word = event_count[COUNT_WINDOWS];
      REG_SPACE_POINTS: read_word = event_count[COUNT_POINTS];
      REG_VOTES: read_word = event_count[COUNT_VOTES];
      REG_READOUT_LATENCY: read_word[3:0] = latency_q;
      REG_FIRST_CHECK: read_word = first_check;
      REG_LAST_CHECK: read_word = last_check;
      default: begin
        for (int l = 0; l < N_LANES; l++) begin
          if (held_address == REG_LANE_CHECKS + 8'(l)) begin
            read_word = event_count[COUNT_LANE_CHECKS + l];
          end
        end
      end
    endcase
  end

  // Read data is not reset and changes only while the acknowledge is low
  always_ff @(posedge clk) begin
    if (pending) begin
      read_data <= read_word;
    end
  end

endmodule
