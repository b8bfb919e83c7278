// March C- memory test of every macro in the slice. The 16 accumulator macros are tested
// first, all in parallel on one address and pattern, then the six hit macros. One read or
// write is issued per cycle, and the expect bit goes out with each read, so the wrappers
// compare locally and keep their own fail flags.
module mbist_controller
  import spv_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic start,                // accepted start pulse
  output logic busy,
  output logic finished,             // pulse at the end of the test
  output logic done,                 // held until the next start or reset

  // accumulator macros (8-bit address), all 16 in parallel
  output logic bank_active,
  output logic bank_write,
  output logic bank_read,
  output logic [BANK_ADDR_BITS-1:0] bank_address,
  // hit macros (7-bit address), all 6 in parallel
  output logic hit_active,
  output logic hit_write,
  output logic hit_read,
  output logic [HIT_INDEX_BITS-1:0] hit_address,
  // shared pattern bits
  output logic data,
  output logic expect_data,
  output logic clear_fail
);

  // March elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic running;
  logic hit_phase;
  logic [2:0] element;
  logic write_step;
  logic [BANK_ADDR_BITS-1:0] address;
  logic [1:0] drain;

  // Current step
  logic paired;
  logic down;
  logic step_read;
  logic step_write;
  logic step_data;
  logic step_expect;
  logic [BANK_ADDR_BITS-1:0] top_address;
  logic at_end;
  logic next_down;

  always_comb begin
    paired = (element >= 3'd1) && (element <= 3'd4);
    down = (element == 3'd3) || (element == 3'd4);
    step_read = (paired && !write_step) || (element == LAST_ELEMENT);
    step_write = (element == 3'd0) || (paired && write_step);
    // elements 1 and 3 write ones and expect zeros, the others the reverse
    step_data = element[0];
    step_expect = ~element[0];
    top_address = hit_phase ? BANK_ADDR_BITS'(HITS_PER_WINDOW - 1) : BANK_ADDR_BITS'(BANK_WORDS - 1);
    at_end = down ? (address == '0) : (address == top_address);
    next_down = (element == 3'd2) || (element == 3'd3);
  end

  // Sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
      drain <= '0;
    end else begin
      finished <= 1'b0;

      if (start) begin
        running <= 1'b1;
        busy <= 1'b1;
        done <= 1'b0;
        drain <= '0;
        hit_phase <= 1'b0;
        element <= '0;
        write_step <= 1'b0;
        address <= '0;
      end else if (running) begin
        if (paired && !write_step) begin
          write_step <= 1'b1;
        end else begin
          write_step <= 1'b0;
          if (!at_end) begin
            address <= down ? address - 1'b1 : address + 1'b1;
          end else if (element != LAST_ELEMENT) begin
            element <= element + 1'b1;
            address <= next_down ? top_address : '0;
          end else if (!hit_phase) begin
            hit_phase <= 1'b1;
            element <= '0;
            address <= '0;
          end else begin
            running <= 1'b0;
            drain <= 2'd3;
          end
        end
      end

      // Wait for the compare of the last read before reporting the end
      if (!start && drain != '0) begin
        drain <= drain - 1'b1;
        if (drain == 2'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
          finished <= 1'b1;
        end
      end
    end
  end

  // Registered outputs

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_active <= 1'b0;
      bank_write <= 1'b0;
      bank_read <= 1'b0;
      hit_active <= 1'b0;
      hit_write <= 1'b0;
      hit_read <= 1'b0;
    end else begin
      bank_active <= running && !hit_phase;
      bank_write <= running && !hit_phase && step_write;
      bank_read <= running && !hit_phase && step_read;
      hit_active <= running && hit_phase;
      hit_write <= running && hit_phase && step_write;
      hit_read <= running && hit_phase && step_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= address;
    data <= step_data;
    expect_data <= step_expect;
  end

  assign hit_address = bank_address[HIT_INDEX_BITS-1:0];

  // Fail flags are cleared during reset and at every start
  always_ff @(posedge clk) begin
    clear_fail <= reset | start;
  end

endmodule
