// Accumulator bank: a vote queue in front of a read-modify-write pipeline on one
// 256x64 macro. An even slot starts one read, for a lookup, the vote at the queue head or a
// scrub in that order, and a vote or scrub writes its merged word back in the next odd slot.
// The following operation reads the macro before that write, so the merge register feeds its
// merge when both touch the same word. A vote that finds a waiting vote to the same entry in
// the queue is combined into it and takes no slot, so one queue entry can carry many votes.
// Lookup results are valid exactly four cycles after lookup_valid, and a clear writes zeros
// to every word, one per cycle.
module accumulator_bank
  import spv_pkg::*;
#(
  parameter int BANK = 0,
  parameter int QUEUE_DEPTH = 16     // a power of two
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,          // scan_en | test_mode, for the macro clock gate

  // slot phase: 0 = even slot (a read may start), 1 = odd slot (writes)
  input  logic slot_phase,

  // votes from the crossbar (credit guaranteed, never refused)
  input  logic push,
  input  bank_vote_t push_vote,
  output logic [1:0] credit_return,  // votes combined on arrival plus votes issued

  // tags and interlock from the sequencer and the readout
  input  logic [TAG_BITS-1:0] vote_tag,
  input  logic [TAG_BITS-1:0] read_tag,
  input  logic readout_active,
  input  logic [GROUP_BITS:0] readout_group_done,   // groups below this value are passed

  // lookups from the readout, already decoded for this bank; only sent in cycles where
  // slot_phase = 1, so the bank can start the read in the next (even) slot
  input  logic lookup_valid,
  input  logic [BANK_ADDR_BITS-1:0] lookup_address,
  input  logic [1:0] lookup_entry,
  output logic lookup_result_valid,  // fixed latency, see the bank's header comment
  output entry_t lookup_result,

  // clear after reset and MBIST
  input  logic clear_start,
  output logic clear_busy,

  // scrub
  input  logic scrub_enable,
  output logic scrub_pass_done,      // pulse when the scrub pointer wraps

  output logic idle,                 // queue empty and pipeline empty

  output logic vote_applied,         // pulse per vote received (for the VOTES counter)

  // MBIST
  input  logic mbist_active,
  input  logic mbist_write,
  input  logic mbist_read,
  input  logic [BANK_ADDR_BITS-1:0] mbist_address,
  input  logic mbist_data,
  input  logic mbist_expect,
  input  logic mbist_clear_fail,
  output logic mbist_fail
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int FILL_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int WORD_BITS = 64;
  localparam int ENTRY_BITS = 16;

  typedef struct packed {
    logic merge;                     // vote or scrub, writes its word back
    logic vote;
    logic [1:0] entry;
    logic [COUNT_BITS-1:0] increment;
    logic [SUM_BITS-1:0] charge;
  } operation_t;

  // Vote queue. A queued charge is kept as two nibbles with the carry between them held
  // back a merge (queue_carry), and queue_saturated marks a charge that has passed 255. The
  // head pointer is one-hot.
  bank_vote_t queue [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] queue_increment [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_carry;
  logic [QUEUE_DEPTH-1:0] queue_saturated;
  logic [QUEUE_DEPTH-1:0] queue_occupied;
  logic [QUEUE_DEPTH-1:0] queue_head;
  logic [POINTER_BITS-1:0] queue_tail;
  logic [FILL_BITS-1:0] queue_count;
  bank_vote_t head_vote;
  logic [COUNT_BITS-1:0] head_increment;
  logic head_carry;
  logic head_saturated;
  logic [SUM_BITS-1:0] head_charge;

  always_comb begin
    head_vote = '0;
    head_increment = '0;
    head_carry = 1'b0;
    head_saturated = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_head[i]) begin
        head_vote |= queue[i];
        head_increment |= queue_increment[i];
        head_carry |= queue_carry[i];
        head_saturated |= queue_saturated[i];
      end
    end
  end

  // Resolve the held carry
  always_comb begin
    if (head_saturated || (&head_vote.charge[SUM_BITS-1:4] && head_carry)) begin
      head_charge = '1;
    end else begin
      head_charge = {head_vote.charge[SUM_BITS-1:4] + 4'(head_carry), head_vote.charge[3:0]};
    end
  end

  // Slot choice
  logic read_valid;
  logic data_valid;
  logic merge_valid;
  operation_t read_op;
  operation_t data_op;
  operation_t merge_op;
  logic [BANK_ADDR_BITS-1:0] data_address;
  logic [BANK_ADDR_BITS-1:0] merge_address;
  logic [BANK_ADDR_BITS-1:0] sweep_pointer;

  logic vote_blocked;
  logic vote_ready;
  logic lookup_slot;
  logic vote_slot;
  logic scrub_slot;
  logic drained;
  logic clear_slot;
  logic write_slot;

  // slot_phase reaches the banks late along the strip, so each bank keeps its own copy, taken
  // from the previous cycle. This needs slot_phase to toggle every cycle from 0 after reset.
  logic select_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_phase <= 1'b0;
    end else begin
      select_phase <= !slot_phase;
    end
  end

  // The crossbar's last stage sits above the bank, but the compare against every queue entry
  // still needs a full cycle, so arriving votes are registered first.
  logic arrival_valid;
  bank_vote_t arrival_vote;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      arrival_vote <= push_vote;
    end
  end

  // Combining. A new entry for a word and entry is only made when no waiting entry behind the
  // head matches, so at most one entry behind the head can match. The head is a target only
  // in odd slots, because in an even slot it may be issuing. Count and charge saturate, which
  // gives the same word as applying the votes one by one.
  logic [QUEUE_DEPTH-1:0] key_match;
  logic [QUEUE_DEPTH-1:0] live_match;
  logic [QUEUE_DEPTH-1:0] at_head;
  logic [QUEUE_DEPTH-1:0] combine_select;
  logic behind_match;
  logic combine;
  logic enqueue;

  assign at_head = queue_head;

  // The key compare is made a cycle ahead, between the vote being pushed and the queue as it
  // will stand after this edge, so the arrival cycle starts from the registered matches. The
  // occupied flags are applied in the arrival cycle, where they stand as they did after that
  // edge, which keeps the issue and the enqueue out of the compare.
  logic [QUEUE_DEPTH-1:0] occupied_next;
  logic [QUEUE_DEPTH-1:0] push_match;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (arrival_valid && (queue_tail == POINTER_BITS'(i))) begin
        push_match[i] = (arrival_vote.address == push_vote.address) && (arrival_vote.entry == push_vote.entry);
      end else begin
        push_match[i] = (queue[i].address == push_vote.address) && (queue[i].entry == push_vote.entry);
      end
      if (enqueue && (queue_tail == POINTER_BITS'(i))) begin
        occupied_next[i] = 1'b1;
      end else if (vote_slot && at_head[i]) begin
        occupied_next[i] = 1'b0;
      end else begin
        occupied_next[i] = queue_occupied[i];
      end
    end
  end

  // The matches are read only in the arrival cycle, so they load with the push
  always_ff @(posedge clk) begin
    if (reset) begin
      key_match <= '0;
    end else if (push) begin
      key_match <= push_match;
    end
  end

  assign live_match = key_match & queue_occupied;
  assign behind_match = |(live_match & ~at_head);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      combine_select[i] = arrival_valid && live_match[i]
                          && (!at_head[i] || (!select_phase && !behind_match));
    end
  end

  assign combine = |combine_select;
  assign enqueue = arrival_valid && !combine;

  // Charge merge by nibbles. The low carry goes into the high nibble at the next merge or at
  // the issue, so each merge is two 4-bit adds. A high carry means the charge has passed 255.
  logic [QUEUE_DEPTH-1:0][4:0] charge_low;
  logic [QUEUE_DEPTH-1:0][4:0] charge_high;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      charge_low[i] = {1'b0, queue[i].charge[3:0]} + {1'b0, arrival_vote.charge[3:0]};
      charge_high[i] = {1'b0, queue[i].charge[SUM_BITS-1:4]} + {1'b0, arrival_vote.charge[SUM_BITS-1:4]}
                       + 5'(queue_carry[i]);
    end
  end

  // Every vote in flight holds a credit, so the tail slot is free whenever a vote arrives. It
  // is written even when the vote combines, which keeps the compare out of its enable.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (arrival_valid && (queue_tail == POINTER_BITS'(i))) begin
        queue[i] <= arrival_vote;
        queue_increment[i] <= COUNT_BITS'(1);
        queue_carry[i] <= 1'b0;
        queue_saturated[i] <= 1'b0;
      end else if (combine_select[i]) begin
        queue[i].charge <= {charge_high[i][3:0], charge_low[i][3:0]};
        queue_carry[i] <= charge_low[i][4];
        queue_saturated[i] <= queue_saturated[i] || charge_high[i][4];
        if (!(&queue_increment[i])) begin
          queue_increment[i] <= queue_increment[i] + COUNT_BITS'(1);
        end
      end
    end
  end

  // Interlock. The head's group is compared a cycle ahead with the readout's progress as it
  // stands then, for both entries that can be the head after this edge, and the issue picks
  // one. The progress thus counts a cycle old, as a local copy of it would. It only rises
  // during a readout, so this holds a vote back a cycle at most. It falls at the start of a
  // readout, before any vote of the next window can have reached the queue.
  //
  // The groups of the head and of the entry behind it are kept in registers beside the
  // pointers, so that no entry select lies in front of the compare. The tail takes the
  // arriving vote, and there it stands in for the queued group.
  logic head_blocked;
  logic [QUEUE_DEPTH-1:0] next_head;
  logic [GROUP_BITS-1:0] head_group;
  logic [GROUP_BITS-1:0] second_group;
  logic [GROUP_BITS-1:0] third_group;
  logic [GROUP_BITS-1:0] arrival_group;
  logic [GROUP_BITS-1:0] stay_group;
  logic [GROUP_BITS-1:0] next_group;
  logic [GROUP_BITS-1:0] stay_second_group;
  logic [GROUP_BITS-1:0] next_second_group;

  assign next_head = {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
  assign arrival_group = arrival_vote.address[GROUP_BITS-1:0];

  // Group two entries behind the head
  always_comb begin
    third_group = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      third_group |= queue_head[(i + QUEUE_DEPTH - 2) % QUEUE_DEPTH] ? queue[i].address[GROUP_BITS-1:0] : '0;
    end
  end

  assign stay_group = (arrival_valid && (queue_count == FILL_BITS'(0))) ? arrival_group : head_group;
  assign next_group = (arrival_valid && (queue_count == FILL_BITS'(1))) ? arrival_group : second_group;
  assign stay_second_group = (arrival_valid && (queue_count == FILL_BITS'(1))) ? arrival_group : second_group;
  assign next_second_group = (arrival_valid && (queue_count == FILL_BITS'(2))) ? arrival_group : third_group;

  always_ff @(posedge clk) begin
    if (vote_slot) begin
      head_group <= next_group;
      second_group <= next_second_group;
      head_blocked <= {1'b0, next_group} >= readout_group_done;
    end else begin
      head_group <= stay_group;
      second_group <= stay_second_group;
      head_blocked <= {1'b0, stay_group} >= readout_group_done;
    end
  end

  assign vote_blocked = readout_active && head_blocked;
  assign vote_ready = (queue_count != '0) && !vote_blocked;

  assign lookup_slot = select_phase && lookup_valid;
  assign vote_slot = select_phase && !lookup_valid && !clear_busy && vote_ready;
  assign scrub_slot = select_phase && !lookup_valid && !clear_busy && !vote_ready && scrub_enable;

  // The clear writes one word per cycle once no write-back is left in the pipeline. A lookup
  // still takes its slot, and the clear word waits a cycle.
  assign drained = !(read_valid && read_op.merge)
                   && !(data_valid && data_op.merge)
                   && !(merge_valid && merge_op.merge);
  assign clear_slot = clear_busy && drained && !lookup_slot;

  assign write_slot = merge_valid && merge_op.merge;

  // Queue pointers. The fill and the occupied flags change only with an arrival or in a
  // read slot, which both come from flops, so they load then and the compares stay out of
  // their enable. The bits that a step up or down would flip are formed ahead, and the
  // enqueue and the issue only select them. Written as a choice between the fill and its
  // neighbours, the hold became a clock gate enable of its own behind the compares.
  logic [FILL_BITS-1:0] flip_up;
  logic [FILL_BITS-1:0] flip_down;
  logic [FILL_BITS-1:0] count_flip;

  assign flip_up = queue_count ^ (queue_count + FILL_BITS'(1));
  assign flip_down = queue_count ^ (queue_count - FILL_BITS'(1));

  always_comb begin
    for (int j = 0; j < FILL_BITS; j++) begin
      count_flip[j] = (enqueue && !vote_slot && flip_up[j]) || (!enqueue && vote_slot && flip_down[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= QUEUE_DEPTH'(1);
      queue_tail <= '0;
      queue_count <= '0;
      queue_occupied <= '0;
    end else begin
      if (enqueue) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (vote_slot) begin
        queue_head <= next_head;
      end
      if (arrival_valid || select_phase) begin
        queue_count <= queue_count ^ count_flip;
        queue_occupied <= occupied_next;
      end
    end
  end

  // A combined vote frees its credit at once, so two credits can return in one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= 2'(combine) + 2'(vote_slot);
    end
  end

  // Scrub and clear pointer
  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      sweep_pointer <= '0;
    end else if (scrub_slot || clear_slot) begin
      sweep_pointer <= sweep_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end else if (clear_slot && (sweep_pointer == '1)) begin
      clear_busy <= 1'b0;
    end
  end

  // Macro inputs
  logic sram_enable;
  logic sram_write;
  logic [BANK_ADDR_BITS-1:0] sram_address;
  logic [WORD_BITS-1:0] sram_read_data;
  logic [WORD_BITS-1:0] merged_word;
  logic [WORD_BITS-1:0] merge_result;

  // lookup_valid arrives late from the readout, so it only steers the last mux level
  logic vote_or_scrub_slot;
  logic base_enable;
  logic base_write;
  logic [BANK_ADDR_BITS-1:0] base_address;

  assign vote_or_scrub_slot = select_phase && !clear_busy && (vote_ready || scrub_enable);
  assign base_write = (clear_busy && drained) || write_slot;
  assign base_enable = vote_or_scrub_slot || base_write;

  always_comb begin
    if (write_slot) begin
      base_address = merge_address;
    end else if (vote_or_scrub_slot && vote_ready) begin
      base_address = head_vote.address;
    end else begin
      base_address = sweep_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= lookup_slot || base_enable;
    end
  end

  always_ff @(posedge clk) begin
    sram_write <= !lookup_slot && base_write;
    sram_address <= lookup_slot ? lookup_address : base_address;
  end

  // The merge register is also the write data, so the clear zeroes it. This waits until the
  // pipeline has drained, because a forward may still read the register until then.
  always_ff @(posedge clk) begin
    if (write_slot) begin
      merged_word <= merge_result;
    end else if (clear_busy && drained) begin
      merged_word <= '0;
    end
  end

  sram_256x64 u_sram (
    .clk              (clk),
    .test_enable      (test_enable),
    .enable           (sram_enable),
    .write            (sram_write),
    .address          (sram_address),
    .write_data       (merged_word),
    .read_data        (sram_read_data),
    .mbist_active     (mbist_active),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_address    (mbist_address),
    .mbist_data       (mbist_data),
    .mbist_expect     (mbist_expect),
    .mbist_clear_fail (mbist_clear_fail),
    .mbist_fail       (mbist_fail)
  );

  // Operation pipeline
  operation_t select_op;

  always_comb begin
    select_op.merge = !lookup_slot;
    select_op.vote = vote_slot;
    select_op.entry = lookup_slot ? lookup_entry : head_vote.entry;
    select_op.increment = head_increment;
    select_op.charge = head_charge;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      read_valid <= lookup_slot || vote_slot || scrub_slot;
      data_valid <= read_valid;
      merge_valid <= data_valid;
    end
  end

  // Forward when the operation one slot ahead merges the same word, because its write lands
  // one cycle after this read. Older writes are already in the macro. During the read cycle
  // the macro address register still holds this operation's address.
  logic data_forward;
  logic merge_forward;

  // One-hot selects of the entry a vote updates, from the read data or from the forwarded
  // entry, so that the merge loop ends in a single AND-OR level
  logic [3:0] target_from_read;
  logic [3:0] target_from_merged;
  logic [3:0] data_entry;
  logic [3:0] data_entry_sum;
  entry_t forward_source;
  entry_t forward_entry;
  entry_t forward_update;

  // Each stage loads only behind a valid operation, since every reader of a stage checks
  // that stage's valid flag. An operation can only be selected in a read slot.
  logic [WORD_BITS-1:0] read_word;

  always_ff @(posedge clk) begin
    if (select_phase) begin
      read_op <= select_op;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_op <= read_op;
      data_address <= sram_address;
      for (int e = 0; e < 4; e++) begin
        data_entry[e] <= (read_op.entry == 2'(e));
        data_entry_sum[e] <= (read_op.entry == 2'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      read_word <= sram_read_data;
      merge_op <= data_op;
      merge_address <= data_address;
      forward_entry <= forward_update;
      for (int e = 0; e < 4; e++) begin
        target_from_read[e] <= data_op.vote && !data_forward && (data_op.entry == 2'(e));
        target_from_merged[e] <= data_op.vote && data_forward && (data_op.entry == 2'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    data_forward <= read_valid && read_op.merge && merge_valid && merge_op.merge
                    && (sram_address == merge_address);
    merge_forward <= data_forward;
  end

  // Merge
  logic [WORD_BITS-1:0] source_word;
  entry_t [3:0] source_entry;
  entry_t [3:0] updated;

  entry_t [3:0] read_entry;
  entry_t [3:0] merged_entry;

  assign read_entry = read_word;
  assign merged_entry = merged_word;
  assign source_word = merge_forward ? merged_word : read_word;
  assign source_entry = source_word;

  // Local tag copies keep the long wires from the sequencer out of the merge loop. The tags
  // change only between windows, so the one-cycle lag is harmless.
  logic [TAG_BITS-1:0] voting_tag;
  logic [TAG_BITS-1:0] reading_tag;
  logic [TAG_BITS-1:0] written_tag;

  always_ff @(posedge clk) begin
    voting_tag <= vote_tag;
    reading_tag <= read_tag;
    written_tag <= vote_tag;
  end

  // Count and charge are added as a low part and both outcomes of the high part, and the low
  // carry selects. Synthesis builds a plain add as a ripple of full adders wherever its
  // estimate shows slack, and the merge adds built so missed the clock once routed.
  function automatic logic [SUM_BITS:0] split_sum(input logic [SUM_BITS-1:0] first,
                                                  input logic [SUM_BITS-1:0] second);
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] high_carried;

    low = {1'b0, first[3:0]} + {1'b0, second[3:0]};
    high = {1'b0, first[SUM_BITS-1:4]} + {1'b0, second[SUM_BITS-1:4]};
    high_carried = {1'b0, first[SUM_BITS-1:4]} + {1'b0, second[SUM_BITS-1:4]} + 5'd1;
    split_sum = low[4] ? {high_carried, low[3:0]} : {high, low[3:0]};
  endfunction

  function automatic logic [COUNT_BITS:0] split_count(input logic [COUNT_BITS-1:0] first,
                                                      input logic [COUNT_BITS-1:0] second);
    logic [2:0] low;
    logic [3:0] high;
    logic [3:0] high_carried;

    low = {1'b0, first[1:0]} + {1'b0, second[1:0]};
    high = {1'b0, first[COUNT_BITS-1:2]} + {1'b0, second[COUNT_BITS-1:2]};
    high_carried = {1'b0, first[COUNT_BITS-1:2]} + {1'b0, second[COUNT_BITS-1:2]} + 4'd1;
    split_count = low[2] ? {high_carried, low[1:0]} : {high, low[1:0]};
  endfunction

  // Vote update of one entry. An entry with another window's tag counts as zero. The tag
  // written comes from a copy of its own, because it is a short path into the merge register,
  // and the hold fix that the layout put on it then delayed every tag compare.
  function automatic entry_t vote_update(input entry_t entry, input logic [COUNT_BITS-1:0] increment,
                                         input logic [SUM_BITS-1:0] charge, input logic [TAG_BITS-1:0] tag,
                                         input logic [TAG_BITS-1:0] new_tag);
    logic [SUM_BITS:0] sum_total;
    logic [COUNT_BITS:0] count_total;

    sum_total = split_sum(entry.sum, charge);
    count_total = split_count(entry.count, increment);
    vote_update.tag = new_tag;
    if (entry.tag != tag) begin
      vote_update.count = increment;
      vote_update.sum = charge;
    end else begin
      vote_update.count = count_total[COUNT_BITS] ? '1 : count_total[COUNT_BITS-1:0];
      vote_update.sum = sum_total[SUM_BITS] ? '1 : sum_total[SUM_BITS-1:0];
    end
  endfunction

  // A forwarded entry is updated in the data stage, where the merge register already holds
  // the operation ahead's result and keeps it for the cycle after, because merges come at
  // most every other cycle. Only the read data then meets the adders in the merge stage, and
  // each read entry has its own, so no entry select lies in front of them. The select of the
  // forwarded entry is registered twice, for the sum and for the tag and count, to halve the
  // load on each copy.
  always_comb begin
    forward_source = '0;
    for (int e = 0; e < 4; e++) begin
      forward_source.tag |= data_entry[e] ? merged_entry[e].tag : '0;
      forward_source.count |= data_entry[e] ? merged_entry[e].count : '0;
      forward_source.sum |= data_entry_sum[e] ? merged_entry[e].sum : '0;
    end
  end

  assign forward_update = vote_update(forward_source, data_op.increment, data_op.charge, voting_tag, written_tag);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      updated[e] = vote_update(read_entry[e], merge_op.increment, merge_op.charge, voting_tag, written_tag);
    end
  end

  // A scrub keeps only the entries of the voting and the readout window. The tag compares
  // run on both sources ahead of the forwarding mux.
  logic [3:0] spare;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic spare_read;
      logic spare_merged;

      spare_read = (read_entry[e].tag == voting_tag) || (read_entry[e].tag == reading_tag);
      spare_merged = (merged_entry[e].tag == voting_tag) || (merged_entry[e].tag == reading_tag);
      spare[e] = merge_forward ? spare_merged : spare_read;
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (target_from_read[e]) begin
        merge_result[e*ENTRY_BITS +: ENTRY_BITS] = updated[e];
      end else if (target_from_merged[e]) begin
        merge_result[e*ENTRY_BITS +: ENTRY_BITS] = forward_entry;
      end else if (!merge_op.vote && !spare[e]) begin
        merge_result[e*ENTRY_BITS +: ENTRY_BITS] = '0;
      end else begin
        merge_result[e*ENTRY_BITS +: ENTRY_BITS] = source_entry[e];
      end
    end
  end

  // Lookups take no forwarding. The interlock keeps votes off a word group until the readout
  // has passed it, and a scrub leaves the readout window's entries as they are. The result
  // is registered here, zero when no lookup returns, because it crosses the strip to the
  // readout, which only ORs the banks' results. It loads only for a result and to clear
  // one in the cycle after.
  logic lookup_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_returned <= 1'b0;
      lookup_result_valid <= 1'b0;
      lookup_result <= '0;
    end else begin
      lookup_returned <= data_valid && !data_op.merge;
      lookup_result_valid <= lookup_returned;
      if (lookup_returned || lookup_result_valid) begin
        lookup_result <= lookup_returned ? read_entry[merge_op.entry] : '0;
      end
    end
  end

  // Status pulses
  // Votes are counted as they arrive, because a combined vote has no write of its own. Every
  // vote received is applied, and the counter is read once the banks are idle.
  // A scrub or lookup in flight leaves the bank idle. The scrub spares both live tags, whichever
  // pair it sees across a window change, and a lookup writes nothing.
  logic vote_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      vote_applied <= 1'b0;
      vote_written <= 1'b0;
      scrub_pass_done <= 1'b0;
      idle <= 1'b0;
    end else begin
      vote_applied <= push;
      vote_written <= merge_valid && merge_op.vote;
      scrub_pass_done <= merge_valid && merge_op.merge && !merge_op.vote && (merge_address == '1);
      idle <= !push && !arrival_valid && (queue_count == '0)
              && !(read_valid && read_op.vote)
              && !(data_valid && data_op.vote)
              && !(merge_valid && merge_op.vote)
              && !vote_written;
    end
  end

endmodule
