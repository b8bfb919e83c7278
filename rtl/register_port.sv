// Register port front end in the reg_clk domain. A request is captured into holding
// registers and passed to the core as a level, which the core answers with an acknowledge
// level through a two-flop synchronizer. The read data is held by the core while its
// acknowledge is high, so it is sampled here without a synchronizer.
module register_port (
  input  logic reg_clk,
  input  logic reset,                // reg_clk domain, synchronous, active high

  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // to the core (held stable while request is high)
  output logic request,
  output logic request_write,
  output logic [7:0] request_address,
  output logic [31:0] request_data,
  // from the core: acknowledge (raw, core_clk domain) and held read data
  input  logic core_acknowledge,
  input  logic [31:0] core_read_data
);

  logic acknowledge_synced;

  sync_2ff u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_synced)
  );

  // A new request waits until the core has dropped the acknowledge of the previous one.
  // A reset abandons the transfer in flight, but the core may still answer it. That answer
  // takes a few core cycles and is over well within the shortest reset of 8 reg_clk cycles.
  logic accept;
  logic complete;

  assign accept = reg_req && !reg_ack && !request && !acknowledge_synced;
  assign complete = request && acknowledge_synced;

  // Holding registers, not reset, so that a reset never changes them under the core
  always_ff @(posedge reg_clk) begin
    if (!reset && accept) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // Handshake
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end

      if (complete) begin
        reg_ack <= 1'b1;
        reg_rdata <= core_read_data;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule
