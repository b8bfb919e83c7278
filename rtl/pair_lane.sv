// Pair lane: checks one U hit against a run of V block entries, one pair per cycle.
// A task carries the U-side terms of one U hit and the run of entries (first to last) of
// one V block slot that lie within tick tolerance. The next task waits behind the active one,
// so a task change costs no cycle. Each pair goes through entry select, the two sums, and
// the bounds test with vote formation into a 4-entry vote FIFO, and the lane stalls only
// when that FIFO fills.
module pair_lane
  import spv_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // task from the scheduler (push only while task_ready)
  input  logic task_push,
  input  logic signed [28:0] task_wire_term,
  input  logic signed [28:0] task_height_term,
  input  logic [OFFSET_BITS-1:0] task_offset,
  input  logic [CHARGE_BITS-1:0] task_charge,
  input  logic task_slot,
  input  logic [3:0] task_first,
  input  logic [3:0] task_last,
  output logic task_ready,             // no task queued behind the active one
  output logic task_idle,              // neither an active nor a queued task
  output logic [1:0] slot_busy,        // a queued or active task reads this slot
  output logic idle,                   // no task, no pair in flight, FIFO empty

  // V block entries, index {slot, entry}
  input  logic [31:0][27:0] v_wire_term,
  input  logic [31:0][27:0] v_height_term,
  input  logic [31:0][CHARGE_BITS-1:0] v_charge,

  // working geometry
  input  logic signed [15:0] height_min,
  input  logic signed [15:0] height_max,
  input  logic [3:0] charge_shift,

  // vote FIFO head
  output logic lane_valid,
  output vote_t lane_vote,
  input  logic lane_pop,

  output logic pair_check
);

  localparam int FIFO_DEPTH = 4;

  // Local copies of the working geometry, to keep the broadcast nets to one load per lane.
  // They follow the scheduler's copy one cycle later, long before a window's first pair.
  logic signed [15:0] lane_height_min;
  logic signed [15:0] lane_height_max;
  logic [3:0] lane_charge_shift;

  always_ff @(posedge clk) begin
    lane_height_min <= height_min;
    lane_height_max <= height_max;
    lane_charge_shift <= charge_shift;
  end

  // Queued task
  logic next_valid;
  logic signed [28:0] next_wire_term;
  logic signed [28:0] next_height_term;
  logic [OFFSET_BITS-1:0] next_offset;
  logic [CHARGE_BITS-1:0] next_charge;
  logic next_slot;
  logic [3:0] next_first;
  logic [3:0] next_last;

  // Active task and its entry index
  logic active_valid;
  logic signed [28:0] active_wire_term;
  logic signed [28:0] active_height_term;
  logic [OFFSET_BITS-1:0] active_offset;
  logic [CHARGE_BITS-1:0] active_charge;
  logic active_slot;
  logic [3:0] active_entry;
  logic [3:0] active_last;

  // Select stage
  logic select_valid;
  logic signed [28:0] select_wire_term;
  logic signed [28:0] select_height_term;
  logic [OFFSET_BITS-1:0] select_offset;
  logic signed [27:0] select_v_wire_term;
  logic signed [27:0] select_v_height_term;
  logic [CHARGE_BITS-1:0] select_u_charge;
  logic [CHARGE_BITS-1:0] select_v_charge;

  // Sum stage
  logic sum_valid;
  logic signed [17:0] sum_wire;
  logic signed [17:0] sum_height;
  logic [CHARGE_BITS:0] sum_charge;
  logic [OFFSET_BITS-1:0] sum_offset;

  // Vote FIFO fill level, as a thermometer code (bit i: more than i votes held)
  logic [FIFO_DEPTH-1:0] fifo_fill;

  logic stall;
  logic emit;
  logic finish;
  logic take_next;

  assign emit = active_valid && !stall;
  assign finish = emit && (active_entry == active_last);
  assign take_next = next_valid && (!active_valid || finish);

  // A push always lands in the queued task, which keeps the scheduler's lane choice off the
  // active task's enables. With no active task the queued one moves on in this cycle, so
  // the queue can take a push then as well.
  assign task_ready = !next_valid || !active_valid;
  assign task_idle = !active_valid && !next_valid;
  assign slot_busy[0] = (active_valid && !active_slot) || (next_valid && !next_slot);
  assign slot_busy[1] = (active_valid && active_slot) || (next_valid && next_slot);
  assign idle = !active_valid && !next_valid && !select_valid && !sum_valid && !fifo_fill[0];

  // Task queue
  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (task_push) begin
      next_valid <= 1'b1;
    end else if (take_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (task_push) begin
      next_wire_term <= task_wire_term;
      next_height_term <= task_height_term;
      next_offset <= task_offset;
      next_charge <= task_charge;
      next_slot <= task_slot;
      next_first <= task_first;
      next_last <= task_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_valid <= 1'b0;
    end else if (take_next) begin
      active_valid <= 1'b1;
    end else if (finish) begin
      active_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      active_wire_term <= next_wire_term;
      active_height_term <= next_height_term;
      active_offset <= next_offset;
      active_charge <= next_charge;
      active_slot <= next_slot;
      active_entry <= next_first;
      active_last <= next_last;
    end else if (emit) begin
      active_entry <= active_entry + 4'd1;
    end
  end

  // Entry select
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (!stall) begin
      select_valid <= emit;
    end
  end

  // Data registers load on every cycle without a stall, valid or not, so their enable is the
  // stall flop alone.
  always_ff @(posedge clk) begin
    if (!stall) begin
      select_wire_term <= active_wire_term;
      select_height_term <= active_height_term;
      select_offset <= active_offset;
      select_v_wire_term <= v_wire_term[{active_slot, active_entry}];
      select_v_height_term <= v_height_term[{active_slot, active_entry}];
      select_u_charge <= active_charge;
      select_v_charge <= v_charge[{active_slot, active_entry}];
    end
  end

  // Sums and rounding (the rounding constant is already in the U-side term)
  logic signed [29:0] wire_total;
  logic signed [29:0] height_total;

  assign wire_total = 30'(select_wire_term) + 30'(select_v_wire_term);
  assign height_total = 30'(select_height_term) + 30'(select_v_height_term);

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else if (!stall) begin
      sum_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      sum_wire <= wire_total[29:12];
      sum_height <= height_total[29:12];
      sum_charge <= {1'b0, select_u_charge} + {1'b0, select_v_charge};
      sum_offset <= select_offset;
    end
  end

  // The stall is a flop so that the lane's enables do not wait for the FIFO count. It is set
  // when the sum stage will hold a pair and the FIFO would be full without a pop, so after a
  // pop it may hold the lane for one spare cycle. It also holds a pair that will not vote.
  logic sum_valid_next;
  logic vote_push;

  assign sum_valid_next = stall ? sum_valid : select_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= sum_valid_next && (vote_push ? fifo_fill[FIFO_DEPTH-2] : fifo_fill[FIFO_DEPTH-1]);
    end
  end

  // Bounds and vote formation
  logic wire_inside;
  logic height_inside;
  vote_t vote;
  logic [CHARGE_BITS:0] shifted_charge;

  assign wire_inside = (sum_wire[17:9] == 9'd0);
  assign height_inside = (sum_height >= 18'(lane_height_min)) && (sum_height <= 18'(lane_height_max));

  assign vote.bank = sum_wire[3:0];
  assign vote.address = {sum_wire[8:4], sum_offset[4:2]};
  assign vote.entry = sum_offset[1:0];

  // The charge shift is applied here rather than after the sum, since only vote data follows
  assign shifted_charge = sum_charge >> lane_charge_shift;
  assign vote.charge = (shifted_charge[CHARGE_BITS:SUM_BITS] != '0) ? '1 : shifted_charge[SUM_BITS-1:0];

  assign vote_push = sum_valid && !stall && wire_inside && height_inside;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_check <= 1'b0;
    end else begin
      pair_check <= sum_valid && !stall;
    end
  end

  // Vote FIFO: a head register and three entries behind it. The crossbar sees only the head
  // flops, and its pop reloads the head from the oldest entry, or from a vote pushed in the
  // same cycle when no entry waits. A write into the entries never depends on the pop: the
  // entry at the write pointer is free whenever a vote can be pushed (the lane stalls on full).
  localparam int STORE_DEPTH = FIFO_DEPTH - 1;

  logic head_valid;
  vote_t head_vote;
  vote_t [STORE_DEPTH-1:0] store_vote;
  logic [STORE_DEPTH-1:0] store_read;    // one-hot
  logic [STORE_DEPTH-1:0] store_write;   // one-hot
  vote_t store_head;
  logic store_empty;
  logic fifo_pop;
  logic head_load;
  logic store_take;
  logic store_give;

  assign head_valid = fifo_fill[0];
  assign store_empty = !fifo_fill[1];
  assign fifo_pop = lane_pop && head_valid;
  assign head_load = fifo_pop || !head_valid;
  assign store_give = fifo_pop && !store_empty;
  assign store_take = vote_push && head_valid && !(fifo_pop && store_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      store_read <= STORE_DEPTH'(1);
      store_write <= STORE_DEPTH'(1);
      fifo_fill <= '0;
    end else begin
      if (store_give) begin
        store_read <= {store_read[STORE_DEPTH-2:0], store_read[STORE_DEPTH-1]};
      end
      if (store_take) begin
        store_write <= {store_write[STORE_DEPTH-2:0], store_write[STORE_DEPTH-1]};
      end
      if (vote_push && !fifo_pop) begin
        fifo_fill <= {fifo_fill[FIFO_DEPTH-2:0], 1'b1};
      end else if (fifo_pop && !vote_push) begin
        fifo_fill <= {1'b0, fifo_fill[FIFO_DEPTH-1:1]};
      end
    end
  end

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (store_read[i]) begin
        store_head = store_head | store_vote[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_vote <= store_empty ? vote : store_head;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (vote_push && head_valid && store_write[i]) begin
        store_vote[i] <= vote;
      end
    end
  end

  assign lane_valid = head_valid;
  assign lane_vote = head_vote;

endmodule
