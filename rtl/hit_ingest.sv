// Hit ingest of one plane. Words enter through a two-entry skid, so hit_ready comes
// straight from a flop, and the head word is then stored, ignored or dropped against the
// plane's current window. A later window closes the open buffer and opens the next free one,
// an idle lagging plane is closed by timeout, and the sequencer frees buffers once they are
// processed. After reset the first word is held until all planes have one, and words older
// than the common start window are discarded. On the close command the plane closes its
// windows up to the command's target, one a cycle, as if marker words had arrived (ECO 1).
// A word taken into the current window with a lower tick offset than the word taken before
// it in that window sets a sticky order error (ECO 2).
module hit_ingest
  import spv_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // hit link
  input  logic hit_valid,
  input  logic [HIT_BITS-1:0] hit_data,
  output logic hit_ready,

  // controls
  input  logic ports_open,           // enable, clear done, no MBIST
  input  logic [15:0] timeout,
  input  logic start_release,        // all three planes hold a first word: start window is known
  input  logic [WINDOW_BITS-1:0] start_window,
  output logic first_word_held,      // this plane holds its first word since reset
  output logic [WINDOW_BITS-1:0] first_window,
  output logic [WINDOW_BITS-1:0] current_window,
  output logic started,              // start window passed, current_window is valid
  input  logic [WINDOW_BITS-1:0] lead_window,  // the latest current_window of the other two planes
  input  logic lead_valid,

  // closing the windows (ECO 1)
  input  logic close_start,          // pulse: close every window up to close_target
  input  logic [WINDOW_BITS-1:0] close_target,
  output logic holds_word,           // a word of the current window taken, or one waiting
  output logic [WINDOW_BITS-1:0] reach_window,  // the current window, or a later one waiting

  // buffer writes
  output logic write_enable,
  output logic write_select,
  output logic [HIT_INDEX_BITS-1:0] write_index,
  output logic [HIT_BITS-1:0] write_data,

  // buffer state for the sequencer
  output logic [1:0] buffer_closed,
  output logic [1:0][WINDOW_BITS-1:0] buffer_window,
  output logic [1:0][HIT_COUNT_BITS-1:0] buffer_count,
  output logic [1:0] buffer_flag,
  output logic oldest_closed_select, // the closed buffer to be processed first
  input  logic [1:0] release_buffer, // pulse: buffer consumed, free again
  output logic empty,                // no hits held and no window open with hits

  // statistics pulses
  output logic overflow_drop,
  output logic timeout_close,
  output logic late_word,
  output logic start_discard,

  // tick order (ECO 2)
  input  logic order_clear,          // counters_clear pulse
  output logic order_error
);

  // Two-entry skid. Words are written by pointer, so the head word is never moved and the
  // long head-decision path does not steer the 64-bit data registers.
  logic [1:0][HIT_BITS-1:0] slot;
  logic write_pointer;
  logic read_pointer;
  logic head_valid;
  logic skid_valid;
  logic [HIT_BITS-1:0] head_data;

  assign head_data = slot[read_pointer];

  // window state
  logic start_phase;
  logic [WINDOW_BITS-1:0] window;
  logic open_valid;
  logic open_select;
  logic older_select;
  logic [1:0] busy;
  logic [15:0] idle_count;

  // head word fields
  logic [WINDOW_BITS-1:0] head_window;
  logic head_marker;
  logic head_equal;
  logic head_earlier;
  logic head_before_start;

  // The start window comes across the strip and is valid from the start, so the compares use
  // a copy taken at the start.
  logic [WINDOW_BITS-1:0] start_held;

  always_ff @(posedge clk) begin
    if (!started && start_release) begin
      start_held <= start_window;
    end
  end

  // The sign of a window distance from a compare of the low bits, without the subtraction
  function automatic logic distance_sign(input logic [WINDOW_BITS-1:0] a, input logic [WINDOW_BITS-1:0] b);
    return a[WINDOW_BITS-1] ^ b[WINDOW_BITS-1] ^ (a[WINDOW_BITS-2:0] < b[WINDOW_BITS-2:0]);
  endfunction

  assign head_equal = head_window == window;
  assign head_earlier = distance_sign(head_window, window);
  assign head_before_start = start_phase && distance_sign(head_window, start_held);

  logic [WINDOW_BITS-1:0] start_age;

  assign start_age = window - start_held;

  // Lag against the other planes: lead at least two windows later. The lead comes from the
  // other planes across the strip and is registered on entry. It only moves later, so the
  // copy never shows a lag that the current lead does not.
  logic [WINDOW_BITS-1:0] lead_held;
  logic lead_valid_held;
  logic lagging;

  always_ff @(posedge clk) begin
    if (reset) begin
      lead_valid_held <= 1'b0;
    end else begin
      lead_valid_held <= lead_valid;
    end
    lead_held <= lead_window;
  end

  // Lead - window is 2 to 1023: later, and not the next window. The next window is formed with
  // a carry mask of its own, so that no incrementer ripples in front of the compare.
  logic [WINDOW_BITS-1:0] window_carry;

  always_comb begin
    for (int i = 0; i < WINDOW_BITS; i++) begin
      window_carry[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        window_carry[i] = window_carry[i] && window[j];
      end
    end
  end

  assign lagging = lead_valid_held && started && (lead_held[WINDOW_BITS-2:0] != window[WINDOW_BITS-2:0])
                   && !distance_sign(lead_held, window) && (lead_held != (window ^ window_carry));

  // head word actions, only while a buffer is open
  logic handle;
  logic take_discard;
  logic take_late;
  logic take_later;
  logic take_current;
  logic store;
  logic drop;
  logic fire_timeout;
  logic close_open;
  logic pop;
  logic other_free;
  logic allocate;
  logic [HIT_COUNT_BITS-1:0] open_count;

  assign handle = started && open_valid && head_valid;
  assign take_discard = handle && head_before_start;
  assign take_late = handle && !head_before_start && head_earlier;
  assign take_current = handle && !head_before_start && head_equal;
  assign take_later = handle && !head_before_start && !head_earlier && !head_equal;
  assign open_count = buffer_count[open_select];
  assign store = take_current && !head_marker && !open_count[HIT_INDEX_BITS];
  assign drop = take_current && !head_marker && open_count[HIT_INDEX_BITS];
  assign pop = take_discard || take_late || take_current;

  // the timeout waits for the skid to drain, so it never overtakes an accepted word
  logic idle_reached;
  logic timeout_on;

  assign fire_timeout = started && open_valid && !head_valid && timeout_on && idle_reached;
  // Closing the windows: while the command is active and the current window is not later than
  // its target, an open window with no word waiting at the head is closed as if a marker of
  // the next window had arrived. A waiting word is handled first.
  logic closing;
  logic has_word;
  logic [WINDOW_BITS-1:0] close_distance;
  logic close_passed;
  logic close_now;
  logic step_close;

  assign close_distance = window - close_target;
  assign close_passed = (close_distance != '0) && !close_distance[WINDOW_BITS-1];
  assign close_now = closing && !close_passed && started && open_valid && !head_valid;
  assign step_close = fire_timeout || close_now;

  assign close_open = take_later || step_close;
  assign other_free = !busy[!open_select];
  assign allocate = started && !open_valid && (busy != 2'b11);

  // skid
  logic accept;
  logic head_valid_next;
  logic skid_valid_next;

  assign accept = hit_valid && hit_ready;

  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (pop) begin
      head_valid_next = skid_valid || accept;
      skid_valid_next = 1'b0;
    end else if (accept) begin
      head_valid_next = 1'b1;
      skid_valid_next = head_valid;
    end
  end

  // The free slot takes the port's data in every cycle that hit_ready is high, since the
  // link's valid arrives too late for a clock gate's enable. The write pointer moves only on
  // an accepted word, so a word not taken is overwritten. slot_open is a copy of hit_ready, so
  // that the port's flop drives the port alone.
  logic slot_open;
  always_ff @(posedge clk) begin
    if (slot_open) begin
      slot[write_pointer] <= hit_data;
    end
  end

  // The head word's window and marker also sit in registers of their own, loaded with what
  // the head slot will hold after the edge, so that the head decision starts from flops
  // rather than from the slot multiplexer.
  logic [HIT_BITS-1:0] head_data_next;

  // pop comes last, after the window compare, so it only selects between the two outcomes
  logic [HIT_BITS-1:0] head_data_popped;
  logic [HIT_BITS-1:0] head_data_kept;

  assign head_data_popped = (accept && (write_pointer != read_pointer)) ? hit_data : slot[!read_pointer];
  assign head_data_kept = (accept && (write_pointer == read_pointer)) ? hit_data : slot[read_pointer];
  assign head_data_next = pop ? head_data_popped : head_data_kept;

  always_ff @(posedge clk) begin
    head_window <= head_data_next[HIT_TICK_LSB+OFFSET_BITS +: WINDOW_BITS];
    head_marker <= head_data_next[HIT_MARKER_BIT];
  end

  // ready for the next cycle
  logic started_next;
  logic open_valid_next;

  assign started_next = started || start_release;
  assign open_valid_next = (open_valid && !close_open) || allocate || !started
                           || (close_open && other_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      hit_ready <= 1'b0;
      slot_open <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      if (started_next) begin
        hit_ready <= ports_open && !skid_valid_next && open_valid_next;
        slot_open <= ports_open && !skid_valid_next && open_valid_next;
      end else begin
        hit_ready <= ports_open && !head_valid_next;
        slot_open <= ports_open && !head_valid_next;
      end
    end
  end

  // start handshake
  assign first_word_held = head_valid && !started;
  assign first_window = head_window;

  // window and buffer state
  logic [1:0] open_now;
  logic open_now_select;

  always_comb begin
    open_now = 2'b00;
    open_now_select = open_select;
    if (!started && start_release) begin
      open_now[0] = 1'b1;
      open_now_select = 1'b0;
    end else if (allocate) begin
      open_now_select = busy[0];
      open_now[busy[0]] = 1'b1;
    end else if (close_open && other_free) begin
      open_now_select = !open_select;
      open_now[!open_select] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      start_phase <= 1'b0;
      window <= '0;
      open_valid <= 1'b0;
      open_select <= 1'b0;
      older_select <= 1'b0;
      busy <= 2'b00;
      buffer_closed <= 2'b00;
      buffer_window <= '0;
      buffer_count <= '0;
      buffer_flag <= 2'b00;
    end else begin
      if (!started && start_release) begin
        started <= 1'b1;
        start_phase <= 1'b1;
        window <= start_window;
      end

      // the start check ends once the window is far past S, before modular order wraps
      if (started && (start_age[WINDOW_BITS-1:WINDOW_BITS-2] != '0)) begin
        start_phase <= 1'b0;
      end

      // close the open buffer
      if (close_open) begin
        buffer_closed[open_select] <= 1'b1;
        if (step_close) begin
          // a plane that sent no word of the window has it flagged
          if (fire_timeout || !has_word) begin
            buffer_flag[open_select] <= 1'b1;
          end
          window <= window + 1'b1;
        end else begin
          window <= head_window;
        end
        open_valid <= other_free;
      end

      // count and flag the open window
      if (store) begin
        buffer_count[open_select] <= open_count + 1'b1;
      end
      if (drop) begin
        buffer_flag[open_select] <= 1'b1;
      end

      // release by the sequencer
      for (int b = 0; b < 2; b++) begin
        if (release_buffer[b]) begin
          busy[b] <= 1'b0;
          buffer_closed[b] <= 1'b0;
        end
      end

      // open a free buffer for the current window, even if no hit follows
      for (int b = 0; b < 2; b++) begin
        if (open_now[b]) begin
          busy[b] <= 1'b1;
          buffer_closed[b] <= 1'b0;
          buffer_count[b] <= '0;
          buffer_flag[b] <= 1'b0;
          if (close_open) begin
            buffer_window[b] <= step_close ? window + 1'b1 : head_window;
          end else if (!started) begin
            buffer_window[b] <= start_window;
          end else begin
            buffer_window[b] <= window;
          end
        end
      end
      if (open_now != 2'b00) begin
        open_valid <= 1'b1;
        open_select <= open_now_select;
        older_select <= busy[!open_now_select] ? !open_now_select : open_now_select;
      end
    end
  end

  assign current_window = window;
  assign oldest_closed_select = (buffer_closed == 2'b11) ? older_select : buffer_closed[1];

  // Close command state. has_word is set by any word of the current window, marker or hit,
  // and cleared when the window closes. The command stays active until the current window is
  // later than its target.
  always_ff @(posedge clk) begin
    if (reset) begin
      has_word <= 1'b0;
      closing <= 1'b0;
    end else begin
      if (close_open) begin
        has_word <= 1'b0;
      end else if (take_current) begin
        has_word <= 1'b1;
      end
      if (close_start) begin
        closing <= 1'b1;
      end else if (close_passed) begin
        closing <= 1'b0;
      end
    end
  end

  // What the plane holds for the close command, registered for the compare across the planes.
  // Words arrive in window order, so the newest word waiting is the last one accepted, which
  // sits in the slot behind the write pointer.
  logic [WINDOW_BITS-1:0] newest_window;

  assign newest_window = slot[!write_pointer][HIT_TICK_LSB+OFFSET_BITS +: WINDOW_BITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      holds_word <= 1'b0;
    end else begin
      holds_word <= started && (has_word || head_valid);
    end
    if (head_valid && (newest_window[WINDOW_BITS-2:0] != window[WINDOW_BITS-2:0])
        && !distance_sign(newest_window, window)) begin
      reach_window <= newest_window;
    end else begin
      reach_window <= window;
    end
  end

  // Timeout counter. The lag flag is registered as well, so the counter follows a new lead
  // two cycles late. The flag is dropped for the cycle after a window change, because the
  // compare then still describes the closed window. The timeout so fires a few cycles later,
  // after at least TIMEOUT cycles of lagging without a word. The compare and the window change
  // are registered apart, because the change comes from the head decision, which leaves no
  // room for the compare behind it.
  logic lag_held;
  logic lag_seen;
  logic window_moved;

  always_ff @(posedge clk) begin
    if (reset) begin
      lag_seen <= 1'b0;
      window_moved <= 1'b0;
    end else begin
      lag_seen <= lagging;
      window_moved <= close_open;
    end
  end

  assign lag_held = lag_seen && !window_moved;

  // The counter moves only while the plane lags or to restart from a count. The link's valid
  // arrives late, so it stays in the data and out of the enable. The step is added rather than
  // selected, so that synthesis finds no hold in the data to fold into the clock gate.
  logic idle_step;
  logic idle_restart;

  assign idle_step = hit_ready && !hit_valid && !idle_reached;
  assign idle_restart = accept || !lag_held || fire_timeout;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_count <= '0;
    end else if (lag_held || (idle_count != '0)) begin
      idle_count <= idle_restart ? '0 : idle_count + 16'(idle_step);
    end
  end

  // Limit compare a cycle ahead. A 16-bit compare and the restart select do not fit in one
  // cycle together, so idle_reached is loaded with the compare for the count that the edge
  // loads. The compare uses a local copy of TIMEOUT, so a write reaches the plane two cycles
  // after the register, a cycle after the core raises its acknowledge and well before reg_ack.
  logic [15:0] timeout_held;
  logic [15:0] timeout_less;

  always_ff @(posedge clk) begin
    timeout_held <= timeout;
    timeout_less <= timeout - 16'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      timeout_on <= 1'b0;
      idle_reached <= 1'b0;
    end else begin
      timeout_on <= timeout_held != '0;
      if (idle_restart) begin
        idle_reached <= timeout_held == '0;
      end else begin
        idle_reached <= (idle_count >= timeout_held) || (idle_step && (idle_count == timeout_less));
      end
    end
  end

  // Tick order within the window, in two stages. The head decision leaves no room for a compare
  // in its cycle, so the take and the head word's offset are registered first and compared with
  // the last offset of the window a cycle later. has_word marks a word taken before in this
  // window, so the first word after a window change is never compared. A set wins over a clear
  // in the same cycle.
  logic [OFFSET_BITS-1:0] head_offset;
  logic [OFFSET_BITS-1:0] taken_offset;
  logic [OFFSET_BITS-1:0] last_offset;
  logic taken;
  logic taken_later;

  assign head_offset = head_data[HIT_TICK_LSB +: OFFSET_BITS];

  always_ff @(posedge clk) begin
    taken <= take_current;
    taken_later <= take_current && has_word;
    taken_offset <= head_offset;
    if (taken) begin
      last_offset <= taken_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_error <= 1'b0;
    end else if (taken_later && (taken_offset < last_offset)) begin
      order_error <= 1'b1;
    end else if (order_clear) begin
      order_error <= 1'b0;
    end
  end

  // buffer write port
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_select <= open_select;
      write_index <= open_count[HIT_INDEX_BITS-1:0];
      write_data <= head_data;
    end
  end

  // status and statistics
  always_ff @(posedge clk) begin
    if (reset) begin
      empty <= 1'b1;
      overflow_drop <= 1'b0;
      timeout_close <= 1'b0;
      late_word <= 1'b0;
      start_discard <= 1'b0;
    end else begin
      empty <= !head_valid && !skid_valid && (buffer_closed == 2'b00)
               && (!open_valid || (open_count == '0));
      overflow_drop <= drop;
      timeout_close <= fire_timeout;
      late_word <= take_late;
      start_discard <= take_discard;
    end
  end

endmodule
