// Accumulator bank: a vote queue in front of a read-modify-write pipeline on one
// 256x64 macro. An even slot starts one read, for a lookup, the vote at the queue head or a
// scrub in that order, and a vote or scrub writes its merged word back in the next odd slot.
// The following operation reads the macro before that write, so the merge register feeds its
// merge when both touch the same word. A vote that finds a waiting vote to the same entry in
// the queue is combined into it and takes no slot, so one queue entry can carry many votes.
// Lookup results are valid exactly three cycles after lookup_valid, and a clear writes zeros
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

  // Vote queue
  bank_vote_t queue [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] queue_increment [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_occupied;
  logic [POINTER_BITS-1:0] queue_head;
  logic [POINTER_BITS-1:0] queue_tail;
  logic [FILL_BITS-1:0] queue_count;
  bank_vote_t head_vote;
  logic [COUNT_BITS-1:0] head_increment;

  assign head_vote = queue[queue_head];
  assign head_increment = queue_increment[queue_head];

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
    arrival_vote <= push_vote;
  end

  // Combining. A new entry for a word and entry is only made when no waiting entry behind the
  // head matches, so at most one entry behind the head can match. The head is a target only
  // in odd slots, because in an even slot it may be issuing. Count and charge saturate, which
  // gives the same word as applying the votes one by one.
  logic [QUEUE_DEPTH-1:0] key_match;
  logic [QUEUE_DEPTH-1:0] at_head;
  logic [QUEUE_DEPTH-1:0] combine_select;
  logic behind_match;
  logic combine;
  logic enqueue;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      at_head[i] = (queue_head == POINTER_BITS'(i));
      key_match[i] = queue_occupied[i]
                     && (queue[i].address == arrival_vote.address)
                     && (queue[i].entry == arrival_vote.entry);
    end
  end

  assign behind_match = |(key_match & ~at_head);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      combine_select[i] = arrival_valid && key_match[i]
                          && (!at_head[i] || (!select_phase && !behind_match));
    end
  end

  assign combine = |combine_select;
  assign enqueue = arrival_valid && !combine;

  logic [QUEUE_DEPTH-1:0][SUM_BITS:0] charge_total;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      charge_total[i] = {1'b0, queue[i].charge} + {1'b0, arrival_vote.charge};
    end
  end

  // Every vote in flight holds a credit, so the tail slot is free whenever a vote arrives. It
  // is written even when the vote combines, which keeps the compare out of its enable.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (arrival_valid && (queue_tail == POINTER_BITS'(i))) begin
        queue[i] <= arrival_vote;
        queue_increment[i] <= COUNT_BITS'(1);
      end else if (combine_select[i]) begin
        queue[i].charge <= charge_total[i][SUM_BITS] ? '1 : charge_total[i][SUM_BITS-1:0];
        if (!(&queue_increment[i])) begin
          queue_increment[i] <= queue_increment[i] + COUNT_BITS'(1);
        end
      end
    end
  end

  assign vote_blocked = readout_active
                        && ({1'b0, head_vote.address[GROUP_BITS-1:0]} >= readout_group_done);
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

  // Queue pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_occupied <= '0;
    end else begin
      if (enqueue) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (vote_slot) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + FILL_BITS'(enqueue) - FILL_BITS'(vote_slot);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (enqueue && (queue_tail == POINTER_BITS'(i))) begin
          queue_occupied[i] <= 1'b1;
        end else if (vote_slot && at_head[i]) begin
          queue_occupied[i] <= 1'b0;
        end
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
    select_op.charge = head_vote.charge;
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

  // One-hot selects of the entry a vote updates, so that the merge loop starts with a
  // single AND-OR level in front of the adder
  logic [3:0] target_from_read;
  logic [3:0] target_from_merged;

  always_ff @(posedge clk) begin
    read_op <= select_op;
    data_op <= read_op;
    merge_op <= data_op;
    data_address <= sram_address;
    merge_address <= data_address;
    data_forward <= read_valid && read_op.merge && merge_valid && merge_op.merge
                    && (sram_address == merge_address);
    merge_forward <= data_forward;
    for (int e = 0; e < 4; e++) begin
      target_from_read[e] <= !data_forward && (data_op.entry == 2'(e));
      target_from_merged[e] <= data_forward && (data_op.entry == 2'(e));
    end
  end

  logic [WORD_BITS-1:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= sram_read_data;
  end

  // Merge
  logic [WORD_BITS-1:0] source_word;
  entry_t [3:0] source_entry;
  entry_t target;
  entry_t updated;
  logic target_live;
  logic [SUM_BITS:0] sum_total;
  logic [COUNT_BITS:0] count_total;
  logic [COUNT_BITS-1:0] count_next;
  logic [SUM_BITS-1:0] sum_next;

  entry_t [3:0] read_entry;
  entry_t [3:0] merged_entry;

  assign read_entry = read_word;
  assign merged_entry = merged_word;
  assign source_word = merge_forward ? merged_word : read_word;
  assign source_entry = source_word;

  always_comb begin
    target = '0;
    for (int e = 0; e < 4; e++) begin
      target |= (target_from_read[e] ? read_entry[e] : '0)
                | (target_from_merged[e] ? merged_entry[e] : '0);
    end
  end

  // Local tag copies keep the long wires from the sequencer out of the merge loop. The tags
  // change only between windows, so the one-cycle lag is harmless.
  logic [TAG_BITS-1:0] voting_tag;
  logic [TAG_BITS-1:0] reading_tag;

  always_ff @(posedge clk) begin
    voting_tag <= vote_tag;
    reading_tag <= read_tag;
  end

  // An entry with another window's tag counts as zero
  assign target_live = (target.tag == voting_tag);
  assign sum_total = {1'b0, target.sum} + {1'b0, merge_op.charge};
  assign count_total = {1'b0, target.count} + {1'b0, merge_op.increment};
  assign count_next = count_total[COUNT_BITS] ? '1 : count_total[COUNT_BITS-1:0];
  assign sum_next = sum_total[SUM_BITS] ? '1 : sum_total[SUM_BITS-1:0];

  always_comb begin
    updated.tag = voting_tag;
    updated.count = target_live ? count_next : merge_op.increment;
    updated.sum = target_live ? sum_next : merge_op.charge;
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
      if (merge_op.vote && (merge_op.entry == 2'(e))) begin
        merge_result[e*ENTRY_BITS +: ENTRY_BITS] = updated;
      end else if (!merge_op.vote && !spare[e]) begin
        merge_result[e*ENTRY_BITS +: ENTRY_BITS] = '0;
      end else begin
        merge_result[e*ENTRY_BITS +: ENTRY_BITS] = source_entry[e];
      end
    end
  end

  // Lookups take no forwarding. The interlock keeps votes off a word group until the readout
  // has passed it, and a scrub leaves the readout window's entries as they are.
  assign lookup_result = read_entry[merge_op.entry];

  // Status pulses
  // Votes are counted as they arrive, because a combined vote has no write of its own. Every
  // vote received is applied, and the counter is read once the banks are idle.
  // A scrub or lookup in flight leaves the bank idle. The scrub spares both live tags, whichever
  // pair it sees across a window change, and a lookup writes nothing.
  logic vote_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_result_valid <= 1'b0;
      vote_applied <= 1'b0;
      vote_written <= 1'b0;
      scrub_pass_done <= 1'b0;
      idle <= 1'b0;
    end else begin
      lookup_result_valid <= data_valid && !data_op.merge;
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
