`timescale 1ps/1ps
// Scan shift through every chain of the stitched netlist
module scan_shift_tb;

  localparam int PERIOD = 5000;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 96;
  localparam int MAX_LENGTH = 4096;

  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic hit_u_ready;
  logic hit_v_ready;
  logic hit_c_ready;
  logic sp_valid;
  logic [127:0] sp_data;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Both clocks come from the tester in phase. The reset pins are held inactive, since in
  // test mode they reach the logic directly.
  spv_slice dut (
    .core_clk    (clock),
    .reg_clk     (clock),
    .core_rst_n  (1'b1),
    .reg_rst_n   (1'b1),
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
    .sp_ready    (1'b0),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Chain lengths and polarities from the netlist. The scan flops have only QN, so a chain
  // inverts once per flop, and buffers or inverters on the way count as well.
  int chain_count;
  int length[CHAINS];
  int invert[CHAINS];
  int longest;

  initial begin
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("scan_shift: FAIL, no +chains=%0d", CHAINS);
      $error("chain description missing");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift: FAIL, no usable length or polarity for chain %0d", chain);
        $error("chain description missing");
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // Shift: scan_in changes in mid-cycle and scan_out is read just before that
  logic [7:0] shifted_in[$];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int errors = 0;
  int cycle;
  logic expected;

  initial begin
    #1;
    for (cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = shifted_in[cycle - length[chain]][chain] ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d bit %0d out %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain], expected);
            end
          end
        end
      end
      scan_in = 8'($urandom);
      shifted_in.push_back(scan_in);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS) begin
        $display("scan_shift: chain %0d, length %0d, %0d of %0d bits wrong", chain, length[chain],
                 mismatches[chain], compared[chain]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("scan_shift: PASS, %0d chains of up to %0d flops, each with at least %0d bits out as shifted in",
               CHAINS, longest, PATTERN_BITS);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains lose or change the pattern", errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
