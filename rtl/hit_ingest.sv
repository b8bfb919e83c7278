// Hit ingest of one plane. Words enter through a two-entry skid, so hit_ready comes
// straight from a flop, and the head word is then stored, ignored or dropped against the
// plane's current window. A later window closes the open buffer and opens the next free one,
// an idle lagging plane is closed by timeout, and the sequencer frees buffers once they are
// processed. After reset the first word is held until all planes have one, and words older
// than the common start window are discarded.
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
  output logic start_discard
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
  logic [WINDOW_BITS-1:0] window_distance;
  logic [WINDOW_BITS-1:0] start_distance;
  logic head_equal;
  logic head_earlier;
  logic head_before_start;

  assign window_distance = head_window - window;
  assign start_distance = head_window - start_window;
  assign head_equal = window_distance == '0;
  assign head_earlier = window_distance[WINDOW_BITS-1];
  assign head_before_start = start_phase && start_distance[WINDOW_BITS-1];

  logic [WINDOW_BITS-1:0] start_age;

  assign start_age = window - start_window;

  // lag against the other planes: lead at least two windows later
  logic [WINDOW_BITS-1:0] lead_distance;
  logic lagging;

  assign lead_distance = lead_window - window;
  assign lagging = lead_valid && started && !lead_distance[WINDOW_BITS-1]
                   && (lead_distance[WINDOW_BITS-2:1] != '0);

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
  assign fire_timeout = started && open_valid && !head_valid && (timeout != '0)
                        && (idle_count >= timeout);
  assign close_open = take_later || fire_timeout;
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

  always_ff @(posedge clk) begin
    if (accept) begin
      slot[write_pointer] <= hit_data;
    end
  end

  // The head word's window and marker also sit in registers of their own, loaded with what
  // the head slot will hold after the edge, so that the head decision starts from flops
  // rather than from the slot multiplexer.
  logic head_pointer_next;
  logic [HIT_BITS-1:0] head_data_next;

  assign head_pointer_next = pop ? !read_pointer : read_pointer;
  assign head_data_next = (accept && (write_pointer == head_pointer_next)) ? hit_data : slot[head_pointer_next];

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
      end else begin
        hit_ready <= ports_open && !head_valid_next;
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
        if (fire_timeout) begin
          buffer_flag[open_select] <= 1'b1;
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
            buffer_window[b] <= fire_timeout ? window + 1'b1 : head_window;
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

  // timeout counter
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_count <= '0;
    end else if (accept || !lagging || fire_timeout) begin
      idle_count <= '0;
    end else if (hit_ready && !hit_valid && (idle_count < timeout)) begin
      idle_count <= idle_count + 1'b1;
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
