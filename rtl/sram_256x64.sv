// 256x64 SRAM wrapper with clock gate, MBIST access and local compare
module sram_256x64 (
  input  logic clk,
  input  logic test_enable,          // scan_en | test_mode: clock gate transparent

  input  logic enable,               // access in this cycle (sampled by the macro at the next edge)
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,     // macro output: valid after the edge that sampled a read

  // MBIST takes the macro over while active; expect comes with its read
  input  logic mbist_active,
  input  logic mbist_write,
  input  logic mbist_read,
  input  logic [7:0] mbist_address,
  input  logic mbist_data,
  input  logic mbist_expect,
  input  logic mbist_clear_fail,
  output logic mbist_fail
);

  // MBIST mux in front of the macro pins
  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_address;
  logic [63:0] macro_write_data;

  assign macro_enable = mbist_active ? (mbist_read | mbist_write) : enable;
  assign macro_write = mbist_active ? mbist_write : write;
  assign macro_address = mbist_active ? mbist_address : address;
  assign macro_write_data = mbist_active ? {64{mbist_data}} : write_data;

  // Macro clock runs only in access cycles
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_write_data),
    .clk     (macro_clk),
    .ce_in   (macro_enable)
  );

  // Compare and sticky fail flag. The expect bit is copied here to keep the broadcast net
  // off the compare. The macro output goes straight into a compare per byte, which fits
  // behind its 240 ps access time, and the byte flags are ORed into the fail flag a cycle later.
  logic mbist_check;
  logic check_expect;
  logic [7:0] byte_fail;

  always_ff @(posedge clk) begin
    mbist_check <= mbist_active & mbist_read;
    check_expect <= mbist_expect;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      byte_fail[i] <= mbist_check && (read_data[8*i +: 8] != {8{check_expect}});
    end
  end

  always_ff @(posedge clk) begin
    if (mbist_clear_fail) begin
      mbist_fail <= 1'b0;
    end else if (byte_fail != '0) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
