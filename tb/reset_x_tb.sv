`timescale 1ps/1ps
// Control outputs after both resets, in four states from an unknown start
module reset_x_tb;

  localparam int CORE_PERIOD = 666;
  localparam int REG_PERIOD = 4000;
  localparam int REG_PHASE = 1117;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 800;

  // The synchronizer takes two edges and the registered outputs a third, so each domain's
  // outputs are judged from the fourth edge after its reset pin falls.
  localparam int ACT_EDGES = 4;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic hit_u_valid = 1'b0;
  logic hit_v_valid = 1'b0;
  logic hit_c_valid = 1'b0;
  logic [63:0] hit_u_data = '0;
  logic [63:0] hit_v_data = '0;
  logic [63:0] hit_c_data = '0;
  logic hit_u_ready;
  logic hit_v_ready;
  logic hit_c_ready;
  logic sp_valid;
  logic [127:0] sp_data;
  logic sp_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  spv_slice dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .hit_u_valid (hit_u_valid),
    .hit_u_data  (hit_u_data),
    .hit_u_ready (hit_u_ready),
    .hit_v_valid (hit_v_valid),
    .hit_v_data  (hit_v_data),
    .hit_v_ready (hit_v_ready),
    .hit_c_valid (hit_c_valid),
    .hit_c_data  (hit_c_data),
    .hit_c_ready (hit_c_ready),
    .sp_valid    (sp_valid),
    .sp_data     (sp_data),
    .sp_ready    (sp_ready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #REG_PHASE;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Edges since each reset pin fell
  int core_edges = -1;
  int reg_edges = -1;
  int core_cycles = 0;

  always @(posedge core_clk) begin
    if (core_edges >= 0) begin
      core_edges++;
    end
    core_cycles++;
  end

  always @(posedge reg_clk) begin
    if (reg_edges >= 0) begin
      reg_edges++;
    end
  end

  // Sampling in mid-cycle
  int samples = 0;
  int unknowns = 0;
  int unknowns_of[string];

  function automatic void judge(string name, logic [7:0] value, string domain);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      unknowns_of[name]++;
      if (unknowns <= 10) begin
        $display("reset_x: %s = %b at %0t ps (%s domain)", name, value, $time, domain);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_edges >= ACT_EDGES) begin
      judge("hit_u_ready", 8'(hit_u_ready), "core_clk");
      judge("hit_v_ready", 8'(hit_v_ready), "core_clk");
      judge("hit_c_ready", 8'(hit_c_ready), "core_clk");
      judge("sp_valid", 8'(sp_valid), "core_clk");
    end
    if (core_edges >= ACT_EDGES && reg_edges >= ACT_EDGES) begin
      judge("scan_out", scan_out, "core_clk");
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= ACT_EDGES) begin
      judge("reg_ack", 8'(reg_ack), "reg_clk");
    end
  end

  // Register port, four-phase on reg_clk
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
      $display("reset_x: register access to 0x%02h got no acknowledge", address);
      unknowns++;
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 64);
  endtask

  // Both resets together, each at its minimum length, from an unknown start
  logic [31:0] status;
  string offenders = "";

  initial begin
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_edges = 0;
    reg_edges = 0;
    fork
      #(RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
      #(RESET_CYCLES * REG_PERIOD) reg_rst_n = 1'b1;
    join

    // Wait for the accumulator clear, then open the ports with no traffic
    repeat (4) @(negedge reg_clk);
    for (int poll = 0; poll < 40; poll++) begin
      reg_transfer(1'b0, 8'h01, '0, status);
      if (status[0] === 1'b0) begin
        break;
      end
    end
    reg_transfer(1'b1, 8'h00, 32'h1, status);
    wait (core_cycles >= RUN_CYCLES);
    reg_transfer(1'b1, 8'h00, 32'h0, status);
    repeat (8) @(negedge reg_clk);

    if (unknowns == 0 && samples > 0) begin
      $display("reset_x: PASS, 0 unknown of %0d control output samples over %0d core_clk cycles",
               samples, core_cycles);
    end else begin
      foreach (unknowns_of[name]) begin
        offenders = {offenders, (offenders.len() > 0) ? ", " : "", $sformatf("%s %0d", name, unknowns_of[name])};
      end
      $display("reset_x: FAIL, %0d unknown of %0d control output samples over %0d core_clk cycles (%s)",
               unknowns, samples, core_cycles, offenders);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(4 * RUN_CYCLES * CORE_PERIOD + 200 * REG_PERIOD);
    $display("reset_x: FAIL, watchdog expired at %0t ps", $time);
    $error("watchdog");
    $finish;
  end

endmodule
