// Two-flop synchronizer
module sync_2ff (
  input  logic clk,
  input  logic data_in,              // asynchronous to clk
  output logic data_out
);

  // No reset: the first stage may go metastable and is kept off the scan chains
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
