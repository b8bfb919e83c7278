rtl/hit_ingest.sv|assign close_now = closing && !close_passed && started && open_valid && !head_valid;|assign close_now = closing && !close_passed && started && open_valid;|close_over_waiting_word
rtl/hit_ingest.sv|assign close_now = closing && !close_passed && started && open_valid && !head_valid;|assign close_now = closing && !close_passed && started && !head_valid;|close_without_open_buffer
rtl/hit_ingest.sv|assign close_passed = (close_distance != '0) && !close_distance[WINDOW_BITS-1];|assign close_passed = !close_distance[WINDOW_BITS-1];|stop_at_target
rtl/hit_ingest.sv|assign step_close = fire_timeout|assign step_close = 1'b0|timeout_not_a_step
rtl/hit_ingest.sv|!has_word) begin|1'b0) begin|no_flag_for_silent_plane
rtl/hit_ingest.sv|buffer_window[b] <= step_close ?|buffer_window[b] <= fire_timeout ?|close_buffer_takes_head_window
rtl/hit_ingest.sv|end else if (take_current) begin|end else if (pop) begin|late_word_counts_as_word
rtl/hit_ingest.sv|end else if (close_passed) begin|end else if (!close_passed) begin|closing_ends_early
rtl/hit_ingest.sv|holds_word <= started && (|holds_word <= started && has_word && (|skid_word_not_held
rtl/hit_ingest.sv|if (head_valid && (newest_distance|if (1'b0 && (newest_distance|reach_ignores_skid
rtl/spv_slice.sv|assign close_accept = close_request && (holds_word != 3'b000);|assign close_accept = close_request;|accept_without_word
rtl/spv_slice.sv|assign choose[0] = holds_word[0] && (|assign choose[0] = (|u_chosen_without_word
rtl/spv_slice.sv|later_window(reach_window[2], reach_window[0]) == reach_window[0];|later_window(reach_window[2], reach_window[0]) == reach_window[2];|u_over_c_inverted
rtl/spv_slice.sv|later_window(reach_window[2], reach_window[1]) == reach_window[1];|later_window(reach_window[2], reach_window[1]) == reach_window[2];|v_over_c_inverted
rtl/spv_slice.sv|(choose[1] ? reach_window[1] : reach_window[2])|(choose[1] ? reach_window[1] : reach_window[1])|c_never_latest
rtl/spv_slice.sv|close_start <= close_accept;|close_start <= close_request;|start_without_word
rtl/spv_slice.sv|close_request <= close_windows;|close_request <= 1'b0;|request_stuck_low
rtl/register_file.sv|close_windows <= held_data[3];|close_windows <= held_data[2];|close_on_bit_2
rtl/register_file.sv|close_windows <= held_data[3];|close_windows <= held_data[3] && held_data[0];|close_needs_enable
