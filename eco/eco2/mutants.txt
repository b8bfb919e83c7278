# Mutants of the tick-order check (ECO 2): each line is FILE|ORIGINAL|REPLACEMENT|NAME
# ingest: the compare
rtl/hit_ingest.sv|(taken_offset < last_offset)|(taken_offset <= last_offset)|equal_offsets_set
rtl/hit_ingest.sv|(taken_offset < last_offset)|(last_offset < taken_offset)|compare_reversed
rtl/hit_ingest.sv|(taken_offset < last_offset)|(taken_offset > last_offset)|compare_greater
# ingest: its operands
rtl/hit_ingest.sv|head_data[HIT_TICK_LSB +: OFFSET_BITS]|head_data[HIT_TICK_LSB + 1 +: OFFSET_BITS]|offset_field_up
rtl/hit_ingest.sv|head_data[HIT_TICK_LSB +: OFFSET_BITS]|head_data[HIT_TICK_LSB - 1 +: OFFSET_BITS]|offset_field_down
rtl/hit_ingest.sv|  logic [OFFSET_BITS-1:0] taken_offset;|  logic [OFFSET_BITS-2:0] taken_offset;|taken_offset_narrow
rtl/hit_ingest.sv|  logic [OFFSET_BITS-1:0] last_offset;|  logic [OFFSET_BITS-2:0] last_offset;|last_offset_narrow
rtl/hit_ingest.sv|    taken_offset <= head_offset;|    taken_offset <= taken_offset;|taken_offset_never
rtl/hit_ingest.sv|      last_offset <= taken_offset;|      last_offset <= last_offset;|last_offset_never
rtl/hit_ingest.sv|      last_offset <= taken_offset;|      last_offset <= head_offset;|last_offset_a_cycle_late
rtl/hit_ingest.sv|    if (taken) begin|    if (1'b1) begin|last_offset_every_cycle
rtl/hit_ingest.sv|    taken <= take_current;|    taken <= pop;|last_offset_from_every_pop
rtl/hit_ingest.sv|    taken <= take_current;|    taken <= store;|last_offset_from_stored_hits
# ingest: take_current and has_word in the set
rtl/hit_ingest.sv|    taken_later <= take_current && has_word;|    taken_later <= take_current;|first_word_compared
rtl/hit_ingest.sv|    taken_later <= take_current && has_word;|    taken_later <= take_current && !has_word;|has_word_inverted
rtl/hit_ingest.sv|    taken_later <= take_current && has_word;|    taken_later <= pop && has_word;|late_and_discarded_compared
rtl/hit_ingest.sv|    taken_later <= take_current && has_word;|    taken_later <= store && has_word;|markers_and_drops_not_compared
rtl/hit_ingest.sv|    taken_later <= take_current && has_word;|    taken_later <= handle && has_word;|later_window_compared
rtl/hit_ingest.sv|    taken_later <= take_current && has_word;|    taken_later <= has_word;|head_compared_untaken
rtl/hit_ingest.sv|(taken_later && (taken_offset|(taken && (taken_offset|set_without_has_word
# ingest: set, clear and reset of the bit
rtl/hit_ingest.sv|      order_error <= 1'b1;|      order_error <= 1'b0;|never_set
rtl/hit_ingest.sv|    end else if (order_clear) begin|    end else if (1'b0) begin|never_cleared
rtl/hit_ingest.sv|    end else if (order_clear) begin|    end else if (!taken_later) begin|not_sticky
rtl/hit_ingest.sv|    end else if (taken_later && (taken_offset < last_offset)) begin|      order_error <= order_error;    end else if (taken_later && (taken_offset < last_offset)) begin|reset_lost
# Not run, since no run can tell it. With the clear winning, the bits behave as if counters_clear reached
# them one core cycle later, and the ports do not show the cycle of the clear: the interface leaves a word
# taken while the write is in flight open either way. order_clear finds its word kept from 5 core cycles
# after the request, and from 6 with this mutant.
# rtl/hit_ingest.sv|(taken_offset < last_offset)) begin|(taken_offset < last_offset) && !order_clear) begin|clear_wins
# top: the clear's source and the planes
rtl/spv_slice.sv|      .order_clear          (counters_clear),|      .order_clear          (close_windows),|clear_from_close_windows
rtl/spv_slice.sv|      .order_clear          (counters_clear),|      .order_clear          (mbist_start),|clear_from_mbist_start
rtl/spv_slice.sv|      .order_error          (order_error[plane])|      .order_error          (order_error[(plane + 1) % 3])|planes_rotated
# register file: STATUS bit positions and plane order
rtl/register_file.sv|read_word[9:0] = {order_error, buffers_empty,|read_word[10:0] = {order_error, 1'b0, buffers_empty,|status_bits_shifted
rtl/register_file.sv|read_word[9:0] = {order_error, buffers_empty,|read_word[8:0] = {order_error, buffers_empty,|status_c_dropped
rtl/register_file.sv|{order_error, buffers_empty,|{order_error[0], order_error[1], order_error[2], buffers_empty,|status_planes_reversed
rtl/register_file.sv|{order_error, buffers_empty,|{order_error[2], order_error[0], order_error[1], buffers_empty,|status_u_v_swapped
