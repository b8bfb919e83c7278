// One slice of the Hough-space 3D point voter. Hits of three wire planes are
// buffered per 32-tick window, U and V hits are paired in the lanes, votes are
// accumulated in 16 banks, and collection hits read back their entries to emit
// space points. Everything but the register port front end runs on core_clk.
module spv_slice
  import spv_pkg::*;
#(
  parameter int N_LANES = 2
) (
  input  logic core_clk,
  input  logic reg_clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,

  // north: hit finders
  input  logic hit_u_valid,
  input  logic [HIT_BITS-1:0] hit_u_data,
  output logic hit_u_ready,
  input  logic hit_v_valid,
  input  logic [HIT_BITS-1:0] hit_v_data,
  output logic hit_v_ready,
  input  logic hit_c_valid,
  input  logic [HIT_BITS-1:0] hit_c_data,
  output logic hit_c_ready,

  // south: cluster builder
  output logic sp_valid,
  output logic [SP_BITS-1:0] sp_data,
  input  logic sp_ready,

  // east: register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // west: test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Scan chains are stitched in the layout, which drives scan_out
  assign scan_out = '0;

  // Resets and test controls
  logic core_reset;
  logic reg_reset;
  logic test_enable;

  assign test_enable = scan_en | test_mode;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .reset_n   (reg_rst_n),
    .test_mode (test_mode),
    .reset     (reg_reset)
  );

  // The register port's reset as seen from the core, which takes no access while it is low
  logic port_reset;

  reset_sync u_port_reset (
    .clk       (core_clk),
    .reset_n   (reg_rst_n),
    .test_mode (test_mode),
    .reset     (port_reset)
  );

  // Core reset distribution. Every unit takes a registered copy of the synchronized reset
  // (the planes and banks one each, in their loops), so the synchronizer drives a few dozen
  // flops and each copy drives one unit. The copies delay assertion and release by one
  // cycle, the same for every unit.
  logic reset_registers;
  logic reset_mbist;
  logic reset_sequencer;
  logic reset_scheduler;
  logic reset_crossbar;
  logic reset_readout;

  always_ff @(posedge core_clk) begin
    reset_registers <= core_reset;
    reset_mbist <= core_reset;
    reset_sequencer <= core_reset;
    reset_scheduler <= core_reset;
    reset_crossbar <= core_reset;
    reset_readout <= core_reset;
  end

  // Register port and register file
  logic request;
  logic request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic core_acknowledge;
  logic [31:0] core_read_data;

  register_port u_register_port (
    .reg_clk          (reg_clk),
    .reset            (reg_reset),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  logic enable;
  logic mbist_start;
  logic counters_clear;
  logic close_windows;
  logic mbist_busy;
  logic mbist_finished;
  logic mbist_done;
  logic [MACROS-1:0] mbist_fail_map;
  logic clear_busy;
  logic sequencer_idle;
  logic buffers_empty;
  geometry_t geometry;
  logic [COUNT_BITS-1:0] threshold;
  logic [15:0] timeout;

  logic [2:0] overflow_drop;
  logic [2:0] timeout_close;
  logic [2:0] late_word;
  logic [2:0] start_discard;
  logic [2:0] order_error;
  logic wire_drop;
  logic window_finished;
  logic point_emitted;
  logic [BANKS-1:0] vote_applied;
  logic [3:0] latency_max;
  logic [N_LANES-1:0] pair_check;

  register_file #(
    .N_LANES (N_LANES)
  ) u_register_file (
    .clk             (core_clk),
    .reset           (reset_registers),
    .port_reset      (port_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (core_acknowledge),
    .read_data       (core_read_data),
    .enable          (enable),
    .mbist_start     (mbist_start),
    .counters_clear  (counters_clear),
    .close_windows   (close_windows),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail_map  (mbist_fail_map),
    .clear_busy      (clear_busy),
    .sequencer_idle  (sequencer_idle),
    .buffers_empty   (buffers_empty),
    .geometry        (geometry),
    .threshold       (threshold),
    .timeout         (timeout),
    .overflow_drop   (overflow_drop),
    .timeout_close   (timeout_close),
    .late_word       (late_word),
    .start_discard   (start_discard),
    .order_error     (order_error),
    .wire_drop       (wire_drop),
    .window_finished (window_finished),
    .point_emitted   (point_emitted),
    .vote_applied    (vote_applied),
    .latency_max     (latency_max),
    .pair_check      (pair_check)
  );

  // MBIST controller
  logic mbist_bank_active;
  logic mbist_bank_write;
  logic mbist_bank_read;
  logic [BANK_ADDR_BITS-1:0] mbist_bank_address;
  logic mbist_hit_active;
  logic mbist_hit_write;
  logic mbist_hit_read;
  logic [HIT_INDEX_BITS-1:0] mbist_hit_address;
  logic mbist_data;
  logic mbist_expect;
  logic mbist_clear_fail;

  mbist_controller u_mbist (
    .clk          (core_clk),
    .reset        (reset_mbist),
    .start        (mbist_start),
    .busy         (mbist_busy),
    .finished     (mbist_finished),
    .done         (mbist_done),
    .bank_active  (mbist_bank_active),
    .bank_write   (mbist_bank_write),
    .bank_read    (mbist_bank_read),
    .bank_address (mbist_bank_address),
    .hit_active   (mbist_hit_active),
    .hit_write    (mbist_hit_write),
    .hit_read     (mbist_hit_read),
    .hit_address  (mbist_hit_address),
    .data         (mbist_data),
    .expect_data  (mbist_expect),
    .clear_fail   (mbist_clear_fail)
  );

  // Planes: index 0 U, 1 V, 2 C
  logic [2:0] hit_valid;
  logic [2:0][HIT_BITS-1:0] hit_data;
  logic [2:0] hit_ready;

  assign hit_valid = {hit_c_valid, hit_v_valid, hit_u_valid};
  assign hit_data = {hit_c_data, hit_v_data, hit_u_data};
  assign hit_u_ready = hit_ready[0];
  assign hit_v_ready = hit_ready[1];
  assign hit_c_ready = hit_ready[2];

  logic ports_open;
  logic start_release;
  logic [WINDOW_BITS-1:0] start_window;
  logic [2:0] first_word_held;
  logic [2:0][WINDOW_BITS-1:0] first_window;
  logic [2:0][WINDOW_BITS-1:0] current_window;
  logic [2:0] started;
  logic [2:0][WINDOW_BITS-1:0] lead_window;
  logic [2:0] lead_valid;
  logic [2:0] write_enable;
  logic [2:0] write_select;
  logic [2:0][HIT_INDEX_BITS-1:0] write_index;
  logic [2:0][HIT_BITS-1:0] write_data;
  logic [2:0][1:0] buffer_closed;
  logic [2:0][1:0][WINDOW_BITS-1:0] buffer_window;
  logic [2:0][1:0][HIT_COUNT_BITS-1:0] buffer_count;
  logic [2:0][1:0] buffer_flag;
  logic [2:0] oldest_closed_select;
  logic [2:0][1:0] release_buffer;
  logic [2:0] plane_empty;
  logic close_start;
  logic [WINDOW_BITS-1:0] close_target;

  assign buffers_empty = &plane_empty;

  // First is later than second in modular order (first - second is 1 to 1023), with the sign
  // of the distance taken from a compare of the low bits
  function automatic logic window_later(
    input logic [WINDOW_BITS-1:0] first,
    input logic [WINDOW_BITS-1:0] second
  );
    logic below;
    below = first[WINDOW_BITS-2:0] < second[WINDOW_BITS-2:0];
    return (first[WINDOW_BITS-2:0] != second[WINDOW_BITS-2:0])
           && !(first[WINDOW_BITS-1] ^ second[WINDOW_BITS-1] ^ below);
  endfunction

  // The later of two windows in modular order
  function automatic logic [WINDOW_BITS-1:0] later_window(
    input logic [WINDOW_BITS-1:0] first,
    input logic [WINDOW_BITS-1:0] second
  );
    return window_later(first, second) ? first : second;
  endfunction

  // Each plane's lead is the latest window of the other two
  always_comb begin
    for (int plane = 0; plane < 3; plane++) begin
      int other_a;
      int other_b;
      other_a = (plane + 1) % 3;
      other_b = (plane + 2) % 3;
      lead_valid[plane] = started[other_a] | started[other_b];
      if (started[other_a] && started[other_b]) begin
        lead_window[plane] = later_window(current_window[other_a], current_window[other_b]);
      end else if (started[other_a]) begin
        lead_window[plane] = current_window[other_a];
      end else begin
        lead_window[plane] = current_window[other_b];
      end
    end
  end

  // Closing the windows (ECO 1). The command is taken a cycle late, against the planes'
  // registered state of the cycle after the write. If some plane holds a word, the latest
  // window that such a plane has reached or holds a word of becomes the target up to which
  // every plane closes its windows.
  logic [2:0] holds_word;
  logic [2:0][WINDOW_BITS-1:0] reach_window;
  logic close_request;
  logic [WINDOW_BITS-1:0] latest_window;
  logic close_accept;

  // The three compares run side by side, and the choice among the planes that hold a word
  // follows them.
  logic u_over_v;
  logic u_over_c;
  logic v_over_c;
  logic [2:0] choose;

  assign u_over_v = !window_later(reach_window[1], reach_window[0]);
  assign u_over_c = !window_later(reach_window[2], reach_window[0]);
  assign v_over_c = !window_later(reach_window[2], reach_window[1]);
  assign choose[0] = holds_word[0] && (!holds_word[1] || u_over_v) && (!holds_word[2] || u_over_c);
  assign choose[1] = !choose[0] && holds_word[1] && (!holds_word[2] || v_over_c);
  assign choose[2] = !choose[0] && !choose[1];
  assign latest_window = choose[0] ? reach_window[0] : (choose[1] ? reach_window[1] : reach_window[2]);

  assign close_accept = close_request && (holds_word != 3'b000);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      close_request <= 1'b0;
      close_start <= 1'b0;
    end else begin
      close_request <= close_windows;
      close_start <= close_accept;
    end
    if (close_accept) begin
      close_target <= latest_window;
    end
  end

  // Read ports of the three hit buffers
  logic [2:0] read_enable;
  logic [2:0] read_select;
  logic [2:0][HIT_INDEX_BITS-1:0] read_index;
  logic [2:0][HIT_BITS-1:0] read_data;
  logic [2:0][1:0] buffer_mbist_fail;

  for (genvar plane = 0; plane < 3; plane++) begin : g_plane
    logic reset_plane;

    always_ff @(posedge core_clk) begin
      reset_plane <= core_reset;
    end

    hit_ingest u_ingest (
      .clk                  (core_clk),
      .reset                (reset_plane),
      .hit_valid            (hit_valid[plane]),
      .hit_data             (hit_data[plane]),
      .hit_ready            (hit_ready[plane]),
      .ports_open           (ports_open),
      .timeout              (timeout),
      .start_release        (start_release),
      .start_window         (start_window),
      .first_word_held      (first_word_held[plane]),
      .first_window         (first_window[plane]),
      .current_window       (current_window[plane]),
      .started              (started[plane]),
      .lead_window          (lead_window[plane]),
      .lead_valid           (lead_valid[plane]),
      .close_start          (close_start),
      .close_target         (close_target),
      .holds_word           (holds_word[plane]),
      .reach_window         (reach_window[plane]),
      .write_enable         (write_enable[plane]),
      .write_select         (write_select[plane]),
      .write_index          (write_index[plane]),
      .write_data           (write_data[plane]),
      .buffer_closed        (buffer_closed[plane]),
      .buffer_window        (buffer_window[plane]),
      .buffer_count         (buffer_count[plane]),
      .buffer_flag          (buffer_flag[plane]),
      .oldest_closed_select (oldest_closed_select[plane]),
      .release_buffer       (release_buffer[plane]),
      .empty                (plane_empty[plane]),
      .overflow_drop        (overflow_drop[plane]),
      .timeout_close        (timeout_close[plane]),
      .late_word            (late_word[plane]),
      .start_discard        (start_discard[plane]),
      .order_clear          (counters_clear),
      .order_error          (order_error[plane])
    );

    hit_buffer #(
      .PLANE (plane)
    ) u_buffer (
      .clk              (core_clk),
      .reset            (reset_plane),
      .test_enable      (test_enable),
      .write_enable     (write_enable[plane]),
      .write_select     (write_select[plane]),
      .write_index      (write_index[plane]),
      .write_data       (write_data[plane]),
      .read_enable      (read_enable[plane]),
      .read_select      (read_select[plane]),
      .read_index       (read_index[plane]),
      .read_data        (read_data[plane]),
      .mbist_active     (mbist_hit_active),
      .mbist_write      (mbist_hit_write),
      .mbist_read       (mbist_hit_read),
      .mbist_address    (mbist_hit_address),
      .mbist_data       (mbist_data),
      .mbist_expect     (mbist_expect),
      .mbist_clear_fail (mbist_clear_fail),
      .mbist_fail       (buffer_mbist_fail[plane])
    );
  end

  // Window sequencer
  logic slot_phase;
  logic vote_start;
  logic u_select;
  logic [HIT_COUNT_BITS-1:0] u_count;
  logic v_select;
  logic [HIT_COUNT_BITS-1:0] v_count;
  logic scheduler_done;
  logic crossbar_idle;
  logic [BANKS-1:0] bank_idle;
  logic [TAG_BITS-1:0] vote_tag;
  logic readout_start;
  logic [WINDOW_BITS-1:0] readout_window;
  logic readout_flag;
  logic c_select;
  logic [HIT_COUNT_BITS-1:0] c_count;
  logic readout_done;
  logic [TAG_BITS-1:0] read_tag;
  logic readout_active;
  logic clear_start;
  logic [BANKS-1:0] bank_clear_busy;
  logic scrub_enable;
  logic [BANKS-1:0] scrub_pass_done;

  window_sequencer u_sequencer (
    .clk                  (core_clk),
    .reset                (reset_sequencer),
    .enable               (enable),
    .mbist_busy           (mbist_busy),
    .mbist_finished       (mbist_finished),
    .ports_open           (ports_open),
    .clear_busy           (clear_busy),
    .idle                 (sequencer_idle),
    .slot_phase           (slot_phase),
    .plane_started        (started),
    .plane_window         (current_window),
    .buffer_closed        (buffer_closed),
    .buffer_window        (buffer_window),
    .buffer_count         (buffer_count),
    .buffer_flag          (buffer_flag),
    .oldest_closed_select (oldest_closed_select),
    .release_buffer       (release_buffer),
    .first_word_held      (first_word_held),
    .first_window         (first_window),
    .start_release        (start_release),
    .start_window         (start_window),
    .vote_start           (vote_start),
    .u_select             (u_select),
    .u_count              (u_count),
    .v_select             (v_select),
    .v_count              (v_count),
    .scheduler_done       (scheduler_done),
    .crossbar_idle        (crossbar_idle),
    .bank_idle            (bank_idle),
    .vote_tag             (vote_tag),
    .readout_start        (readout_start),
    .readout_window       (readout_window),
    .readout_flag         (readout_flag),
    .c_select             (c_select),
    .c_count              (c_count),
    .readout_done         (readout_done),
    .read_tag             (read_tag),
    .readout_active       (readout_active),
    .clear_start          (clear_start),
    .bank_clear_busy      (bank_clear_busy),
    .scrub_enable         (scrub_enable),
    .scrub_pass_done      (scrub_pass_done),
    .window_finished      (window_finished)
  );

  // Pair scheduler and lanes
  vote_t [N_LANES-1:0] lane_vote;
  logic [N_LANES-1:0][BANKS-1:0] lane_request;
  logic [N_LANES-1:0] lane_pop;

  pair_scheduler #(
    .N_LANES (N_LANES)
  ) u_scheduler (
    .clk           (core_clk),
    .reset         (reset_scheduler),
    .start         (vote_start),
    .geometry      (geometry),
    .u_select      (u_select),
    .u_count       (u_count),
    .v_select      (v_select),
    .v_count       (v_count),
    .done          (scheduler_done),
    .u_read_enable (read_enable[0]),
    .u_read_select (read_select[0]),
    .u_read_index  (read_index[0]),
    .u_read_data   (read_data[0]),
    .v_read_enable (read_enable[1]),
    .v_read_select (read_select[1]),
    .v_read_index  (read_index[1]),
    .v_read_data   (read_data[1]),
    .lane_vote     (lane_vote),
    .lane_request  (lane_request),
    .lane_pop      (lane_pop),
    .pair_check    (pair_check)
  );

  // Vote crossbar
  localparam int VOTE_QUEUE_DEPTH = 16;

  logic [BANKS-1:0] bank_push;
  bank_vote_t [BANKS-1:0] bank_vote;
  logic [BANKS-1:0][1:0] bank_credit_return;

  vote_crossbar #(
    .N_LANES     (N_LANES),
    .QUEUE_DEPTH (VOTE_QUEUE_DEPTH)
  ) u_crossbar (
    .clk                (core_clk),
    .reset              (reset_crossbar),
    .lane_vote          (lane_vote),
    .lane_request       (lane_request),
    .lane_pop           (lane_pop),
    .bank_push          (bank_push),
    .bank_vote          (bank_vote),
    .bank_credit_return (bank_credit_return),
    .idle               (crossbar_idle)
  );

  // Peak readout
  logic [BANKS-1:0] lookup_valid;
  logic [BANK_ADDR_BITS-1:0] lookup_address;
  logic [1:0] lookup_entry;
  logic [BANKS-1:0] lookup_result_valid;
  entry_t [BANKS-1:0] lookup_result;
  logic [GROUP_BITS:0] readout_group_done;

  peak_readout u_readout (
    .clk                 (core_clk),
    .reset               (reset_readout),
    .slot_phase          (slot_phase),
    .start               (readout_start),
    .window              (readout_window),
    .tag                 (read_tag),
    .flag                (readout_flag),
    .c_select            (c_select),
    .c_count             (c_count),
    .threshold           (threshold),
    .counters_clear      (counters_clear),
    .done                (readout_done),
    .group_done          (readout_group_done),
    .c_read_enable       (read_enable[2]),
    .c_read_select       (read_select[2]),
    .c_read_index        (read_index[2]),
    .c_read_data         (read_data[2]),
    .lookup_valid        (lookup_valid),
    .lookup_address      (lookup_address),
    .lookup_entry        (lookup_entry),
    .lookup_result_valid (lookup_result_valid),
    .lookup_result       (lookup_result),
    .sp_valid            (sp_valid),
    .sp_data             (sp_data),
    .sp_ready            (sp_ready),
    .wire_drop           (wire_drop),
    .point_emitted       (point_emitted),
    .latency_max         (latency_max)
  );

  // Accumulator banks
  logic [BANKS-1:0] bank_mbist_fail;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic reset_bank;

    always_ff @(posedge core_clk) begin
      reset_bank <= core_reset;
    end

    accumulator_bank #(
      .BANK        (bank),
      .QUEUE_DEPTH (VOTE_QUEUE_DEPTH)
    ) u_bank (
      .clk                 (core_clk),
      .reset               (reset_bank),
      .test_enable         (test_enable),
      .slot_phase          (slot_phase),
      .push                (bank_push[bank]),
      .push_vote           (bank_vote[bank]),
      .credit_return       (bank_credit_return[bank]),
      .vote_tag            (vote_tag),
      .read_tag            (read_tag),
      .readout_active      (readout_active),
      .readout_group_done  (readout_group_done),
      .lookup_valid        (lookup_valid[bank]),
      .lookup_address      (lookup_address),
      .lookup_entry        (lookup_entry),
      .lookup_result_valid (lookup_result_valid[bank]),
      .lookup_result       (lookup_result[bank]),
      .clear_start         (clear_start),
      .clear_busy          (bank_clear_busy[bank]),
      .scrub_enable        (scrub_enable),
      .scrub_pass_done     (scrub_pass_done[bank]),
      .idle                (bank_idle[bank]),
      .vote_applied        (vote_applied[bank]),
      .mbist_active        (mbist_bank_active),
      .mbist_write         (mbist_bank_write),
      .mbist_read          (mbist_bank_read),
      .mbist_address       (mbist_bank_address),
      .mbist_data          (mbist_data),
      .mbist_expect        (mbist_expect),
      .mbist_clear_fail    (mbist_clear_fail),
      .mbist_fail          (bank_mbist_fail[bank])
    );
  end

  assign mbist_fail_map = {buffer_mbist_fail[2], buffer_mbist_fail[1], buffer_mbist_fail[0], bank_mbist_fail};

endmodule
