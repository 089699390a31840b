--- tb/ldpc_pool_tb.sv
+++ tb/ldpc_pool_tb.sv
@@ -74,6 +74,12 @@
   localparam logic [7:0]  REG_ITERATION_MAX  = 8'h0E;
   localparam logic [7:0]  REG_LLR_TABLE      = 8'h40;
 
+  // Counters, numbered by address from RECEIVED
+  localparam int          COUNTERS              = 7;
+  localparam int          ITERATION_MAX_COUNTER = 6;
+  localparam longint      OPEN_END              = 64'h7FFF_FFFF_FFFF_FFFF;
+  localparam int          CLEAR_SWEEP_STEPS     = 32;
+
   localparam logic [31:0] ID_VALUE           = 32'h4C44_5043;
   localparam logic [31:0] BUDGET_DEFAULT     = 32'h0000_0708;
   localparam logic [31:0] STATUS_IDLE        = 32'h0000_0002;
@@ -349,6 +355,28 @@
   bit              tally_exact                = 1'b1;
   bit              expect_marks               = 1'b0;
 
+  // Counter events of the clear run, each with the core cycles between which
+  // the counter can take it. A soft-read pass ends inside the decoder, so its
+  // events are placed between its packet's last beat and the codeword's next
+  // request or first decoded beat.
+  typedef struct {
+    int     counter;
+    longint earliest;
+    longint latest;
+    int     weight;
+    bit     sure;
+  } counter_event_t;
+
+  counter_event_t  counter_events [$];
+  int              open_events [MAX_CODEWORDS][$];
+  longint          clear_sent [COUNTERS];
+  longint          clear_answered [COUNTERS];
+  longint          core_fall_cycle            = 0;
+  bit              hold_sources               = 1'b0;
+  longint          last_beat_cycle            = -1;
+  int              exact_checks               = 0;
+  int              bounded_checks             = 0;
+
   // Ring model
   bit              ring_old_valid             = 1'b0;
   logic [63:0]     ring_old_frame             = '0;
@@ -537,6 +565,7 @@
       if (!core_pin_low) begin
         core_pin_low    = 1'b1;
         core_fall_edges = 0;
+        core_fall_cycle = cycle;
       end
       core_fall_edges++;
       core_quiet = core_fall_edges > QUIET_FROM_EDGE;
@@ -617,6 +646,16 @@
     tally_exact      = 1'b1;
     expect_marks     = 1'b0;
 
