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
    end else begin
      mbist_start <= 1'b0;
      counters_clear <= 1'b0;
      if (control_write) begin
        enable <= held_data[0];
        counters_clear <= held_data[2];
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

  // Up to 16 banks apply a vote in one cycle, so the vote count gets a stage of its own
  logic [4:0] vote_sum;
  logic [4:0] vote_events;

  always_comb begin
    vote_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      vote_sum = vote_sum + 5'(vote_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    vote_events <= vote_sum;
  end

  // Counters
  logic clear;
  logic [31:0] overflow_count [3];
  logic [31:0] timeout_count;
  logic [31:0] wire_drop_count;
  logic [31:0] late_count;
  logic [31:0] discard_count;
  logic [31:0] window_count;
  logic [31:0] point_count;
  logic [31:0] vote_count;
  logic [31:0] first_check;
  logic [31:0] last_check;
  logic check_seen;
  logic [31:0] lane_checks [N_LANES];

  assign clear = reset || counters_clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int p = 0; p < 3; p++) begin
        overflow_count[p] <= '0;
      end
      timeout_count <= '0;
      wire_drop_count <= '0;
      late_count <= '0;
      discard_count <= '0;
      window_count <= '0;
      point_count <= '0;
      vote_count <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        overflow_count[p] <= overflow_count[p] + 32'(overflow_q[p]);
      end
      timeout_count <= timeout_count + 32'(timeout_events);
      wire_drop_count <= wire_drop_count + 32'(wire_drop_q);
      late_count <= late_count + 32'(late_events);
      discard_count <= discard_count + 32'(discard_events);
      window_count <= window_count + 32'(window_q);
      point_count <= point_count + 32'(point_q);
      vote_count <= vote_count + 32'(vote_events);
    end
  end

  // Pair checks per lane and the cycle stamps of the first and latest check
  logic [31:0] cycle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      first_check <= '0;
      last_check <= '0;
      check_seen <= 1'b0;
      for (int l = 0; l < N_LANES; l++) begin
        lane_checks[l] <= '0;
      end
    end else begin
      if (|check_q) begin
        last_check <= cycle_count;
        check_seen <= 1'b1;
        if (!check_seen) begin
          first_check <= cycle_count;
        end
      end
      for (int l = 0; l < N_LANES; l++) begin
        lane_checks[l] <= lane_checks[l] + 32'(check_q[l]);
      end
    end
  end

  // Read mux
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (held_address)
      REG_CONTROL: read_word[0] = enable;
      REG_STATUS: read_word[6:0] = {buffers_empty, sequencer_idle, mbist_refused, |mbist_fail_map,
                                    mbist_done, mbist_busy, clear_busy};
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
      REG_OVERFLOW_U: read_word = overflow_count[0];
      REG_OVERFLOW_V: read_word = overflow_count[1];
      REG_OVERFLOW_C: read_word = overflow_count[2];
      REG_TIMEOUTS: read_word = timeout_count;
      REG_WIRE_DROPS: read_word = wire_drop_count;
      REG_LATE_WORDS: read_word = late_count;
      REG_START_DISCARDS: read_word = discard_count;
      REG_WINDOWS: read_word = window_count;
      REG_SPACE_POINTS: read_word = point_count;
      REG_VOTES: read_word = vote_count;
      REG_READOUT_LATENCY: read_word[3:0] = latency_q;
      REG_FIRST_CHECK: read_word = first_check;
      REG_LAST_CHECK: read_word = last_check;
      default: begin
        for (int l = 0; l < N_LANES; l++) begin
          if (held_address == REG_LANE_CHECKS + 8'(l)) begin
            read_word = lane_checks[l];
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
