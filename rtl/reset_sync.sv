// Reset synchronizer with scan bypass
module reset_sync (
  input  logic clk,
  input  logic reset_n,              // raw asynchronous reset pin, active low
  input  logic test_mode,            // bypass: the pin drives the reset directly
  output logic reset                 // synchronous, active high
);

  logic reset_n_synced;

  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  // In test mode the tester controls reset from the pin, so the synchronizer is bypassed
  assign reset = test_mode ? ~reset_n : ~reset_n_synced;

endmodule
