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
  input  logic [N_LANES-1:0] lane_valid,
  input  vote_t [N_LANES-1:0] lane_vote,
  output logic [N_LANES-1:0] lane_pop,

  // bank queues
  output logic [BANKS-1:0] bank_push,
  output bank_vote_t [BANKS-1:0] bank_vote,
  input  logic [BANKS-1:0][1:0] bank_credit_return,   // up to two credits per cycle

  output logic idle                  // nothing in flight and every credit home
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
        request[b][l] = lane_valid[l] && (lane_vote[l].bank == 4'(b));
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
  // the bank, so the pick drives only a few flops besides the lane pops.
  logic [BANKS-1:0] launch_valid;
  logic [BANKS-1:0][N_LANES-1:0] launch_pick;
  bank_vote_t [N_LANES-1:0] launch_lane_vote;

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= '0;
    end else begin
      launch_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    launch_pick <= pick;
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
    bank_vote <= picked_vote;
  end

  // Credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_back <= '0;
    end else begin
      credit_back <= bank_credit_return;
    end
  end

  // The credit flag is registered beside its counter, from the counter's next value
  logic [BANKS-1:0][CREDIT_BITS-1:0] credits_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credits_next[b] = credits[b] - CREDIT_BITS'(granted[b]) + CREDIT_BITS'(credit_back[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= CREDIT_BITS'(QUEUE_DEPTH);
      end
      has_credit <= '1;
    end else begin
      credits <= credits_next;
      for (int b = 0; b < BANKS; b++) begin
        has_credit[b] <= (credits_next[b] != '0);
      end
    end
  end

  // Every vote in a stage or a bank queue holds a credit, so full counters and no grant in
  // this cycle mean that nothing is in flight.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= (granted == '0) && (credits == {BANKS{CREDIT_BITS'(QUEUE_DEPTH)}});
    end
  end

endmodule
