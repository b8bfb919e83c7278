// Double hit store of one plane: two 128x64 macros, one written by ingest and one read by
// the scheduler or the readout. Read data is registered, so it is valid two cycles after
// read_enable.
module hit_buffer
  import spv_pkg::*;
#(
  parameter int PLANE = 0            // 0 U, 1 V, 2 C: selects the MBIST fail bits
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic write_enable,
  input  logic write_select,
  input  logic [HIT_INDEX_BITS-1:0] write_index,
  input  logic [HIT_BITS-1:0] write_data,

  input  logic read_enable,
  input  logic read_select,
  input  logic [HIT_INDEX_BITS-1:0] read_index,
  output logic [HIT_BITS-1:0] read_data,       // valid two cycles after read_enable

  input  logic mbist_active,
  input  logic mbist_write,
  input  logic mbist_read,
  input  logic [HIT_INDEX_BITS-1:0] mbist_address,
  input  logic mbist_data,
  input  logic mbist_expect,
  input  logic mbist_clear_fail,
  output logic [1:0] mbist_fail
);

  logic [1:0][HIT_BITS-1:0] macro_data;

  // Writes go to the open buffer and reads to a closed one, so the two never meet on a
  // macro. The address mux is the only logic between the source flops and the wrapper.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic write_hit;
    logic read_hit;

    assign write_hit = write_enable && (write_select == 1'(m));
    assign read_hit = read_enable && (read_select == 1'(m));

    sram_128x64 u_sram (
      .clk(clk),
      .test_enable(test_enable),
      .enable(write_hit || read_hit),
      .write(write_hit),
      .address(write_hit ? write_index : read_index),
      .write_data(write_data),
      .read_data(macro_data[m]),
      .mbist_active(mbist_active),
      .mbist_write(mbist_write),
      .mbist_read(mbist_read),
      .mbist_address(mbist_address),
      .mbist_data(mbist_data),
      .mbist_expect(mbist_expect),
      .mbist_clear_fail(mbist_clear_fail),
      .mbist_fail(mbist_fail[m])
    );
  end

  // read data register
  logic read_pending;
  logic read_pending_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_select <= read_select;
    if (read_pending) begin
      read_data <= macro_data[read_pending_select];
    end
  end

endmodule
