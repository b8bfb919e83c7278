`timescale 1ps/1ps
// MBIST of every macro, started and polled through the register port
module mbist_tb;

  localparam int CORE_PERIOD = 666;
  localparam int REG_PERIOD = 4000;
  localparam int REG_PHASE = 1117;
  localparam int RESET_CYCLES = 8;
  localparam int MACROS = 22;
  localparam int POLL_LIMIT = 400;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] MBIST_FAIL = 8'h02;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic hit_u_ready;
  logic hit_v_ready;
  logic hit_c_ready;
  logic sp_valid;
  logic [127:0] sp_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  spv_slice dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .hit_u_valid (1'b0),
    .hit_u_data  (64'd0),
    .hit_u_ready (hit_u_ready),
    .hit_v_valid (1'b0),
    .hit_v_data  (64'd0),
    .hit_v_ready (hit_v_ready),
    .hit_c_valid (1'b0),
    .hit_c_data  (64'd0),
    .hit_c_ready (hit_c_ready),
    .sp_valid    (sp_valid),
    .sp_data     (sp_data),
    .sp_ready    (1'b1),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  bind fakeram_256x64 macro_access_monitor #(.WORDS(256), .ADDRESS_BITS(8)) u_access_monitor (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in)
  );

  bind fakeram7_128x64 macro_access_monitor #(.WORDS(128), .ADDRESS_BITS(7)) u_access_monitor (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in)
  );

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #REG_PHASE;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Accesses per macro while the test runs: every word written with zeros, written with
  // ones, and read
  bit counting = 1'b0;
  int macro_words[string];
  bit written_zero[string][int];
  bit written_one[string][int];
  bit was_read[string][int];
  int reads = 0;
  int writes = 0;
  int unknown_accesses = 0;

  function automatic void note_access(string path, int words, logic [7:0] address, logic write,
                                      logic [63:0] data);
    if (!counting) begin
      return;
    end
    macro_words[path] = words;
    if ($isunknown(address) || $isunknown(write)) begin
      unknown_accesses++;
      return;
    end
    if (write) begin
      writes++;
      if (data === '0) begin
        written_zero[path][address] = 1'b1;
      end else if (data === '1) begin
        written_one[path][address] = 1'b1;
      end
    end else begin
      reads++;
      was_read[path][address] = 1'b1;
    end
  endfunction

  // Register port, four-phase on reg_clk
  int errors = 0;

  // Macro of each fail-map bit, as the register map gives it
  function automatic string macro_label(int bit_index);
    string planes = "UVC";
    if (bit_index < 16)
      return $sformatf("accumulator bank %0d", bit_index);
    return $sformatf("%s hit buffer %0d", planes.substr((bit_index - 16) / 2, (bit_index - 16) / 2),
                     (bit_index - 16) % 2);
  endfunction

  task automatic reg_transfer(input logic write, input logic [7:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
    int waited;

    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("mbist: register access to 0x%02h got no acknowledge", address);
      errors++;
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 64);
  endtask

  // Test
  logic [31:0] status;
  logic [31:0] fail_map;
  int polls;
  int exercised;
  string path;

  initial begin
    // Both domains are held until the slower one has reset, since the shortest resets are
    // the reset check's own subject.
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_CYCLES * REG_PERIOD);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    // Post-reset clear
    polls = 0;
    do begin
      reg_transfer(1'b0, STATUS, '0, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < POLL_LIMIT);
    if (status[1:0] !== 2'b00) begin
      $display("mbist: STATUS 0x%08h after reset, clear or MBIST still busy", status);
      errors++;
    end

    // Start with enable 0, then poll for done
    counting = 1'b1;
    reg_transfer(1'b1, CONTROL, 32'h2, status);
    polls = 0;
    do begin
      reg_transfer(1'b0, STATUS, '0, status);
      polls++;
    end while (status[2] !== 1'b1 && polls < POLL_LIMIT);
    counting = 1'b0;
    reg_transfer(1'b0, MBIST_FAIL, '0, fail_map);

    if (status[2] !== 1'b1) begin
      $display("mbist: no mbist_done after %0d polls, STATUS 0x%08h", polls, status);
      errors++;
    end
    if (status[4:3] !== 2'b00 || status[1] !== 1'b0) begin
      $display("mbist: STATUS 0x%08h at the end (mbist_fail, mbist_refused or mbist_busy set)", status);
      errors++;
    end
    if (fail_map !== '0) begin
      $display("mbist: MBIST_FAIL 0x%06h", fail_map);
      errors++;
    end

    // March result of every macro, by its bit of the fail map
    for (int bit_index = 0; bit_index < MACROS; bit_index++) begin
      $display("mbist: bit %0d %s: %s", bit_index, macro_label(bit_index), fail_map[bit_index] ? "fail" : "pass");
    end

    // Coverage of every macro
    exercised = 0;
    foreach (macro_words[name]) begin
      path = name;
      if (written_zero[path].num() == macro_words[path] && written_one[path].num() == macro_words[path]
          && was_read[path].num() == macro_words[path]) begin
        exercised++;
      end
      $display("mbist: %s words written 0: %0d, written 1: %0d, read: %0d of %0d", path,
               written_zero[path].num(), written_one[path].num(), was_read[path].num(),
               macro_words[path]);
    end
    if (exercised != MACROS || macro_words.num() != MACROS) begin
      $display("mbist: %0d of %0d macros accessed, %0d fully exercised", macro_words.num(), MACROS,
               exercised);
      errors++;
    end
    if (unknown_accesses != 0) begin
      $display("mbist: %0d macro accesses with an unknown address or write enable", unknown_accesses);
      errors++;
    end

    if (errors == 0) begin
      $display("mbist: PASS, MBIST_FAIL 0x%06h, %0d of %0d macros exercised (%0d reads, %0d writes)",
               fail_map, exercised, MACROS, reads, writes);
    end else begin
      $display("mbist: FAIL, MBIST_FAIL 0x%06h, %0d of %0d macros exercised, %0d errors",
               fail_map, exercised, MACROS, errors);
      $error("MBIST check failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd20000 * CORE_PERIOD + 64'd400 * REG_PERIOD);
    $display("mbist: FAIL, watchdog expired at %0t ps", $time);
    $error("watchdog");
    $finish;
  end

endmodule
