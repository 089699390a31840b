// ============================================================================
// queue_gate_reset_tb.sv : clock gates enabled through core resets
// ============================================================================

package queue_gate_reset_pkg;

  // Edges of the current core reset at which a gate must be enabled
  bit     core_gate_edge  = 1'b0;
  bit     soft_gate_edge  = 1'b0;

  // Gates found and edges checked
  int     gates           = 0;
  int     queue_gates     = 0;
  longint core_checks     = 0;
  longint queue_checks    = 0;
  longint soft_checks     = 0;
  int     misses          = 0;

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

// ============================================================================
// Gate probe, bound into every clock gate cell
// ============================================================================
module queue_gate_probe (
  input logic clock,
  input logic enable
);

  import queue_gate_reset_pkg::*;

  string path;
  bit    soft_read;
  bit    queue;

  initial begin
    path      = $sformatf("%m");
    soft_read = contains(path, "u_soft_read");
    queue     = soft_read && contains(path, "u_queue");
    gates++;
    if (queue) begin
      queue_gates++;
    end
  end

  // The enable is sampled before the edge, where the gate's latch closes
  always @(posedge clock) begin
    if (soft_read ? soft_gate_edge : core_gate_edge) begin
      if (queue) begin
        queue_checks++;
      end else if (soft_read) begin
        soft_checks++;
      end else begin
        core_checks++;
      end
      if (enable !== 1'b1) begin
        misses++;
        $error("%.3f ns: clock gate %s has enable %b in a core reset", $realtime, path, enable);
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R queue_gate_probe gate_probe (
  .clock  (CLK),
  .enable (ENA)
);

// ============================================================================
// Testbench
// ============================================================================
module queue_gate_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import queue_gate_reset_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real DEFAULT_CORE_PERIOD_NS = 0.7092;
  localparam real RING_PERIOD_NS         = 10.0;
  localparam real RING_PHASE_NS          = 3.137;
  localparam int  QUEUES                 = 6;
  localparam int  SOFT_BEATS             = 72;

  // Minimum reset lengths
  localparam int  CORE_RESET_CORE_CYCLES = 64;
  localparam int  CORE_RESET_RING_CYCLES = 4;
  localparam int  CORE_RESET_EXTRA       = 4;
  localparam int  RING_RESET_RING_CYCLES = 8;

  // Gate windows, in core edges counted from the pin's fall and rise. The
  // synchronized reset is high from fall edge 4 to rise edge 3, and the
  // soft-read path's registered copy one edge later.
  localparam int  CORE_FROM_EDGE         = 4;
  localparam int  CORE_UNTIL_EDGE        = 3;
  localparam int  SOFT_FROM_EDGE         = 5;
  localparam int  SOFT_UNTIL_EDGE        = 4;

  localparam logic [7:0] REG_CONTROL     = 8'h01;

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
  real core_period_ns = DEFAULT_CORE_PERIOD_NS;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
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
  // Core reset edges
  // ==========================================================================
  bit     pin_low      = 1'b0;
  int     fall_edges   = 0;
  int     rise_edges   = 1000;
  longint core_windows = 0;
  longint soft_windows = 0;
  int     errors       = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (!pin_low) begin
        fall_edges = 0;
      end
      pin_low = 1'b1;
      fall_edges++;
    end else begin
      if (pin_low) begin
        rise_edges = 0;
      end
      pin_low = 1'b0;
      if (rise_edges < 1000) begin
        rise_edges++;
      end
    end
  end

  // Reset pins change 0.31 of a period after an edge, so the level that the
  // next edge samples is settled here. A reset shorter than the fall window
  // is never made.
  always @(negedge core_clk) begin
    int next_fall;
    int next_rise;
    next_fall = !core_rst_n ? (pin_low ? fall_edges + 1 : 1) : 0;
    next_rise = core_rst_n ? (pin_low ? 1 : rise_edges + 1) : 0;
    core_gate_edge = (next_fall >= CORE_FROM_EDGE) || (next_rise >= 1 && next_rise <= CORE_UNTIL_EDGE);
    soft_gate_edge = (next_fall >= SOFT_FROM_EDGE) || (next_rise >= 1 && next_rise <= SOFT_UNTIL_EDGE);
    core_windows  += core_gate_edge ? 1 : 0;
    soft_windows  += soft_gate_edge ? 1 : 0;
  end

  // ==========================================================================
  // Neighbours
  // ==========================================================================
  bit          stream_on   = 1'b0;
  logic [5:0]  stream_tid  = '0;
  int          beats_taken = 0;
  bit          ring_answered;

  always @(posedge core_clk) begin
    if (rd_tvalid && rd_tready) begin
      beats_taken++;
    end
  end

  // Soft-read beats, driven between edges
  always @(negedge core_clk) begin
    rd_tvalid = stream_on;
    rd_tid    = stream_tid;
    rd_tdata  = {$urandom, $urandom, $urandom, $urandom};
    rd_tlast  = (beats_taken % SOFT_BEATS) == SOFT_BEATS - 1;
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[45] === 1'b1) begin
      ring_answered = 1'b1;
    end
  end

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    ring_answered = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {16'h5AC3, 2'd0, 1'b0, 1'b1, 4'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int count = 0; count < 40 && !ring_answered; count++) begin
      @(negedge ring_clk);
    end
    if (!ring_answered) begin
      errors++;
      $error("no answer to the write of register 0x%02h", address);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  real core_reset_ns;
  real ring_reset_ns;

  task automatic core_reset(real length_ns);
    @(posedge core_clk);
    #(0.31 * core_period_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  // The ring pin goes low with the core pin and rises after it
  task automatic both_resets(real core_ns, real ring_ns);
    @(posedge core_clk);
    #(0.31 * core_period_ns);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(core_ns);
    core_rst_n = 1'b1;
    #(ring_ns - core_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic settle();
    repeat (4) @(negedge ring_clk);
  endtask

  // A codeword in the pool and its first soft read half merged
  task automatic packet_in_flight();
    ring_write(REG_CONTROL, 32'd1);
    @(negedge core_clk);
    desc_valid = 1'b1;
    desc_data  = {24'h5A5A5A, 16'h0000, 15'd0, 1'b1, 8'h3C};
    for (int count = 0; count < 400 && desc_ready !== 1'b1; count++) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    desc_valid = 1'b0;
    for (int count = 0; count < 400 && req_valid !== 1'b1; count++) begin
      @(negedge core_clk);
    end
    if (req_valid !== 1'b1) begin
      errors++;
      $error("no soft-read request after a descriptor");
    end
    stream_tid = {req_data[13:11], req_data[10:8]};
    req_ready  = 1'b1;
    @(negedge core_clk);
    req_ready   = 1'b0;
    beats_taken = 0;
    stream_on   = 1'b1;
    wait (beats_taken >= SOFT_BEATS / 2);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_reset_ns = CORE_RESET_CORE_CYCLES * core_period_ns;
    if (CORE_RESET_RING_CYCLES * RING_PERIOD_NS + CORE_RESET_EXTRA * core_period_ns > core_reset_ns) begin
      core_reset_ns = CORE_RESET_RING_CYCLES * RING_PERIOD_NS + CORE_RESET_EXTRA * core_period_ns;
    end
    ring_reset_ns = RING_RESET_RING_CYCLES * RING_PERIOD_NS;

    // Both pins low from the start
    #(core_reset_ns + 0.31 * core_period_ns);
    core_rst_n = 1'b1;
    #(ring_reset_ns - core_reset_ns);
    ring_rst_n = 1'b1;
    settle();

    // Core reset alone in the middle of a soft read
    packet_in_flight();
    core_reset(core_reset_ns);
    settle();

    // A longer one under a stream of stale beats
    stream_tid = 6'($urandom);
    core_reset(core_reset_ns + real'($urandom_range(200, 20)) * core_period_ns);
    stream_on = 1'b0;
    settle();

    // Both together, in the middle of a soft read
    packet_in_flight();
    both_resets(core_reset_ns, ring_reset_ns);
    stream_on = 1'b0;
    settle();

    // Core reset alone from idle
    core_reset(core_reset_ns);
    repeat (20) @(negedge core_clk);

    // Every gate seen at every edge of every window
    $display("%0d clock gates, %0d of them soft-read queues", gates, queue_gates);
    $display("%0d edges with the core gates due, %0d with the soft-read gates due", core_windows, soft_windows);
    $display("%0d queue, %0d other soft-read and %0d core gate samples, %0d with the gate off", queue_checks,
             soft_checks, core_checks, misses);
    if (queue_gates != QUEUES) begin
      errors++;
      $error("found %0d soft-read queue clock gates, expected %0d", queue_gates, QUEUES);
    end
    if (soft_windows == 0 || queue_checks != longint'(queue_gates) * soft_windows) begin
      errors++;
      $error("%0d queue gate samples, expected %0d gates at %0d edges", queue_checks, queue_gates, soft_windows);
    end
    if (errors == 0 && misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100000.0);
    $display("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
