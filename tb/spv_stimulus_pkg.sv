// Hit streams of the testbench scenarios
package spv_stimulus_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import spv_model_pkg::*;

  localparam int PLANE_U = 0;
  localparam int PLANE_V = 1;
  localparam int PLANE_C = 2;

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
  endclass

endpackage