+    // No pass ends after the reset's fourth edge, and the counters count
+    // again from here
+    for (int index = 0; index < MAX_CODEWORDS; index++) begin
+      close_pass(index, core_fall_cycle + QUIET_FROM_EDGE, 1'b0);
+    end
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      clear_sent[counter]     = cycle;
+      clear_answered[counter] = cycle;
+    end
+
     expect_desc_blocked = 1'b1;
     expect_outputs_idle = 1'b1;
   endfunction
@@ -645,6 +684,48 @@
     cpl_waiting_payload = cpl_data;
   endfunction
 
+  // Counter events
+  function automatic void log_event(int counter, longint earliest, longint latest, int weight, bit sure);
+    counter_events.push_back('{counter: counter, earliest: earliest, latest: latest, weight: weight, sure: sure});
+  endfunction
+
+  function automatic int pass_budget_of(int index);
+    int budget;
+    budget = (has_second_config && index >= second_config_from) ? int'(second_config.pass_budget)
+                                                                 : int'(first_config.pass_budget);
+    return budget == 0 ? 1 : budget;
+  endfunction
+
+  // A pass starts once its packet is in, and its end is bounded later
+  function automatic void open_pass(int index, int read_number);
+    int  iterations;
+    bit  last_pass;
+    last_pass  = read_number >= cw_reads(index);
+    iterations = last_pass ? cw_iterations(index) - (cw_reads(index) - 1) * pass_budget_of(index)
+                           : pass_budget_of(index);
+    open_events[index].push_back(counter_events.size());
+    log_event(int'(REG_ITERATIONS - REG_RECEIVED), cycle, OPEN_END, iterations, 1'b1);
+    if (iterations > 1) begin
+      open_events[index].push_back(counter_events.size());
+      log_event(ITERATION_MAX_COUNTER, cycle, OPEN_END, 1, 1'b1);
+    end
+    if (last_pass) begin
+      open_events[index].push_back(counter_events.size());
+      log_event(cw_failed(index) ? int'(REG_FAILED - REG_RECEIVED) : int'(REG_CONVERGED - REG_RECEIVED), cycle,
+                OPEN_END, 1, 1'b1);
+    end
+  endfunction
+
+  // A pass cut by a core reset may have ended before the reset, and its
+  // events are then cleared with the counters
+  function automatic void close_pass(int index, longint end_cycle, bit ended);
+    foreach (open_events[index][k]) begin
+      counter_events[open_events[index][k]].latest = end_cycle;
+      counter_events[open_events[index][k]].sure   = ended;
+    end
+    open_events[index].delete();
+  endfunction
+
   // Completion sink
   function automatic void take_completion();
     int         index;
@@ -735,6 +816,7 @@
         mismatch($sformatf("decoded data with tag %0d and no codeword of that command waiting", dec_tuser));
       end else begin
         cw_state[dec_current] = CW_STREAMING;
+        close_pass(dec_current, cycle, 1'b1);
       end
     end
     if (dec_current >= 0) begin
@@ -784,6 +866,7 @@
     cw_slot[index]      = -1;
     accepted_order.push_back(index);
     tally_received++;
+    log_event(0, cycle, cycle, 1, 1'b1);
     in_pool++;
     if (in_pool > max_in_pool) begin
       max_in_pool = in_pool;
@@ -828,6 +911,10 @@
     read_number = int'(word[13:11]);
     slot        = int'(word[10:8]);
     tally_requested++;
+    log_event(int'(REG_REQUESTED - REG_RECEIVED), cycle, cycle, 1, 1'b1);
+    if (index < MAX_CODEWORDS) begin
+      close_pass(index, cycle, 1'b1);
+    end
     if (index >= codewords || word[63:40] != case_descriptor[index % MAX_CODEWORDS][63:40]) begin
       mismatch($sformatf("request %h names no codeword of the case", word));
       return;
@@ -880,9 +967,11 @@
       if (rd_packet.stale) begin
         tally_stale++;
         stale_delivered++;
+        log_event(int'(REG_STALE - REG_RECEIVED), cycle, cycle, 1, 1'b1);
       end else begin
         packets_delivered++;
         cw_outstanding[int'(rd_packet.index) % MAX_CODEWORDS] = 1'b0;
+        open_pass(int'(rd_packet.index) % MAX_CODEWORDS, int'(rd_packet.read_number));
         if (duplicate_next) begin
           duplicate_next = 1'b0;
           stale_queue.push_back('{tid: rd_packet.tid, index: rd_packet.index, read_number: rd_packet.read_number,
@@ -908,7 +997,7 @@
       return;
     end
     desc_restart = 1'b0;
-    if (desc_queue.size() > 0 && (poke || !chance(desc_gap_percent))) begin
+    if (desc_queue.size() > 0 && !hold_sources && (poke || !chance(desc_gap_percent))) begin
       desc_valid <= 1'b1;
       desc_data  <= case_descriptor[desc_queue[0]];
     end else begin
@@ -959,7 +1048,10 @@
     if (!rd_active) begin
       start_packet();
     end
-    if (rd_active && (poke || rd_packet.stale || !chance(rd_gap_percent))) begin
+    if (rd_active && rd_beat == SOFT_BEATS - 1 && cycle < last_beat_cycle) begin
+      rd_tvalid <= 1'b0;
+      rd_tdata  <= random128();
+    end else if (rd_active && (poke || rd_packet.stale || !chance(rd_gap_percent))) begin
       rd_tvalid <= 1'b1;
       rd_tdata  <= packet_beat(rd_packet, rd_beat);
       rd_tlast  <= (rd_beat == SOFT_BEATS - 1);
@@ -992,7 +1084,7 @@
   function automatic void drive_readies();
     dec_tready <= ready_value(dec_ready_percent, dec_stall) && !dec_block;
     cpl_ready  <= ready_value(cpl_ready_percent, cpl_stall);
-    req_ready  <= ready_value(req_ready_percent, req_stall);
+    req_ready  <= ready_value(req_ready_percent, req_stall) && !hold_sources;
   endfunction
 
   function automatic void check_watchdogs();
@@ -1635,6 +1727,12 @@
   task automatic check_counters();
     logic [31:0] value;
     reg_check(REG_STATUS,     STATUS_IDLE,                32'h0000_07FF, "STATUS at the end");
+    if (counters_cleared) begin
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        check_counter(counter, bench_driven(counter));
+      end
+      return;
+    end
     reg_check(REG_RECEIVED,   32'(tally_received),        32'hFFFF_FFFF, "received counter");
     reg_check(REG_CONVERGED,  32'(tally_converged),       32'hFFFF_FFFF, "converged counter");
     reg_check(REG_FAILED,     32'(tally_failed),          32'hFFFF_FFFF, "failed counter");
@@ -1646,6 +1744,210 @@
     reg_check(REG_ITERATION_MAX, expect_marks ? 32'(ITERATION_CYCLES) : 32'd0, 32'h0000_0FFF, "ITERATION_MAX");
   endtask
 
+  // ==========================================================================
+  // Counter clears
+  // ==========================================================================
+  bit  counters_cleared = 1'b0;
+  int  clears           = 0;
+  int  clears_cut       = 0;
+  int  clears_pending   = 0;
+  int  clears_in_traffic [COUNTERS];
+  int  held_back [$];
+
+  function automatic string counter_name(int counter);
+    case (counter)
+      0:       return "RECEIVED";
+      1:       return "CONVERGED";
+      2:       return "FAILED";
+      3:       return "REQUESTED";
+      4:       return "ITERATIONS";
+      5:       return "STALE";
+      default: return "ITERATION_MAX";
+    endcase
+  endfunction
+
+  // Least and most that a counter can read when its read is sent at
+  // read_sent and answered at read_answered. The core performs an access
+  // more than three core cycles after its frame is sent and before its
+  // answer is seen, and a counter follows its events within three cycles.
+  // An event before the clear's frame is therefore gone, one after its
+  // answer is counted, and the same holds for the read.
+  function automatic void count_bounds(int counter, longint read_sent, longint read_answered, output longint low,
+                                       output longint high);
+    low  = 0;
+    high = 0;
+    foreach (counter_events[n]) begin
+      if (counter_events[n].counter == counter) begin
+        if (counter_events[n].sure && counter_events[n].earliest >= clear_answered[counter] &&
+            counter_events[n].latest <= read_sent) begin
+          low += counter_events[n].weight;
+        end
+        if (counter_events[n].latest >= clear_sent[counter] && counter_events[n].earliest <= read_answered) begin
+          high += counter_events[n].weight;
+        end
+      end
+    end
+
+    // Every iteration takes the same time, so ITERATION_MAX holds 0 or that time
+    if (counter == ITERATION_MAX_COUNTER) begin
+      low  = low > 0 ? ITERATION_CYCLES : 0;
+      high = high > 0 ? ITERATION_CYCLES : 0;
+    end
+  endfunction
+
+  // Descriptors, requests and stale packets are the bench's own
+  function automatic bit bench_driven(int counter);
+    return counter == int'(REG_RECEIVED - REG_RECEIVED) || counter == int'(REG_REQUESTED - REG_RECEIVED) ||
+           counter == int'(REG_STALE - REG_RECEIVED);
+  endfunction
+
+  // A write of any data clears the counter
+  task automatic clear_counter(int counter);
+    counters_cleared        = 1'b1;
+    clear_sent[counter]     = cycle;
+    reg_write(REG_RECEIVED + 8'(counter), $urandom);
+    clear_answered[counter] = cycle;
+    clears++;
+  endtask
+
+  // Read back against the events since the last clear. Only the counters
+  // whose events the bench makes itself can be required to be exact.
+  task automatic check_counter(int counter, bit exact);
+    logic [31:0] value;
+    longint      read_sent;
+    longint      low;
+    longint      high;
+    read_sent = cycle;
+    reg_read(REG_RECEIVED + 8'(counter), value);
+    count_bounds(counter, read_sent, cycle, low, high);
+    if (low == high) begin
+      exact_checks++;
+    end else begin
+      bounded_checks++;
+    end
+    $display("run %s: %s reads %0d, %0d to %0d events since its clear", test_name, counter_name(counter), value, low,
+             high);
+    if (exact && low != high) begin
+      mismatch($sformatf("%s: %0d to %0d events since the clear, where the bench held every source still",
+                         counter_name(counter), low, high));
+    end
+    if (longint'(value) < low || longint'(value) > high) begin
+      mismatch($sformatf("%s reads %0d after its clear, with %0d to %0d events since", counter_name(counter), value,
+                         low, high));
+    end
+  endtask
+
+  // No descriptor, request or stale packet is taken while the sources are
+  // held, so the counts of the three can be known exactly. A descriptor
+  // already offered stays offered, and a full pool can keep it so.
+  task automatic hold_quiet(output bit quiet);
+    hold_sources = 1'b1;
+    quiet        = 1'b0;
+    for (int count = 0; count < 4000 && !quiet; count++) begin
+      @(posedge core_clk);
+      quiet = !desc_valid && !(rd_active && rd_packet.stale) && stale_queue.size() == 0;
+    end
+    wait_core(4);
+  endtask
+
+  // Waits until the counter has surely taken an event since its clear
+  task automatic wait_counted(int counter, int limit);
+    longint low;
+    longint high;
+    for (int count = 0; count < limit; count++) begin
+      @(posedge core_clk);
+      count_bounds(counter, cycle, cycle, low, high);
+      if (low > 0) begin
+        return;
+      end
+    end
+  endtask
+
+  // Descriptors held back until RECEIVED is cleared, and a stale packet
+  // after each STALE clear, give those two counters events to count
+  task automatic clear_and_check(int counter, bit quiet_access, int limit);
+    bit quiet;
+    quiet = 1'b0;
+    if (quiet_access) begin
+      hold_quiet(quiet);
+    end
+    clears_in_traffic[counter] += in_pool > 0 ? 1 : 0;
+    clear_counter(counter);
+    hold_sources = 1'b0;
+    if (counter == int'(REG_RECEIVED - REG_RECEIVED)) begin
+      while (held_back.size() > 0) begin
+        desc_queue.push_back(held_back.pop_front());
+      end
+    end
+    if (counter == int'(REG_STALE - REG_RECEIVED)) begin
+      stale_queue.push_back('{tid: {3'd0, 3'd7}, index: 16'd0, read_number: 3'd1, stale: 1'b1, invert: 1'b0});
+    end
+    wait_counted(counter, limit);
+    wait_core($urandom_range(1000, 10));
+    if (quiet_access) begin
+      hold_quiet(quiet);
+    end
+    check_counter(counter, quiet && bench_driven(counter));
+    hold_sources = 1'b0;
+  endtask
+
+  // A clear cut by a core reset at offset core cycles after its frame, and
+  // repeated once the core is back. The first answer is status 3, or 0 where
+  // the core performed the write before the reset reached it.
+  task automatic clear_across_core_reset(int counter, int offset);
+    bit          answered;
+    logic [1:0]  status;
+    logic [31:0] value;
+    real         answer_time;
+    poke = 1'b1;
+    start_attempt(1'b1, REG_RECEIVED + 8'(counter), $urandom, 40);
+    @(posedge ring_clk);
+    repeat (offset) @(posedge core_clk);
+    #(0.31 * core_period_ns);
+    start_core_pulse(0.0, core_reset_ns);
+    wait_pulses();
+    finish_attempt(answered, status, value, answer_time);
+    if (!answered || (status != RING_OK && status != RING_CORE_RESET)) begin
+      mismatch($sformatf("clear of %s with a core reset %0d core cycles after it answered %b with status %0d",
+                         counter_name(counter), offset, answered, status));
+    end
+    if (answered && status == RING_CORE_RESET) begin
+      clears_cut++;
+    end
+    recover_core_reset();
+    clear_counter(counter);
+    wait_core($urandom_range(2000, 100));
+    check_counter(counter, 1'b0);
+  endtask
+
+  // The last beat of a stale packet is offered step core cycles after the
+  // frame of a STALE clear is sent. The steps span the time the core takes
+  // to perform the write, so one of them counts the packet in the clearing
+  // cycle itself. Each step is made twice, because that time is one cycle
+  // longer or shorter with the phase of the two clocks.
+  task automatic clear_beside_stale_packet(int step);
+    int counter;
+    int drives;
+    counter         = int'(REG_STALE - REG_RECEIVED);
+    last_beat_cycle = OPEN_END;
+    stale_queue.push_back('{tid: {3'd0, 3'd7}, index: 16'd0, read_number: 3'd1, stale: 1'b1, invert: 1'b1});
+    wait (rd_active && rd_packet.stale && rd_beat == SOFT_BEATS - 1);
+
+    counters_cleared    = 1'b1;
+    clear_sent[counter] = cycle;
+    drives              = ring_drives;
+    start_job(JOB_WRITE, 1'b1, REG_STALE, $urandom);
+    wait (ring_drives != drives);
+    last_beat_cycle = cycle + step;
+    wait_job();
+    clear_answered[counter] = cycle;
+    clears++;
+
+    wait (!rd_active);
+    last_beat_cycle = -1;
+    check_counter(counter, 1'b0);
+  endtask
+
   // Drains the run, checks that nothing more comes out, and gives the verdict
   task automatic finish_run_body();
     wait_all_done();
@@ -1662,6 +1964,10 @@
              test_name, codewords, lost_count, core_resets - 1, max_in_pool, max_read_counts);
     $display("run %s: %0d ring accesses, %0d answered status 3, %0d stale packets, %0d core cycles", test_name,
              ring_accesses, ring_reset_answers, stale_delivered, cycle);
+    if (counters_cleared) begin
+      $display("run %s: %0d counter clears, %0d cut by a core reset, %0d with a commit pending; %0d read-backs exact, %0d bounded",
+               test_name, clears, clears_cut, clears_pending, exact_checks, bounded_checks);
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2186,6 +2492,102 @@
     finish_run();
   endtask
 
+  // Counter clears in mid-traffic, across a core reset and with a commit
+  // pending, on the config case
+  task automatic run_clear();
+    logic [31:0] value;
+    longint      last_pending;
+    bit          pending;
+    bit          quiet;
+    if (!has_second_config || second_config_from < 1 || second_config_from >= codewords) begin
+      bench_fail("the clear run needs a case with a second configuration");
+    end
+    queue_codewords(0, 0);
+    for (int index = 1; index < second_config_from; index++) begin
+      held_back.push_back(index);
+    end
+    start_run();
+    configure_and_enable();
+    wait (in_pool > 0);
+
+    // Each counter in mid-traffic, with the sources held around the accesses
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      clear_and_check(counter, 1'b1, 3000);
+    end
+
+    // A core reset in mid-access
+    clear_across_core_reset(int'(REG_RECEIVED - REG_RECEIVED), 0);
+    clear_across_core_reset(int'(REG_ITERATIONS - REG_RECEIVED), 4);
+    clear_across_core_reset(int'(REG_STALE - REG_RECEIVED), 8);
+    clear_across_core_reset(int'(REG_REQUESTED - REG_RECEIVED), 16);
+    if (clears_cut == 0) begin
+      mismatch("no clear was answered with status 3 by a core reset in mid-access");
+    end
+
+    // A commit pending while every counter is cleared, twice in a row for two
+    wait (desc_queue.size() == 0 && !desc_valid && in_pool > 0);
+    write_staged(second_config);
+    reg_write(REG_CONTROL, 32'd3);
+    hold_quiet(quiet);
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      reg_read(REG_CONTROL, value);
+      pending = value[1];
+      clear_counter(counter);
+      if (counter == 0 || counter == ITERATION_MAX_COUNTER) begin
+        clear_counter(counter);
+      end
+      reg_read(REG_CONTROL, value);
+      if (pending && value[1]) begin
+        clears_pending++;
+      end
+      check_counter(counter, quiet && bench_driven(counter));
+    end
+    hold_sources = 1'b0;
+    if (clears_pending == 0) begin
+      mismatch("the pool emptied before any counter was cleared with the commit pending");
+    end
+    queue_codewords(second_config_from, second_config_from);
+    for (int index = second_config_from + 1; index < codewords; index++) begin
+      held_back.push_back(index);
+    end
+    wait_commit(last_pending);
+    check_active(second_config);
+
+    // Each counter again under the second configuration, with the sources free
+    wait (in_pool > 0);
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      clear_and_check(counter, 1'b0, 20000);
+    end
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      if (clears_in_traffic[counter] == 0) begin
+        mismatch($sformatf("%s was never cleared with a codeword in the pool", counter_name(counter)));
+      end
+    end
+
+    // Stale packets beside STALE clears, with the soft reads held back
+    wait (in_pool > 0);
+    flash_withhold_all = 1'b1;
+    wait (!rd_active);
+    for (int step = 0; step < 2 * CLEAR_SWEEP_STEPS; step++) begin
+      clear_beside_stale_packet(step / 2);
+    end
+    flash_withhold_all = 1'b0;
+
+    // Two stale packets after a clear with none in flight
+    clear_counter(int'(REG_STALE - REG_RECEIVED));
+    repeat (2) begin
+      stale_queue.push_back('{tid: {3'd0, 3'd7}, index: 16'd0, read_number: 3'd1, stale: 1'b1, invert: 1'b0});
+    end
+    wait_stale_swallowed();
+
+    // Two clears in a row, and the count since the second at the end
+    clear_counter(int'(REG_CONVERGED - REG_RECEIVED));
+    clear_counter(int'(REG_CONVERGED - REG_RECEIVED));
+    clear_counter(int'(REG_ITERATIONS - REG_RECEIVED));
+    clear_counter(int'(REG_ITERATIONS - REG_RECEIVED));
+    finish_run();
+  endtask
+
   // ==========================================================================
   // Decoder busy share
   // ==========================================================================
@@ -2374,7 +2776,8 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("sweep_step=%d", sweep_step));
     void'($value$plusargs("status_poll=%d", status_poll_gap));
-    case_folder = {"tests/cases/", test_name};
+    // The clear run takes the config case, whose commit it needs
+    case_folder = {"tests/cases/", test_name == "clear" ? "config" : test_name};
     void'($value$plusargs("cases=%s", case_folder));
     void'($urandom(seed));
     core_reset_ns = CORE_RESET_CORE_CYCLES * core_period_ns;
@@ -2453,6 +2856,7 @@
       "stale":         run_stale();
       "dr2":           run_plain();
       "workload":      run_workload();
+      "clear":         run_clear();
       default:         bench_fail($sformatf("unknown run %s", test_name));
     endcase
   end
--- tb/counter_clear_probe.sv
+++ tb/counter_clear_probe.sv
@@ -0,0 +1,115 @@
+// ============================================================================
+// counter_clear_probe.sv : counter clears checked inside the register file
+// ============================================================================
+
+module counter_clear_probe (
+  input logic        clk,
+  input logic        rst,
+  input logic [6:0]  clear,
+  input logic [4:0]  events,
+  input logic        done,
+  input logic [7:0]  done_iterations,
+  input logic        mark,
+  input logic [11:0] mark_cycles,
+  input logic [31:0] received,
+  input logic [31:0] converged,
+  input logic [31:0] failed,
+  input logic [31:0] requested,
+  input logic [31:0] iterations,
+  input logic [31:0] stale,
+  input logic [11:0] iteration_max
+);
+
+  localparam int COUNTERS = 7;
+
+  bit          due [COUNTERS];
+  logic [31:0] expected [COUNTERS];
+  int          clears [COUNTERS];
+  int          with_event [COUNTERS];
+  int          errors = 0;
+
+  function automatic logic [31:0] counter_value(int counter);
+    case (counter)
+      0:       return received;
+      1:       return converged;
+      2:       return failed;
+      3:       return requested;
+      4:       return iterations;
+      5:       return stale;
+      default: return {20'd0, iteration_max};
+    endcase
+  endfunction
+
+  // What the counter takes in its clearing cycle: 0 plus that cycle's event
+  function automatic logic [31:0] clearing_event(int counter);
+    case (counter)
+      0, 1, 2, 3: return {31'd0, events[counter]};
+      4:          return done ? {24'd0, done_iterations} : 32'd0;
+      5:          return {31'd0, events[4]};
+      default:    return mark ? {20'd0, mark_cycles} : 32'd0;
+    endcase
+  endfunction
+
+  initial begin
+    foreach (due[counter]) begin
+      due[counter]        = 1'b0;
+      clears[counter]     = 0;
+      with_event[counter] = 0;
+    end
+  end
+
+  // The value one cycle after the clear
+  always @(posedge clk) begin
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      if (due[counter] && counter_value(counter) !== expected[counter]) begin
+        errors++;
+        $error("counter %0d holds %h in the cycle after its clear, expected %h", counter, counter_value(counter),
+               expected[counter]);
+      end
+      due[counter] = !rst && clear[counter];
+      if (due[counter]) begin
+        expected[counter] = clearing_event(counter);
+        clears[counter]++;
+        if (expected[counter] != 32'd0) begin
+          with_event[counter]++;
+        end
+      end
+    end
+  end
+
+  // An event in a clearing cycle must have occurred in the run
+  final begin
+    int total;
+    total = 0;
+    foreach (with_event[counter]) begin
+      total += with_event[counter];
+    end
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      $display("counter %0d: %0d clears, %0d with an event in the clearing cycle", counter, clears[counter],
+               with_event[counter]);
+    end
+    if (total == 0) begin
+      $error("no counter clear met an event in its clearing cycle");
+    end
+  end
+
+endmodule
+
+bind regfile counter_clear_probe u_counter_clear_probe (
+  .clk             (clk),
+  .rst             (rst),
+  .clear           ({clear_iteration_max, clear_stale, clear_iterations, clear_requested, clear_failed,
+                     clear_converged, clear_received}),
+  .events          (events_q),
+  .done            (done_q),
+  .done_iterations (done_iterations_q),
+  .mark            (mark_q),
+  .mark_cycles     (mark_cycles_q),
+  .received        (received_q),
+  .converged       (converged_q),
+  .failed          (failed_q),
+  .requested       (requested_q),
+  .iterations      (iterations_q),
+  .stale           (stale_q),
+  .iteration_max   (iteration_max_q)
+);
--- tb/regfile_clear_tb.sv
+++ tb/regfile_clear_tb.sv
@@ -0,0 +1,376 @@
+// ============================================================================
+// regfile_clear_tb.sv : counter clears against events, cycle by cycle, on
+// the register file alone
+// ============================================================================
+// The pool's bench meets an event in a clearing cycle only where its own
+// timing allows, since a ring access reaches the core at ring-clock steps.
+// This bench drives the register file's access handshake and event inputs
+// on one clock, so that each counter's event can be put at each cycle around
+// its clearing cycle: two and one cycle before, the clearing cycle itself,
+// and one and two cycles after. An event that reaches the counter in the
+// clearing cycle is counted in the new value, one before it is cleared away,
+// and one after it is counted on top (interface specification, register
+// map). In each trial another counter takes an event in the same cycle,
+// which its own count keeps, and every counter is read back against the
+// bench's model after each trial.
+//
+// Cycle n runs from rising edge n to rising edge n + 1. The bench drives
+// inputs and samples outputs at falling edges.
+
+module regfile_clear_tb;
+
+  localparam int          COUNTERS      = 7;
+  localparam int          ITERATION_MAX = 6;
+  localparam int          DECODERS      = 4;
+  localparam logic [7:0]  ADDR_RECEIVED = 8'h08;
+  localparam logic [7:0]  ADDR_ID       = 8'h00;
+  localparam logic [31:0] ID_VALUE      = 32'h4C44_5043;
+  localparam real         PERIOD_NS     = 1.0;
+  localparam int          ACK_LIMIT     = 20;
+
+  logic          clk = 1'b0;
+  logic          rst = 1'b1;
+  logic          access_request    = 1'b0;
+  logic          access_write      = 1'b0;
+  logic [7:0]    access_address    = '0;
+  logic [31:0]   access_write_data = '0;
+  logic          access_ack;
+  logic [31:0]   access_read_data;
+  logic [1:0]    access_status;
+  logic [209:0]  llr_table;
+  logic [3:0]    offset;
+  logic [7:0]    pass_budget;
+  logic [2:0]    read_budget;
+  logic          accept_enable;
+  logic          event_received     = 1'b0;
+  logic          event_converged    = 1'b0;
+  logic          event_failed       = 1'b0;
+  logic          event_requested    = 1'b0;
+  logic          event_stale        = 1'b0;
+  logic [3:0]    decoder_done       = '0;
+  logic [31:0]   decoder_iterations = '0;
+  logic [3:0]    iteration_mark     = '0;
+  logic [47:0]   iteration_cycles   = '0;
+
+  regfile #(
+    .NUM_DECODERS (DECODERS)
+  ) dut (
+    .clk                (clk),
+    .rst                (rst),
+    .access_request     (access_request),
+    .access_write       (access_write),
+    .access_address     (access_address),
+    .access_write_data  (access_write_data),
+    .access_ack         (access_ack),
+    .access_read_data   (access_read_data),
+    .access_status      (access_status),
+    .llr_table          (llr_table),
+    .offset             (offset),
+    .pass_budget        (pass_budget),
+    .read_budget        (read_budget),
+    .accept_enable      (accept_enable),
+    .pool_empty         (1'b1),
+    .busy_slots         (5'd0),
+    .busy_decoders      (4'd0),
+    .event_received     (event_received),
+    .event_converged    (event_converged),
+    .event_failed       (event_failed),
+    .event_requested    (event_requested),
+    .event_stale        (event_stale),
+    .decoder_done       (decoder_done),
+    .decoder_iterations (decoder_iterations),
+    .iteration_mark     (iteration_mark),
+    .iteration_cycles   (iteration_cycles)
+  );
+
+  always #(PERIOD_NS / 2.0) clk = ~clk;
+
+  // Bench state
+  longint unsigned model [COUNTERS];
+  int              cycle      = 0;
+  int              latency    = -1;
+  int              errors     = 0;
+  int              trials     = 0;
+  int              kept       = 0;
+  int              reads      = 0;
+
+  always @(posedge clk) begin
+    cycle++;
+  end
+
+  function automatic string counter_name(int counter);
+    case (counter)
+      0:       return "RECEIVED";
+      1:       return "CONVERGED";
+      2:       return "FAILED";
+      3:       return "REQUESTED";
+      4:       return "ITERATIONS";
+      5:       return "STALE";
+      default: return "ITERATION_MAX";
+    endcase
+  endfunction
+
+  function automatic void fail(string message);
+    errors++;
+    $error("%s", message);
+  endfunction
+
+  task automatic next_fall();
+    @(negedge clk);
+  endtask
+
+  // One counter event for one cycle. ITERATIONS takes a decoder's done with
+  // its iteration count, ITERATION_MAX a decoder's iteration mark with its
+  // length in cycles.
+  task automatic drive_event(int counter, int decoder, int amount);
+    case (counter)
+      0: event_received  = 1'b1;
+      1: event_converged = 1'b1;
+      2: event_failed    = 1'b1;
+      3: event_requested = 1'b1;
+      4: begin
+        decoder_done[decoder]                 = 1'b1;
+        decoder_iterations[8*decoder +: 8]    = 8'(amount);
+      end
+      5: event_stale = 1'b1;
+      default: begin
+        iteration_mark[decoder]               = 1'b1;
+        iteration_cycles[12*decoder +: 12]    = 12'(amount);
+      end
+    endcase
+  endtask
+
+  // Event inputs low, and the amounts random, so that only a driven event
+  // can count
+  task automatic quiet_events();
+    event_received     = 1'b0;
+    event_converged    = 1'b0;
+    event_failed       = 1'b0;
+    event_requested    = 1'b0;
+    event_stale        = 1'b0;
+    decoder_done       = '0;
+    iteration_mark     = '0;
+    decoder_iterations = $urandom;
+    iteration_cycles   = {$urandom, $urandom};
+  endtask
+
+  // The model's step for an event that is counted
+  function automatic void model_count(int counter, int amount);
+    if (counter == ITERATION_MAX) begin
+      if (longint'(amount) > model[counter]) begin
+        model[counter] = amount;
+      end
+    end else if (counter == 4) begin
+      model[counter] = (model[counter] + amount) & 64'hFFFF_FFFF;
+    end else begin
+      model[counter] = (model[counter] + 1) & 64'hFFFF_FFFF;
+    end
+  endfunction
+
+  // Access on the ring side of the handshake: the request and its fields
+  // are held until the acknowledge, and dropped after it. Returns the cycle
+  // in which the register file performed the access (the cycle before the
+  // acknowledge is seen).
+  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value,
+                        output logic [1:0] status, output int performed);
+    int waited;
+    access_write      = write;
+    access_address    = address;
+    access_write_data = data;
+    access_request    = 1'b1;
+    waited            = 0;
+    while (access_ack !== 1'b1) begin
+      next_fall();
+      waited++;
+      if (waited > ACK_LIMIT) begin
+        fail($sformatf("no acknowledge %0d cycles after an access of 0x%02h", ACK_LIMIT, address));
+        $finish;
+      end
+    end
+    performed         = cycle - 1;
+    value             = access_read_data;
+    status            = access_status;
+    access_request    = 1'b0;
+    access_write_data = $urandom;
+    while (access_ack !== 1'b0) begin
+      next_fall();
+    end
+  endtask
+
+  task automatic read_counter(int counter, output logic [31:0] value);
+    logic [1:0] status;
+    int         performed;
+    access(1'b0, ADDR_RECEIVED + 8'(counter), $urandom, value, status, performed);
+    reads++;
+    if (status != 2'd0) begin
+      fail($sformatf("read of %s answered status %0d", counter_name(counter), status));
+    end
+  endtask
+
+  // Every counter against the model
+  task automatic check_all(string after);
+    logic [31:0] value;
+    logic [31:0] expected;
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      read_counter(counter, value);
+      expected = 32'(model[counter]);
+      if (value !== expected) begin
+        fail($sformatf("%s reads %0d after %s, expected %0d", counter_name(counter), value, after, expected));
+      end
+    end
+  endtask
+
+  // The counter that takes an event beside a trial's clear. It differs from
+  // the cleared one, and a decoder's done never meets another decoder's
+  // mark, since decoders report on frame cycles of their own.
+  function automatic int other_counter(int counter, int offset);
+    int other;
+    other = (counter + offset + 3) % COUNTERS;
+    if ((counter == 4 && other == ITERATION_MAX) || (counter == ITERATION_MAX && other == 4)) begin
+      other = (other + 1) % COUNTERS;
+    end
+    return other;
+  endfunction
+
+  // Events counted before the trial, so that a clear has something to clear
+  task automatic prime(int counter, int decoder);
+    for (int n = 0; n < 3; n++) begin
+      int amount;
+      amount = counter == ITERATION_MAX ? 1000 + n : 2 + n;
+      drive_event(counter, decoder, amount);
+      model_count(counter, amount);
+      next_fall();
+      quiet_events();
+      next_fall();
+    end
+  endtask
+
+  // One clear of counter with its event offset cycles from the cycle in
+  // which it reaches the counter to the clearing cycle, and an event of
+  // other in that same cycle. An event driven in cycle n reaches the counter
+  // in cycle n + 1.
+  task automatic clear_trial(int counter, int offset, int other, int decoder);
+    int          amount;
+    int          other_amount;
+    int          raise;
+    int          event_cycle;
+    int          performed;
+    logic [1:0]  status;
+    bit          sent;
+    string       trial;
+
+    amount       = counter == ITERATION_MAX ? 300 + 7 * decoder + offset + 10 : 3 + decoder;
+    other_amount = other == ITERATION_MAX ? 2000 + decoder : 5;
+    prime(counter, decoder);
+
+    // The request rises at raise, and the clearing cycle is raise + latency
+    next_fall();
+    raise       = cycle + 3;
+    event_cycle = raise + latency + offset - 1;
+    sent        = 1'b0;
+    access_write      = 1'b1;
+    access_address    = ADDR_RECEIVED + 8'(counter);
+    access_write_data = $urandom;
+    performed = -1;
+    while (!sent || cycle <= event_cycle || performed < 0) begin
+      quiet_events();
+      if (cycle == raise) begin
+        access_request = 1'b1;
+        sent           = 1'b1;
+      end
+      if (cycle == event_cycle) begin
+        drive_event(counter, decoder, amount);
+        drive_event(other, (decoder + 1) % DECODERS, other_amount);
+      end
+      next_fall();
+      if (access_ack === 1'b1 && performed < 0) begin
+        performed = cycle - 1;
+        status    = access_status;
+      end
+      if (cycle > raise + ACK_LIMIT) begin
+        fail($sformatf("no acknowledge for the clear of %s", counter_name(counter)));
+        $finish;
+      end
+    end
+    quiet_events();
+    access_request = 1'b0;
+    while (access_ack !== 1'b0) begin
+      next_fall();
+    end
+    trials++;
+    trial = $sformatf("a clear with its event %0d cycles from the clearing cycle", offset);
+    if (performed != raise + latency) begin
+      fail($sformatf("clear of %s performed in cycle %0d, %0d after its request, where the first access took %0d",
+                     counter_name(counter), performed, performed - raise, latency));
+    end
+    if (status != 2'd0) begin
+      fail($sformatf("clear of %s answered status %0d", counter_name(counter), status));
+    end
+
+    // The model: the event of the clearing cycle and any later one stay
+    model[counter] = 0;
+    if (offset >= 0) begin
+      model_count(counter, amount);
+    end
+    model_count(other, other_amount);
+    if (offset == 0) begin
+      kept++;
+    end
+    check_all(trial);
+  endtask
+
+  initial begin
+    logic [31:0] value;
+    logic [1:0]  status;
+    int          performed;
+    int          raise;
+    void'($urandom(1));
+    foreach (model[counter]) begin
+      model[counter] = 0;
+    end
+    quiet_events();
+    repeat (4) next_fall();
+    rst = 1'b0;
+    repeat (2) next_fall();
+
+    // The access latency, from a read of ID
+    raise = cycle;
+    access(1'b0, ADDR_ID, 32'd0, value, status, performed);
+    latency = performed - raise;
+    if (value !== ID_VALUE || status != 2'd0) begin
+      fail($sformatf("ID reads %h with status %0d", value, status));
+    end
+    $display("regfile clear: an access is performed %0d cycles after its request rises", latency);
+    check_all("reset");
+
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      for (int offset = -2; offset <= 2; offset++) begin
+        clear_trial(counter, offset, other_counter(counter, offset), (offset + 2) % DECODERS);
+      end
+    end
+
+    // ITERATION_MAX after a clear follows later marks up, not down
+    access(1'b1, ADDR_RECEIVED + 8'(ITERATION_MAX), $urandom, value, status, performed);
+    model[ITERATION_MAX] = 0;
+    drive_event(ITERATION_MAX, 2, 700);
+    model_count(ITERATION_MAX, 700);
+    next_fall();
+    quiet_events();
+    drive_event(ITERATION_MAX, 3, 650);
+    model_count(ITERATION_MAX, 650);
+    next_fall();
+    quiet_events();
+    next_fall();
+    check_all("marks of 700 and 650 cycles after a clear");
+
+    $display("regfile clear: %0d clears, %0d with an event in the clearing cycle, %0d reads", trials, kept, reads);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("%0d mismatches", errors);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
