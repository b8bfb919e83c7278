// Access record of one SRAM macro, bound to every macro model by the MBIST testbench
module macro_access_monitor #(
  parameter int WORDS = 256,
  parameter int ADDRESS_BITS = 8
) (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [ADDRESS_BITS-1:0] addr_in,
  input logic [63:0] wd_in
);

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      mbist_tb.note_access($sformatf("%m"), WORDS, addr_in, we_in, wd_in);
    end
  end

endmodule
