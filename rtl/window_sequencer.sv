// Window sequencer. It clears the accumulator after reset and after MBIST, opens the hit
// ports, and fixes the common start window once every plane holds a first word. It then
// takes windows in order from the planes' closed buffers: a window votes once every plane has
// passed it and the previous window has left voting, and goes to readout once its votes have
// drained and the readout before it is done. Each processed window gets the next epoch tag, and
// a tag is reused only after every bank has wrapped its scrub twice since the tag went out of use.
module window_sequencer
  import spv_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic enable,
  input  logic mbist_busy,
  input  logic mbist_finished,       // pulse: MBIST ended, clear the accumulator
  output logic ports_open,
  output logic clear_busy,
  output logic idle,                 // no window voting or in readout
  output logic slot_phase,

  // plane state (index 0 U, 1 V, 2 C)
  input  logic [2:0] plane_started,
  input  logic [2:0][WINDOW_BITS-1:0] plane_window,
  input  logic [2:0][1:0] buffer_closed,
  input  logic [2:0][1:0][WINDOW_BITS-1:0] buffer_window,
  input  logic [2:0][1:0][HIT_COUNT_BITS-1:0] buffer_count,
  input  logic [2:0][1:0] buffer_flag,
  input  logic [2:0] oldest_closed_select,
  output logic [2:0][1:0] release_buffer,
  input  logic [2:0] first_word_held,
  input  logic [2:0][WINDOW_BITS-1:0] first_window,
  output logic start_release,
  output logic [WINDOW_BITS-1:0] start_window,

  // voting
  output logic vote_start,
  output logic u_select,
  output logic [HIT_COUNT_BITS-1:0] u_count,
  output logic v_select,
  output logic [HIT_COUNT_BITS-1:0] v_count,
  input  logic scheduler_done,
  input  logic crossbar_idle,
  input  logic [BANKS-1:0] bank_idle,
  output logic [TAG_BITS-1:0] vote_tag,

  // readout
  output logic readout_start,
  output logic [WINDOW_BITS-1:0] readout_window,
  output logic readout_flag,
  output logic c_select,
  output logic [HIT_COUNT_BITS-1:0] c_count,
  input  logic readout_done,
  output logic [TAG_BITS-1:0] read_tag,
  output logic readout_active,

  // accumulator upkeep
  output logic clear_start,
  input  logic [BANKS-1:0] bank_clear_busy,
  output logic scrub_enable,
  input  logic [BANKS-1:0] scrub_pass_done,

  output logic window_finished       // pulse per window whose readout completed
);

  localparam int TAGS = 1 << TAG_BITS;

  // Window a is later than window b in modular order, that is a - b is 1 to 1023. The sign
  // of a - b is taken from a compare of the low bits, and a - b is not zero when the low bits
  // differ (at 1024 the sign is set anyway), so no subtraction result is tested for zero.
  function automatic logic later(input logic [WINDOW_BITS-1:0] a, input logic [WINDOW_BITS-1:0] b);
    logic below;
    below = a[WINDOW_BITS-2:0] < b[WINDOW_BITS-2:0];
    return (a[WINDOW_BITS-2:0] != b[WINDOW_BITS-2:0]) && !(a[WINDOW_BITS-1] ^ b[WINDOW_BITS-1] ^ below);
  endfunction

  // slot phase
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  // accumulator clear after reset and after MBIST
  logic clearing;
  logic [2:0] clear_wait;
  logic banks_clearing;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_start <= 1'b1;
      clear_wait <= '1;
      banks_clearing <= 1'b0;
    end else begin
      banks_clearing <= |bank_clear_busy;
      clear_start <= mbist_finished;
      if (mbist_finished) begin
        clearing <= 1'b1;
        clear_wait <= '1;
      end else if (clear_wait != '0) begin
        clear_wait <= clear_wait - 1'b1;
      end else if (!banks_clearing) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_busy = clearing;

  always_ff @(posedge clk) begin
    if (reset) begin
      ports_open <= 1'b0;
      scrub_enable <= 1'b0;
    end else begin
      ports_open <= enable && !clearing && !mbist_busy && !mbist_finished;
      scrub_enable <= !clearing && !mbist_busy && !mbist_finished;
    end
  end

  // Start window: the latest of the three first windows. The first windows are registered
  // once all three planes hold their first word, and the release follows a cycle later, so
  // the three comparisons run side by side from flops. Only the choice of plane is registered
  // with the release. The held windows stop loading at the release, and start_window is
  // picked from them behind it, because a compare and an 11-bit select do not fit in one
  // cycle. The planes take their copy at the start.
  logic all_held;
  logic [2:0][WINDOW_BITS-1:0] held_window;
  logic v_after_u;
  logic c_after_u;
  logic c_after_v;
  logic c_latest;
  logic [2:0] start_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      all_held <= 1'b0;
    end else begin
      all_held <= (first_word_held == 3'b111);
    end
    if (!start_release) begin
      held_window <= first_window;
    end
  end

  assign v_after_u = later(held_window[1], held_window[0]);
  assign c_after_u = later(held_window[2], held_window[0]);
  assign c_after_v = later(held_window[2], held_window[1]);
  assign c_latest = v_after_u ? c_after_v : c_after_u;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_release <= 1'b0;
      start_pick <= 3'b000;
    end else if (!start_release && all_held) begin
      start_release <= 1'b1;
      start_pick <= {c_latest, !c_latest && v_after_u, !c_latest && !v_after_u};
    end
  end

  assign start_window = ({WINDOW_BITS{start_pick[0]}} & held_window[0])
                      | ({WINDOW_BITS{start_pick[1]}} & held_window[1])
                      | ({WINDOW_BITS{start_pick[2]}} & held_window[2]);

  // Plane snapshot: the oldest closed buffer not yet taken, and the plane's current window,
  // registered together so that a window seen as passed always has its buffer in view.
  logic [2:0][1:0] claimed;
  logic [2:0] candidate_valid;
  logic [2:0] candidate_select;
  logic [2:0][WINDOW_BITS-1:0] candidate_window;
  logic [2:0][HIT_COUNT_BITS-1:0] candidate_count;
  logic [2:0] candidate_flag;
  logic [2:0][WINDOW_BITS-1:0] snapshot_window;
  logic snapshot_started;

  logic [2:0] oldest_free;
  logic [2:0] take_select;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      oldest_free[p] = buffer_closed[p][oldest_closed_select[p]]
                       && !claimed[p][oldest_closed_select[p]];
      take_select[p] = oldest_free[p] ? oldest_closed_select[p] : !oldest_closed_select[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      candidate_valid[p] <= buffer_closed[p][take_select[p]] && !claimed[p][take_select[p]];
      candidate_select[p] <= take_select[p];
      candidate_window[p] <= buffer_window[p][take_select[p]];
      candidate_count[p] <= buffer_count[p][take_select[p]];
      candidate_flag[p] <= buffer_flag[p][take_select[p]];
      snapshot_window[p] <= plane_window[p];
    end
    snapshot_started <= plane_started == 3'b111;
  end

  // Next window: the earliest candidate. Each pair of candidates is compared once, and the
  // order both ways comes from the same compare of the low bits.
  logic [2:0][2:0] candidate_later;
  logic [2:0][2:0] candidate_equal;
  logic [2:0] earliest;
  logic next_valid;
  logic [WINDOW_BITS-1:0] next_window;

  always_comb begin
    candidate_later = '0;
    candidate_equal = '0;
    for (int p = 0; p < 3; p++) begin
      for (int q = p + 1; q < 3; q++) begin
        logic low_differ;
        logic sign;
        low_differ = candidate_window[p][WINDOW_BITS-2:0] != candidate_window[q][WINDOW_BITS-2:0];
        sign = candidate_window[p][WINDOW_BITS-1] ^ candidate_window[q][WINDOW_BITS-1]
               ^ (candidate_window[p][WINDOW_BITS-2:0] < candidate_window[q][WINDOW_BITS-2:0]);
        candidate_later[p][q] = low_differ && !sign;
        candidate_later[q][p] = low_differ && sign;
        candidate_equal[p][q] = candidate_window[p] == candidate_window[q];
        candidate_equal[q][p] = candidate_equal[p][q];
      end
    end
    for (int p = 0; p < 3; p++) begin
      earliest[p] = candidate_valid[p];
      for (int q = 0; q < 3; q++) begin
        if ((q != p) && candidate_valid[q]) begin
          // ties go to the lower plane index
          if (candidate_later[p][q] || ((q < p) && candidate_equal[p][q])) begin
            earliest[p] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    next_valid <= (candidate_valid != 3'b000) && snapshot_started;
    next_window <= ({WINDOW_BITS{earliest[0]}} & candidate_window[0])
                 | ({WINDOW_BITS{earliest[1]}} & candidate_window[1])
                 | ({WINDOW_BITS{earliest[2]}} & candidate_window[2]);
  end

  // Readiness of the next window, against the following snapshot. A candidate that turned
  // up earlier than next_window in between holds the launch until next_window catches up.
  // The compares are registered per plane and joined a cycle later, because a window compare
  // and the three-plane join do not fit in one cycle. The settle time after a launch, a close
  // or a readout covers the extra cycle.
  logic [2:0] contributes;
  logic [2:0] passed;
  logic [2:0] overtaken;
  logic check_valid;
  logic [2:0] check_passed;
  logic [2:0] check_overtaken;
  logic [2:0] check_contributes;
  logic next_ready;
  logic [2:0] ready_contributes;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      contributes[p] = candidate_valid[p] && (candidate_window[p] == next_window);
      passed[p] = contributes[p] || later(snapshot_window[p], next_window);
      overtaken[p] = candidate_valid[p] && later(next_window, candidate_window[p]);
    end
  end

  always_ff @(posedge clk) begin
    check_valid <= next_valid;
    check_passed <= passed;
    check_overtaken <= overtaken;
    check_contributes <= contributes;
    next_ready <= check_valid && (check_passed == 3'b111) && (check_overtaken == 3'b000);
    ready_contributes <= check_contributes;
  end

  // phases
  logic voting;
  logic voted;
  logic settled;
  logic [2:0] settle_count;
  logic [TAG_BITS-1:0] tag_count;
  logic [TAGS-1:0] tag_clean;
  logic launch;
  logic vote_closed;
  logic start_readout;

  assign settled = settle_count == '0;
  assign launch = next_ready && settled && !voting && !voted && !clearing && !mbist_busy
                  && !mbist_finished && tag_clean[tag_count];

  // pending readout of the voting window
  logic [WINDOW_BITS-1:0] vote_window;
  logic vote_flag;
  logic vote_c_select;
  logic [HIT_COUNT_BITS-1:0] vote_c_count;
  logic [2:0] vote_has_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      vote_start <= 1'b0;
      voting <= 1'b0;
      u_select <= 1'b0;
      v_select <= 1'b0;
      u_count <= '0;
      v_count <= '0;
      vote_tag <= '1;
      tag_count <= '0;
      vote_window <= '0;
      vote_flag <= 1'b0;
      vote_c_select <= 1'b0;
      vote_c_count <= '0;
      vote_has_buffer <= 3'b000;
    end else begin
      vote_start <= launch;
      if (launch) begin
        voting <= 1'b1;
        u_select <= candidate_select[0];
        v_select <= candidate_select[1];
        u_count <= ready_contributes[0] ? candidate_count[0] : '0;
        v_count <= ready_contributes[1] ? candidate_count[1] : '0;
        vote_tag <= tag_count;
        tag_count <= tag_count + 1'b1;
        vote_window <= next_window;
        vote_flag <= |(ready_contributes & candidate_flag);
        vote_c_select <= candidate_select[2];
        vote_c_count <= ready_contributes[2] ? candidate_count[2] : '0;
        vote_has_buffer <= ready_contributes;
      end else if (vote_closed) begin
        voting <= 1'b0;
      end
      if (clearing) begin
        vote_tag <= '1;
        tag_count <= '0;
      end
    end
  end

  // Voting has closed when the scheduler, the crossbar and every bank read idle in the same
  // cycle, twice in a row, and not before the start has reached all three.
  logic [2:0] vote_wait;
  logic drain_idle;
  logic drain_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      vote_wait <= '0;
      drain_idle <= 1'b0;
      drain_seen <= 1'b0;
    end else begin
      drain_idle <= scheduler_done && crossbar_idle && (bank_idle == '1);
      if (launch) begin
        vote_wait <= '1;
        drain_seen <= 1'b0;
      end else if (vote_wait != '0) begin
        vote_wait <= vote_wait - 1'b1;
        drain_seen <= 1'b0;
      end else begin
        drain_seen <= drain_idle;
      end
    end
  end

  assign vote_closed = voting && !vote_start && (vote_wait == '0) && drain_seen && drain_idle;

  // readout
  assign start_readout = voted && !readout_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      voted <= 1'b0;
      readout_start <= 1'b0;
      readout_active <= 1'b0;
      readout_window <= '0;
      readout_flag <= 1'b0;
      c_select <= 1'b0;
      c_count <= '0;
      read_tag <= '1;
      window_finished <= 1'b0;
    end else begin
      readout_start <= start_readout;
      window_finished <= readout_active && readout_done;
      if (vote_closed) begin
        voted <= 1'b1;
      end else if (start_readout) begin
        voted <= 1'b0;
      end
      if (start_readout) begin
        readout_active <= 1'b1;
        readout_window <= vote_window;
        readout_flag <= vote_flag;
        c_select <= vote_c_select;
        c_count <= vote_c_count;
        read_tag <= vote_tag;
      end else if (readout_done) begin
        readout_active <= 1'b0;
      end
      if (clearing) begin
        read_tag <= '1;
      end
    end
  end

  // buffer claims and releases
  logic readout_has_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      claimed <= '0;
      release_buffer <= '0;
      readout_has_buffer <= 1'b0;
      settle_count <= '0;
    end else begin
      release_buffer <= '0;
      if (start_readout) begin
        readout_has_buffer <= vote_has_buffer[2];
      end
      if (launch) begin
        for (int p = 0; p < 3; p++) begin
          if (ready_contributes[p]) begin
            claimed[p][candidate_select[p]] <= 1'b1;
          end
        end
      end
      if (vote_closed) begin
        for (int p = 0; p < 2; p++) begin
          if (vote_has_buffer[p]) begin
            claimed[p] <= '0;
            release_buffer[p][p == 0 ? u_select : v_select] <= 1'b1;
          end
        end
      end
      if (readout_active && readout_done && readout_has_buffer) begin
        claimed[2][c_select] <= 1'b0;
        release_buffer[2][c_select] <= 1'b1;
      end
      if (launch || vote_closed || (readout_active && readout_done)) begin
        settle_count <= '1;
      end else if (!settled) begin
        settle_count <= settle_count - 1'b1;
      end
    end
  end

  // Scrub guard: per tag and bank, scrub wraps seen since the tag went out of use. Both tag
  // outputs hold their value until the next window takes over, and the banks may spare
  // either one meanwhile, so a tag counts as in use while either output shows it. Two wraps
  // per bank are needed, since the first may end a pass that started before.
  //
  // A bank's counts move only on its wrap or when a tag comes into use. A tag comes into use
  // in the first cycle of vote_start or readout_start, or after a clear, while scrub_enable
  // is still low, so those cycles load every bank. The count of a tag in use is already 0
  // in the other cycles.
  logic [BANKS-1:0] pass_seen;
  logic [TAGS-1:0][BANKS-1:0][1:0] wraps;
  logic tag_moved;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_seen <= '0;
    end else begin
      pass_seen <= scrub_pass_done;
    end
  end

  assign tag_moved = vote_start || readout_start || !scrub_enable;

  always_ff @(posedge clk) begin
    if (reset || clearing) begin
      wraps <= '1;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (pass_seen[b] || tag_moved) begin
          for (int t = 0; t < TAGS; t++) begin
            if ((vote_tag == TAG_BITS'(t)) || (read_tag == TAG_BITS'(t))) begin
              wraps[t][b] <= 2'd0;
            end else begin
              wraps[t][b] <= wraps[t][b] + 2'(pass_seen[b] && !wraps[t][b][1]);
            end
          end
        end
      end
    end
  end

  logic [TAGS-1:0] tag_passed;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_passed[t] = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        if (!wraps[t][b][1]) begin
          tag_passed[t] = 1'b0;
        end
      end
    end
  end

  // Registered: a tag turns unclean only by being launched, and the settle time after a
  // launch covers the one-cycle lag.
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_clean <= '1;
    end else begin
      tag_clean <= tag_passed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= !voting && !voted && !readout_active && !launch;
    end
  end

endmodule
