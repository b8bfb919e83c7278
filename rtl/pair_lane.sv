// Pair lane: checks one U hit against a run of V block entries, one pair per cycle.
// A task carries the U-side terms of one U hit and the run of entries (first to last) of
// one V block slot that lie within tick tolerance. The next task waits behind the active one,
// so a task change costs no cycle. Each pair goes through entry select, the carries of the
// lower sum bits, the upper sums, and the bounds test with vote formation, into a 4-entry
// vote FIFO, and the lane stalls only when that FIFO fills.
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
  output vote_t lane_vote,
  output logic [BANKS-1:0] lane_request,   // one-hot bank of a valid head vote, else 0
  input  logic lane_pop,

  output logic pair_check
);

  localparam int FIFO_DEPTH = 4;

  // Local copies of the working geometry, to keep the broadcast nets to one load per lane.
  // They follow the scheduler's copy one cycle later, long before a window's first pair.
  // The scheduler's copy changes only at a window start, when every lane has been without a
  // task for a while, so the copies load only in cycles without a task.
  logic signed [15:0] lane_height_min;
  logic signed [15:0] lane_height_max;
  logic [3:0] lane_charge_shift;

  always_ff @(posedge clk) begin
    if (task_idle) begin
      lane_height_min <= height_min;
      lane_height_max <= height_max;
      lane_charge_shift <= charge_shift;
    end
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
  logic active_at_last;
  logic [31:0] active_pick;            // one-hot {slot, entry}

  // Select stage
  logic select_valid;
  logic signed [28:0] select_wire_term;
  logic signed [28:0] select_height_term;
  logic [OFFSET_BITS-1:0] select_offset;
  logic signed [27:0] select_v_wire_term;
  logic signed [27:0] select_v_height_term;
  logic [CHARGE_BITS-1:0] select_u_charge;
  logic [CHARGE_BITS-1:0] select_v_charge;

  // Carry stage
  logic carry_valid;
  logic signed [16:0] carry_wire_term;
  logic signed [15:0] carry_v_wire_term;
  logic carry_wire;
  logic signed [16:0] carry_height_term;
  logic signed [15:0] carry_v_height_term;
  logic carry_height;
  logic [CHARGE_BITS-9:0] carry_u_charge;
  logic [CHARGE_BITS-9:0] carry_v_charge;
  logic [8:0] carry_charge_low;
  logic [OFFSET_BITS-1:0] carry_offset;

  // Sum stage
  logic sum_valid;
  logic signed [17:0] sum_wire;
  logic signed [17:0] sum_height;
  logic [CHARGE_BITS:0] sum_charge;
  logic [OFFSET_BITS-1:0] sum_offset;

  // Check stage
  logic check_valid;
  logic check_inside;
  vote_t check_vote;

  // Vote FIFO fill level, as a thermometer code (bit i: more than i votes held)
  logic [FIFO_DEPTH-1:0] fifo_fill;

  logic stall;
  logic emit;
  logic finish;
  logic take_next;

  assign emit = active_valid && !stall;
  assign finish = emit && active_at_last;
  assign take_next = next_valid && (!active_valid || finish);

  // A push always lands in the queued task, which keeps the scheduler's lane choice off the
  // active task's enables. With no active task the queued one moves on in this cycle, so
  // the queue can take a push then as well.
  assign task_ready = !next_valid || !active_valid;
  assign task_idle = !active_valid && !next_valid;
  assign slot_busy[0] = (active_valid && !active_slot) || (next_valid && !next_slot);
  assign slot_busy[1] = (active_valid && active_slot) || (next_valid && next_slot);
  assign idle = !active_valid && !next_valid && !select_valid && !carry_valid && !sum_valid
                && !check_valid && !fifo_fill[0];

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
      active_at_last <= (next_first == next_last);
      active_pick <= 32'd1 << {next_slot, next_first};
    end else if (emit) begin
      active_entry <= active_entry + 4'd1;
      active_at_last <= (active_entry + 4'd1 == active_last);
      active_pick <= active_pick << 1;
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

  // The entry's V terms through an AND-OR tree on the one-hot pick. A task never runs past
  // entry 15 of its slot, so the pick never shifts across slots.
  logic [27:0] picked_wire_term;
  logic [27:0] picked_height_term;
  logic [CHARGE_BITS-1:0] picked_charge;

  always_comb begin
    picked_wire_term = '0;
    picked_height_term = '0;
    picked_charge = '0;
    for (int e = 0; e < 32; e++) begin
      picked_wire_term = picked_wire_term | ({28{active_pick[e]}} & v_wire_term[e]);
      picked_height_term = picked_height_term | ({28{active_pick[e]}} & v_height_term[e]);
      picked_charge = picked_charge | ({CHARGE_BITS{active_pick[e]}} & v_charge[e]);
    end
  end

  // Data registers load only with a valid pair and no stall, both flops
  always_ff @(posedge clk) begin
    if (emit) begin
      select_wire_term <= active_wire_term;
      select_height_term <= active_height_term;
      select_offset <= active_offset;
      select_v_wire_term <= picked_wire_term;
      select_v_height_term <= picked_height_term;
      select_u_charge <= active_charge;
      select_v_charge <= picked_charge;
    end
  end

  // Carry stage: the lower 12 bits of each term sum are reduced to their carry, the lower
  // byte of the charge sum is added, and the upper bits wait for the sum stage. The rounding
  // constant is already in the U-side term.
  logic [12:0] wire_lower;
  logic [12:0] height_lower;
  logic [8:0] charge_lower;

  assign wire_lower = {1'b0, select_wire_term[11:0]} + {1'b0, select_v_wire_term[11:0]};
  assign height_lower = {1'b0, select_height_term[11:0]} + {1'b0, select_v_height_term[11:0]};
  assign charge_lower = {1'b0, select_u_charge[7:0]} + {1'b0, select_v_charge[7:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_valid <= 1'b0;
    end else if (!stall) begin
      carry_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid && !stall) begin
      carry_wire_term <= select_wire_term[28:12];
      carry_v_wire_term <= select_v_wire_term[27:12];
      carry_wire <= wire_lower[12];
      carry_height_term <= select_height_term[28:12];
      carry_v_height_term <= select_v_height_term[27:12];
      carry_height <= height_lower[12];
      carry_u_charge <= select_u_charge[CHARGE_BITS-1:8];
      carry_v_charge <= select_v_charge[CHARGE_BITS-1:8];
      carry_charge_low <= charge_lower;
      carry_offset <= select_offset;
    end
  end

  // Sums: integer parts only, with the carries from below. Each is a carry-select add of
  // three 6-bit parts.
  function automatic logic [17:0] upper_sum(input logic signed [16:0] first,
                                            input logic signed [15:0] second, input logic carry);
    logic [17:0] left;
    logic [17:0] right;
    logic [6:0] low;
    logic [6:0] middle;
    logic [6:0] middle_carried;
    logic [5:0] high;
    logic [5:0] high_carried;
    logic middle_carry;

    left = 18'(first);
    right = 18'(second);
    low = {1'b0, left[5:0]} + {1'b0, right[5:0]} + 7'(carry);
    middle = {1'b0, left[11:6]} + {1'b0, right[11:6]};
    middle_carried = {1'b0, left[11:6]} + {1'b0, right[11:6]} + 7'd1;
    high = left[17:12] + right[17:12];
    high_carried = left[17:12] + right[17:12] + 6'd1;
    middle_carry = low[6] ? middle_carried[6] : middle[6];
    return {middle_carry ? high_carried : high, low[6] ? middle_carried[5:0] : middle[5:0], low[5:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else if (!stall) begin
      sum_valid <= carry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (carry_valid && !stall) begin
      sum_wire <= upper_sum(carry_wire_term, carry_v_wire_term, carry_wire);
      sum_height <= upper_sum(carry_height_term, carry_v_height_term, carry_height);
      sum_charge <= {9'(carry_u_charge) + 9'(carry_v_charge) + 9'(carry_charge_low[8]), carry_charge_low[7:0]};
      sum_offset <= carry_offset;
    end
  end

  // Bounds and vote formation
  logic wire_inside;
  logic height_inside;
  vote_t vote;
  logic [CHARGE_BITS:0] shifted_charge;

  assign wire_inside = (sum_wire[17:9] == 9'd0);
  // The height bounds are compared in three 6-bit parts, the upper one signed
  function automatic logic at_least(input logic [17:0] value, input logic [17:0] bound);
    logic high_greater;
    logic high_equal;
    logic middle_greater;
    logic middle_equal;
    high_greater = $signed(value[17:12]) > $signed(bound[17:12]);
    high_equal = value[17:12] == bound[17:12];
    middle_greater = value[11:6] > bound[11:6];
    middle_equal = value[11:6] == bound[11:6];
    return high_greater || (high_equal && (middle_greater || (middle_equal && (value[5:0] >= bound[5:0]))));
  endfunction

  assign height_inside = at_least(sum_height, 18'(lane_height_min)) && at_least(18'(lane_height_max), sum_height);

  assign vote.bank = sum_wire[3:0];
  assign vote.address = {sum_wire[8:4], sum_offset[4:2]};
  assign vote.entry = sum_offset[1:0];

  // The charge shift is applied here rather than after the sum, since only vote data follows
  assign shifted_charge = sum_charge >> lane_charge_shift;
  assign vote.charge = (shifted_charge[CHARGE_BITS:SUM_BITS] != '0) ? '1 : shifted_charge[SUM_BITS-1:0];

  // Check stage: the formed vote and its bounds result, so the FIFO starts from flops
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else if (!stall) begin
      check_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && !stall) begin
      check_inside <= wire_inside && height_inside;
      check_vote <= vote;
    end
  end

  // The stall is a flop so that the lane's enables do not wait for the FIFO count. It is set
  // when the check stage will hold a pair and the FIFO would be full without a pop, so after a
  // pop it may hold the lane for one spare cycle. It also holds a pair that will not vote.
  logic check_valid_next;
  logic vote_push;

  assign check_valid_next = stall ? check_valid : sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= check_valid_next && (vote_push ? fifo_fill[FIFO_DEPTH-2] : fifo_fill[FIFO_DEPTH-1]);
    end
  end

  assign vote_push = check_valid && !stall && check_inside;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_check <= 1'b0;
    end else begin
      pair_check <= check_valid && !stall;
    end
  end

  // Vote FIFO: a head register and three entries behind it. The crossbar sees only the head
  // flops, and its pop reloads the head from the oldest entry, or from a vote pushed in the
  // same cycle when no entry waits. A write into the entries never depends on the pop.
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

  // The crossbar's request is kept in flops of its own, the head's bank one-hot and qualified
  // by the head being valid, because the pop comes back from the crossbar in the same cycle.
  // A loaded head is valid when an entry waits or a vote is pushed.
  vote_t head_next;
  logic [BANKS-1:0] head_request;

  assign head_next = store_empty ? check_vote : store_head;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_vote <= head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_request <= '0;
    end else if (head_load) begin
      for (int b = 0; b < BANKS; b++) begin
        head_request[b] <= (!store_empty || vote_push) && (head_next.bank == 4'(b));
      end
    end
  end

  // The entry at the write pointer is written with every pair that leaves the check stage,
  // whether it votes or not, so the write enable comes from flops. A pair that does not vote
  // leaves the pointer where it is, and the entry is free, because the lane stalls on a full FIFO.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (check_valid && !stall && store_write[i]) begin
        store_vote[i] <= check_vote;
      end
    end
  end

  assign lane_vote = head_vote;
  assign lane_request = head_request;

endmodule
