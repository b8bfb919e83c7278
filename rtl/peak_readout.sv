// Peak readout of one window. The C hits are read in buffer order, one every other cycle,
// timed so that each lookup reaches the banks in an odd slot. The returned entry is checked
// against the window's tag and the threshold, and a passing hit becomes a space point. A read
// is issued only when the output stage has room for every point already in flight, so a
// stalled sp_ready never drops a point.
module peak_readout
  import spv_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic slot_phase,

  // window start from the sequencer
  input  logic start,
  input  logic [WINDOW_BITS-1:0] window,
  input  logic [TAG_BITS-1:0] tag,
  input  logic flag,                 // some plane overflowed or timed out in this window
  input  logic c_select,
  input  logic [HIT_COUNT_BITS-1:0] c_count,
  input  logic [COUNT_BITS-1:0] threshold,     // captured at start
  output logic done,                 // last space point of the window has left sp_data
  output logic [GROUP_BITS:0] group_done,      // groups below this are passed

  // C buffer read port (data valid two cycles after read_enable)
  output logic c_read_enable,
  output logic c_read_select,
  output logic [HIT_INDEX_BITS-1:0] c_read_index,
  input  logic [HIT_BITS-1:0] c_read_data,

  // lookups, broadcast to the banks
  output logic [BANKS-1:0] lookup_valid,
  output logic [BANK_ADDR_BITS-1:0] lookup_address,
  output logic [1:0] lookup_entry,
  input  logic [BANKS-1:0] lookup_result_valid,
  input  entry_t [BANKS-1:0] lookup_result,

  // space point output
  output logic sp_valid,
  output logic [SP_BITS-1:0] sp_data,
  input  logic sp_ready,

  // statistics
  input  logic counters_clear,
  output logic wire_drop,            // pulse per dropped C hit
  output logic point_emitted,        // pulse per space point transferred
  output logic [3:0] latency_max     // largest C-read to sp_valid distance, cleared by counters_clear
);

  logic active;

  // Output stage: four queued points, the skid register and the sp_data register. A read
  // reserves its place when it is issued and gives it back when the hit is dropped or fails
  // the threshold.
  localparam int QUEUE_DEPTH = 4;
  localparam int CAPACITY = QUEUE_DEPTH + 2;

  // point payload without the per-window fields
  typedef struct packed {
    logic [OFFSET_BITS-1:0] offset;
    logic [8:0] wire_number;
    logic [CHARGE_BITS-1:0] charge;
    logic [COUNT_BITS-1:0] count;
    logic [SUM_BITS-1:0] sum;
  } point_t;

  // hit waiting for its lookup result
  typedef struct packed {
    logic [OFFSET_BITS-1:0] offset;
    logic [8:0] wire_number;
    logic [CHARGE_BITS-1:0] charge;
    logic [3:0] stamp;
  } pending_t;

  logic [COUNT_BITS-1:0] threshold_held;
  logic [HIT_COUNT_BITS-1:0] read_count;
  logic [2:0] outstanding;
  logic [2:0] queue_count;
  logic issue;
  logic skid_valid;
  logic all_read;
  logic finish;
  logic resolve_drop;
  logic resolve_result;

  // C hit reads
  assign all_read = read_count == c_count;
  assign issue = active && !all_read && slot_phase
                 && ((4'(outstanding) + 4'(queue_count) + 4'(skid_valid) + 4'(sp_valid)) < 4'(CAPACITY));
  assign finish = active && all_read && (outstanding == '0) && (queue_count == '0) && !skid_valid && !sp_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      done <= 1'b0;
      read_count <= '0;
      c_read_enable <= 1'b0;
      outstanding <= '0;
    end else begin
      done <= finish;
      c_read_enable <= issue;
      if (start && !active) begin
        active <= 1'b1;
        read_count <= '0;
      end else if (finish) begin
        active <= 1'b0;
      end
      if (issue) begin
        read_count <= read_count + 1'b1;
      end
      outstanding <= outstanding + 3'(issue) - 3'(resolve_drop) - 3'(resolve_result);
    end
  end

  always_ff @(posedge clk) begin
    if (start && !active) begin
      threshold_held <= threshold;
    end
    if (issue) begin
      c_read_select <= c_select;
      c_read_index <= read_count[HIT_INDEX_BITS-1:0];
    end
  end

  // read data arrives two cycles after the read
  logic read_sent;
  logic read_arrived;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_sent <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_sent <= c_read_enable;
      read_arrived <= read_sent;
    end
  end

  // cycle stamp for the latency figure
  logic [3:0] cycle;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 1'b1;
    end
  end

  // wire check and lookup launch
  logic [WIRE_BITS-1:0] hit_wire;
  logic [OFFSET_BITS-1:0] hit_offset;
  logic in_range;
  logic launch;

  assign hit_wire = c_read_data[HIT_WIRE_LSB +: WIRE_BITS];
  assign hit_offset = c_read_data[HIT_TICK_LSB +: OFFSET_BITS];
  assign in_range = hit_wire[WIRE_BITS-1:9] == '0;
  assign launch = read_arrived && in_range;
  assign resolve_drop = read_arrived && !in_range;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= '0;
      wire_drop <= 1'b0;
    end else begin
      lookup_valid <= '0;
      if (launch) begin
        lookup_valid[hit_wire[3:0]] <= 1'b1;
      end
      wire_drop <= resolve_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      lookup_address <= {hit_wire[8:4], hit_offset[4:2]};
      lookup_entry <= hit_offset[1:0];
    end
  end

  // hits in flight between lookup and result, at most three
  pending_t [3:0] pending;
  logic [1:0] pending_write;
  logic [1:0] pending_read;
  logic [2:0] pending_count;
  pending_t head;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_write <= '0;
      pending_read <= '0;
      pending_count <= '0;
    end else begin
      if (launch) begin
        pending_write <= pending_write + 1'b1;
      end
      if (resolve_result) begin
        pending_read <= pending_read + 1'b1;
      end
      pending_count <= pending_count + 3'(launch) - 3'(resolve_result);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      pending[pending_write] <= '{
        offset: hit_offset,
        wire_number: hit_wire[8:0],
        charge: c_read_data[HIT_CHARGE_LSB +: CHARGE_BITS],
        stamp: cycle
      };
    end
  end

  assign head = pending[pending_read];

  // Result register. The results come registered from banks along the whole strip, zero
  // from every bank but the one that answers, so only an OR is done in the arrival cycle.
  entry_t arrived;
  entry_t result;
  logic result_valid;

  always_comb begin
    arrived = '0;
    for (int b = 0; b < BANKS; b++) begin
      arrived = arrived | lookup_result[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= |lookup_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result <= arrived;
  end

  // result check: a stale tag reads as zero
  logic tag_match;
  logic emit;
  point_t point;

  assign resolve_result = result_valid;
  assign tag_match = result.tag == tag;
  assign point.offset = head.offset;
  assign point.wire_number = head.wire_number;
  assign point.charge = head.charge;
  assign point.count = tag_match ? result.count : '0;
  assign point.sum = tag_match ? result.sum : '0;
  assign emit = resolve_result && (point.count >= threshold_held);

  // group progress for the vote interlock
  logic [GROUP_BITS-1:0] read_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_group <= '0;
      group_done <= 4'd8;
    end else begin
      if (start && !active) begin
        read_group <= '0;
      end else if (read_arrived) begin
        read_group <= hit_offset[4:2];
      end
      if (!active || finish) begin
        group_done <= (start && !active) ? 4'd0 : 4'd8;
      end else if (pending_count != '0) begin
        group_done <= {1'b0, head.offset[4:2]};
      end else begin
        group_done <= {1'b0, read_group};
      end
    end
  end

  // Output stage: queue, skid register and the sp_data register. The queue hands its head
  // (or a passing point, when it is empty) on whenever the skid register is empty, a
  // registered condition. sp_data takes a point only while sp_valid is low, so a transfer
  // leaves one cycle without a point, and sp_ready reaches nothing but sp_valid and the
  // transfer count. Loads selected by sp_ready needed a tree of 60 loads behind the port, and
  // the port's budget does not cover it. The readout reads one C hit every other cycle, so
  // one point every other cycle keeps up.
  point_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic hand_valid;
  logic hand_over;
  logic bypass;
  logic push;
  point_t hand_point;
  point_t skid_point;
  logic output_free;

  assign hand_valid = (queue_count != '0) || emit;
  assign hand_over = hand_valid && !skid_valid;
  assign bypass = hand_over && (queue_count == '0);
  assign push = emit && !bypass;
  assign hand_point = (queue_count != '0) ? queue[queue_read] : point;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (hand_over && (queue_count != '0)) begin
        queue_read <= queue_read + 1'b1;
      end
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      queue_count <= queue_count + 3'(push) - 3'(hand_over && (queue_count != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= point;
    end
  end

  // Skid register: takes every handed point, and keeps it when sp_data cannot take it
  assign output_free = !sp_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (hand_over) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_over) begin
      skid_point <= hand_point;
    end
  end

  // sp_data register, fed from the skid register first
  logic [56:0] point_data;
  logic [56:0] skid_data;
  logic [56:0] hand_data;

  function automatic logic [56:0] point_word(input point_t value);
    return {value.sum == '1, value.count == '1, flag, value.sum, value.count, value.charge,
            value.wire_number, value.offset, window};
  endfunction

  assign skid_data = point_word(skid_point);
  assign hand_data = point_word(hand_point);

  always_ff @(posedge clk) begin
    if (reset) begin
      sp_valid <= 1'b0;
      point_emitted <= 1'b0;
    end else begin
      point_emitted <= sp_valid && sp_ready;
      sp_valid <= output_free ? (skid_valid || hand_over) : !sp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (skid_valid || hand_valid)) begin
      point_data <= skid_valid ? skid_data : hand_data;
    end
  end

  assign sp_data = {{(SP_BITS - 57){1'b0}}, point_data};

  // Latency of points that went straight into sp_data, taken a cycle later. The stamp was
  // taken when the read data arrived, two cycles after the macro sampled the read.
  logic [3:0] latency;
  logic [3:0] direct_latency;
  logic direct;

  assign latency = cycle - head.stamp + 4'd2;

  always_ff @(posedge clk) begin
    if (reset || counters_clear) begin
      direct <= 1'b0;
    end else begin
      direct <= bypass && output_free;
    end
    direct_latency <= latency;
  end

  always_ff @(posedge clk) begin
    if (reset || counters_clear) begin
      latency_max <= '0;
    end else if (direct && (direct_latency > latency_max)) begin
      latency_max <= direct_latency;
    end
  end

endmodule
