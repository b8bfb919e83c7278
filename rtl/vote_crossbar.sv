// Vote crossbar: every bank has a round-robin arbiter over the lane FIFO heads that ask for
// it, and grants one lane per cycle while it holds a credit. A granted vote crosses the strip
// in two register stages, one beside the lanes and one above its bank, and the bank returns
// the credit when the vote leaves its queue. A credit is back in the counter six or seven
// cycles after its grant, so the four credits of a queue keep a bank busy at one vote per
// two cycles.
module vote_crossbar
  import spv_pkg::*;
#(
  parameter int N_LANES = 6,
  parameter int QUEUE_DEPTH = 4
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
  input  logic [BANKS-1:0] bank_credit_return,

  output logic idle                  // nothing in flight and every credit home
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [BANKS-1:0][CREDIT_BITS-1:0] credits;
  logic [BANKS-1:0] credit_back;
  logic [BANKS-1:0][N_LANES-1:0] request;
  logic [BANKS-1:0][N_LANES-1:0] grant;
  logic [BANKS-1:0][N_LANES-1:0] after_last;
  logic [BANKS-1:0] granted;

  // Requests
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < N_LANES; l++) begin
        request[b][l] = lane_valid[l] && (lane_vote[l].bank == 4'(b)) && (credits[b] != '0);
      end
    end
  end

  // Round-robin pick: lanes after the last grant first, then the lowest lane
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [N_LANES-1:0] masked;
      logic [N_LANES-1:0] candidates;

      masked = request[b] & after_last[b];
      candidates = (masked != '0) ? masked : request[b];
      grant[b] = candidates & (~candidates + 1'b1);
      granted[b] = (request[b] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (granted[b]) begin
          after_last[b] <= ~(grant[b] | (grant[b] - 1'b1));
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

  // Lane-side stage
  logic [BANKS-1:0] launch_valid;
  bank_vote_t [BANKS-1:0] launch_vote;
  bank_vote_t [BANKS-1:0] picked_vote;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      picked_vote[b] = '0;
      for (int l = 0; l < N_LANES; l++) begin
        if (grant[b][l]) begin
          picked_vote[b] |= {lane_vote[l].address, lane_vote[l].entry, lane_vote[l].charge};
        end
      end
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
    launch_vote <= picked_vote;
  end

  // Bank-side stage
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_push <= '0;
    end else begin
      bank_push <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_vote <= launch_vote;
  end

  // Credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_back <= '0;
    end else begin
      credit_back <= bank_credit_return;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= CREDIT_BITS'(QUEUE_DEPTH);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= credits[b] - CREDIT_BITS'(granted[b]) + CREDIT_BITS'(credit_back[b]);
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
