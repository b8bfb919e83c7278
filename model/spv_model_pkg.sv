// Reference model of the slice, used by the testbench as its scoreboard
package spv_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PLANES = 3;
  localparam int WINDOWS_MOD = 2048;
  localparam int BUFFER_HITS = 128;
  localparam int WIRES = 512;
  localparam int OFFSETS = 32;

  // Counter register addresses
  localparam int A_OVERFLOW_U = 'h10;
  localparam int A_OVERFLOW_V = 'h11;
  localparam int A_OVERFLOW_C = 'h12;
  localparam int A_TIMEOUTS = 'h13;
  localparam int A_WIRE_DROPS = 'h14;
  localparam int A_LATE_WORDS = 'h15;
  localparam int A_START_DISCARDS = 'h16;
  localparam int A_WINDOWS = 'h17;
  localparam int A_SPACE_POINTS = 'h18;
  localparam int A_VOTES = 'h19;

  typedef struct {
    int unsigned wire_number;
    int unsigned offset;
    int unsigned charge;
  } hit_t;

  typedef struct {
    longint ku;
    longint kv;
    longint c0;
    longint hu;
    longint hv;
    longint h0;
    longint h_min;
    longint h_max;
    int unsigned tolerance;
    int unsigned charge_shift;
  } geometry_t;

  typedef struct {
    geometry_t geometry;
    int unsigned threshold;
  } settings_t;

  typedef struct {
    logic [127:0] data;
    realtime time_ns;
  } point_t;

  // A word taken out of tick order, and the time from which the slice has surely taken it (negative until known)
  typedef struct {
    int plane;
    realtime accepted;
    realtime settled;
  } order_break_t;

  // Hit word fields
  function automatic int unsigned word_window(logic [63:0] word);
    return int'(word[27:17]);
  endfunction

  function automatic int unsigned word_offset(logic [63:0] word);
    return int'(word[16:12]);
  endfunction

  function automatic hit_t word_hit(logic [63:0] word);
    hit_t hit;
    hit.wire_number = int'(word[11:0]);
    hit.offset = int'(word[16:12]);
    hit.charge = int'(word[43:28]);
    return hit;
  endfunction

  function automatic logic [63:0] make_word(int unsigned wire_number, int unsigned tick, int unsigned charge,
                                            bit marker = 1'b0);
    logic [63:0] word;
    word = '0;
    word[11:0] = wire_number[11:0];
    word[27:12] = tick[15:0];
    word[43:28] = charge[15:0];
    word[63] = marker;
    return word;
  endfunction

  // Modular window order: a is later than b
  function automatic bit window_later(int unsigned a, int unsigned b);
    int unsigned distance;
    distance = (a - b) & (WINDOWS_MOD - 1);
    return distance >= 1 && distance <= 1023;
  endfunction

  function automatic settings_t reset_settings();
    settings_t s;
    s.geometry = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    s.threshold = 1;
    return s;
  endfunction

  function automatic longint signed_field(logic [31:0] value, int bits);
    longint result;
    result = longint'(value) & ((64'sd1 <<< bits) - 1);
    if (value[bits-1])
      result = result - (64'sd1 <<< bits);
    return result;
  endfunction

  // Apply a register write to a settings copy; returns 0 for other addresses
  function automatic bit apply_write(ref settings_t s, input int unsigned address, input logic [31:0] value);
    case (address)
      'h04: s.geometry.ku = signed_field(value, 16);
      'h05: s.geometry.kv = signed_field(value, 16);
      'h06: s.geometry.c0 = signed_field(value, 24);
      'h07: s.geometry.hu = signed_field(value, 16);
      'h08: s.geometry.hv = signed_field(value, 16);
      'h09: s.geometry.h0 = signed_field(value, 24);
      'h0A: s.geometry.h_min = signed_field(value, 16);
      'h0B: s.geometry.h_max = signed_field(value, 16);
      'h0C: s.geometry.tolerance = int'(value[4:0]);
      'h0D: s.geometry.charge_shift = int'(value[3:0]);
      'h0E: s.threshold = int'(value[4:0]);
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // Crossing of one U and one V wire; returns 1 when the pair votes
  function automatic bit pair_votes(geometry_t g, hit_t u, hit_t v, output int unsigned collection);
    longint c;
    longint h;
    int delta;
    delta = int'(u.offset) - int'(v.offset);
    if (delta < 0)
      delta = -delta;
    if (delta > int'(g.tolerance))
      return 1'b0;
    c = (g.ku * longint'(u.wire_number) + g.kv * longint'(v.wire_number) + g.c0 + 2048) >>> 12;
    h = (g.hu * longint'(u.wire_number) + g.hv * longint'(v.wire_number) + g.h0 + 2048) >>> 12;
    collection = int'(c[8:0]);
    return c >= 0 && c <= 511 && h >= g.h_min && h <= g.h_max;
  endfunction

  function automatic logic [127:0] make_point(int unsigned window, int unsigned offset, int unsigned wire_number,
                                               int unsigned charge, int unsigned count, int unsigned sum,
                                               bit flag);
    logic [127:0] point;
    point = '0;
    point[10:0] = window[10:0];
    point[15:11] = offset[4:0];
    point[24:16] = wire_number[8:0];
    point[40:25] = charge[15:0];
    point[45:41] = count[4:0];
    point[53:46] = sum[7:0];
    point[54] = flag;
    point[55] = count == 31;
    point[56] = sum == 255;
    return point;
  endfunction

  function automatic string point_text(logic [127:0] point);
    return $sformatf("window %0d offset %0d wire %0d charge %0d count %0d sum %0d flags %b%b%b high %0h",
                     point[10:0], point[15:11], point[24:16], point[40:25], point[45:41], point[53:46],
                     point[54], point[55], point[56], point[127:57]);
  endfunction

  // Per-entry counts and charge sums of one window
  class spv_accumulator;
    byte unsigned count[WIRES][OFFSETS];
    byte unsigned sum[WIRES][OFFSETS];
    int unsigned votes;
    longint unsigned tolerance_pairs;
    longint unsigned all_pairs;

    function void clear();
      foreach (count[c, o]) begin
        count[c][o] = 0;
        sum[c][o] = 0;
      end
      votes = 0;
      tolerance_pairs = 0;
      all_pairs = 0;
    endfunction

    function void vote_window(geometry_t g, ref hit_t u_hits[$], ref hit_t v_hits[$]);
      int unsigned collection;
      int unsigned add;
      clear();
      all_pairs = longint'(u_hits.size()) * longint'(v_hits.size());
      foreach (u_hits[i]) begin
        foreach (v_hits[j]) begin
          int delta;
          delta = int'(u_hits[i].offset) - int'(v_hits[j].offset);
          if (delta <= int'(g.tolerance) && -delta <= int'(g.tolerance))
            tolerance_pairs++;
          if (pair_votes(g, u_hits[i], v_hits[j], collection)) begin
            votes++;
            add = (u_hits[i].charge + v_hits[j].charge) >> g.charge_shift;
            if (add > 255)
              add = 255;
            if (count[collection][u_hits[i].offset] < 31)
              count[collection][u_hits[i].offset]++;
            if (int'(sum[collection][u_hits[i].offset]) + add > 255)
              sum[collection][u_hits[i].offset] = 255;
            else
              sum[collection][u_hits[i].offset] += byte'(add);
          end
        end
      end
    endfunction

    // Space points of the window in collection-hit order
    function void readout(int unsigned window, bit flag, int unsigned threshold, ref hit_t c_hits[$],
                          ref logic [127:0] points[$], output int unsigned wire_drops);
      wire_drops = 0;
      points.delete();
      foreach (c_hits[i]) begin
        if (c_hits[i].wire_number >= WIRES) begin
          wire_drops++;
          continue;
        end
        if (count[c_hits[i].wire_number][c_hits[i].offset] >= threshold)
          points.push_back(make_point(window, c_hits[i].offset, c_hits[i].wire_number, c_hits[i].charge,
                                      count[c_hits[i].wire_number][c_hits[i].offset],
                                      sum[c_hits[i].wire_number][c_hits[i].offset], flag));
      end
    endfunction
  endclass

  // One window of one segment, as the three planes closed it
  class spv_window;
    int unsigned window;
    longint position;
    hit_t hits_u [$];
    hit_t hits_v [$];
    hit_t hits_c [$];
    bit buffered[PLANES];
    bit flag;
    realtime closed_time;
    bit processed;

    function int hit_count(int plane);
      case (plane)
        0: return hits_u.size();
        1: return hits_v.size();
        default: return hits_c.size();
      endcase
    endfunction

    function void add_hit(int plane, hit_t hit);
      case (plane)
        0: hits_u.push_back(hit);
        1: hits_v.push_back(hit);
        default: hits_c.push_back(hit);
      endcase
    endfunction
  endclass

  // Hit streams of one reset segment and their windows
  class spv_segment;
    realtime start_time;
    realtime end_time;
    bit ended_by_reset;
    bit started;
    bit first_seen[PLANES];
    logic [63:0] first_word[PLANES];
    realtime first_time[PLANES];
    bit plane_started[PLANES];
    longint current[PLANES];
    bit has_word[PLANES];
    int unsigned start_window;
    spv_window windows[longint];
    spv_window order[$];
    settings_t states[$];
    realtime state_request[$];
    realtime state_ack[$];
    int unsigned counters[int];
    int clear_index;
    int unsigned last_offset[PLANES];
    order_break_t order_breaks[$];
    realtime clear_request[$];
    realtime clear_ack[$];

    function new(realtime t);
      start_time = t;
      end_time = 1.0e18;
      states.push_back(reset_settings());
      state_request.push_back(-1.0);
      state_ack.push_back(-1.0);
      clear_index = 0;
    endfunction
  endclass

  // Scoreboard: takes accepted words, timeouts, register writes and space points
  class spv_model;
    spv_segment segments[$];
    spv_segment segment;
    bit in_reset;
    point_t observed[$];
    int errors;
    int max_errors = 20;
    spv_accumulator accumulator;
    string plane_name[PLANES] = '{"U", "V", "C"};

    // Expected counters of the last segment since its last clear (min and max)
    longint unsigned expected_min[int];
    longint unsigned expected_max[int];
    longint unsigned checks_min;
    longint unsigned checks_max;
    int windows_checked;
    int points_checked;

    function new();
      accumulator = new();
      segment = new(0.0);
      segments.push_back(segment);
      in_reset = 1'b1;
    endfunction

    function void error(string message);
      errors++;
      if (errors <= max_errors)
        $display("MODEL ERROR: %s", message);
    endfunction

    function void count(int address, int amount = 1);
      if (!segment.counters.exists(address))
        segment.counters[address] = 0;
      segment.counters[address] += amount;
    endfunction

    // Core reset asserted at t: words accepted from now on are lost
    function void core_reset_begin(realtime t);
      in_reset = 1'b1;
    endfunction

    // Core reset released at t: a new segment starts with the start-window rule
    function void core_reset_end(realtime t);
      segment.end_time = t;
      segment.ended_by_reset = 1'b1;
      segment = new(t);
      segments.push_back(segment);
      in_reset = 1'b0;
    endfunction

    function void counters_cleared();
      segment.counters.delete();
      segment.clear_index = segment.order.size();
    endfunction

    function void register_write(int unsigned address, logic [31:0] value, realtime request, realtime ack);
      settings_t s;
      if (address == 'h00 && value[2]) begin
        segment.clear_request.push_back(request);
        segment.clear_ack.push_back(ack);
      end
      s = segment.states[$];
      if (!apply_write(s, address, value))
        return;
      segment.states.push_back(s);
      segment.state_request.push_back(request);
      segment.state_ack.push_back(ack);
    endfunction

    function spv_window get_window(longint position);
      spv_window w;
      if (!segment.windows.exists(position)) begin
        w = new();
        w.position = position;
        w.window = int'(position & (WINDOWS_MOD - 1));
        segment.windows[position] = w;
      end
      return segment.windows[position];
    endfunction

    // Unwrapped position of a window relative to a anchor position
    function longint unwrap(int unsigned window, longint anchor);
      int unsigned distance;
      distance = (window - int'(anchor & (WINDOWS_MOD - 1))) & (WINDOWS_MOD - 1);
      if (distance <= 1023)
        return anchor + distance;
      return anchor + distance - WINDOWS_MOD;
    endfunction

    function void word_accepted(int plane, logic [63:0] word, realtime t);
      if (in_reset)
        return;
      if (!segment.started) begin
        if (segment.first_seen[plane]) begin
          error($sformatf("plane %s accepted a second word at %0t ns before every plane gave its first word",
                          plane_name[plane], t));
          return;
        end
        segment.first_seen[plane] = 1'b1;
        segment.first_word[plane] = word;
        segment.first_time[plane] = t;
        if (segment.first_seen[0] && segment.first_seen[1] && segment.first_seen[2])
          start_segment();
        return;
      end
      handle_word(plane, word, t);
    endfunction

    function void start_segment();
      int unsigned latest;
      latest = word_window(segment.first_word[0]);
      for (int p = 1; p < PLANES; p++)
        if (window_later(word_window(segment.first_word[p]), latest))
          latest = word_window(segment.first_word[p]);
      segment.start_window = latest;
      segment.started = 1'b1;
      for (int p = 0; p < PLANES; p++)
        segment.current[p] = latest;
      for (int p = 0; p < PLANES; p++)
        handle_word(p, segment.first_word[p], segment.first_time[p]);
    endfunction

    function void handle_word(int plane, logic [63:0] word, realtime t);
      longint position;
      spv_window w;
      position = unwrap(word_window(word), segment.current[plane]);
      // words before S are start discards for as long as the start check lasts, 512 windows
      if (position < longint'(segment.start_window) &&
          segment.current[plane] - longint'(segment.start_window) < 512) begin
        count(A_START_DISCARDS);
        return;
      end
      if (!segment.plane_started[plane]) begin
        segment.plane_started[plane] = 1'b1;
        segment.current[plane] = segment.start_window;
        w = get_window(segment.start_window);
        w.buffered[plane] = 1'b1;
      end
      if (position < segment.current[plane]) begin
        count(A_LATE_WORDS);
        return;
      end
      if (position > segment.current[plane]) begin
        close_plane(plane, position, t);
        w = get_window(position);
        w.buffered[plane] = 1'b1;
      end
      if (segment.has_word[plane] && word_offset(word) < segment.last_offset[plane])
        order_broken(plane, t);
      segment.last_offset[plane] = word_offset(word);
      segment.has_word[plane] = 1'b1;
      w = get_window(position);
      if (word[63])
        return;
      if (w.hit_count(plane) >= BUFFER_HITS) begin
        count(A_OVERFLOW_U + plane);
        w.flag = 1'b1;
        return;
      end
      w.add_hit(plane, word_hit(word));
    endfunction

    // Tick order. A word taken into its window with a lower offset than the word taken before it there sets the
    // plane's order_error bit. The model takes words at the port, so the bench marks the points by which the
    // slice has taken every word, and a STATUS read is judged against the words and clears around it.
    function void order_broken(int plane, realtime t);
      order_break_t order_break;
      order_break.plane = plane;
      order_break.accepted = t;
      order_break.settled = -1.0;
      segment.order_breaks.push_back(order_break);
    endfunction

    // Every word accepted before t has been taken by t
    function void order_settled(realtime t);
      foreach (segment.order_breaks[i])
        if (segment.order_breaks[i].settled < 0.0 && segment.order_breaks[i].accepted < t)
          segment.order_breaks[i].settled = t;
    endfunction

    // Bounds on one plane's bit for a STATUS read requested at request and acknowledged at ack. may_set is 0 when
    // no word can have set the bit since the last clear, must_set is 1 when a word surely set it and no clear
    // came after. A word taken while a counters_clear write is in flight may or may not leave the bit set.
    function void order_expected(int plane, realtime request, realtime ack, output bit may_set, output bit must_set);
      may_set = 1'b0;
      must_set = 1'b0;
      foreach (segment.order_breaks[i]) begin
        order_break_t order_break;
        bit kept;
        bit cleared;
        order_break = segment.order_breaks[i];
        if (order_break.plane != plane || order_break.accepted >= ack)
          continue;
        kept = order_break.settled >= 0.0 && order_break.settled <= request;
        cleared = 1'b0;
        foreach (segment.clear_request[k]) begin
          if (segment.clear_ack[k] <= order_break.accepted || segment.clear_request[k] >= ack)
            continue;
          kept = 1'b0;
          if (order_break.settled >= 0.0 && segment.clear_request[k] >= order_break.settled)
            cleared = 1'b1;
        end
        if (!cleared)
          may_set = 1'b1;
        if (kept)
          must_set = 1'b1;
      end
    endfunction

    // Plane moves its current window to position
    function void close_plane(int plane, longint position, realtime t);
      segment.current[plane] = position;
      segment.has_word[plane] = 1'b0;
      update_closed(t);
    endfunction

    // The plane's current window is closed by timeout
    function void timeout_close(int plane, realtime t);
      spv_window w;
      if (!segment.started || !segment.plane_started[plane]) begin
        error($sformatf("timeout of plane %s before it started", plane_name[plane]));
        return;
      end
      w = get_window(segment.current[plane]);
      w.flag = 1'b1;
      count(A_TIMEOUTS);
      close_plane(plane, segment.current[plane] + 1, t);
      w = get_window(segment.current[plane]);
      w.buffered[plane] = 1'b1;
    endfunction

    // CONTROL.close_windows. L is the latest reach of the planes that hold a word, and every plane
    // closes its windows up to L as if markers of the next window had arrived. A window is flagged
    // on a plane that sent no word of it. The model takes a word as soon as the port accepts it, so
    // a word still waiting in a plane's skid has already set has_word and moved the current window
    // to its own, which is the plane's reach. A late word waiting in the skid would hold a word in
    // the slice but not here, so callers apply the command with no late word in flight.
    function void close_windows(realtime t);
      longint latest;
      bit holds;
      if (in_reset || !segment.started)
        return;
      holds = 1'b0;
      for (int p = 0; p < PLANES; p++)
        if (segment.has_word[p] && (!holds || segment.current[p] > latest)) begin
          latest = segment.current[p];
          holds = 1'b1;
        end
      if (!holds)
        return;
      for (int p = 0; p < PLANES; p++) begin
        spv_window w;

        // a plane whose words all came before the start window sits in S
        if (!segment.plane_started[p]) begin
          segment.plane_started[p] = 1'b1;
          w = get_window(segment.current[p]);
          w.buffered[p] = 1'b1;
        end

        while (segment.current[p] <= latest) begin
          w = get_window(segment.current[p]);
          if (!segment.has_word[p])
            w.flag = 1'b1;
          segment.current[p]++;
          segment.has_word[p] = 1'b0;
          w = get_window(segment.current[p]);
          w.buffered[p] = 1'b1;
        end
      end
      update_closed(t);
    endfunction

    // Windows every plane has passed are ready for voting, in window order
    function void update_closed(realtime t);
      longint position;
      longint passed;
      passed = segment.current[0];
      for (int p = 1; p < PLANES; p++)
        if (segment.current[p] < passed)
          passed = segment.current[p];
      if (segment.windows.first(position)) begin
        do begin
          spv_window w;
          w = segment.windows[position];
          if (position >= passed)
            break;
          if (!w.processed && (w.buffered[0] || w.buffered[1] || w.buffered[2])) begin
            w.processed = 1'b1;
            w.closed_time = t;
            segment.order.push_back(w);
          end
        end while (segment.windows.next(position));
      end
    endfunction

    function void point_observed(logic [127:0] data, realtime t);
      point_t point;
      point.data = data;
      point.time_ns = t;
      observed.push_back(point);
    endfunction

    // Settings states that may have been live in [low, high]
    function void candidates(spv_segment s, realtime low, realtime high, ref int list[$]);
      list.delete();
      foreach (s.states[k]) begin
        bit begins_in_time;
        bit ends_in_time;
        begins_in_time = k == 0 || s.state_request[k] <= high;
        ends_in_time = k == s.states.size() - 1 || s.state_ack[k+1] >= low;
        if (begins_in_time && ends_in_time)
          list.push_back(k);
      end
    endfunction

    // Compare the observed space points with every segment; fills the expected counters
    function void finish(realtime now);
      int index;
      index = 0;
      windows_checked = 0;
      points_checked = 0;
      foreach (segments[s]) begin
        point_t points[$];
        while (index < observed.size() && observed[index].time_ns < segments[s].end_time) begin
          if (observed[index].time_ns >= segments[s].start_time)
            points.push_back(observed[index]);
          index++;
        end
        check_segment(segments[s], points, s == segments.size() - 1, now);
      end
    endfunction

    function void check_segment(spv_segment s, point_t points[$], bit last, realtime now);
      int next;
      int geometry_floor;
      int threshold_floor;
      bit interrupted;
      longint unsigned votes;
      longint unsigned votes_ceiling;
      longint unsigned drops;
      longint unsigned emitted;
      longint unsigned pairs_low;
      longint unsigned pairs_high;
      next = 0;
      geometry_floor = 0;
      threshold_floor = 0;
      interrupted = 1'b0;
      votes = 0;
      votes_ceiling = 0;
      drops = 0;
      emitted = 0;
      pairs_low = 0;
      pairs_high = 0;
      foreach (s.order[i]) begin
        spv_window w;
        logic [127:0] seen[$];
        realtime high;
        int geometry_list[$];
        int threshold_list[$];
        bit matched;
        bit partial;
        int best_geometry;
        int best_threshold;
        int unsigned best_drops;
        longint unsigned votes_low;
        longint unsigned votes_high;
        longint unsigned window_pairs_low;
        longint unsigned window_pairs_high;
        w = s.order[i];
        high = s.end_time < now ? s.end_time : now;
        if (next < points.size())
          high = points[next].time_ns;
        while (next < points.size() && int'(points[next].data[10:0]) == int'(w.window)) begin
          seen.push_back(points[next].data);
          next++;
        end
        if (interrupted && seen.size() > 0)
          error($sformatf("window %0d has space points after an interrupted window", w.window));
        candidates(s, w.closed_time, high, geometry_list);
        threshold_list = geometry_list;
        matched = 1'b0;
        partial = 1'b0;
        foreach (geometry_list[a]) begin
          if (geometry_list[a] < geometry_floor)
            continue;
          accumulator.vote_window(s.states[geometry_list[a]].geometry, w.hits_u, w.hits_v);
          foreach (threshold_list[b]) begin
            logic [127:0] expected[$];
            int unsigned wire_drops;
            bit same;
            bit prefix;
            if (threshold_list[b] < threshold_floor || threshold_list[b] < geometry_list[a])
              continue;
            accumulator.readout(w.window, w.flag, s.states[threshold_list[b]].threshold, w.hits_c, expected,
                                wire_drops);
            same = expected.size() == seen.size();
            prefix = seen.size() <= expected.size();
            foreach (seen[k])
              if (k < expected.size() && seen[k] !== expected[k]) begin
                same = 1'b0;
                prefix = 1'b0;
              end
            if (!same && !(s.ended_by_reset && prefix))
              continue;
            if (matched && partial && same)
              matched = 1'b0;
            if (!matched) begin
              matched = 1'b1;
              partial = !same;
              best_geometry = geometry_list[a];
              best_threshold = threshold_list[b];
              best_drops = wire_drops;
              votes_low = accumulator.votes;
              votes_high = accumulator.votes;
              window_pairs_low = accumulator.tolerance_pairs;
              window_pairs_high = accumulator.all_pairs;
            end else if (same || partial) begin
              if (accumulator.votes < votes_low)
                votes_low = accumulator.votes;
              if (accumulator.votes > votes_high)
                votes_high = accumulator.votes;
              if (accumulator.tolerance_pairs < window_pairs_low)
                window_pairs_low = accumulator.tolerance_pairs;
              if (accumulator.all_pairs > window_pairs_high)
                window_pairs_high = accumulator.all_pairs;
            end
          end
        end
        if (matched) begin
          windows_checked++;
          points_checked += seen.size();
        end
        if (matched && i >= s.clear_index) begin
          votes += votes_low;
          votes_ceiling += votes_high;
          pairs_low += window_pairs_low;
          pairs_high += window_pairs_high;
          emitted += seen.size();
        end
        if (!matched) begin
          error($sformatf("window %0d: %0d space points seen match no settings (%0d geometry and %0d threshold candidates)",
                          w.window, seen.size(), geometry_list.size(), threshold_list.size()));
          report_difference(w, seen, s, geometry_list, threshold_list);
          continue;
        end
        if (partial)
          interrupted = 1'b1;
        geometry_floor = best_geometry;
        threshold_floor = best_threshold;
        if (i >= s.clear_index)
          drops += best_drops;
      end
      if (next < points.size())
        error($sformatf("%0d unexpected space points, first: %s", points.size() - next,
                        point_text(points[next].data)));
      if (!last)
        return;

      // Counters of the live segment since its last clear
      expected_min.delete();
      expected_max.delete();
      for (int a = 'h10; a <= 'h19; a++) begin
        expected_min[a] = s.counters.exists(a) ? s.counters[a] : 0;
        expected_max[a] = expected_min[a];
      end
      expected_min[A_WIRE_DROPS] = drops;
      expected_max[A_WIRE_DROPS] = drops;
      expected_min[A_WINDOWS] = s.order.size() - s.clear_index;
      expected_max[A_WINDOWS] = s.order.size() - s.clear_index;
      expected_min[A_SPACE_POINTS] = emitted;
      expected_max[A_SPACE_POINTS] = emitted;
      expected_min[A_VOTES] = votes;
      expected_max[A_VOTES] = votes_ceiling;
      checks_min = pairs_low;
      checks_max = pairs_high;
    endfunction

    function void report_difference(spv_window w, logic [127:0] seen[$], spv_segment s, int geometry_list[$],
                                     int threshold_list[$]);
      logic [127:0] expected[$];
      int unsigned wire_drops;
      if (errors > max_errors)
        return;
      accumulator.vote_window(s.states[geometry_list[0]].geometry, w.hits_u, w.hits_v);
      accumulator.readout(w.window, w.flag, s.states[threshold_list[$]].threshold, w.hits_c, expected,
                          wire_drops);
      $display("  window %0d: hits U %0d V %0d C %0d, flag %0b, expected %0d points, seen %0d",
               w.window, w.hits_u.size(), w.hits_v.size(), w.hits_c.size(), w.flag, expected.size(),
               seen.size());
      for (int k = 0; k < seen.size() || k < expected.size(); k++) begin
        if (k < seen.size() && k < expected.size() && seen[k] === expected[k])
          continue;
        if (k < expected.size())
          $display("  expected [%0d] %s", k, point_text(expected[k]));
        if (k < seen.size())
          $display("  seen     [%0d] %s", k, point_text(seen[k]));
        break;
      end
    endfunction
  endclass

endpackage
