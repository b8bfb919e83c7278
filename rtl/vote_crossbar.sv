// Vote crossbar: every bank has a round-robin arbiter over the lane FIFO heads that ask for
// it, and grants one lane per cycle while it holds a credit. A granted vote crosses the strip
// in two register stages, one beside the lanes and one above its bank, and the bank returns
// the credit when the vote leaves its queue or is combined into a waiting one. A combined
// vote's credit is back in the counter six cycles after its grant, so with a 16-entry queue
// a bank whose votes often combine can take close to one vote per cycle.
module vote_crossbar
  import spv_pkg::*;
#(
  parameter int N_LANES = 6,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic clk,
  input  logic reset,

  // lane FIFO heads
  input  vote_t [N_LANES-1:0] lane_vote,
  input  logic [N_LANES-1:0][BANKS-1:0] lane_request,   // one-hot bank of each valid head vote
  output logic [N_LANES-1:0] lane_pop,

  // bank queues
  output logic [BANKS-1:0] bank_push,
  output bank_vote_t [BANKS-1:0] bank_vote,
  input  logic [BANKS-1:0][1:0] bank_credit_return,   // up to two credits per cycle

  output logic idle                  // nothing in flight and every credit home, a cycle before
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [BANKS-1:0][CREDIT_BITS-1:0] credits;
  logic [BANKS-1:0] has_credit;
  logic [BANKS-1:0][1:0] credit_back;
  logic [BANKS-1:0][N_LANES-1:0] request;
  logic [BANKS-1:0][N_LANES-1:0] pick;
  logic [BANKS-1:0][N_LANES-1:0] grant;
  logic [BANKS-1:0][N_LANES-1:0] after_last;
  logic [BANKS-1:0] granted;

  // Requests
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < N_LANES; l++) begin
        request[b][l] = lane_request[l][b];
      end
    end
  end

  // Round-robin pick: lanes after the last grant first, then the lowest lane. The credit
  // flag gates the pick at the end, so the arbiter does not wait for it.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [N_LANES-1:0] masked;
      logic [N_LANES-1:0] first_masked;
      logic [N_LANES-1:0] first_any;

      masked = request[b] & after_last[b];
      first_masked = masked & (~masked + 1'b1);
      first_any = request[b] & (~request[b] + 1'b1);
      pick[b] = (masked != '0) ? first_masked : first_any;
      grant[b] = has_credit[b] ? pick[b] : '0;
      granted[b] = has_credit[b] && (request[b] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (granted[b]) begin
          after_last[b] <= ~(pick[b] | (pick[b] - 1'b1));
        end
      end
    end
  end

  always_comb begin
    lane_pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_pop |= grant[b];
    end
  end

  // Lane-side stage: the lanes' head votes and each bank's pick. The vote is selected above
  // the bank, so the pick drives only a few flops besides the lane pops. A pick loads only
  // while its bank is asked for, because a grant needs a request.
  logic [BANKS-1:0] launch_valid;
  logic [BANKS-1:0][N_LANES-1:0] launch_pick;
  bank_vote_t [N_LANES-1:0] launch_lane_vote;
  logic [BANKS-1:0] bank_asked;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_asked[b] = (request[b] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= '0;
    end else begin
      launch_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_asked[b]) begin
        launch_pick[b] <= pick[b];
      end
    end
    for (int l = 0; l < N_LANES; l++) begin
      launch_lane_vote[l] <= {lane_vote[l].address, lane_vote[l].entry, lane_vote[l].charge};
    end
  end

  // Bank-side stage
  bank_vote_t [BANKS-1:0] picked_vote;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      picked_vote[b] = '0;
      for (int l = 0; l < N_LANES; l++) begin
        if (launch_pick[b][l]) begin
          picked_vote[b] |= launch_lane_vote[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_push <= '0;
    end else begin
      bank_push <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (launch_valid[b]) begin
        bank_vote[b] <= picked_vote[b];
      end
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_back <= '0;
    end else begin
      credit_back <= bank_credit_return;
    end
  end

  // The requests come from across the strip, so the counter takes a grant a cycle late, from
  // launch_valid, and still counts the credit of the vote granted in the cycle before. The
  // credit flag is registered beside it from the credits kept, and the grant only selects.
  logic [BANKS-1:0][CREDIT_BITS-1:0] credits_kept;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credits_kept[b] = credits[b] + CREDIT_BITS'(credit_back[b]) - CREDIT_BITS'(launch_valid[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= CREDIT_BITS'(QUEUE_DEPTH);
      end
      has_credit <= '1;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= credits_kept[b];
        has_credit[b] <= granted[b] ? (credits_kept[b] != CREDIT_BITS'(1)) : (credits_kept[b] != '0);
      end
    end
  end

  // Every vote in a stage or a bank queue holds a credit, so full counters and no grant in a
  // cycle mean that nothing was in flight. Each bank's flag is registered beside its counter
  // and the AND over the strip gets a cycle of its own, so idle follows a cycle later. The
  // sequencer reads idle only once the lanes are empty and stay so, when no grant can follow.
  logic [BANKS-1:0] bank_quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_quiet <= '0;
      idle <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_quiet[b] <= !granted[b] && !launch_valid[b] && (credits[b] == CREDIT_BITS'(QUEUE_DEPTH));
      end
      idle <= &bank_quiet;
    end
  end

endmodule
