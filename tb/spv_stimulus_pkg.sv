// Hit streams of the testbench scenarios
package spv_stimulus_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import spv_model_pkg::*;

  localparam int PLANE_U = 0;
  localparam int PLANE_V = 1;
  localparam int PLANE_C = 2;

  // Tracks of the track shower, one row per window from 221: c, dc, y and dy of each of four tracks, with the
  // slopes in hundredths of a wire per tick
  localparam int TRACK_SHOWER_FIRST = 221;
  localparam int TRACK_SHOWER_WINDOWS = 20;
  localparam int TRACK_SHOWER [TRACK_SHOWER_WINDOWS][4][4] = '{
    '{'{152, 13, 124, -17}, '{159, 4, 32, -27}, '{152, -18, 20, -26}, '{151, -20, 133, 12}},
    '{'{150, -5, 108, 0}, '{157, -3, 118, -19}, '{157, -7, 111, -13}, '{159, -4, 105, 24}},
    '{'{153, 6, 62, 29}, '{162, 17, 133, 5}, '{162, -1, 133, 28}, '{161, 1, 70, 26}},
    '{'{162, -2, 121, 14}, '{160, 5, 123, -11}, '{154, -18, 116, 3}, '{150, -18, 75, 15}},
    '{'{154, -3, 51, -6}, '{160, -16, 78, 1}, '{159, 15, 82, -24}, '{159, 4, 116, 9}},
    '{'{160, -2, 131, -7}, '{162, 18, 56, 2}, '{156, 20, 65, -13}, '{159, -6, 139, -26}},
    '{'{159, 17, 146, -8}, '{151, 2, 62, 11}, '{151, 20, 94, -15}, '{155, -19, 77, 25}},
    '{'{157, 0, 50, 24}, '{162, 7, 38, 12}, '{150, -9, 139, -7}, '{151, -5, 121, -21}},
    '{'{160, 2, 43, -17}, '{160, -10, 91, 13}, '{159, -17, 86, -10}, '{153, 13, 40, 8}},
    '{'{159, 18, 20, -18}, '{156, -13, 88, 4}, '{156, 6, 92, -29}, '{159, 1, 148, 6}},
    '{'{159, 19, 132, -26}, '{161, -15, 149, -19}, '{153, 1, 30, 25}, '{161, 11, 27, -9}},
    '{'{150, 2, 120, 18}, '{155, -18, 131, -22}, '{159, 0, 69, 4}, '{155, -4, 127, 6}},
    '{'{151, -13, 40, 13}, '{162, 3, 145, 24}, '{152, -14, 134, 6}, '{152, -7, 49, 9}},
    '{'{162, 18, 45, -2}, '{160, 20, 77, -29}, '{160, 6, 124, -12}, '{157, 6, 30, -23}},
    '{'{160, 7, 125, 26}, '{159, 3, 45, -8}, '{155, -20, 48, -13}, '{162, 20, 41, -21}},
    '{'{153, -16, 27, -15}, '{154, 8, 128, 13}, '{159, -15, 124, -15}, '{151, 5, 132, 16}},
    '{'{153, -8, 119, -13}, '{158, -16, 56, 30}, '{151, 5, 33, -28}, '{152, 18, 58, 6}},
    '{'{150, -4, 84, 24}, '{157, -12, 139, 22}, '{158, -13, 138, 26}, '{158, -1, 121, -7}},
    '{'{155, 9, 38, 12}, '{151, 3, 132, -15}, '{156, -17, 48, -18}, '{151, 3, 64, 21}},
    '{'{151, -2, 80, 4}, '{153, 2, 95, -25}, '{162, 18, 49, -11}, '{160, 0, 104, 25}}
  };

  class spv_stimulus;
    logic [63:0] stream_u [$];
    logic [63:0] stream_v [$];
    logic [63:0] stream_c [$];
    longint pushed [3];
    int unsigned state;

    function new(int unsigned seed);
      state = seed;
      for (int p = 0; p < 3; p++)
        pushed[p] = 0;
    endfunction

    function int unsigned xorshift();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned tick_of(int window, int offset);
      return ((window & 2047) * 32 + offset) & 16'hFFFF;
    endfunction

    function void push(int plane, logic [63:0] word);
      case (plane)
        PLANE_U: stream_u.push_back(word);
        PLANE_V: stream_v.push_back(word);
        default: stream_c.push_back(word);
      endcase
      pushed[plane]++;
    endfunction

    function logic [63:0] pop(int plane);
      case (plane)
        PLANE_U: return stream_u.pop_front();
        PLANE_V: return stream_v.pop_front();
        default: return stream_c.pop_front();
      endcase
    endfunction

    function int left(int plane);
      case (plane)
        PLANE_U: return stream_u.size();
        PLANE_V: return stream_v.size();
        default: return stream_c.size();
      endcase
    endfunction

    function void push_hit(int plane, int window, int offset, int wire_number, int charge);
      push(plane, make_word(wire_number, tick_of(window, offset), charge));
    endfunction

    function void push_marker(int plane, int window, int offset = 0);
      push(plane, make_word(0, tick_of(window, offset), 0, 1'b1));
    endfunction

    // Words of one plane at the offsets given, in that order: hits on random wires, or markers
    function void push_offsets(int plane, int window, int offsets[$], bit markers = 1'b0);
      foreach (offsets[i])
        if (markers)
          push_marker(plane, window, offsets[i]);
        else
          push_hit(plane, window, offsets[i], $urandom_range(511), $urandom_range(199, 20));
    endfunction

    function int size();
      return stream_u.size() + stream_v.size() + stream_c.size();
    endfunction

    // Dense shower: four slow tracks and noise, four hits per tick on every plane
    function void shower_window(int window);
      int c_start [4];
      int h [4];
      int step [4];
      for (int k = 0; k < 4; k++) begin
        c_start[k] = 110 + int'(xorshift() % 290);
        h[k] = int'(xorshift() % 401) - 200;
        step[k] = int'(xorshift() % 3) - 1;
      end
      for (int o = 0; o < 32; o++) begin
        for (int k = 0; k < 4; k++) begin
          int c;
          int u;
          int v;
          int wire_number;
          c = c_start[k] + ((step[k] * o) >>> 2);
          u = c + (h[k] >>> 1);
          v = u - h[k];
          wire_number = (xorshift() % 100 < 70) ? u : int'(xorshift() % 512);
          push_hit(PLANE_U, window, o, wire_number, 20 + int'(xorshift() % 180));
          wire_number = (xorshift() % 100 < 70) ? v : int'(xorshift() % 512);
          push_hit(PLANE_V, window, o, wire_number, 20 + int'(xorshift() % 180));
          wire_number = (xorshift() % 100 < 70) ? ((u + v + 1) >>> 1) : int'(xorshift() % 512);
          push_hit(PLANE_C, window, o, wire_number, 20 + int'(xorshift() % 180));
        end
      end
    endfunction

    // Track position at an offset, floored below zero as well
    function int track_position(int start, int slope, int offset);
      int numerator;
      numerator = 100 * start + slope * offset;
      return numerator >= 0 ? numerator / 100 : -((99 - numerator) / 100);
    endfunction

    // Four straight tracks, one hit of each on every plane at every offset. U sits on c + y and V on c - y, so a
    // track's U and V hits of one tick cross on its own collection wire.
    function void track_window(int window, int tracks [4][4]);
      for (int o = 0; o < 32; o++)
        for (int k = 0; k < 4; k++) begin
          int c;
          int y;
          c = track_position(tracks[k][0], tracks[k][1], o);
          y = track_position(tracks[k][2], tracks[k][3], o);
          push_hit(PLANE_U, window, o, c + y, $urandom_range(1200, 200));
          push_hit(PLANE_V, window, o, c - y, $urandom_range(1200, 200));
          push_hit(PLANE_C, window, o, c, $urandom_range(65535));
        end
    endfunction

    // Random hits spread over the window; most collection hits sit on a U-V crossing
    function void random_window(int window, int u_hits, int v_hits, int c_hits, int charge_low = 20,
                                int charge_high = 199, int c_wire_limit = 512);
      int u_wire [$];
      int v_wire [$];
      for (int i = 0; i < u_hits; i++) begin
        u_wire.push_back($urandom_range(511));
        push_hit(PLANE_U, window, i * 32 / u_hits, u_wire[i], $urandom_range(charge_high, charge_low));
      end
      for (int i = 0; i < v_hits; i++) begin
        v_wire.push_back($urandom_range(511));
        push_hit(PLANE_V, window, i * 32 / v_hits, v_wire[i], $urandom_range(charge_high, charge_low));
      end
      for (int i = 0; i < c_hits; i++) begin
        int wire_number;
        wire_number = $urandom_range(c_wire_limit - 1);
        if (u_hits > 0 && v_hits > 0 && $urandom_range(99) < 65)
          wire_number = (u_wire[i * u_hits / c_hits] + v_wire[i * v_hits / c_hits] + 1) >> 1;
        push_hit(PLANE_C, window, i * 32 / c_hits, wire_number, $urandom_range(charge_high, charge_low));
      end
    endfunction

    // One hot bank: three V hits on one wire, U hits on a few offsets, collection hits on every offset
    function void hot_window(int window, int per_offset, int phase);
      for (int i = 0; i < 8 * per_offset; i++)
        push_hit(PLANE_U, window, (i / per_offset) * 4 + phase, $urandom_range(4095), $urandom_range(600, 10));
      for (int t = 0; t < 3; t++)
        push_hit(PLANE_V, window, 10 + t, 300, $urandom_range(600, 10));
      for (int o = 0; o < 32; o++) begin
        push_hit(PLANE_C, window, o, 300, $urandom_range(65535));
        if (o % 4 == 1)
          push_hit(PLANE_C, window, o, 301, 77);
      end
    endfunction

    // Every V hit on one tick, U and C hits around it
    function void one_tick_window(int window, int tick_offset, int u_hits, int u_first, int u_spread);
      for (int i = 0; i < u_hits; i++)
        push_hit(PLANE_U, window, u_first + i * u_spread / u_hits, $urandom_range(511), $urandom_range(199, 20));
      for (int i = 0; i < 128; i++)
        push_hit(PLANE_V, window, tick_offset, $urandom_range(511), $urandom_range(199, 20));
      for (int i = 0; i < u_hits; i++)
        push_hit(PLANE_C, window, u_first + i * u_spread / u_hits, $urandom_range(511), 5);
    endfunction

    // Every U hit votes with every V hit of two blocks, so its entry takes several merges (KU 1, tolerance 31)
    function void bank_sum_window(int window);
      for (int i = 0; i < 32; i++)
        push_hit(PLANE_U, window, i, 64 + i, $urandom_range(1000, 600));
      for (int j = 0; j < 32; j++)
        push_hit(PLANE_V, window, j, $urandom_range(511), $urandom_range(1000, 600));
      for (int i = 0; i < 32; i++)
        push_hit(PLANE_C, window, i, 64 + i, $urandom_range(65535));
    endfunction

    // V blocks of 16 for c = u + v and h = v (tolerance 0): a block with a few U partners, a block with one
    // U hit on all its entries, and two blocks that never vote. Twenty U hits at offset 20 vote into the
    // held bank, and the collection hits at offset 16 keep a readout in group 4.
    function void turnover_window(int window, int spacers, bit lead_block, int spacer_bank, int held_bank);
      int single;
      if (lead_block)
        for (int i = 0; i < 16; i++)
          push_hit(PLANE_V, window, 0, 256 + $urandom_range(255), $urandom_range(400, 10));
      for (int i = 0; i < 14; i++)
        push_hit(PLANE_V, window, 0, 256 + $urandom_range(255), $urandom_range(400, 10));
      push_hit(PLANE_V, window, 1, 0, $urandom_range(400, 10));
      push_hit(PLANE_V, window, 20, 0, $urandom_range(400, 10));
      for (int j = 0; j < 16; j++)
        push_hit(PLANE_V, window, 24, 16 * j, $urandom_range(400, 10));
      for (int j = 0; j < 32; j++)
        push_hit(PLANE_V, window, 25 + j / 16, 256 + $urandom_range(255), $urandom_range(400, 10));

      for (int i = 0; i < spacers; i++)
        push_hit(PLANE_U, window, 1, spacer_bank + 16 * i, $urandom_range(400, 10));
      for (int i = 0; i < 20; i++)
        push_hit(PLANE_U, window, 20, held_bank + 16 * i, $urandom_range(400, 10));
      single = held_bank + 16 * $urandom_range(15);
      push_hit(PLANE_U, window, 24, single, $urandom_range(400, 10));
      for (int i = 0; i < 4; i++)
        push_hit(PLANE_U, window, 25, $urandom_range(511), $urandom_range(400, 10));

      for (int i = 0; i < 90; i++)
        push_hit(PLANE_C, window, 16, $urandom_range(511), 5);
      for (int i = 0; i < 20; i++)
        push_hit(PLANE_C, window, 20, held_bank + 16 * i, 5);
      for (int j = 0; j < 16; j++)
        push_hit(PLANE_C, window, 24, single + 16 * j, 5);
    endfunction
  endclass

endpackage
