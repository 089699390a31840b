// ============================================================================
// reset_state_tb.sv : known port states after each reset
// ============================================================================

module reset_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real CORE_PERIOD_NS         = 0.7092;
  localparam real RING_PERIOD_NS         = 10.0;
  localparam real RING_PHASE_NS          = 3.137;

  // Minimum reset lengths
  localparam int  CORE_RESET_CORE_CYCLES = 64;
  localparam int  CORE_RESET_RING_CYCLES = 4;
  localparam int  CORE_RESET_EXTRA       = 4;
  localparam int  RING_RESET_RING_CYCLES = 8;

  // Ring frame fields
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_ID          = 8'h00;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         core_clk      = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;
  logic [127:0] rd_tdata      = '0;
  logic         rd_tvalid     = 1'b0;
  logic         rd_tready;
  logic         rd_tlast      = 1'b0;
  logic [5:0]   rd_tid        = '0;
  logic         desc_valid    = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data     = '0;
  logic [127:0] dec_tdata;
  logic         dec_tvalid;
  logic         dec_tready    = 1'b1;
  logic         dec_tlast;
  logic [7:0]   dec_tuser;
  logic         req_valid;
  logic         req_ready     = 1'b0;
  logic [63:0]  req_data;
  logic         cpl_valid;
  logic         cpl_ready     = 1'b1;
  logic [63:0]  cpl_data;

  ldpc_pool dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rd_tdata       (rd_tdata),
    .rd_tvalid      (rd_tvalid),
    .rd_tready      (rd_tready),
    .rd_tlast       (rd_tlast),
    .rd_tid         (rd_tid),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .dec_tdata      (dec_tdata),
    .dec_tvalid     (dec_tvalid),
    .dec_tready     (dec_tready),
    .dec_tlast      (dec_tlast),
    .dec_tuser      (dec_tuser),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin : core_clock
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================
  int  errors      = 0;
  bit  core_armed  = 1'b0;
  bit  ring_armed  = 1'b0;
  int  core_checks = 0;
  int  ring_checks = 0;

  function automatic void unknown(string text);
    errors++;
    $error("%.3f ns: %s", $realtime, text);
    if (errors >= 10) begin
      $display("RESET STATE FAIL");
      $finish;
    end
  endfunction

  // Sampled between edges. A check is armed when a reset pin first rises and
  // stays armed, because the ports must stay known through later resets.
  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown({desc_ready, rd_tready, dec_tvalid, dec_tlast, req_valid, cpl_valid})) begin
        unknown($sformatf("core control output unknown: desc_ready %b rd_tready %b dec_tvalid %b dec_tlast %b req_valid %b cpl_valid %b",
                          desc_ready, rd_tready, dec_tvalid, dec_tlast, req_valid, cpl_valid));
      end
      if (dec_tvalid === 1'b1 && $isunknown({dec_tdata, dec_tuser})) begin
        unknown("dec_tdata or dec_tuser unknown while dec_tvalid is high");
      end
      if (req_valid === 1'b1 && $isunknown(req_data)) begin
        unknown($sformatf("req_data %h unknown while req_valid is high", req_data));
      end
      if (cpl_valid === 1'b1 && $isunknown(cpl_data)) begin
        unknown($sformatf("cpl_data %h unknown while cpl_valid is high", cpl_data));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        unknown("ring_out_valid unknown");
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        unknown($sformatf("ring_out_data %h unknown while ring_out_valid is high", ring_out_data));
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  real core_reset_ns;
  real ring_reset_ns;
  bit  ring_answered;

  // Answers are taken from the node's output
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[45] === 1'b1) begin
      ring_answered = 1'b1;
    end
  end

  task automatic ring_access(logic write, logic [7:0] address, logic [31:0] data);
    ring_answered = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {16'hA5C3, 2'd0, 1'b0, write, 4'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int count = 0; count < 40 && !ring_answered; count++) begin
      @(negedge ring_clk);
    end
    if (!ring_answered) begin
      unknown($sformatf("no answer to the access of register 0x%02h", address));
    end
  endtask

  // A pin change never falls on an edge of either clock
  task automatic core_reset(real length_ns);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    core_armed = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    ring_armed = 1'b1;
  endtask

  // Both pins low together, each released after its own length
  task automatic both_resets(real core_ns, real ring_ns);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (core_ns <= ring_ns) begin
      #(core_ns);
      core_rst_n = 1'b1;
      core_armed = 1'b1;
      #(ring_ns - core_ns);
      ring_rst_n = 1'b1;
      ring_armed = 1'b1;
    end else begin
      #(ring_ns);
      ring_rst_n = 1'b1;
      ring_armed = 1'b1;
      #(core_ns - ring_ns);
      core_rst_n = 1'b1;
      core_armed = 1'b1;
    end
  endtask

  // Enable, one descriptor and its soft-read request
  task automatic traffic();
    ring_access(1'b1, REG_CONTROL, 32'd1);
    @(negedge core_clk);
    desc_valid = 1'b1;
    desc_data  = {24'h5A5A5A, 16'h0000, 15'd0, 1'b1, 8'h3C};
    for (int count = 0; count < 200 && desc_ready !== 1'b1; count++) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    desc_valid = 1'b0;
    for (int count = 0; count < 400 && req_valid !== 1'b1; count++) begin
      @(negedge core_clk);
    end
    if (req_valid !== 1'b1) begin
      unknown("no soft-read request after a descriptor");
    end
    req_ready = 1'b1;
    @(negedge core_clk);
    req_ready = 1'b0;
    ring_access(1'b0, REG_ID, 32'd0);
    repeat (100) @(negedge core_clk);
  endtask

  initial begin : main
    real core_minimum_ns;
    core_minimum_ns = CORE_RESET_CORE_CYCLES * CORE_PERIOD_NS;
    if (CORE_RESET_RING_CYCLES * RING_PERIOD_NS + CORE_RESET_EXTRA * CORE_PERIOD_NS > core_minimum_ns) begin
      core_minimum_ns = CORE_RESET_RING_CYCLES * RING_PERIOD_NS + CORE_RESET_EXTRA * CORE_PERIOD_NS;
    end
    core_reset_ns = core_minimum_ns;
    ring_reset_ns = RING_RESET_RING_CYCLES * RING_PERIOD_NS;

    // A shorter pulse shows that the check fails
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("ring_reset_ns=%f", ring_reset_ns));
    $display("core reset %.3f ns (minimum %.3f), ring reset %.3f ns (minimum %.3f)", core_reset_ns,
             core_minimum_ns, ring_reset_ns, RING_RESET_RING_CYCLES * RING_PERIOD_NS);

    // Both resets from the unknown start
    both_resets(core_reset_ns, ring_reset_ns);
    repeat (4) @(negedge ring_clk);
    traffic();

    // Core reset alone, with a codeword in the pool
    core_reset(core_reset_ns);
    repeat (6) @(negedge ring_clk);
    traffic();

    // Ring reset alone
    ring_reset(ring_reset_ns);
    repeat (4) @(negedge ring_clk);
    ring_access(1'b0, REG_ID, 32'd0);

    // Both together
    @(negedge core_clk);
    both_resets(core_reset_ns, ring_reset_ns);
    repeat (6) @(negedge ring_clk);
    traffic();

    $display("%0d core and %0d ring samples, %0d unknown", core_checks, ring_checks, errors);
    if (errors == 0) begin
      $display("RESET STATE PASS");
    end else begin
      $error("RESET STATE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
