// Pair scheduler: feeds the pair lanes with (U hit, V block) tasks for one window.
// V hits are loaded in blocks of 16 into two slots of flops, each entry with its V-side
// products, and the work runs block by block: for block k the U hits are read in order from
// the first one that can reach block k, and every U hit whose tick range meets the block
// becomes one task carrying its U-side terms and the run of in-range entries. Block k is
// dropped and block k+2 loaded in its slot once no lane or queued task still reads it.
module pair_scheduler
  import spv_pkg::*;
#(
  parameter int N_LANES = 6
) (
  input  logic clk,
  input  logic reset,

  // window start from the sequencer
  input  logic start,
  input  geometry_t geometry,        // captured at start (working copy)
  input  logic u_select,             // which U buffer
  input  logic [HIT_COUNT_BITS-1:0] u_count,   // 0 when the plane has no hits in the window
  input  logic v_select,
  input  logic [HIT_COUNT_BITS-1:0] v_count,
  output logic done,                 // every U hit dispatched and every lane finished and empty

  // U and V buffer read ports (data valid two cycles after read_enable)
  output logic u_read_enable,
  output logic u_read_select,
  output logic [HIT_INDEX_BITS-1:0] u_read_index,
  input  logic [HIT_BITS-1:0] u_read_data,
  output logic v_read_enable,
  output logic v_read_select,
  output logic [HIT_INDEX_BITS-1:0] v_read_index,
  input  logic [HIT_BITS-1:0] v_read_data,

  // lane FIFO heads to the crossbar
  output vote_t [N_LANES-1:0] lane_vote,
  output logic [N_LANES-1:0][BANKS-1:0] lane_request,   // one-hot bank of each valid head vote
  input  logic [N_LANES-1:0] lane_pop,

  output logic [N_LANES-1:0] pair_check  // one pulse per pair examined, per lane
);

  localparam int U_QUEUE_DEPTH = 5;
  localparam int TASK_QUEUE_DEPTH = 7;
  localparam int LANE_INDEX_BITS = (N_LANES > 1) ? $clog2(N_LANES) : 1;

  // Working copy of the geometry and the window sizes
  logic signed [15:0] u_wire_coeff;
  logic signed [15:0] v_wire_coeff;
  logic signed [15:0] u_height_coeff;
  logic signed [15:0] v_height_coeff;
  logic signed [24:0] wire_constant;
  logic signed [24:0] height_constant;
  logic signed [15:0] height_min;
  logic signed [15:0] height_max;
  logic [4:0] tolerance;
  logic [3:0] charge_shift;
  logic [HIT_COUNT_BITS-1:0] u_total;
  logic [HIT_INDEX_BITS-1:0] u_last;
  logic [HIT_COUNT_BITS-1:0] v_total;
  logic [3:0] block_total;

  // The rounding constant 2048 is folded into the U-side constant once per window.
  always_ff @(posedge clk) begin
    if (start) begin
      u_wire_coeff <= geometry.ku;
      v_wire_coeff <= geometry.kv;
      u_height_coeff <= geometry.hu;
      v_height_coeff <= geometry.hv;
      wire_constant <= 25'(geometry.c0) + 25'sd2048;
      height_constant <= 25'(geometry.h0) + 25'sd2048;
      height_min <= geometry.h_min;
      height_max <= geometry.h_max;
      tolerance <= geometry.tolerance;
      charge_shift <= geometry.charge_shift;
      u_total <= u_count;
      u_last <= HIT_INDEX_BITS'(u_count - 8'd1);
      v_total <= v_count;
      block_total <= 4'((9'(v_count) + 9'd15) >> 4);
    end
  end

  // Coefficient triples for the digit products. They follow the working copy a cycle later,
  // well before the first product of a window.
  logic signed [17:0] u_wire_triple;
  logic signed [17:0] v_wire_triple;
  logic signed [17:0] u_height_triple;
  logic signed [17:0] v_height_triple;

  // Three times a coefficient, a carry-select add of two 9-bit halves
  function automatic logic [17:0] triple_of(input logic signed [15:0] coeff);
    logic [17:0] single;
    logic [17:0] double;
    logic [9:0] low;
    logic [8:0] high;
    logic [8:0] high_carried;

    single = 18'(coeff);
    double = 18'(coeff) << 1;
    low = {1'b0, single[8:0]} + {1'b0, double[8:0]};
    high = single[17:9] + double[17:9];
    high_carried = single[17:9] + double[17:9] + 9'd1;
    return {low[9] ? high_carried : high, low[8:0]};
  endfunction

  always_ff @(posedge clk) begin
    u_wire_triple <= triple_of(u_wire_coeff);
    v_wire_triple <= triple_of(v_wire_coeff);
    u_height_triple <= triple_of(u_height_coeff);
    v_height_triple <= triple_of(v_height_coeff);
  end

  // Radix-4 multiple selects of a 4-bit wire digit, one-hot per half (times 1, 2, 3)
  function automatic logic [5:0] digit_selects(input logic [3:0] digit);
    logic [5:0] selects;
    for (int h = 0; h < 2; h++) begin
      selects[3*h] = (digit[2*h +: 2] == 2'd1);
      selects[3*h+1] = (digit[2*h +: 2] == 2'd2);
      selects[3*h+2] = (digit[2*h +: 2] == 2'd3);
    end
    return selects;
  endfunction

  // The six radix-4 multiples of a coefficient that the three digits select
  function automatic logic [5:0][17:0] digit_multiples(
    input logic signed [15:0] coeff,
    input logic signed [17:0] triple,
    input logic [2:0][5:0] selects
  );
    logic [5:0][17:0] multiples;
    for (int m = 0; m < 6; m++) begin
      multiples[m] = ({18{selects[m / 2][3 * (m % 2)]}} & 18'(coeff)) |
                     ({18{selects[m / 2][3 * (m % 2) + 1]}} & (18'(coeff) <<< 1)) |
                     ({18{selects[m / 2][3 * (m % 2) + 2]}} & triple);
    end
    return multiples;
  endfunction

  // Product in carry-save form: the shifted multiples and a constant reduced by three levels
  // of full adders to three vectors, with no carry propagated
  typedef struct packed {
    logic [28:0] sum;
    logic [28:0] carry;
    logic [28:0] rest;
  } product_t;

  function automatic logic [57:0] full_adders(input logic [28:0] a, input logic [28:0] b,
                                              input logic [28:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic product_t wire_product(input logic [5:0][17:0] multiples,
                                            input logic [28:0] constant);
    logic [5:0][28:0] operand;
    logic [28:0] first_sum;
    logic [28:0] first_carry;
    logic [28:0] second_sum;
    logic [28:0] second_carry;
    logic [28:0] third_sum;
    logic [28:0] third_carry;
    product_t product;

    for (int m = 0; m < 6; m++) begin
      operand[m] = 29'(signed'(multiples[m])) << (2 * m);
    end

    {first_sum, first_carry} = full_adders(operand[0], operand[1], operand[2]);
    {second_sum, second_carry} = full_adders(operand[3], operand[4], operand[5]);
    {third_sum, third_carry} = full_adders(first_sum, first_carry, second_sum);
    {product.sum, product.carry} = full_adders(third_sum, third_carry, constant);
    product.rest = second_carry;
    return product;
  endfunction

  // Last reduction to two vectors, then a carry-select add in two cycles: bits 9:0, and bits
  // 19:10 with and without a carry in, in the first, bits 28:20 in the second
  typedef struct packed {
    logic [10:0] low;
    logic [10:0] middle;
    logic [10:0] middle_carried;
    logic [8:0] sum;
    logic [8:0] carry;
  } partial_t;

  function automatic partial_t reduce_product(input product_t product);
    logic [28:0] sum;
    logic [28:0] carry;
    partial_t partial;

    {sum, carry} = full_adders(product.sum, product.carry, product.rest);
    partial.low = {1'b0, sum[9:0]} + {1'b0, carry[9:0]};
    partial.middle = {1'b0, sum[19:10]} + {1'b0, carry[19:10]};
    partial.middle_carried = {1'b0, sum[19:10]} + {1'b0, carry[19:10]} + 11'd1;
    partial.sum = sum[28:20];
    partial.carry = carry[28:20];
    return partial;
  endfunction

  function automatic logic [28:0] finish_product(input partial_t partial);
    logic [10:0] middle;
    middle = partial.low[10] ? partial.middle_carried : partial.middle;
    return {partial.sum + partial.carry + 9'(middle[10]), middle[9:0], partial.low[9:0]};
  endfunction

  // Window and dispatch state
  logic window_active;
  logic dispatch_done;
  logic [2:0] dispatch_block;
  logic next_found;
  logic [HIT_INDEX_BITS-1:0] next_start;
  logic [HIT_INDEX_BITS-1:0] class_index;

  // Lane status
  logic [N_LANES-1:0] lane_ready;
  logic [N_LANES-1:0] lane_task_idle;
  logic [N_LANES-1:0] lane_idle;
  logic [N_LANES-1:0][1:0] lane_slot_busy;
  logic [N_LANES-1:0] lane_push;

  // ---------------------------------------------------------------------------------------
  // V block slots
  // ---------------------------------------------------------------------------------------

  logic [1:0] slot_holds;
  logic [1:0] slot_ready;
  logic [1:0][2:0] slot_block;
  logic [1:0][OFFSET_BITS-1:0] slot_last_offset;
  logic [1:0][15:0] entry_valid;
  logic [1:0][15:0][OFFSET_BITS-1:0] entry_offset;
  logic [31:0][27:0] entry_wire_term;
  logic [31:0][27:0] entry_height_term;
  logic [31:0][CHARGE_BITS-1:0] entry_charge;

  // Task queue towards the lanes
  typedef struct packed {
    logic [28:0] wire_term;
    logic [28:0] height_term;
    logic [OFFSET_BITS-1:0] offset;
    logic [CHARGE_BITS-1:0] charge;
    logic slot;
    logic [3:0] first;
    logic [3:0] last;
  } task_t;

  localparam int TASK_POINTER_BITS = $clog2(TASK_QUEUE_DEPTH);
  localparam logic [TASK_POINTER_BITS-1:0] TASK_POINTER_LAST = TASK_POINTER_BITS'(TASK_QUEUE_DEPTH - 1);

  logic [TASK_POINTER_BITS:0] task_count;
  logic [TASK_POINTER_BITS-1:0] task_read_pointer;
  logic [TASK_POINTER_BITS-1:0] task_write_pointer;
  task_t [TASK_QUEUE_DEPTH-1:0] task_queue;
  task_t task_head;
  logic task_valid;
  logic [TASK_QUEUE_DEPTH-1:0] task_holds;

  assign task_valid = (task_count != '0);

  always_comb begin
    task_head = task_queue[0];
    for (int i = 1; i < TASK_QUEUE_DEPTH; i++) begin
      if (task_read_pointer == TASK_POINTER_BITS'(i)) begin
        task_head = task_queue[i];
      end
    end
  end

  // A slot is free once its block is behind the dispatch point and no task reads it. The
  // flag is registered: a slot stays free until the loader takes it, so one cycle of delay
  // only postpones the load.
  logic [1:0] slot_in_use;
  logic [1:0] slot_free;
  logic [1:0] slot_free_delayed;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free_delayed <= '0;
    end else begin
      slot_free_delayed <= slot_free;
    end
  end

  always_comb begin
    slot_in_use = '0;
    for (int l = 0; l < N_LANES; l++) begin
      slot_in_use = slot_in_use | lane_slot_busy[l];
    end
    for (int i = 0; i < TASK_QUEUE_DEPTH; i++) begin
      if (task_holds[i]) begin
        slot_in_use[task_queue[i].slot] = 1'b1;
      end
    end
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = !slot_holds[s] || (slot_ready[s] && (slot_block[s] < dispatch_block) && !slot_in_use[s]);
    end
  end

  // Block loader
  logic loading;
  logic [3:0] load_block;
  logic [3:0] load_entry;
  logic [HIT_COUNT_BITS-1:0] load_remaining;
  logic [3:0] load_last_entry;
  logic load_begin;
  logic v_issue;
  logic [3:0] v_issue_entry;
  logic v_issue_last;

  // The first reads are issued in the start cycle from the live counts
  logic start_load;

  assign start_load = start && (u_count != '0) && (v_count != '0);
  assign load_remaining = v_total - {load_block, 4'd0};
  assign load_last_entry = (load_remaining > 8'd16) ? 4'd15 : 4'(load_remaining - 8'd1);
  assign load_begin = window_active && !dispatch_done && !loading && (load_block < block_total) && slot_free_delayed[load_block[0]];
  assign v_issue = loading || load_begin;
  assign v_issue_entry = loading ? load_entry : 4'd0;
  assign v_issue_last = (v_issue_entry == load_last_entry);

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      load_block <= '0;
      load_entry <= '0;
    end else if (start) begin
      loading <= start_load && (v_count != 8'd1);
      load_block <= (start_load && (v_count == 8'd1)) ? 4'd1 : 4'd0;
      load_entry <= 4'd1;
    end else if (dispatch_done) begin
      loading <= 1'b0;
    end else if (v_issue) begin
      loading <= !v_issue_last;
      load_entry <= v_issue_entry + 4'd1;
      if (v_issue_last) begin
        load_block <= load_block + 4'd1;
      end
    end
  end

  // V read pipeline: issue, two cycles in the buffer, data register, partial products
  logic v_tag_slot;
  logic [3:0] v_tag_entry;
  logic v_tag_last;
  logic [1:0] v_flight;
  logic [1:0] v_flight_slot;
  logic [1:0][3:0] v_flight_entry;
  logic [1:0] v_flight_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      v_read_enable <= 1'b0;
    end else begin
      v_read_enable <= start ? start_load : (v_issue && !dispatch_done);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      v_read_select <= v_select;
      v_read_index <= '0;
      v_tag_slot <= 1'b0;
      v_tag_entry <= '0;
      v_tag_last <= (v_count == 8'd1);
    end else if (v_issue) begin
      v_read_index <= {load_block[2:0], v_issue_entry};
      v_tag_slot <= load_block[0];
      v_tag_entry <= v_issue_entry;
      v_tag_last <= v_issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      v_flight <= '0;
    end else begin
      v_flight <= {v_flight[0], v_read_enable};
    end
    v_flight_slot <= {v_flight_slot[0], v_tag_slot};
    v_flight_entry <= {v_flight_entry[0], v_tag_entry};
    v_flight_last <= {v_flight_last[0], v_tag_last};
  end

  logic v_data_valid;
  logic v_data_slot;
  logic [3:0] v_data_entry;
  logic v_data_last;
  logic [WIRE_BITS-1:0] v_data_wire;
  logic [OFFSET_BITS-1:0] v_data_offset;
  logic [CHARGE_BITS-1:0] v_data_charge;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      v_data_valid <= 1'b0;
    end else begin
      v_data_valid <= v_flight[1];
    end
    v_data_slot <= v_flight_slot[1];
    v_data_entry <= v_flight_entry[1];
    v_data_last <= v_flight_last[1];
    v_data_wire <= v_read_data[HIT_WIRE_LSB +: WIRE_BITS];
    v_data_offset <= v_read_data[HIT_TICK_LSB +: OFFSET_BITS];
    v_data_charge <= v_read_data[HIT_CHARGE_LSB +: CHARGE_BITS];
  end

  // V digit multiples, so that the product stage is only full adders. This stage and the
  // split term add delay only the products: the lanes read an entry's products at least five
  // cycles after its offset is written.
  logic v_digit_valid;
  logic v_digit_slot;
  logic [3:0] v_digit_entry;
  logic [2:0][5:0] v_digit_selects;
  logic [5:0][17:0] v_wire_multiples;
  logic [5:0][17:0] v_height_multiples;
  logic [CHARGE_BITS-1:0] v_digit_charge;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      v_digit_selects[k] = digit_selects(v_data_wire[4*k +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (v_data_valid) begin
      v_wire_multiples <= digit_multiples(v_wire_coeff, v_wire_triple, v_digit_selects);
      v_height_multiples <= digit_multiples(v_height_coeff, v_height_triple, v_digit_selects);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      v_digit_valid <= 1'b0;
    end else begin
      v_digit_valid <= v_data_valid;
    end
    v_digit_slot <= v_data_slot;
    v_digit_entry <= v_data_entry;
    v_digit_charge <= v_data_charge;
  end

  // V products in carry-save form
  logic v_product_valid;
  logic v_product_slot;
  logic [3:0] v_product_entry;
  product_t v_wire_product;
  product_t v_height_product;
  logic [CHARGE_BITS-1:0] v_product_charge;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      v_product_valid <= 1'b0;
    end else begin
      v_product_valid <= v_digit_valid;
    end
    v_product_slot <= v_digit_slot;
    v_product_entry <= v_digit_entry;
    v_product_charge <= v_digit_charge;
  end

  always_ff @(posedge clk) begin
    if (v_digit_valid) begin
      v_wire_product <= wire_product(v_wire_multiples, '0);
      v_height_product <= wire_product(v_height_multiples, '0);
    end
  end

  // V terms in two steps: the lower 20 bits, then the upper bits with their carry
  logic v_partial_valid;
  logic v_partial_slot;
  logic [3:0] v_partial_entry;
  partial_t v_partial_wire;
  partial_t v_partial_height;
  logic [CHARGE_BITS-1:0] v_partial_charge;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      v_partial_valid <= 1'b0;
    end else begin
      v_partial_valid <= v_product_valid;
    end
    v_partial_slot <= v_product_slot;
    v_partial_entry <= v_product_entry;
    v_partial_wire <= reduce_product(v_wire_product);
    v_partial_height <= reduce_product(v_height_product);
    v_partial_charge <= v_product_charge;
  end

  // V terms, registered before they fan out to the 32 entries
  logic v_term_valid;
  logic v_term_slot;
  logic [3:0] v_term_entry;
  logic signed [27:0] v_wire_term;
  logic signed [27:0] v_height_term;
  logic [CHARGE_BITS-1:0] v_term_charge;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      v_term_valid <= 1'b0;
    end else begin
      v_term_valid <= v_partial_valid;
    end
    v_term_slot <= v_partial_slot;
    v_term_entry <= v_partial_entry;
    v_wire_term <= 28'(finish_product(v_partial_wire));
    v_height_term <= 28'(finish_product(v_partial_height));
    v_term_charge <= v_partial_charge;
  end

  // Entry writes
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (v_term_valid && ({v_term_slot, v_term_entry} == 5'(e))) begin
        entry_wire_term[e] <= v_wire_term;
        entry_height_term[e] <= v_height_term;
        entry_charge[e] <= v_term_charge;
      end
    end
  end

  // Offsets are written from the data stage, four cycles ahead of the products, and a slot is
  // marked ready two cycles before its last offset is written. The read pipeline has fixed
  // latency, so a U hit admitted on the registered readiness reaches the tick test one cycle
  // after that write, and its lane reads the products four cycles after that.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (v_data_valid && ({v_data_slot, v_data_entry} == 5'(e))) begin
        entry_offset[e / 16][e % 16] <= v_data_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_holds <= '0;
      slot_ready <= '0;
      entry_valid <= '0;
    end else if (start) begin
      slot_holds <= {1'b0, start_load};
      slot_ready <= '0;
      slot_block[0] <= '0;
      entry_valid <= '0;
    end else begin
      if (load_begin) begin
        slot_holds[load_block[0]] <= 1'b1;
        slot_ready[load_block[0]] <= 1'b0;
        slot_block[load_block[0]] <= load_block[2:0];
        entry_valid[load_block[0]] <= '0;
      end
      if (v_flight[0] && v_flight_last[0]) begin
        slot_ready[v_flight_slot[0]] <= 1'b1;
      end
      if (v_data_valid) begin
        entry_valid[v_data_slot][v_data_entry] <= 1'b1;
        if (v_data_last) begin
          slot_last_offset[v_data_slot] <= v_data_offset;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // U hits: read, queue, products, classification against the dispatch block
  // ---------------------------------------------------------------------------------------

  logic [HIT_COUNT_BITS-1:0] u_pointer;
  logic [1:0] u_flight;
  logic [U_QUEUE_DEPTH-1:0] u_queue_filled;
  logic [U_QUEUE_DEPTH-1:0][WIRE_BITS-1:0] u_queue_wire;
  logic [U_QUEUE_DEPTH-1:0][OFFSET_BITS-1:0] u_queue_offset;
  logic [U_QUEUE_DEPTH-1:0][CHARGE_BITS-1:0] u_queue_charge;

  logic product_valid;
  product_t u_wire_product;
  product_t u_height_product;
  logic [OFFSET_BITS-1:0] product_offset;
  logic [CHARGE_BITS-1:0] product_charge;
  logic [OFFSET_BITS-1:0] product_low;
  logic [OFFSET_BITS-1:0] product_high;

  logic partial_valid;
  partial_t partial_wire;
  partial_t partial_height;
  logic [OFFSET_BITS-1:0] partial_offset;
  logic [CHARGE_BITS-1:0] partial_charge;
  logic [OFFSET_BITS-1:0] partial_low;
  logic [OFFSET_BITS-1:0] partial_high;

  logic term_valid;
  logic signed [28:0] term_wire;
  logic signed [28:0] term_height;
  logic [OFFSET_BITS-1:0] term_offset;
  logic [CHARGE_BITS-1:0] term_charge;

  // Classification of the U hit in the term stage
  logic current_slot;
  logic block_ready;
  logic [15:0] in_range;
  logic [15:0] term_mask;
  logic term_beyond;
  logic term_reaches_next;
  logic has_pairs;
  logic [3:0] first_entry;
  logic [3:0] last_entry;
  logic beyond;
  logic reaches_next;
  logic last_hit;
  logic task_pop;
  logic task_take;
  logic u_room;
  logic phase_end;
  logic more_blocks;
  logic phase_next;
  logic flush;

  assign current_slot = dispatch_block[0];
  assign block_ready = slot_ready[current_slot] && (slot_block[current_slot] == dispatch_block);

  // Registered readiness of the dispatch block. It lags a phase change by a cycle, which is
  // harmless because the flush at the phase end empties the U queue for longer than that.
  logic block_ready_delayed;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      block_ready_delayed <= 1'b0;
    end else begin
      block_ready_delayed <= block_ready;
    end
  end

  // The tick test against the block is made on the way into the term stage. A U hit only
  // enters the products stage while its block is loaded, and the block stays loaded until the
  // phase ends, which flushes all three stages.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      in_range[j] = entry_valid[current_slot][j] &&
                    (entry_offset[current_slot][j] >= partial_low) &&
                    (entry_offset[current_slot][j] <= partial_high);
    end
  end

  always_ff @(posedge clk) begin
    term_mask <= in_range;
    term_beyond <= partial_low > slot_last_offset[current_slot];
    term_reaches_next <= partial_high >= slot_last_offset[current_slot];
  end

  always_comb begin
    first_entry = '0;
    for (int j = 15; j >= 0; j--) begin
      if (term_mask[j]) begin
        first_entry = 4'(j);
      end
    end
    last_entry = '0;
    for (int j = 0; j < 16; j++) begin
      if (term_mask[j]) begin
        last_entry = 4'(j);
      end
    end
  end

  assign has_pairs = (term_mask != '0);
  assign beyond = term_beyond;
  assign reaches_next = term_reaches_next;
  assign last_hit = (class_index == u_last);

  assign task_pop = task_valid && (lane_ready != '0);
  // The products, partial and term stages never stall: a U hit leaves the queue only when its
  // block is loaded and the task queue has room for it and for the three hits ahead of it.
  assign u_room = ((TASK_POINTER_BITS + 2)'(task_count) + (TASK_POINTER_BITS + 2)'(product_valid) +
                   (TASK_POINTER_BITS + 2)'(partial_valid) + (TASK_POINTER_BITS + 2)'(term_valid)) <
                  (TASK_POINTER_BITS + 2)'(TASK_QUEUE_DEPTH);
  assign task_take = term_valid && has_pairs;
  assign phase_end = term_valid && (beyond || last_hit);
  assign more_blocks = ({1'b0, dispatch_block} + 4'd1) < block_total;
  assign phase_next = more_blocks && (next_found || reaches_next);
  assign flush = phase_end || dispatch_done;

  // Phase control: the U hit that first reaches the end of block k is where block k+1 starts
  always_ff @(posedge clk) begin
    if (reset) begin
      window_active <= 1'b0;
      dispatch_done <= 1'b1;
    end else if (start) begin
      window_active <= 1'b1;
      dispatch_done <= (u_count == '0) || (v_count == '0);
    end else begin
      if (phase_end && !phase_next) begin
        dispatch_done <= 1'b1;
      end
      if (dispatch_done && !task_valid && (lane_idle == '1)) begin
        window_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      dispatch_block <= '0;
      next_found <= 1'b0;
      next_start <= '0;
      class_index <= '0;
    end else if (phase_end) begin
      if (phase_next) begin
        dispatch_block <= dispatch_block + 3'd1;
      end
      next_found <= 1'b0;
      class_index <= next_found ? next_start : class_index;
    end else if (term_valid) begin
      class_index <= class_index + 7'd1;
      if (!next_found && reaches_next) begin
        next_found <= 1'b1;
        next_start <= class_index;
      end
    end
  end

  assign done = !window_active;

  // U reads, limited by the queue space still free
  logic [2:0] u_outstanding;
  logic u_queue_pop;
  logic u_issue;

  assign u_queue_pop = u_queue_filled[0] && block_ready_delayed && u_room;

  always_comb begin
    u_outstanding = 3'(u_read_enable) + 3'(u_flight[0]) + 3'(u_flight[1]);
    for (int i = 0; i < U_QUEUE_DEPTH; i++) begin
      u_outstanding = u_outstanding + 3'(u_queue_filled[i]);
    end
  end

  // The issue decision leaves out this cycle's queue pop, to keep it short, at the cost of
  // one queue entry.
  assign u_issue = window_active && !flush && (u_pointer < u_total) && (u_outstanding < 3'(U_QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      u_read_enable <= 1'b0;
    end else begin
      u_read_enable <= start ? start_load : u_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      u_read_select <= u_select;
      u_read_index <= '0;
    end else if (u_issue) begin
      u_read_index <= u_pointer[HIT_INDEX_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      u_pointer <= '0;
    end else if (start) begin
      u_pointer <= {7'd0, start_load};
    end else if (phase_end) begin
      u_pointer <= {1'b0, next_found ? next_start : class_index};
    end else if (u_issue) begin
      u_pointer <= u_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start || flush) begin
      u_flight <= '0;
    end else begin
      u_flight <= {u_flight[0], u_read_enable};
    end
  end

  // U queue, head at entry 0
  logic [U_QUEUE_DEPTH-1:0] queue_after_pop;
  logic [U_QUEUE_DEPTH-1:0] queue_write;

  assign queue_after_pop = u_queue_pop ? (u_queue_filled >> 1) : u_queue_filled;
  assign queue_write = u_flight[1] ? (~queue_after_pop & {queue_after_pop[U_QUEUE_DEPTH-2:0], 1'b1}) : '0;

  always_ff @(posedge clk) begin
    if (reset || start || flush) begin
      u_queue_filled <= '0;
    end else begin
      u_queue_filled <= queue_after_pop | queue_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < U_QUEUE_DEPTH; i++) begin
      if (queue_write[i]) begin
        u_queue_wire[i] <= u_read_data[HIT_WIRE_LSB +: WIRE_BITS];
        u_queue_offset[i] <= u_read_data[HIT_TICK_LSB +: OFFSET_BITS];
        u_queue_charge[i] <= u_read_data[HIT_CHARGE_LSB +: CHARGE_BITS];
      end else if (u_queue_pop && i < U_QUEUE_DEPTH - 1) begin
        u_queue_wire[i] <= u_queue_wire[i + 1];
        u_queue_offset[i] <= u_queue_offset[i + 1];
        u_queue_charge[i] <= u_queue_charge[i + 1];
      end
    end
  end

  // Digit selects of the queue head, a copy for each coefficient, loaded with what the head
  // will hold after the edge, so that the product stage starts from flops
  logic [WIRE_BITS-1:0] head_wire_next;
  logic [2:0][5:0] u_wire_selects;
  logic [2:0][5:0] u_height_selects;

  always_comb begin
    if (queue_write[0]) begin
      head_wire_next = u_read_data[HIT_WIRE_LSB +: WIRE_BITS];
    end else if (u_queue_pop) begin
      head_wire_next = u_queue_wire[1];
    end else begin
      head_wire_next = u_queue_wire[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      u_wire_selects[k] <= digit_selects(head_wire_next[4*k +: 4]);
      u_height_selects[k] <= digit_selects(head_wire_next[4*k +: 4]);
    end
  end

  // U products with the U-side constant, tick range clamped to 0..31
  logic [5:0] range_low;
  logic [5:0] range_high;

  assign range_low = {1'b0, u_queue_offset[0]} - {1'b0, tolerance};
  assign range_high = {1'b0, u_queue_offset[0]} + {1'b0, tolerance};

  always_ff @(posedge clk) begin
    if (reset || start || flush) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= u_queue_pop;
    end
  end

  // The products load only while the queue head may leave, the flop part of the pop
  logic u_head_waits;

  assign u_head_waits = u_queue_filled[0] && block_ready_delayed;

  always_ff @(posedge clk) begin
    if (u_head_waits) begin
      u_wire_product <= wire_product(digit_multiples(u_wire_coeff, u_wire_triple, u_wire_selects),
                                     29'(wire_constant));
      u_height_product <= wire_product(digit_multiples(u_height_coeff, u_height_triple, u_height_selects),
                                       29'(height_constant));
    end
  end

  always_ff @(posedge clk) begin
    product_offset <= u_queue_offset[0];
    product_charge <= u_queue_charge[0];
    product_low <= range_low[5] ? 5'd0 : range_low[4:0];
    product_high <= range_high[5] ? 5'd31 : range_high[4:0];
  end

  // Partial sums: the lower 20 bits of each term and the carry-save upper bits
  always_ff @(posedge clk) begin
    if (reset || start || flush) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_wire <= reduce_product(u_wire_product);
    partial_height <= reduce_product(u_height_product);
    partial_offset <= product_offset;
    partial_charge <= product_charge;
    partial_low <= product_low;
    partial_high <= product_high;
  end

  always_ff @(posedge clk) begin
    if (reset || start || flush) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_wire <= finish_product(partial_wire);
    term_height <= finish_product(partial_height);
    term_offset <= partial_offset;
    term_charge <= partial_charge;
  end

  // ---------------------------------------------------------------------------------------
  // Dispatch to the lanes
  // ---------------------------------------------------------------------------------------

  logic [LANE_INDEX_BITS-1:0] lane_turn;
  logic [N_LANES-1:0] candidates;
  logic [N_LANES-1:0] chosen;
  logic [LANE_INDEX_BITS-1:0] chosen_index;

  // Prefer a lane with no task at all, then the first one at or after the turn pointer
  logic [N_LANES-1:0] from_turn;
  logic [N_LANES-1:0] pool;

  always_comb begin
    candidates = ((lane_ready & lane_task_idle) != '0) ? (lane_ready & lane_task_idle) : lane_ready;
    for (int l = 0; l < N_LANES; l++) begin
      from_turn[l] = (LANE_INDEX_BITS'(l) >= lane_turn);
    end
    pool = ((candidates & from_turn) != '0) ? (candidates & from_turn) : candidates;
    chosen = pool & (~pool + 1'b1);
    chosen_index = '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (chosen[l]) begin
        chosen_index = LANE_INDEX_BITS'(l);
      end
    end
  end

  assign lane_push = task_valid ? chosen : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_turn <= '0;
    end else if (task_valid && (lane_ready != '0)) begin
      lane_turn <= (int'(chosen_index) == N_LANES - 1) ? '0 : chosen_index + 1'b1;
    end
  end

  task_t new_task;

  assign new_task.wire_term = term_wire;
  assign new_task.height_term = term_height;
  assign new_task.offset = term_offset;
  assign new_task.charge = term_charge;
  assign new_task.slot = current_slot;
  assign new_task.first = first_entry;
  assign new_task.last = last_entry;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      task_count <= '0;
      task_read_pointer <= '0;
      task_write_pointer <= '0;
      task_holds <= '0;
    end else begin
      task_count <= task_count + (TASK_POINTER_BITS + 1)'(task_take) - (TASK_POINTER_BITS + 1)'(task_pop);
      if (task_pop) begin
        task_read_pointer <= (task_read_pointer == TASK_POINTER_LAST) ? '0 : task_read_pointer + 1'b1;
      end
      if (task_take) begin
        task_write_pointer <= (task_write_pointer == TASK_POINTER_LAST) ? '0 : task_write_pointer + 1'b1;
      end
      for (int i = 0; i < TASK_QUEUE_DEPTH; i++) begin
        if (task_take && (task_write_pointer == TASK_POINTER_BITS'(i))) begin
          task_holds[i] <= 1'b1;
        end else if (task_pop && (task_read_pointer == TASK_POINTER_BITS'(i))) begin
          task_holds[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TASK_QUEUE_DEPTH; i++) begin
      if (task_take && (task_write_pointer == TASK_POINTER_BITS'(i))) begin
        task_queue[i] <= new_task;
      end
    end
  end

  // Lanes
  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    pair_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .task_push        (lane_push[l]),
      .task_wire_term   (task_head.wire_term),
      .task_height_term (task_head.height_term),
      .task_offset      (task_head.offset),
      .task_charge      (task_head.charge),
      .task_slot        (task_head.slot),
      .task_first       (task_head.first),
      .task_last        (task_head.last),
      .task_ready       (lane_ready[l]),
      .task_idle        (lane_task_idle[l]),
      .slot_busy        (lane_slot_busy[l]),
      .idle             (lane_idle[l]),
      .v_wire_term      (entry_wire_term),
      .v_height_term    (entry_height_term),
      .v_charge         (entry_charge),
      .height_min       (height_min),
      .height_max       (height_max),
      .charge_shift     (charge_shift),
      .lane_vote        (lane_vote[l]),
      .lane_request     (lane_request[l]),
      .lane_pop         (lane_pop[l]),
      .pair_check       (pair_check[l])
    );
  end

endmodule
