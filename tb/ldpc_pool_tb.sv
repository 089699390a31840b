// ============================================================================
// ldpc_pool_tb.sv : self-checking top-level testbench
// ============================================================================

module ldpc_pool_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  MAX_CODEWORDS           = 64;
  localparam int  SLOTS                   = 5;
  localparam int  SOFT_BEATS              = 72;
  localparam int  DEC_BEATS               = 64;
  localparam int  MAX_READS               = 7;
  localparam int  TABLE_ENTRIES           = 35;
  localparam int  CONFIG_LINES            = 80;
  localparam int  MISMATCH_LIMIT          = 10;

  // Clocks
  localparam real DEFAULT_CORE_PERIOD_NS  = 0.7092;
  localparam real RING_PERIOD_NS          = 10.0;
  localparam real RING_PHASE_NS           = 3.137;

  // Minimum reset lengths
  localparam int  CORE_RESET_CORE_CYCLES  = 64;
  localparam int  CORE_RESET_RING_CYCLES  = 4;    // plus CORE_RESET_EXTRA_CYCLES core cycles
  localparam int  CORE_RESET_EXTRA_CYCLES = 4;
  localparam int  RING_RESET_RING_CYCLES  = 8;

  // Quiet window at the boundary, in rising edges of the reset's own clock.
  // The synchronized reset rises on edge QUIET_FROM_EDGE after the pin falls and
  // falls on edge QUIET_UNTIL_EDGE after it rises, so no handshake may complete
  // from edge QUIET_FROM_EDGE + 1 after the fall up to edge QUIET_UNTIL_EDGE
  // after the rise. Edge QUIET_UNTIL_EDGE + 1 is the first that may transfer.
  localparam int  QUIET_FROM_EDGE         = 3;
  localparam int  QUIET_UNTIL_EDGE        = 3;

  // Throughput limits
  localparam int  ITERATION_LIMIT_CYCLES  = 2900;
  localparam int  ITERATION_CYCLES        = 2816;
  localparam int  DECODER_CYCLES_LIMIT    = 23200;
  localparam int  WORKLOAD_ITERATIONS     = 8;
  localparam int  STATUS_GAP_LIMIT        = 500;

  // Ring timing, in ring cycles
  localparam int  RING_TIMEOUT            = 200;
  localparam int  RING_RETRIES            = 20;
  localparam int  RING_SETTLE             = 8;
  localparam real RING_DRIVE_NS           = 1.0;

  // An answer on an idle ring leaves 7 ring cycles after its request is
  // taken and is seen here one edge later. Each crossing of the handshake
  // may add or save one edge.
  localparam int  RING_ANSWER_EDGES       = 8;

  // Register map
  localparam logic [7:0]  REG_ID             = 8'h00;
  localparam logic [7:0]  REG_CONTROL        = 8'h01;
  localparam logic [7:0]  REG_STATUS         = 8'h02;
  localparam logic [7:0]  REG_OFFSET         = 8'h03;
  localparam logic [7:0]  REG_BUDGET         = 8'h04;
  localparam logic [7:0]  REG_ACTIVE_OFFSET  = 8'h05;
  localparam logic [7:0]  REG_ACTIVE_BUDGET  = 8'h06;
  localparam logic [7:0]  REG_INFO           = 8'h07;
  localparam logic [7:0]  REG_RECEIVED       = 8'h08;
  localparam logic [7:0]  REG_CONVERGED      = 8'h09;
  localparam logic [7:0]  REG_FAILED         = 8'h0A;
  localparam logic [7:0]  REG_REQUESTED      = 8'h0B;
  localparam logic [7:0]  REG_ITERATIONS     = 8'h0C;
  localparam logic [7:0]  REG_STALE          = 8'h0D;
  localparam logic [7:0]  REG_ITERATION_MAX  = 8'h0E;
  localparam logic [7:0]  REG_LLR_TABLE      = 8'h40;

  // Counters, numbered by address from RECEIVED
  localparam int          COUNTERS              = 7;
  localparam int          ITERATION_MAX_COUNTER = 6;
  localparam longint      OPEN_END              = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int          CLEAR_SWEEP_STEPS     = 32;

  localparam logic [31:0] ID_VALUE           = 32'h4C44_5043;
  localparam logic [31:0] BUDGET_DEFAULT     = 32'h0000_0708;
  localparam logic [31:0] STATUS_IDLE        = 32'h0000_0002;

  localparam logic [1:0]  RING_OK            = 2'd0;
  localparam logic [1:0]  RING_BAD_ADDRESS   = 2'd1;
  localparam logic [1:0]  RING_BUSY          = 2'd2;
  localparam logic [1:0]  RING_CORE_RESET    = 2'd3;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct packed {
    logic [3:0]   offset;
    logic [7:0]   pass_budget;
    logic [2:0]   read_budget;
    logic [209:0] llr_table;
  } config_t;

  typedef enum int {
    CW_IDLE,
    CW_IN_POOL,
    CW_STREAMING,
    CW_DATA_DONE,
    CW_DONE
  } codeword_state_t;

  typedef struct packed {
    logic [15:0] index;
    logic [2:0]  read_number;
    logic [2:0]  slot;
    logic [63:0] ready_cycle;
  } flash_request_t;

  typedef struct packed {
    logic [5:0]  tid;
    logic [15:0] index;
    logic [2:0]  read_number;
    logic        stale;
    logic        invert;
  } packet_t;

  typedef struct packed {
    logic [63:0] time_ps;
    logic [63:0] frame;
  } ring_answer_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         core_clk       = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         core_rst_n     = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         ring_in_valid  = 1'b0;
  logic [63:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;
  logic [127:0] rd_tdata       = '0;
  logic         rd_tvalid      = 1'b0;
  logic         rd_tready;
  logic         rd_tlast       = 1'b0;
  logic [5:0]   rd_tid         = '0;
  logic         desc_valid     = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data      = '0;
  logic [127:0] dec_tdata;
  logic         dec_tvalid;
  logic         dec_tready     = 1'b0;
  logic         dec_tlast;
  logic [7:0]   dec_tuser;
  logic         req_valid;
  logic         req_ready      = 1'b0;
  logic [63:0]  req_data;
  logic         cpl_valid;
  logic         cpl_ready      = 1'b0;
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
  real core_reset_ns  = 0.0;
  real ring_reset_ns  = 0.0;

  initial begin : core_clock
    real period;
    period = DEFAULT_CORE_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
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
  // Case data
  // ==========================================================================
  string           test_name                  = "traffic";
  string           case_folder                = "";
  logic [31:0]     case_config [CONFIG_LINES];
  logic [63:0]     case_descriptor [MAX_CODEWORDS];
  logic [31:0]     case_status [MAX_CODEWORDS];
  logic [127:0]    case_read [MAX_CODEWORDS * MAX_READS * SOFT_BEATS];
  logic [127:0]    case_data [MAX_CODEWORDS * DEC_BEATS];
  int              codewords                  = 0;
  config_t         first_config;
  config_t         second_config;
  bit              has_second_config          = 1'b0;
  int              second_config_from         = 0;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int              errors                     = 0;
  longint          cycle                      = 0;
  longint          ring_cycle                 = 0;
  longint          cycle_limit                = 0;
  longint          progress_limit             = 0;
  longint          last_progress              = 0;
  bit              run_active                 = 1'b0;
  int              decoders                   = 0;
  int              seed                       = 1;
  int              sweep_step                 = 1;
  int              status_poll_gap            = 0;

  // Core reset tracking
  bit              core_pin_low               = 1'b1;
  int              core_fall_edges            = 0;
  int              core_rise_edges            = 0;
  bit              core_quiet                 = 1'b0;
  bit              core_live                  = 1'b0;
  int              core_resets                = 0;

  // Ring reset tracking
  bit              ring_pin_low               = 1'b1;
  int              ring_fall_edges            = 0;
  int              ring_rise_edges            = 0;
  bit              ring_quiet                 = 1'b0;
  bit              ring_live                  = 1'b0;
  real             ring_rise_time             = 0.0;
  real             last_ring_edge             = 0.0;
  real             last_core_edge             = 0.0;
  real             core_window_end_time       = 0.0;

  // Neighbour behaviour
  int              desc_gap_percent           = 10;
  int              rd_gap_percent             = 10;
  int              dec_ready_percent          = 100;
  int              cpl_ready_percent          = 100;
  int              req_ready_percent          = 100;
  int              flash_delay_min            = 20;
  int              flash_delay_max            = 200;
  bit              stall_mode                 = 1'b0;
  bit              dec_block                  = 1'b0;
  bit              flash_withhold             = 1'b0;
  bit              flash_withhold_all         = 1'b0;
  bit              poke                       = 1'b0;
  bit              poke_after_reset           = 1'b1;
  int              dec_stall                  = 0;
  int              cpl_stall                  = 0;
  int              req_stall                  = 0;

  // Codeword scoreboard
  codeword_state_t cw_state [MAX_CODEWORDS];
  int              cw_next_read [MAX_CODEWORDS];
  int              cw_slot [MAX_CODEWORDS];
  int              cw_done_count [MAX_CODEWORDS];
  logic [63:0]     cw_completion [MAX_CODEWORDS];
  longint          cw_retired_cycle [MAX_CODEWORDS];
  bit              cw_outstanding [MAX_CODEWORDS];
  int              accepted_order [$];
  int              desc_queue [$];
  int              slot_owner [8];
  int              in_pool                    = 0;
  int              max_in_pool                = 0;
  int              done_count                 = 0;
  int              lost_count                 = 0;
  int              max_read_counts            = 0;
  longint          completion_cycle [$];
  logic [7:0]      slots_seen                 = '0;

  // STATUS samples of the workload run
  longint          status_sample_cycle [$];
  logic [3:0]      status_sample_busy [$];
  longint          decoder_busy_cycles [4];

  // Descriptor source
  bit              desc_taken                 = 1'b0;
  bit              desc_restart               = 1'b0;
  bit              expect_desc_blocked        = 1'b1;
  bit              expect_outputs_idle        = 1'b1;
  bit              watch_commit               = 1'b0;
  longint          first_ready_after_commit   = -1;

  // Flash model
  flash_request_t  flash_queue [$];
  packet_t         stale_queue [$];
  packet_t         rd_packet;
  bit              rd_active                  = 1'b0;
  int              rd_beat                    = 0;
  bit              rd_taken                   = 1'b0;
  bit              rd_restart                 = 1'b0;
  int              stale_delivered            = 0;
  int              packets_delivered          = 0;
  bit              duplicate_next             = 1'b0;

  // Decoded data and completion sinks
  int              dec_current                = -1;
  int              completion_waiting         = -1;
  bit              cpl_taken                  = 1'b0;
  int              dec_beat                   = 0;

  // Previous-edge handshake state for the hold checks
  bit              dec_waiting                = 1'b0;
  logic [136:0]    dec_waiting_payload;
  bit              req_waiting                = 1'b0;
  logic [63:0]     req_waiting_payload;
  bit              cpl_waiting                = 1'b0;
  logic [63:0]     cpl_waiting_payload;

  // Counter tallies since the last core reset
  int              tally_received             = 0;
  int              tally_converged            = 0;
  int              tally_failed               = 0;
  int              tally_requested            = 0;
  int              tally_iterations           = 0;
  int              tally_stale                = 0;
  bit              tally_exact                = 1'b1;
  bit              expect_marks               = 1'b0;

  // Counter events of the clear run, each with the core cycles between which
  // the counter can take it. A soft-read pass ends inside the decoder, so its
  // events are placed between its packet's last beat and the codeword's next
  // request or first decoded beat.
  typedef struct {
    int     counter;
    longint earliest;
    longint latest;
    int     weight;
    bit     sure;
  } counter_event_t;

  counter_event_t  counter_events [$];
  int              open_events [MAX_CODEWORDS][$];
  longint          clear_sent [COUNTERS];
  longint          clear_answered [COUNTERS];
  longint          core_fall_cycle            = 0;
  bit              hold_sources               = 1'b0;
  longint          last_beat_cycle            = -1;
  int              exact_checks               = 0;
  int              bounded_checks             = 0;

  // Ring model
  bit              ring_old_valid             = 1'b0;
  logic [63:0]     ring_old_frame             = '0;
  bit              ring_old_ignored           = 1'b1;
  bit              ring_older_valid           = 1'b0;
  logic [63:0]     ring_older_frame           = '0;
  bit              ring_older_ignored         = 1'b1;
  ring_answer_t    ring_answers [$];
  int              ring_reset_answers         = 0;
  longint          ring_accesses              = 0;
  int              ring_drives                = 0;
  int              reset_pulses               = 0;

  // ==========================================================================
  // Small functions
  // ==========================================================================
  // The simulator stops at the first $error unless +verilator+error+limit+N is
  // given. With a higher limit the run goes on and ends after ten mismatches.
  function automatic void mismatch(string text);
    errors++;
    $error("%s", text);
    if (errors >= MISMATCH_LIMIT) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void bench_fail(string text);
    $display("ERROR: %s", text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [7:0] cw_tag(int index);
    return case_descriptor[index][7:0];
  endfunction

  function automatic logic cw_last(int index);
    return case_descriptor[index][8];
  endfunction

  function automatic logic [39:0] cw_address(int index);
    return case_descriptor[index][63:24];
  endfunction

  function automatic int cw_iterations(int index);
    return int'(case_status[index][7:0]);
  endfunction

  function automatic int cw_reads(int index);
    return int'(case_status[index][10:8]);
  endfunction

  function automatic logic cw_failed(int index);
    return case_status[index][11];
  endfunction

  // A pass of two iterations or more leaves a mark in ITERATION_MAX
  function automatic bit has_long_pass(int index);
    int budget;
    int last_pass;
    budget = (has_second_config && index >= second_config_from) ? int'(second_config.pass_budget)
                                                                 : int'(first_config.pass_budget);
    budget    = budget == 0 ? 1 : budget;
    last_pass = cw_iterations(index) - (cw_reads(index) - 1) * budget;
    return (cw_reads(index) > 1 && budget > 1) || last_pass > 1;
  endfunction

  function automatic logic [5:0] llr_entry(config_t settings, int entry);
    return settings.llr_table[6*entry +: 6];
  endfunction

  function automatic logic [31:0] budget_word(config_t settings);
    return {21'd0, settings.read_budget, settings.pass_budget};
  endfunction

  function automatic logic [63:0] ring_frame(logic write, logic response, logic [3:0] hop,
                                             logic [7:0] address, logic [31:0] data,
                                             logic [1:0] status, logic [15:0] reserved);
    return {reserved, status, response, write, hop, address, data};
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic config_t config_from(int base, int table_base);
    config_t settings;
    settings.offset      = case_config[base][3:0];
    settings.pass_budget = case_config[base + 1][7:0];
    settings.read_budget = case_config[base + 2][2:0];
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      settings.llr_table[6*entry +: 6] = case_config[table_base + entry][5:0];
    end
    return settings;
  endfunction

  task automatic load_case();
    string names[5];
    names = '{"config.hex", "descriptors.hex", "reads.hex", "expected_data.hex", "expected_status.hex"};
    foreach (names[n]) begin
      if (!file_exists({case_folder, "/", names[n]})) begin
        bench_fail($sformatf("case file %s/%s is missing", case_folder, names[n]));
      end
    end

    foreach (case_config[n]) case_config[n] = '0;
    foreach (case_descriptor[n]) case_descriptor[n] = '0;
    foreach (case_status[n]) case_status[n] = '0;
    $readmemh({case_folder, "/config.hex"}, case_config);
    $readmemh({case_folder, "/descriptors.hex"}, case_descriptor);
    $readmemh({case_folder, "/reads.hex"}, case_read);
    $readmemh({case_folder, "/expected_data.hex"}, case_data);
    $readmemh({case_folder, "/expected_status.hex"}, case_status);

    codewords = int'(case_config[3]);
    if (codewords < 1 || codewords > MAX_CODEWORDS) begin
      bench_fail($sformatf("case %s holds %0d codewords, outside 1 to %0d", case_folder, codewords, MAX_CODEWORDS));
    end
    for (int index = 0; index < codewords; index++) begin
      if (case_descriptor[index][39:24] != 16'(index)) begin
        bench_fail($sformatf("descriptor %0d of case %s carries codeword index %0d", index, case_folder,
                             case_descriptor[index][39:24]));
      end
    end

    first_config       = config_from(0, 4);
    has_second_config  = case_config[39][0];
    second_config      = config_from(40, 44);
    second_config_from = has_second_config ? int'(case_config[43]) : codewords;
  endtask

  // ==========================================================================
  // Watchdog limits
  // ==========================================================================
  // The run limit allows every codeword to decode alone; the progress limit
  // covers the longest silent pass, in which no port or the ring moves.
  task automatic set_limits();
    longint total;
    int     budget;
    total  = 0;
    budget = first_config.pass_budget;
    if (has_second_config && second_config.pass_budget > budget) begin
      budget = second_config.pass_budget;
    end
    for (int index = 0; index < codewords; index++) begin
      total += longint'(cw_iterations(index) + 1) * 2 * ITERATION_LIMIT_CYCLES + 4000;
    end
    cycle_limit    = total + 400000;
    progress_limit = longint'(budget + 2) * ITERATION_LIMIT_CYCLES + 20000;
  endtask

  // ==========================================================================
  // Core-side neighbours and scoreboard
  // ==========================================================================

  // Reset window
  function automatic void track_core_reset();
    if (!core_rst_n) begin
      if (!core_pin_low) begin
        core_pin_low    = 1'b1;
        core_fall_edges = 0;
        core_fall_cycle = cycle;
      end
      core_fall_edges++;
      core_quiet = core_fall_edges > QUIET_FROM_EDGE;
    end else begin
      if (core_pin_low) begin
        core_pin_low    = 1'b0;
        core_rise_edges = 0;
        core_reset_released();
      end
      if (core_rise_edges < 1000) begin
        core_rise_edges++;
      end
      if (core_rise_edges == QUIET_UNTIL_EDGE) begin
        core_window_end_time = $realtime;
      end
      core_quiet = core_rise_edges <= QUIET_UNTIL_EDGE;
    end
  endfunction

  function automatic void check_quiet_ports();
    if (desc_ready !== 1'b0 || rd_tready !== 1'b0 || dec_tvalid !== 1'b0 || req_valid !== 1'b0 ||
        cpl_valid !== 1'b0) begin
      mismatch($sformatf("core port active inside the reset window (edge %0d after %s): desc_ready %b rd_tready %b dec_tvalid %b req_valid %b cpl_valid %b",
                         core_pin_low ? core_fall_edges : core_rise_edges, core_pin_low ? "fall" : "rise",
                         desc_ready, rd_tready, dec_tvalid, req_valid, cpl_valid));
    end
  endfunction

  // Every codeword in the pool is lost, and the neighbours drop their state
  function automatic void core_reset_released();
    int requeue[$];
    core_resets++;
    foreach (accepted_order[k]) begin
      int index;
      index = accepted_order[k];
      if (cw_state[index] != CW_DONE) begin
        cw_state[index] = CW_IDLE;
        requeue.push_back(index);
        lost_count++;
      end
    end
    accepted_order.delete();
    for (int k = requeue.size() - 1; k >= 0; k--) begin
      desc_queue.push_front(requeue[k]);
    end
    for (int index = 0; index < MAX_CODEWORDS; index++) begin
      if (cw_state[index] == CW_IDLE) begin
        cw_next_read[index]   = 1;
        cw_slot[index]        = -1;
        cw_outstanding[index] = 1'b0;
      end
    end
    foreach (slot_owner[s]) slot_owner[s] = -1;
    in_pool      = 0;
    dec_current  = -1;
    completion_waiting = -1;
    dec_beat     = 0;
    desc_restart = 1'b1;

    flash_queue.delete();
    stale_queue.delete();
    rd_active  = 1'b0;
    rd_restart = 1'b1;
    if (poke_after_reset) begin
      stale_queue.push_back('{tid: {3'd1, 3'd0}, index: 16'd0, read_number: 3'd1, stale: 1'b1, invert: 1'b1});
    end

    dec_waiting = 1'b0;
    req_waiting = 1'b0;
    cpl_waiting = 1'b0;

    tally_received   = 0;
    tally_converged  = 0;
    tally_failed     = 0;
    tally_requested  = 0;
    tally_iterations = 0;
    tally_stale      = 0;
    tally_exact      = 1'b1;
    expect_marks     = 1'b0;

    // No pass ends after the reset's fourth edge, and the counters count
    // again from here
    for (int index = 0; index < MAX_CODEWORDS; index++) begin
      close_pass(index, core_fall_cycle + QUIET_FROM_EDGE, 1'b0);
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      clear_sent[counter]     = cycle;
      clear_answered[counter] = cycle;
    end

    expect_desc_blocked = 1'b1;
    expect_outputs_idle = 1'b1;
  endfunction

  // Held transfers: valid and payload stay until ready
  function automatic void check_held_transfers();
    if (dec_waiting && (dec_tvalid !== 1'b1 || {dec_tdata, dec_tlast, dec_tuser} !== dec_waiting_payload)) begin
      mismatch("dec_* changed while waiting for dec_tready");
    end
    if (req_waiting && (req_valid !== 1'b1 || req_data !== req_waiting_payload)) begin
      mismatch("req_* changed while waiting for req_ready");
    end
    if (cpl_waiting && (cpl_valid !== 1'b1 || cpl_data !== cpl_waiting_payload)) begin
      mismatch("cpl_* changed while waiting for cpl_ready");
    end
  endfunction

  function automatic void remember_ports();
    bit settled;
    settled             = core_live && !core_quiet && core_rst_n;
    dec_waiting         = settled && dec_tvalid && !dec_tready;
    dec_waiting_payload = {dec_tdata, dec_tlast, dec_tuser};
    req_waiting         = settled && req_valid && !req_ready;
    req_waiting_payload = req_data;
    cpl_waiting         = settled && cpl_valid && !cpl_ready;
    cpl_waiting_payload = cpl_data;
  endfunction

  // Counter events
  function automatic void log_event(int counter, longint earliest, longint latest, int weight, bit sure);
    counter_events.push_back('{counter: counter, earliest: earliest, latest: latest, weight: weight, sure: sure});
  endfunction

  function automatic int pass_budget_of(int index);
    int budget;
    budget = (has_second_config && index >= second_config_from) ? int'(second_config.pass_budget)
                                                                 : int'(first_config.pass_budget);
    return budget == 0 ? 1 : budget;
  endfunction

  // A pass starts once its packet is in, and its end is bounded later
  function automatic void open_pass(int index, int read_number);
    int  iterations;
    bit  last_pass;
    last_pass  = read_number >= cw_reads(index);
    iterations = last_pass ? cw_iterations(index) - (cw_reads(index) - 1) * pass_budget_of(index)
                           : pass_budget_of(index);
    open_events[index].push_back(counter_events.size());
    log_event(int'(REG_ITERATIONS - REG_RECEIVED), cycle, OPEN_END, iterations, 1'b1);
    if (iterations > 1) begin
      open_events[index].push_back(counter_events.size());
      log_event(ITERATION_MAX_COUNTER, cycle, OPEN_END, 1, 1'b1);
    end
    if (last_pass) begin
      open_events[index].push_back(counter_events.size());
      log_event(cw_failed(index) ? int'(REG_FAILED - REG_RECEIVED) : int'(REG_CONVERGED - REG_RECEIVED), cycle,
                OPEN_END, 1, 1'b1);
    end
  endfunction

  // A pass cut by a core reset may have ended before the reset, and its
  // events are then cleared with the counters
  function automatic void close_pass(int index, longint end_cycle, bit ended);
    foreach (open_events[index][k]) begin
      counter_events[open_events[index][k]].latest = end_cycle;
      counter_events[open_events[index][k]].sure   = ended;
    end
    open_events[index].delete();
  endfunction

  // Completion sink
  function automatic void take_completion();
    int         index;
    logic [63:0] word;
    if (!(cpl_valid && cpl_ready)) begin
      return;
    end
    progress();
    word  = cpl_data;
    index = int'(word[39:24]);
    if (index >= codewords || word[63:40] != case_descriptor[index % MAX_CODEWORDS][63:40]) begin
      mismatch($sformatf("completion %h names no codeword of the case", word));
      return;
    end
    if (cw_state[index] != CW_DATA_DONE) begin
      mismatch($sformatf("completion of codeword %0d arrived in state %s, before its data or twice", index,
                         cw_state[index].name()));
      return;
    end
    foreach (accepted_order[k]) begin
      int other;
      other = accepted_order[k];
      if (other == index) begin
        break;
      end
      if (cw_tag(other) == cw_tag(index) && cw_state[other] != CW_DONE) begin
        mismatch($sformatf("completion of codeword %0d overtook codeword %0d of command %0d", index, other,
                           cw_tag(index)));
      end
    end
    if (word[7:0] != cw_tag(index) || word[8] != cw_last(index) || word[9] != cw_failed(index) ||
        int'(word[12:10]) != cw_reads(index) || int'(word[20:13]) != cw_iterations(index) ||
        word[63:24] != cw_address(index)) begin
      mismatch($sformatf("completion of codeword %0d: tag %0d last %b failed %b reads %0d iterations %0d address %h, expected tag %0d last %b failed %b reads %0d iterations %0d address %h",
                         index, word[7:0], word[8], word[9], word[12:10], word[20:13], word[63:24],
                         cw_tag(index), cw_last(index), cw_failed(index), cw_reads(index),
                         cw_iterations(index), cw_address(index)));
    end
    if (int'(word[23:21]) >= SLOTS || int'(word[23:21]) != cw_slot[index]) begin
      mismatch($sformatf("completion of codeword %0d names slot %0d, its requests slot %0d", index, word[23:21],
                         cw_slot[index]));
    end
    slots_seen[word[23:21]] = 1'b1;
    if (cw_slot[index] >= 0) begin
      slot_owner[cw_slot[index]] = -1;
    end
    cw_state[index] = CW_DONE;
    cw_done_count[index]++;
    cw_completion[index]    = word;
    cw_retired_cycle[index] = cycle;
    cpl_taken          = 1'b1;
    completion_waiting = -1;
    done_count++;
    in_pool--;
    completion_cycle.push_back(cycle);
    tally_converged  += cw_failed(index) ? 0 : 1;
    tally_failed     += cw_failed(index) ? 1 : 0;
    tally_iterations += cw_iterations(index);
    if (has_long_pass(index)) begin
      expect_marks = 1'b1;
    end
    if (cw_iterations(index) == 255) begin
      tally_exact = 1'b0;
    end
  endfunction

  // Decoded data sink
  function automatic void take_decoded_beat();
    if (!(dec_tvalid && dec_tready)) begin
      return;
    end
    progress();
    if (dec_beat == 0) begin
      if (completion_waiting >= 0 || cpl_taken) begin
        mismatch($sformatf("decoded data started before the completion of codeword %0d was accepted",
                           completion_waiting));
      end
      dec_current = -1;
      foreach (accepted_order[k]) begin
        int index;
        index = accepted_order[k];
        if (cw_tag(index) == dec_tuser && cw_state[index] == CW_IN_POOL) begin
          dec_current = index;
          break;
        end
      end
      if (dec_current < 0) begin
        mismatch($sformatf("decoded data with tag %0d and no codeword of that command waiting", dec_tuser));
      end else begin
        cw_state[dec_current] = CW_STREAMING;
        close_pass(dec_current, cycle, 1'b1);
      end
    end
    if (dec_current >= 0) begin
      if (dec_tdata !== case_data[dec_current * DEC_BEATS + dec_beat]) begin
        mismatch($sformatf("codeword %0d beat %0d: dec_tdata %h, expected %h", dec_current, dec_beat, dec_tdata,
                           case_data[dec_current * DEC_BEATS + dec_beat]));
      end
      if (dec_tuser !== cw_tag(dec_current)) begin
        mismatch($sformatf("codeword %0d beat %0d: dec_tuser %0d, expected %0d", dec_current, dec_beat, dec_tuser,
                           cw_tag(dec_current)));
      end
      if (dec_tlast !== (dec_beat == DEC_BEATS - 1)) begin
        mismatch($sformatf("codeword %0d beat %0d: dec_tlast %b", dec_current, dec_beat, dec_tlast));
      end
    end
    dec_beat++;
    if (dec_beat == DEC_BEATS || (dec_current < 0 && dec_tlast)) begin
      if (dec_current >= 0) begin
        cw_state[dec_current] = CW_DATA_DONE;
        completion_waiting    = dec_current;
      end
      dec_beat    = 0;
      dec_current = -1;
    end
  endfunction

  // Descriptor source, accepted side
  function automatic void take_descriptor();
    int index;
    if (desc_ready === 1'b1 && expect_desc_blocked) begin
      mismatch("desc_ready is high while CONTROL.enable is 0");
    end
    if (watch_commit && desc_ready === 1'b1 && first_ready_after_commit < 0) begin
      first_ready_after_commit = cycle;
    end
    if (!(desc_valid && desc_ready)) begin
      return;
    end
    progress();
    desc_taken = 1'b1;
    index      = desc_queue.pop_front();
    if (cw_state[index] != CW_IDLE) begin
      bench_fail($sformatf("the bench sent codeword %0d twice", index));
    end
    cw_state[index]     = CW_IN_POOL;
    cw_next_read[index] = 1;
    cw_slot[index]      = -1;
    accepted_order.push_back(index);
    tally_received++;
    log_event(0, cycle, cycle, 1, 1'b1);
    in_pool++;
    if (in_pool > max_in_pool) begin
      max_in_pool = in_pool;
    end
    if (in_pool > SLOTS) begin
      mismatch($sformatf("descriptor of codeword %0d accepted with %0d codewords already in the pool", index,
                         in_pool - 1));
    end
    expect_outputs_idle = 1'b0;
  endfunction

  // Soft-read requests
  function automatic void note_read_counts();
    logic [7:0] seen;
    int         distinct;
    seen = '0;
    foreach (accepted_order[k]) begin
      int index;
      index = accepted_order[k];
      if (cw_state[index] == CW_IN_POOL && cw_next_read[index] > 1) begin
        seen[cw_next_read[index] - 1] = 1'b1;
      end
    end
    distinct = $countones(seen);
    if (distinct > max_read_counts) begin
      max_read_counts = distinct;
    end
  endfunction

  function automatic void take_request();
    int          index;
    int          read_number;
    int          slot;
    logic [63:0] word;
    int          delay;
    if (!(req_valid && req_ready)) begin
      return;
    end
    progress();
    word        = req_data;
    index       = int'(word[39:24]);
    read_number = int'(word[13:11]);
    slot        = int'(word[10:8]);
    tally_requested++;
    log_event(int'(REG_REQUESTED - REG_RECEIVED), cycle, cycle, 1, 1'b1);
    if (index < MAX_CODEWORDS) begin
      close_pass(index, cycle, 1'b1);
    end
    if (index >= codewords || word[63:40] != case_descriptor[index % MAX_CODEWORDS][63:40]) begin
      mismatch($sformatf("request %h names no codeword of the case", word));
      return;
    end
    if (cw_state[index] != CW_IN_POOL) begin
      mismatch($sformatf("request for codeword %0d in state %s", index, cw_state[index].name()));
      return;
    end
    if (word[7:0] != cw_tag(index) || word[23:14] != 10'd0 || word[63:24] != cw_address(index)) begin
      mismatch($sformatf("request for codeword %0d: tag %0d address %h reserved %h", index, word[7:0], word[63:24],
                         word[23:14]));
    end
    if (read_number != cw_next_read[index] || read_number > cw_reads(index)) begin
      mismatch($sformatf("codeword %0d requested read %0d, expected read %0d of %0d", index, read_number,
                         cw_next_read[index], cw_reads(index)));
    end
    if (slot >= SLOTS) begin
      mismatch($sformatf("codeword %0d requested for slot %0d", index, slot));
    end else if (cw_slot[index] < 0) begin
      if (slot_owner[slot] >= 0) begin
        mismatch($sformatf("codeword %0d given slot %0d, which codeword %0d still holds", index, slot,
                           slot_owner[slot]));
      end
      slot_owner[slot] = index;
      cw_slot[index]   = slot;
    end else if (cw_slot[index] != slot) begin
      mismatch($sformatf("codeword %0d moved from slot %0d to slot %0d", index, cw_slot[index], slot));
    end
    if (cw_outstanding[index]) begin
      mismatch($sformatf("codeword %0d requested read %0d before its last read arrived", index, read_number));
    end
    cw_outstanding[index] = 1'b1;
    cw_next_read[index]   = read_number + 1;
    delay = $urandom_range(flash_delay_max, flash_delay_min);
    flash_queue.push_back('{index: 16'(index), read_number: 3'(read_number), slot: 3'(slot),
                            ready_cycle: 64'(cycle + delay)});
    note_read_counts();
  endfunction

  // Soft-read packets, accepted side
  function automatic void take_read_beat();
    if (!(rd_tvalid && rd_tready)) begin
      return;
    end
    progress();
    rd_taken = 1'b1;
    rd_beat++;
    if (rd_beat == SOFT_BEATS) begin
      rd_active = 1'b0;
      if (rd_packet.stale) begin
        tally_stale++;
        stale_delivered++;
        log_event(int'(REG_STALE - REG_RECEIVED), cycle, cycle, 1, 1'b1);
      end else begin
        packets_delivered++;
        cw_outstanding[int'(rd_packet.index) % MAX_CODEWORDS] = 1'b0;
        open_pass(int'(rd_packet.index) % MAX_CODEWORDS, int'(rd_packet.read_number));
        if (duplicate_next) begin
          duplicate_next = 1'b0;
          stale_queue.push_back('{tid: rd_packet.tid, index: rd_packet.index, read_number: rd_packet.read_number,
                                  stale: 1'b1, invert: 1'b1});
        end
      end
    end
  endfunction

  function automatic void check_idle_after_reset();
    if (!core_pin_low && core_rise_edges == QUIET_UNTIL_EDGE + 1 && rd_tready !== 1'b1) begin
      mismatch("rd_tready is low on the first core edge after the reset window");
    end
    if (expect_outputs_idle && (dec_tvalid === 1'b1 || req_valid === 1'b1 || cpl_valid === 1'b1)) begin
      mismatch($sformatf("output offered with no codeword in the pool: dec_tvalid %b req_valid %b cpl_valid %b",
                         dec_tvalid, req_valid, cpl_valid));
    end
  endfunction

  // Descriptor source, driven side
  function automatic void drive_descriptor();
    if (desc_valid && !desc_taken && !desc_restart) begin
      return;
    end
    desc_restart = 1'b0;
    if (desc_queue.size() > 0 && !hold_sources && (poke || !chance(desc_gap_percent))) begin
      desc_valid <= 1'b1;
      desc_data  <= case_descriptor[desc_queue[0]];
    end else begin
      desc_valid <= 1'b0;
      desc_data  <= random64();
    end
  endfunction

  // Flash model, driven side
  function automatic void start_packet();
    if (stale_queue.size() > 0) begin
      rd_packet = stale_queue.pop_front();
      rd_active = 1'b1;
      rd_beat   = 0;
      return;
    end
    foreach (flash_queue[k]) begin
      if (flash_queue[k].ready_cycle <= 64'(cycle) && !flash_withhold_all &&
          !(flash_withhold && flash_queue[k].read_number > 1)) begin
        rd_packet = '{tid: {flash_queue[k].read_number, flash_queue[k].slot}, index: flash_queue[k].index,
                      read_number: flash_queue[k].read_number, stale: 1'b0, invert: 1'b0};
        flash_queue.delete(k);
        rd_active = 1'b1;
        rd_beat   = 0;
        return;
      end
    end
    if (poke) begin
      rd_packet = '{tid: {3'd0, 3'd7}, index: 16'd0, read_number: 3'd1, stale: 1'b1, invert: 1'b1};
      rd_active = 1'b1;
      rd_beat   = 0;
    end
  endfunction

  function automatic logic [127:0] packet_beat(packet_t packet, int beat);
    logic [127:0] value;
    int           index;
    index = int'(packet.index) % MAX_CODEWORDS;
    value = case_read[((index * MAX_READS) + int'(packet.read_number) - 1) * SOFT_BEATS + beat];
    return packet.invert ? ~value : value;
  endfunction

  function automatic void drive_soft_read();
    if (rd_tvalid && !rd_taken && !rd_restart) begin
      return;
    end
    rd_restart = 1'b0;
    if (!rd_active) begin
      start_packet();
    end
    if (rd_active && rd_beat == SOFT_BEATS - 1 && cycle < last_beat_cycle) begin
      rd_tvalid <= 1'b0;
      rd_tdata  <= random128();
    end else if (rd_active && (poke || rd_packet.stale || !chance(rd_gap_percent))) begin
      rd_tvalid <= 1'b1;
      rd_tdata  <= packet_beat(rd_packet, rd_beat);
      rd_tlast  <= (rd_beat == SOFT_BEATS - 1);
      rd_tid    <= rd_packet.tid;
    end else begin
      rd_tvalid <= 1'b0;
      rd_tdata  <= random128();
      rd_tlast  <= 1'(($urandom));
      rd_tid    <= 6'($urandom);
    end
  endfunction

  // Sink readiness, with long stalls when asked
  function automatic logic ready_value(int percent, ref int stall);
    if (poke) begin
      stall = 0;
      return 1'b1;
    end
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end
    if (stall_mode && $urandom_range(599, 0) == 0) begin
      stall = $urandom_range(1500, 100);
      return 1'b0;
    end
    return chance(percent);
  endfunction

  function automatic void drive_readies();
    dec_tready <= ready_value(dec_ready_percent, dec_stall) && !dec_block;
    cpl_ready  <= ready_value(cpl_ready_percent, cpl_stall);
    req_ready  <= ready_value(req_ready_percent, req_stall) && !hold_sources;
  endfunction

  function automatic void check_watchdogs();
    if (!run_active) begin
      return;
    end
    if (cycle > cycle_limit) begin
      bench_fail($sformatf("watchdog: run %s still going after %0d core cycles, %0d of %0d codewords done", test_name,
                           cycle, done_count, codewords));
    end
    if (cycle - last_progress > progress_limit) begin
      bench_fail($sformatf("watchdog: no transfer and no ring answer for %0d core cycles, %0d of %0d codewords done",
                           cycle - last_progress, done_count, codewords));
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    last_core_edge = $realtime;
    desc_taken = 1'b0;
    rd_taken   = 1'b0;
    cpl_taken  = 1'b0;
    track_core_reset();
    if (core_quiet) begin
      check_quiet_ports();
    end else if (core_live) begin
      check_held_transfers();
      take_completion();
      take_decoded_beat();
      take_descriptor();
      take_request();
      take_read_beat();
      check_idle_after_reset();
    end
    remember_ports();
    if (!core_pin_low && core_rise_edges == QUIET_UNTIL_EDGE) begin
      core_live = 1'b1;
    end
    drive_descriptor();
    drive_soft_read();
    drive_readies();
    check_watchdogs();
  end

  // ==========================================================================
  // Ring neighbour
  // ==========================================================================
  function automatic void track_ring_reset();
    if (!ring_rst_n) begin
      if (!ring_pin_low) begin
        ring_pin_low    = 1'b1;
        ring_fall_edges = 0;
      end
      ring_fall_edges++;
      ring_quiet = ring_fall_edges > QUIET_FROM_EDGE;
    end else begin
      if (ring_pin_low) begin
        ring_pin_low    = 1'b0;
        ring_rise_edges = 0;
      end
      if (ring_rise_edges < 1000) begin
        ring_rise_edges++;
      end
      ring_quiet = ring_rise_edges <= QUIET_UNTIL_EDGE;
    end
  endfunction

  function automatic void deliver_answer(logic [63:0] frame);
    ring_answers.push_back('{time_ps: 64'($realtime * 1000.0), frame: frame});
    progress();
  endfunction

  // The output of the last cycle is checked against the frame presented the
  // cycle before it, because the node registers every frame once.
  function automatic void check_ring_output();
    logic [63:0] frame;
    logic [63:0] forwarded;
    frame = ring_older_frame;
    if (ring_older_ignored) begin
      if (ring_out_valid !== 1'b0) begin
        mismatch($sformatf("ring frame %h out after a frame ignored in reset", ring_out_data));
      end
      return;
    end
    if (ring_older_valid && (frame[45] || frame[43:40] != 4'd0)) begin
      forwarded = frame;
      if (!frame[45]) begin
        forwarded[43:40] = frame[43:40] - 4'd1;
      end
      if (ring_out_valid !== 1'b1 || ring_out_data !== forwarded) begin
        mismatch($sformatf("ring frame %h forwarded as valid %b data %h, expected %h", frame, ring_out_valid,
                           ring_out_data, forwarded));
      end
      return;
    end
    if (ring_older_valid) begin
      if (ring_out_valid === 1'b0) begin
        return;
      end
      forwarded        = frame;
      forwarded[45]    = 1'b1;
      forwarded[47:46] = ring_out_data[47:46];
      if (ring_out_data === forwarded &&
          (ring_out_data[47:46] == RING_BUSY || ring_out_data[47:46] == RING_CORE_RESET)) begin
        deliver_answer(ring_out_data);
      end else begin
        mismatch($sformatf("ring request %h for this node left as %h", frame, ring_out_data));
      end
      return;
    end
    if (ring_out_valid === 1'b1) begin
      if (ring_out_data[45] && ring_out_data[43:40] == 4'd0) begin
        deliver_answer(ring_out_data);
      end else begin
        mismatch($sformatf("ring frame %h out of an empty slot", ring_out_data));
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    last_ring_edge = $realtime;
    track_ring_reset();
    ring_older_valid   = ring_old_valid;
    ring_older_frame   = ring_old_frame;
    ring_older_ignored = ring_old_ignored;
    ring_old_valid     = ring_in_valid;
    ring_old_frame     = ring_in_data;
    ring_old_ignored   = ring_quiet || !ring_live;
    if (ring_quiet) begin
      if (ring_live && ring_out_valid !== 1'b0) begin
        mismatch($sformatf("ring_out_valid high inside the ring reset window (edge %0d after %s)",
                           ring_pin_low ? ring_fall_edges : ring_rise_edges, ring_pin_low ? "fall" : "rise"));
      end
    end else if (ring_live) begin
      check_ring_output();
    end
    if (!ring_pin_low && ring_rise_edges == QUIET_UNTIL_EDGE) begin
      ring_live = 1'b1;
    end
  end

  // ==========================================================================
  // Ring accesses
  // ==========================================================================
  // Frames from processes that wait on the clock are driven a while after
  // the edge. A nonblocking write made on resuming at the edge would reach the
  // node at that same edge.
  task automatic ring_drive(logic valid, logic [63:0] frame);
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_valid = valid;
    ring_in_data  = frame;
    ring_drives++;
  endtask

  task automatic ring_send(logic [63:0] frame);
    ring_drive(1'b1, frame);
    ring_drive(1'b0, random64());
  endtask

  // Single attempt, no retry
  task automatic ring_attempt_body(input logic write, input logic [7:0] address, input logic [31:0] data, input int timeout,
                              output bit answered, output logic [1:0] status, output logic [31:0] value,
                              output real answer_time);
    logic [63:0] answer;
    logic [15:0] reserved;
    int          drives_from;
    int          pulses_from;
    real         consumed_at;
    int          latency;
    if (ring_answers.size() != 0) begin
      mismatch($sformatf("ring answer %h with no access outstanding", ring_answers[0].frame));
      ring_answers.delete();
    end
    ring_accesses++;
    reserved     = 16'hC35A ^ {address, address};
    drives_from  = ring_drives;
    pulses_from  = reset_pulses;
    ring_send(ring_frame(write, 1'b0, 4'd0, address, data, 2'd0, reserved));
    consumed_at  = last_ring_edge;
    answered    = 1'b0;
    status      = 2'd0;
    value       = '0;
    answer_time = 0.0;
    answer      = '0;
    for (int n = 0; n < timeout && !answered; n++) begin
      @(negedge ring_clk);
      if (ring_answers.size() != 0) begin
        answer      = ring_answers[0].frame;
        answer_time = real'(ring_answers[0].time_ps) / 1000.0;
        void'(ring_answers.pop_front());
        answered    = 1'b1;
      end
    end
    if (answered) begin
      status = answer[47:46];
      value  = answer[31:0];
      if (answer[39:32] != address || answer[44] != write || answer[63:48] != reserved || answer[43:40] != 4'd0) begin
        mismatch($sformatf("ring answer %h to an access of %s 0x%02h", answer, write ? "write" : "read", address));
      end
      if (status == RING_CORE_RESET && value != data) begin
        mismatch($sformatf("status 3 answer of 0x%02h carries data %h, the request %h", address, value, data));
      end
      if (write && status == RING_OK && value != data) begin
        mismatch($sformatf("ring write of 0x%02h answered with data %h, written %h", address, value, data));
      end
      if (status == RING_CORE_RESET) begin
        ring_reset_answers++;
      end

      // Answer time of an access alone on an idle ring
      latency = int'((answer_time - consumed_at) / RING_PERIOD_NS);
      if ((status == RING_OK || status == RING_BAD_ADDRESS) && ring_drives == drives_from + 2 &&
          reset_pulses == pulses_from && core_rst_n && ring_rst_n &&
          (latency < RING_ANSWER_EDGES - 1 || latency > RING_ANSWER_EDGES + 1)) begin
        mismatch($sformatf("answer to the %s of 0x%02h seen %0d ring edges after its request was taken, expected %0d to %0d",
                           write ? "write" : "read", address, latency, RING_ANSWER_EDGES - 1, RING_ANSWER_EDGES + 1));
      end
    end
  endtask

  // A register access as software makes it: retried while the core is in
  // reset. A master that waits for every answer never finds the node busy.
  task automatic ring_access_body(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value, output logic [1:0] status);
    bit  answered;
    real answer_time;
    status = RING_BUSY;
    value  = '0;
    for (int attempt = 0; attempt < RING_RETRIES; attempt++) begin
      ring_attempt_body(write, address, data, RING_TIMEOUT, answered, status, value, answer_time);
      if (!answered) begin
        mismatch($sformatf("no ring answer to the %s of register 0x%02h", write ? "write" : "read", address));
        return;
      end
      if (status == RING_BUSY) begin
        mismatch($sformatf("access of register 0x%02h answered busy with no other access in flight", address));
        return;
      end
      if (status != RING_CORE_RESET) begin
        return;
      end
      repeat (2) @(posedge ring_clk);
    end
    mismatch($sformatf("register 0x%02h still answers status %0d after %0d attempts", address, status, RING_RETRIES));
  endtask

  // One process makes every ring access, so the access code is compiled
  // once instead of at every call site.
  typedef enum int {
    JOB_ATTEMPT,
    JOB_READ,
    JOB_WRITE,
    JOB_CHECK
  } job_kind_t;

  job_kind_t   job_kind        = JOB_ATTEMPT;
  logic        job_write       = 1'b0;
  logic [7:0]  job_address     = '0;
  logic [31:0] job_data        = '0;
  logic [31:0] job_mask        = '0;
  string       job_name        = "";
  int          job_timeout     = 0;
  bit          job_answered    = 1'b0;
  logic [1:0]  job_status      = '0;
  logic [31:0] job_value       = '0;
  real         job_answer_time = 0.0;
  int          jobs_posted     = 0;
  int          jobs_finished   = 0;

  initial begin : ring_server
    forever begin
      wait (jobs_posted != jobs_finished);
      if (job_kind == JOB_ATTEMPT) begin
        ring_attempt_body(job_write, job_address, job_data, job_timeout, job_answered, job_status, job_value,
                          job_answer_time);
      end else begin
        ring_access_body(job_write, job_address, job_kind == JOB_CHECK ? 32'd0 : job_data, job_value, job_status);
        if (job_status != RING_OK) begin
          mismatch($sformatf("%s of register 0x%02h answered status %0d", job_write ? "write" : "read", job_address,
                             job_status));
        end else if (job_kind == JOB_CHECK && (job_value & job_mask) !== (job_data & job_mask)) begin
          mismatch($sformatf("%s (0x%02h) reads %h, expected %h under mask %h", job_name, job_address, job_value,
                             job_data, job_mask));
        end
      end
      jobs_finished++;
    end
  end

  task automatic start_job(job_kind_t kind, logic write, logic [7:0] address, logic [31:0] data);
    job_kind    = kind;
    job_write   = write;
    job_address = address;
    job_data    = data;
    jobs_posted++;
  endtask

  task automatic wait_job();
    wait (jobs_finished == jobs_posted);
  endtask

  task automatic post_job(job_kind_t kind, logic write, logic [7:0] address, logic [31:0] data);
    start_job(kind, write, address, data);
    wait_job();
  endtask

  // An attempt can be started, and its answer collected after other steps
  // of the same process
  task automatic start_attempt(logic write, logic [7:0] address, logic [31:0] data, int timeout);
    job_timeout = timeout;
    start_job(JOB_ATTEMPT, write, address, data);
  endtask

  task automatic finish_attempt(output bit answered, output logic [1:0] status, output logic [31:0] value,
                                output real answer_time);
    wait_job();
    answered    = job_answered;
    status      = job_status;
    value       = job_value;
    answer_time = job_answer_time;
  endtask

  task automatic ring_attempt(input logic write, input logic [7:0] address, input logic [31:0] data, input int timeout,
                              output bit answered, output logic [1:0] status, output logic [31:0] value,
                              output real answer_time);
    start_attempt(write, address, data, timeout);
    finish_attempt(answered, status, value, answer_time);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    post_job(JOB_WRITE, 1'b1, address, data);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    post_job(JOB_READ, 1'b0, address, 32'd0);
    value = job_value;
  endtask

  task automatic reg_check(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    job_mask = mask;
    job_name = name;
    post_job(JOB_CHECK, 1'b0, address, expected);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================
  task automatic write_staged(config_t settings);
    reg_write(REG_OFFSET, {28'd0, settings.offset});
    reg_write(REG_BUDGET, budget_word(settings));
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      reg_write(REG_LLR_TABLE + 8'(entry), {26'd0, llr_entry(settings, entry)});
    end
  endtask

  task automatic check_active(config_t settings);
    reg_check(REG_ACTIVE_OFFSET, {28'd0, settings.offset}, 32'h0000_000F, "ACTIVE_OFFSET");
    reg_check(REG_ACTIVE_BUDGET, budget_word(settings), 32'h0000_07FF, "ACTIVE_BUDGET");
  endtask

  // Polls CONTROL until the commit is applied, and returns the cycle at which
  // the last poll that still saw it pending was sent.
  task automatic wait_commit(output longint last_pending_sent);
    logic [31:0] value;
    longint      sent;
    last_pending_sent = -1;
    for (int poll = 0; poll < 100000; poll++) begin
      sent = cycle;
      reg_read(REG_CONTROL, value);
      if (!value[1]) begin
        return;
      end
      last_pending_sent = sent;
      repeat (4) @(posedge ring_clk);
    end
    bench_fail("CONTROL.commit never cleared");
  endtask

  task automatic program_config(config_t settings, logic enable);
    longint pending;
    write_staged(settings);
    reg_write(REG_CONTROL, {30'd0, 1'b1, enable});
    wait_commit(pending);
    check_active(settings);
  endtask

  task automatic enable_pool();
    expect_desc_blocked = 1'b0;
    reg_write(REG_CONTROL, 32'd1);
  endtask

  // Register values after a core reset, with the stale packet that the flash
  // model sent in the first cycle after it already swallowed.
  task automatic check_reset_defaults_body();
    reg_check(REG_CONTROL,       32'd0,          32'hFFFF_FFFF, "CONTROL");
    reg_check(REG_STATUS,        STATUS_IDLE,    32'h0000_07FF, "STATUS");
    reg_check(REG_OFFSET,        32'd0,          32'h0000_000F, "OFFSET");
    reg_check(REG_BUDGET,        BUDGET_DEFAULT, 32'h0000_07FF, "BUDGET");
    reg_check(REG_ACTIVE_OFFSET, 32'd0,          32'h0000_000F, "ACTIVE_OFFSET");
    reg_check(REG_ACTIVE_BUDGET, BUDGET_DEFAULT, 32'h0000_07FF, "ACTIVE_BUDGET");
    reg_check(REG_RECEIVED,      32'd0,          32'hFFFF_FFFF, "received counter");
    reg_check(REG_CONVERGED,     32'd0,          32'hFFFF_FFFF, "converged counter");
    reg_check(REG_FAILED,        32'd0,          32'hFFFF_FFFF, "failed counter");
    reg_check(REG_REQUESTED,     32'd0,          32'hFFFF_FFFF, "requested counter");
    reg_check(REG_ITERATIONS,    32'd0,          32'hFFFF_FFFF, "iterations counter");
    reg_check(REG_STALE,         32'(tally_stale), 32'hFFFF_FFFF, "stale counter");
    reg_check(REG_ITERATION_MAX, 32'd0,          32'h0000_0FFF, "ITERATION_MAX");
  endtask

  // ==========================================================================
  // Flow tasks
  // ==========================================================================
  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic queue_codewords(int first, int last);
    for (int index = first; index <= last; index++) begin
      desc_queue.push_back(index);
    end
  endtask

  task automatic wait_all_done();
    wait (done_count == codewords);
  endtask

  // Waits for the stale packet sent in the first cycle after a core reset
  task automatic wait_stale_swallowed();
    for (int count = 0; count < 5000; count++) begin
      if (stale_queue.size() == 0 && !(rd_active && rd_packet.stale)) begin
        return;
      end
      @(posedge core_clk);
    end
    mismatch("a stale soft-read packet was not swallowed within 5000 cycles");
  endtask

  // Moves a fraction of a cycle past a core edge, so a reset pin never
  // changes on an edge. The pulse tasks also keep clear of their own edges.
  task automatic align_reset();
    @(posedge core_clk);
    #(0.31 * core_period_ns);
  endtask

  function automatic bit near_edge(real last_edge, real period);
    real since;
    since = $realtime - last_edge;
    return since < 0.02 || since > period - 0.02;
  endfunction

  task automatic pulse_core_reset(real length_ns);
    if (near_edge(last_core_edge, core_period_ns)) begin
      #(0.1 * core_period_ns);
    end
    reset_pulses++;
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    reset_pulses++;
  endtask

  task automatic pulse_ring_reset(real length_ns);
    if (near_edge(last_ring_edge, RING_PERIOD_NS)) begin
      #(0.1 * RING_PERIOD_NS);
    end
    reset_pulses++;
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n     = 1'b1;
    ring_rise_time = $realtime;
    reset_pulses++;
  endtask

  // Reset pulse servers
  // Pulses that overlap a register access or each other are made by
  // processes of their own. The coverage build of the simulator fails on
  // fork blocks, so the bench has none.
  real core_pulse_delay_ns    = 0.0;
  real core_pulse_length_ns   = 0.0;
  int  core_pulses_posted     = 0;
  int  core_pulses_finished   = 0;
  real ring_pulse_delay_ns    = 0.0;
  real ring_pulse_length_ns   = 0.0;
  int  ring_pulses_posted     = 0;
  int  ring_pulses_finished   = 0;

  initial begin : core_reset_server
    forever begin
      wait (core_pulses_posted != core_pulses_finished);
      if (core_pulse_delay_ns > 0.0) begin
        #(core_pulse_delay_ns);
      end
      pulse_core_reset(core_pulse_length_ns);
      core_pulses_finished++;
    end
  end

  initial begin : ring_reset_server
    forever begin
      wait (ring_pulses_posted != ring_pulses_finished);
      if (ring_pulse_delay_ns > 0.0) begin
        #(ring_pulse_delay_ns);
      end
      pulse_ring_reset(ring_pulse_length_ns);
      ring_pulses_finished++;
    end
  end

  task automatic start_core_pulse(real delay_ns, real length_ns);
    core_pulse_delay_ns  = delay_ns;
    core_pulse_length_ns = length_ns;
    core_pulses_posted++;
  endtask

  task automatic start_ring_pulse(real delay_ns, real length_ns);
    ring_pulse_delay_ns  = delay_ns;
    ring_pulse_length_ns = length_ns;
    ring_pulses_posted++;
  endtask

  task automatic wait_pulses();
    wait (core_pulses_finished == core_pulses_posted && ring_pulses_finished == ring_pulses_posted);
  endtask

  task automatic wait_core_window_end();
    wait (!core_pin_low && core_rise_edges > QUIET_UNTIL_EDGE);
  endtask

  // Returns between the last two edges of the ring window, so the next frame
  // sent is presented in the first ring cycle after it.
  task automatic wait_ring_window_end();
    wait (!ring_pin_low && ring_rise_edges == QUIET_UNTIL_EDGE - 1);
  endtask

  // The ring node sees the end of a core reset 2 to 3 ring edges after the
  // core window, so the first access may still get status 3. One sent after
  // that must be performed.
  task automatic ring_after_core_reset();
    bit          answered;
    logic [1:0]  status;
    logic [31:0] value;
    real         answer_time;
    ring_attempt(1'b0, REG_ID, 32'd0, RING_TIMEOUT, answered, status, value, answer_time);
    if (answered && status == RING_CORE_RESET) begin
      wait ($realtime > core_window_end_time + 3.0 * RING_PERIOD_NS + 0.1);
      wait_ring(RING_SETTLE);
      ring_attempt(1'b0, REG_ID, 32'd0, RING_TIMEOUT, answered, status, value, answer_time);
    end
    if (!answered || status != RING_OK || value != ID_VALUE) begin
      mismatch($sformatf("ID after a core reset answered %b with status %0d and data %h", answered, status, value));
    end
  endtask

  // ==========================================================================
  // Run pieces
  // ==========================================================================

  // Replaces what the descriptor source sends next
  task automatic set_queue(int first, int last);
    desc_queue.delete();
    queue_codewords(first, last);
    desc_restart = 1'b1;
  endtask

  // Reset defaults, read with a descriptor already presented and refused
  task automatic start_run();
    logic [31:0] value;
    wait (core_live && ring_live);
    run_active    = 1'b1;
    last_progress = cycle;
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_read(REG_INFO, value);
    decoders = int'(value[2:0]);
    if (decoders < 2 || decoders > 4) begin
      mismatch($sformatf("INFO names %0d decoders", decoders));
    end
    wait_stale_swallowed();
    check_reset_defaults();
  endtask

  task automatic configure_and_enable_body();
    program_config(first_config, 1'b0);
    enable_pool();
  endtask

  // After a core reset in mid-run: the ring, the stale packet, the defaults
  // and the configuration again
  task automatic recover_core_reset_body();
    wait_core_window_end();
    poke = 1'b0;
    ring_after_core_reset();
    wait_stale_swallowed();
    check_reset_defaults_body();
    configure_and_enable_body();
  endtask

  task automatic core_reset_now();
    poke = 1'b1;
    wait_core(8);
    align_reset();
    pulse_core_reset(core_reset_ns);
  endtask

  task automatic wait_mid_read(int beat);
    for (int count = 0; count < 400000; count++) begin
      @(posedge core_clk);
      if (rd_active && !rd_packet.stale && rd_beat >= beat) begin
        return;
      end
    end
    bench_fail($sformatf("run %s found no soft-read packet to reset in", test_name));
  endtask

  task automatic wait_mid_output(int beat);
    for (int count = 0; count < 400000; count++) begin
      @(posedge core_clk);
      if (dec_current >= 0 && dec_beat >= beat) begin
        return;
      end
    end
    bench_fail($sformatf("run %s found no decoded codeword to reset in", test_name));
  endtask

  task automatic wait_mid_decode();
    for (int count = 0; count < 400000; count++) begin
      @(posedge core_clk);
      if (packets_delivered > 0 && flash_queue.size() == 0 && !rd_active && in_pool > 0 && dec_current < 0) begin
        return;
      end
    end
    bench_fail($sformatf("run %s found no decoding codeword to reset in", test_name));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    reg_check(REG_STATUS,     STATUS_IDLE,                32'h0000_07FF, "STATUS at the end");
    if (counters_cleared) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        check_counter(counter, bench_driven(counter));
      end
      return;
    end
    reg_check(REG_RECEIVED,   32'(tally_received),        32'hFFFF_FFFF, "received counter");
    reg_check(REG_CONVERGED,  32'(tally_converged),       32'hFFFF_FFFF, "converged counter");
    reg_check(REG_FAILED,     32'(tally_failed),          32'hFFFF_FFFF, "failed counter");
    reg_check(REG_REQUESTED,  32'(tally_requested),       32'hFFFF_FFFF, "requested counter");
    if (tally_exact) begin
      reg_check(REG_ITERATIONS, 32'(tally_iterations),    32'hFFFF_FFFF, "iterations counter");
    end
    reg_check(REG_STALE,      32'(tally_stale),           32'hFFFF_FFFF, "stale counter");
    reg_check(REG_ITERATION_MAX, expect_marks ? 32'(ITERATION_CYCLES) : 32'd0, 32'h0000_0FFF, "ITERATION_MAX");
  endtask

  // ==========================================================================
  // Counter clears
  // ==========================================================================
  bit  counters_cleared = 1'b0;
  int  clears           = 0;
  int  clears_cut       = 0;
  int  clears_pending   = 0;
  int  clears_in_traffic [COUNTERS];
  int  held_back [$];

  function automatic string counter_name(int counter);
    case (counter)
      0:       return "RECEIVED";
      1:       return "CONVERGED";
      2:       return "FAILED";
      3:       return "REQUESTED";
      4:       return "ITERATIONS";
      5:       return "STALE";
      default: return "ITERATION_MAX";
    endcase
  endfunction

  // Least and most that a counter can read when its read is sent at
  // read_sent and answered at read_answered. The core performs an access
  // more than three core cycles after its frame is sent and before its
  // answer is seen, and a counter follows its events within three cycles.
  // An event before the clear's frame is therefore gone, one after its
  // answer is counted, and the same holds for the read.
  function automatic void count_bounds(int counter, longint read_sent, longint read_answered, output longint low,
                                       output longint high);
    low  = 0;
    high = 0;
    foreach (counter_events[n]) begin
      if (counter_events[n].counter == counter) begin
        if (counter_events[n].sure && counter_events[n].earliest >= clear_answered[counter] &&
            counter_events[n].latest <= read_sent) begin
          low += counter_events[n].weight;
        end
        if (counter_events[n].latest >= clear_sent[counter] && counter_events[n].earliest <= read_answered) begin
          high += counter_events[n].weight;
        end
      end
    end

    // Every iteration takes the same time, so ITERATION_MAX holds 0 or that time
    if (counter == ITERATION_MAX_COUNTER) begin
      low  = low > 0 ? ITERATION_CYCLES : 0;
      high = high > 0 ? ITERATION_CYCLES : 0;
    end
  endfunction

  // Descriptors, requests and stale packets are the bench's own
  function automatic bit bench_driven(int counter);
    return counter == int'(REG_RECEIVED - REG_RECEIVED) || counter == int'(REG_REQUESTED - REG_RECEIVED) ||
           counter == int'(REG_STALE - REG_RECEIVED);
  endfunction

  // A write of any data clears the counter
  task automatic clear_counter(int counter);
    counters_cleared        = 1'b1;
    clear_sent[counter]     = cycle;
    reg_write(REG_RECEIVED + 8'(counter), $urandom);
    clear_answered[counter] = cycle;
    clears++;
  endtask

  // Read back against the events since the last clear. Only the counters
  // whose events the bench makes itself can be required to be exact.
  task automatic check_counter(int counter, bit exact);
    logic [31:0] value;
    longint      read_sent;
    longint      low;
    longint      high;
    read_sent = cycle;
    reg_read(REG_RECEIVED + 8'(counter), value);
    count_bounds(counter, read_sent, cycle, low, high);
    if (low == high) begin
      exact_checks++;
    end else begin
      bounded_checks++;
    end
    $display("run %s: %s reads %0d, %0d to %0d events since its clear", test_name, counter_name(counter), value, low,
             high);
    if (exact && low != high) begin
      mismatch($sformatf("%s: %0d to %0d events since the clear, where the bench held every source still",
                         counter_name(counter), low, high));
    end
    if (longint'(value) < low || longint'(value) > high) begin
      mismatch($sformatf("%s reads %0d after its clear, with %0d to %0d events since", counter_name(counter), value,
                         low, high));
    end
  endtask

  // No descriptor, request or stale packet is taken while the sources are
  // held, so the counts of the three can be known exactly. A descriptor
  // already offered stays offered, and a full pool can keep it so.
  task automatic hold_quiet(output bit quiet);
    hold_sources = 1'b1;
    quiet        = 1'b0;
    for (int count = 0; count < 4000 && !quiet; count++) begin
      @(posedge core_clk);
      quiet = !desc_valid && !(rd_active && rd_packet.stale) && stale_queue.size() == 0;
    end
    wait_core(4);
  endtask

  // Waits until the counter has surely taken an event since its clear
  task automatic wait_counted(int counter, int limit);
    longint low;
    longint high;
    for (int count = 0; count < limit; count++) begin
      @(posedge core_clk);
      count_bounds(counter, cycle, cycle, low, high);
      if (low > 0) begin
        return;
      end
    end
  endtask

  // Descriptors held back until RECEIVED is cleared, and a stale packet
  // after each STALE clear, give those two counters events to count
  task automatic clear_and_check(int counter, bit quiet_access, int limit);
    bit quiet;
    quiet = 1'b0;
    if (quiet_access) begin
      hold_quiet(quiet);
    end
    clears_in_traffic[counter] += in_pool > 0 ? 1 : 0;
    clear_counter(counter);
    hold_sources = 1'b0;
    if (counter == int'(REG_RECEIVED - REG_RECEIVED)) begin
      while (held_back.size() > 0) begin
        desc_queue.push_back(held_back.pop_front());
      end
    end
    if (counter == int'(REG_STALE - REG_RECEIVED)) begin
      stale_queue.push_back('{tid: {3'd0, 3'd7}, index: 16'd0, read_number: 3'd1, stale: 1'b1, invert: 1'b0});
    end
    wait_counted(counter, limit);
    wait_core($urandom_range(1000, 10));
    if (quiet_access) begin
      hold_quiet(quiet);
    end
    check_counter(counter, quiet && bench_driven(counter));
    hold_sources = 1'b0;
  endtask

  // A clear cut by a core reset at offset core cycles after its frame, and
  // repeated once the core is back. The first answer is status 3, or 0 where
  // the core performed the write before the reset reached it.
  task automatic clear_across_core_reset(int counter, int offset);
    bit          answered;
    logic [1:0]  status;
    logic [31:0] value;
    real         answer_time;
    poke = 1'b1;
    start_attempt(1'b1, REG_RECEIVED + 8'(counter), $urandom, 40);
    @(posedge ring_clk);
    repeat (offset) @(posedge core_clk);
    #(0.31 * core_period_ns);
    start_core_pulse(0.0, core_reset_ns);
    wait_pulses();
    finish_attempt(answered, status, value, answer_time);
    if (!answered || (status != RING_OK && status != RING_CORE_RESET)) begin
      mismatch($sformatf("clear of %s with a core reset %0d core cycles after it answered %b with status %0d",
                         counter_name(counter), offset, answered, status));
    end
    if (answered && status == RING_CORE_RESET) begin
      clears_cut++;
    end
    recover_core_reset();
    clear_counter(counter);
    wait_core($urandom_range(2000, 100));
    check_counter(counter, 1'b0);
  endtask

  // The last beat of a stale packet is offered step core cycles after the
  // frame of a STALE clear is sent. The steps span the time the core takes
  // to perform the write, so one of them counts the packet in the clearing
  // cycle itself. Each step is made twice, because that time is one cycle
  // longer or shorter with the phase of the two clocks.
  task automatic clear_beside_stale_packet(int step);
    int counter;
    int drives;
    counter         = int'(REG_STALE - REG_RECEIVED);
    last_beat_cycle = OPEN_END;
    stale_queue.push_back('{tid: {3'd0, 3'd7}, index: 16'd0, read_number: 3'd1, stale: 1'b1, invert: 1'b1});
    wait (rd_active && rd_packet.stale && rd_beat == SOFT_BEATS - 1);

    counters_cleared    = 1'b1;
    clear_sent[counter] = cycle;
    drives              = ring_drives;
    start_job(JOB_WRITE, 1'b1, REG_STALE, $urandom);
    wait (ring_drives != drives);
    last_beat_cycle = cycle + step;
    wait_job();
    clear_answered[counter] = cycle;
    clears++;

    wait (!rd_active);
    last_beat_cycle = -1;
    check_counter(counter, 1'b0);
  endtask

  // Drains the run, checks that nothing more comes out, and gives the verdict
  task automatic finish_run_body();
    wait_all_done();
    expect_outputs_idle = 1'b1;
    wait_core(400);
    check_counters();
    for (int index = 0; index < codewords; index++) begin
      if (cw_done_count[index] != 1) begin
        mismatch($sformatf("codeword %0d got %0d completions", index, cw_done_count[index]));
      end
    end
    run_active = 1'b0;
    $display("run %s: %0d codewords, %0d lost to %0d core resets and sent again, at most %0d in the pool, %0d read counts at once",
             test_name, codewords, lost_count, core_resets - 1, max_in_pool, max_read_counts);
    $display("run %s: %0d ring accesses, %0d answered status 3, %0d stale packets, %0d core cycles", test_name,
             ring_accesses, ring_reset_answers, stale_delivered, cycle);
    if (counters_cleared) begin
      $display("run %s: %0d counter clears, %0d cut by a core reset, %0d with a commit pending; %0d read-backs exact, %0d bounded",
               test_name, clears, clears_cut, clears_pending, exact_checks, bounded_checks);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Ring protocol: defaults, bad addresses, busy, forwarding and insertion
  task automatic ring_protocol_checks();
    logic [31:0] value;
    logic [1:0]  status;
    bit          answered;
    real         answer_time;
    logic [7:0]  unmapped[5];
    unmapped = '{8'h0F, 8'h10, 8'h3F, 8'h63, 8'hFF};

    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      reg_check(REG_LLR_TABLE + 8'(entry), {26'd0, llr_entry(first_config, entry)}, 32'h0000_003F, "LLR_TABLE");
    end
    reg_check(REG_OFFSET, {28'd0, first_config.offset}, 32'h0000_000F, "OFFSET");
    reg_check(REG_BUDGET, budget_word(first_config), 32'h0000_07FF, "BUDGET");
    reg_check(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL");
    reg_check(REG_INFO, 32'(decoders), 32'h0000_0007, "INFO");

    // Writes to read-only registers are answered and change nothing
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_INFO, 32'h0000_0007);
    reg_write(REG_ACTIVE_OFFSET, 32'h0000_000F);
    reg_write(REG_ACTIVE_BUDGET, 32'h0000_0000);
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_check(REG_INFO, 32'(decoders), 32'hFFFF_FFFF, "INFO after a write");
    check_active(first_config);

    foreach (unmapped[n]) begin
      logic [7:0] address;
      address = unmapped[n];
      ring_attempt(1'b0, address, 32'd0, RING_TIMEOUT, answered, status, value, answer_time);
      if (!answered || status != RING_BAD_ADDRESS) begin
        mismatch($sformatf("read of unmapped address 0x%02h answered %b with status %0d", address, answered, status));
      end
      wait_ring(RING_SETTLE);
    end

    // Second request while the first is outstanding
    ring_accesses += 2;
    ring_drive(1'b1, ring_frame(1'b0, 1'b0, 4'd0, REG_ID, 32'd0, 2'd0, 16'h1234));
    ring_drive(1'b1, ring_frame(1'b0, 1'b0, 4'd0, REG_INFO, 32'd0, 2'd0, 16'h4321));
    ring_drive(1'b0, random64());
    for (int n = 0; n < RING_TIMEOUT && ring_answers.size() < 2; n++) begin
      @(negedge ring_clk);
    end
    if (ring_answers.size() != 2) begin
      mismatch($sformatf("two back-to-back requests got %0d answers", ring_answers.size()));
    end else begin
      if (ring_answers[0].frame[39:32] != REG_INFO || ring_answers[0].frame[47:46] != RING_BUSY) begin
        mismatch($sformatf("request behind an outstanding one answered %h, expected status 2", ring_answers[0].frame));
      end
      if (ring_answers[1].frame[39:32] != REG_ID || ring_answers[1].frame[47:46] != RING_OK ||
          ring_answers[1].frame[31:0] != ID_VALUE || ring_answers[1].frame[63:48] != 16'h1234) begin
        mismatch($sformatf("outstanding request answered %h", ring_answers[1].frame));
      end
    end
    ring_answers.delete();
    wait_ring(RING_SETTLE);

    // Frames for other nodes and answers from upstream, with an access
    // outstanding, so its answer must wait for an empty slot
    ring_accesses++;
    ring_drive(1'b1, ring_frame(1'b0, 1'b0, 4'd0, REG_ID, 32'd0, 2'd0, 16'hBEEF));
    for (int n = 0; n < 24; n++) begin
      ring_drive(1'b1, ring_frame(1'(n), 1'(n % 3 == 0), 4'(1 + n % 15), 8'($urandom), $urandom, 2'($urandom),
                                  16'($urandom)));
    end
    ring_drive(1'b0, random64());
    for (int n = 0; n < RING_TIMEOUT && ring_answers.size() == 0; n++) begin
      @(negedge ring_clk);
    end
    if (ring_answers.size() != 1 || ring_answers[0].frame[31:0] != ID_VALUE ||
        ring_answers[0].frame[47:46] != RING_OK || ring_answers[0].frame[63:48] != 16'hBEEF) begin
      mismatch($sformatf("access behind a train of frames answered %0d times", ring_answers.size()));
    end
    ring_answers.delete();
    wait_ring(RING_SETTLE);
  endtask

  // A core reset, or both resets, at every offset from the start of a
  // register access. With the ring reset too, the access may go unanswered.
  task automatic sweep_resets(int span, int step, bit with_ring);
    logic [31:0] written;
    logic [31:0] value;
    poke_after_reset = 1'b0;
    written = '0;
    for (int offset = 0; offset < span; offset += step) begin
      bit          answered;
      logic [1:0]  status;
      logic [31:0] result;
      real         answer_time;
      logic        write;
      logic [7:0]  address;
      write   = 1'((offset / step) % 2);
      address = write ? REG_OFFSET : REG_ID;
      written = 32'(1 + (offset / step) % 15);
      start_attempt(write, address, written, 40);
      @(posedge ring_clk);
      repeat (offset) @(posedge core_clk);
      #(0.31 * core_period_ns);
      start_core_pulse(0.0, core_reset_ns);
      if (with_ring) begin
        start_ring_pulse(0.0, ring_reset_ns);
      end
      wait_pulses();
      finish_attempt(answered, status, result, answer_time);
      wait_core_window_end();
      wait (!ring_pin_low && ring_rise_edges > QUIET_UNTIL_EDGE);
      if (answered && with_ring && answer_time > ring_rise_time) begin
        mismatch($sformatf("access with both resets %0d core cycles after it answered after the ring reset", offset));
      end
      if (!answered && !with_ring) begin
        mismatch($sformatf("register access with a core reset %0d core cycles after it was never answered", offset));
      end
      if (answered && status != RING_OK && status != RING_CORE_RESET) begin
        mismatch($sformatf("access with a reset %0d core cycles after it answered status %0d", offset, status));
      end
      if (answered && status == RING_OK && !write && result != ID_VALUE) begin
        mismatch($sformatf("ID read across a reset at offset %0d returned %h", offset, result));
      end
      wait_ring(RING_SETTLE);
      ring_after_core_reset();
      reg_read(REG_OFFSET, value);
      if (value[3:0] != 4'd0 && !(write && value[3:0] == written[3:0])) begin
        mismatch($sformatf("OFFSET reads %0d after a write of %0d across a reset", value[3:0], written[3:0]));
      end
      if (value[3:0] != 4'd0) begin
        reg_write(REG_OFFSET, 32'd0);
      end
      wait_ring(RING_SETTLE);
    end
    poke_after_reset = 1'b1;
  endtask

  // A ring reset alone: the access in flight, frames inside the window, and
  // an access in the first ring cycle after it
  task automatic ring_reset_alone();
    bit          answered;
    logic [1:0]  status;
    logic [31:0] value;
    real         answer_time;
    int          received_before;
    start_attempt(1'b0, REG_RECEIVED, 32'd0, 6);
    wait_ring(2);
    start_ring_pulse(0.4 * RING_PERIOD_NS, ring_reset_ns);
    wait (ring_pin_low && ring_fall_edges == QUIET_FROM_EDGE + 1);
    ring_drive(1'b1, ring_frame(1'b0, 1'b0, 4'd0, REG_INFO, 32'd0, 2'd0, 16'h0F0F));
    ring_drive(1'b1, ring_frame(1'b0, 1'b0, 4'd2, REG_INFO, 32'd0, 2'd0, 16'hF0F0));
    ring_drive(1'b0, random64());
    wait_pulses();
    finish_attempt(answered, status, value, answer_time);
    if (answered && status != RING_OK) begin
      mismatch($sformatf("access cut by a ring reset answered status %0d", status));
    end
    wait_ring_window_end();
    ring_attempt(1'b0, REG_ID, 32'd0, RING_TIMEOUT, answered, status, value, answer_time);
    if (!answered || status != RING_OK || value != ID_VALUE) begin
      mismatch($sformatf("first access after a ring reset answered %b status %0d data %h", answered, status, value));
    end
    wait_ring(RING_SETTLE);

    // The core side keeps its registers and counters
    reg_check(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after a ring reset");
    check_active(first_config);
    received_before = tally_received;
    reg_read(REG_RECEIVED, value);
    if (int'(value) < received_before || int'(value) > tally_received) begin
      mismatch($sformatf("received counter reads %0d after a ring reset, with %0d to %0d descriptors taken", value,
                         received_before, tally_received));
    end
  endtask

  // A ring reset at every half ring cycle of an access
  task automatic sweep_ring_reset(int half_cycles);
    bit          answered;
    logic [1:0]  status;
    logic [31:0] value;
    real         answer_time;
    for (int offset = 0; offset < half_cycles; offset++) begin
      start_attempt(1'b0, REG_ID, 32'd0, 40);
      @(posedge ring_clk);
      start_ring_pulse((offset * RING_PERIOD_NS / 2.0) + 0.23 * RING_PERIOD_NS, ring_reset_ns);
      wait_pulses();
      finish_attempt(answered, status, value, answer_time);
      if (answered && answer_time > ring_rise_time) begin
        mismatch($sformatf("access with a ring reset at half-cycle %0d answered after the reset", offset));
      end
      if (answered && (status != RING_OK || value != ID_VALUE)) begin
        mismatch($sformatf("access with a ring reset at half-cycle %0d answered status %0d data %h", offset, status,
                           value));
      end
      wait (!ring_pin_low && ring_rise_edges > QUIET_UNTIL_EDGE);
      reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a ring reset");
      wait_ring(RING_SETTLE);
    end
  endtask

  // Both resets in mid-traffic, the ring reset ring_delay_ns after the core
  // reset. A negative delay asserts the ring reset first.
  // The ring window ends last in every use here, so its first cycle after
  // carries the first access.
  task automatic both_resets_now(real ring_delay_ns);
    poke = 1'b1;
    wait_core(8);
    align_reset();
    start_core_pulse(ring_delay_ns < 0.0 ? -ring_delay_ns : 0.0, core_reset_ns);
    start_ring_pulse(ring_delay_ns > 0.0 ? ring_delay_ns : 0.0, ring_reset_ns);
    wait_pulses();
    wait_ring_window_end();
    recover_core_reset();
  endtask

  // ==========================================================================
  // Routine server
  // ==========================================================================
  // The longer routines run in a process of their own, for the same reason
  // as the ring server.
  typedef enum int {
    ROUTINE_DEFAULTS,
    ROUTINE_CONFIGURE,
    ROUTINE_RECOVER,
    ROUTINE_FINISH
  } routine_t;

  routine_t routine            = ROUTINE_DEFAULTS;
  int       routines_posted    = 0;
  int       routines_finished  = 0;

  initial begin : routine_server
    forever begin
      wait (routines_posted != routines_finished);
      case (routine)
        ROUTINE_DEFAULTS:  check_reset_defaults_body();
        ROUTINE_CONFIGURE: configure_and_enable_body();
        ROUTINE_RECOVER:   recover_core_reset_body();
        ROUTINE_FINISH:    finish_run_body();
        default: ;
      endcase
      routines_finished++;
    end
  end

  task automatic run_routine(routine_t which);
    routine = which;
    routines_posted++;
    wait (routines_finished == routines_posted);
  endtask

  task automatic check_reset_defaults();
    run_routine(ROUTINE_DEFAULTS);
  endtask

  task automatic configure_and_enable();
    run_routine(ROUTINE_CONFIGURE);
  endtask

  task automatic recover_core_reset();
    run_routine(ROUTINE_RECOVER);
  endtask

  task automatic finish_run();
    run_routine(ROUTINE_FINISH);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_plain();
    queue_codewords(0, codewords - 1);
    start_run();
    configure_and_enable();
    finish_run();
  endtask

  task automatic run_traffic();
    queue_codewords(0, codewords - 1);
    start_run();
    configure_and_enable();
    ring_protocol_checks();
    finish_run();
  endtask

  // Output held back until all five slots are taken and a sixth descriptor waits
  task automatic run_slots();
    logic [31:0] value;
    bit          full;
    if (codewords <= SLOTS) begin
      bench_fail("the slots case needs more codewords than slots");
    end
    dec_block = 1'b1;
    queue_codewords(0, codewords - 1);
    start_run();
    configure_and_enable();
    full = 1'b0;
    for (int poll = 0; poll < 20000 && !full; poll++) begin
      reg_read(REG_STATUS, value);
      full = value[6:2] == 5'b11111;
    end
    if (!full) begin
      bench_fail("STATUS never showed all five slots busy");
    end
    wait_core(3000);
    if (in_pool != SLOTS || !desc_valid) begin
      mismatch($sformatf("%0d codewords in the pool with all slots busy", in_pool));
    end
    dec_block = 1'b0;
    wait_all_done();
    if (slots_seen[4:0] != 5'b11111) begin
      mismatch($sformatf("completions named slots %b, not all five", slots_seen[4:0]));
    end
    finish_run();
  endtask

  task automatic run_rereads();
    int most;
    most = 0;
    for (int index = 0; index < codewords; index++) begin
      most = cw_reads(index) > most ? cw_reads(index) : most;
    end
    if (most != MAX_READS) begin
      bench_fail($sformatf("the rereads case needs at most %0d reads, not seven", most));
    end
    queue_codewords(0, codewords - 1);
    start_run();
    configure_and_enable();
    wait_all_done();
    if (max_read_counts < 2) begin
      mismatch("no two codewords were at different read counts at once");
    end
    finish_run();
  endtask

  task automatic run_uncorrectable();
    int failed;
    failed = 0;
    for (int index = 0; index < codewords; index++) begin
      failed += cw_failed(index) ? 1 : 0;
    end
    if (failed == 0) begin
      bench_fail("the uncorrectable case holds no failing codeword");
    end
    run_plain();
  endtask

  // A staged configuration, committed while the first codewords still decode
  task automatic run_config();
    longint      last_pending;
    logic [31:0] value;
    if (!has_second_config || second_config_from < 1 || second_config_from >= codewords) begin
      bench_fail("the config case holds no second configuration");
    end
    queue_codewords(0, second_config_from - 1);
    start_run();
    program_config(first_config, 1'b0);
    write_staged(second_config);
    check_active(first_config);
    reg_check(REG_OFFSET, {28'd0, second_config.offset}, 32'h0000_000F, "staged OFFSET");
    reg_check(REG_BUDGET, budget_word(second_config), 32'h0000_07FF, "staged BUDGET");
    reg_check(REG_LLR_TABLE + 8'd34, {26'd0, llr_entry(second_config, 34)}, 32'h0000_003F, "staged LLR_TABLE");
    enable_pool();

    wait (desc_queue.size() == 0 && !desc_valid);
    reg_write(REG_CONTROL, 32'd3);
    watch_commit             = 1'b1;
    first_ready_after_commit = -1;
    reg_read(REG_CONTROL, value);
    if (value[1:0] != 2'b11) begin
      mismatch($sformatf("CONTROL reads %h with a commit pending and codewords in the pool", value));
    end
    reg_check(REG_STATUS, 32'd1, 32'h0000_0003, "STATUS with a commit pending");
    reg_write(REG_CONTROL, 32'd1);
    reg_check(REG_CONTROL, 32'd3, 32'hFFFF_FFFF, "CONTROL written with the commit pending");
    queue_codewords(second_config_from, codewords - 1);
    wait_commit(last_pending);
    if (last_pending < 0) begin
      mismatch("the commit was applied before the pool was empty");
    end
    if (first_ready_after_commit >= 0 && first_ready_after_commit <= last_pending) begin
      mismatch($sformatf("desc_ready rose at cycle %0d with the commit still pending at cycle %0d",
                         first_ready_after_commit, last_pending));
    end
    watch_commit = 1'b0;
    check_active(second_config);
    finish_run();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit          answered;
    logic [1:0]  status;
    real         answer_time;
    start_run();
    configure_and_enable();
    sweep_resets(240, sweep_step, 1'b0);
    configure_and_enable();
    queue_codewords(0, codewords - 1);

    wait_mid_read(24);
    core_reset_now();
    recover_core_reset();

    wait_mid_output(20);
    core_reset_now();
    recover_core_reset();

    // A long core reset in mid-decoding, with an access while it is held
    wait_mid_decode();
    poke = 1'b1;
    align_reset();
    start_core_pulse(0.0, 20 * RING_PERIOD_NS);
    wait_ring(10);
    ring_attempt(1'b0, REG_ID, 32'd0, RING_TIMEOUT, answered, status, value, answer_time);
    if (!answered || status != RING_CORE_RESET) begin
      mismatch($sformatf("access with the core held in reset answered %b with status %0d", answered, status));
    end
    wait_pulses();
    recover_core_reset();
    finish_run();
  endtask

  task automatic run_ring_reset();
    queue_codewords(0, codewords - 1);
    start_run();
    configure_and_enable();
    wait (packets_delivered > 0);
    ring_reset_alone();
    sweep_ring_reset(32);
    finish_run();
  endtask

  task automatic run_both_resets();
    start_run();
    configure_and_enable();
    sweep_resets(240, 3 * sweep_step, 1'b1);
    configure_and_enable();
    queue_codewords(0, codewords - 1);

    wait_mid_read(30);
    both_resets_now(0.0);

    wait_mid_output(10);
    both_resets_now(-2.5 * RING_PERIOD_NS);

    wait_mid_decode();
    both_resets_now(3.5 * RING_PERIOD_NS);
    finish_run();
  endtask

  // Packets for reads that are no longer outstanding, after a core reset
  task automatic run_stale();
    int             first;
    int             second;
    int             stale_slot;
    int             free_slot;
    bit             reached;
    flash_request_t old_request;
    first = -1;
    for (int index = 0; index < codewords && first < 0; index++) begin
      if (cw_reads(index) >= 2) first = index;
    end
    if (first < 0 || codewords < 2) begin
      bench_fail("the stale case needs a codeword with two reads and one more");
    end
    second = first == 0 ? 1 : 0;

    // The first codeword's second read is still at the flash when the core resets
    flash_withhold = 1'b1;
    queue_codewords(first, first);
    start_run();
    configure_and_enable();
    reached = 1'b0;
    for (int count = 0; count < 400000 && !reached; count++) begin
      @(posedge core_clk);
      reached = cw_next_read[first] > 2 && flash_queue.size() > 0;
    end
    if (!reached) bench_fail("the first codeword never asked for its second read");
    old_request = flash_queue[0];
    core_reset_now();
    wait_core_window_end();
    set_queue(second, second);
    flash_withhold     = 1'b0;
    flash_withhold_all = 1'b1;
    recover_core_reset();

    // The new codeword waits for its first read while the stale packets arrive
    reached = 1'b0;
    for (int count = 0; count < 400000 && !reached; count++) begin
      @(posedge core_clk);
      reached = cw_next_read[second] > 1;
    end
    if (!reached) bench_fail("the new codeword never asked for its first read");
    stale_slot = cw_slot[second];
    free_slot  = (stale_slot + 1) % SLOTS;
    stale_queue.push_back('{tid: {old_request.read_number, 3'(stale_slot)}, index: old_request.index,
                            read_number: old_request.read_number, stale: 1'b1, invert: 1'b0});
    stale_queue.push_back('{tid: {old_request.read_number, old_request.slot}, index: old_request.index,
                            read_number: old_request.read_number, stale: 1'b1, invert: 1'b1});
    stale_queue.push_back('{tid: {3'd1, 3'(free_slot)}, index: 16'(second), read_number: 3'd1, stale: 1'b1,
                            invert: 1'b1});
    stale_queue.push_back('{tid: {3'd7, 3'(stale_slot)}, index: 16'(second), read_number: 3'd1, stale: 1'b1,
                            invert: 1'b1});
    duplicate_next     = 1'b1;
    flash_withhold_all = 1'b0;
    wait (cw_state[second] == CW_DONE);
    if (tally_stale != 6) begin
      mismatch($sformatf("%0d stale packets were delivered after the reset, 6 were planned", tally_stale));
    end
    reg_check(REG_STALE, 32'(tally_stale), 32'hFFFF_FFFF, "stale counter");
    for (int index = 0; index < codewords; index++) begin
      if (cw_state[index] == CW_IDLE) begin
        desc_queue.push_back(index);
      end
    end
    finish_run();
  endtask

  // Counter clears in mid-traffic, across a core reset and with a commit
  // pending, on the config case
  task automatic run_clear();
    logic [31:0] value;
    longint      last_pending;
    bit          pending;
    bit          quiet;
    if (!has_second_config || second_config_from < 1 || second_config_from >= codewords) begin
      bench_fail("the clear run needs a case with a second configuration");
    end
    queue_codewords(0, 0);
    for (int index = 1; index < second_config_from; index++) begin
      held_back.push_back(index);
    end
    start_run();
    configure_and_enable();
    wait (in_pool > 0);

    // Each counter in mid-traffic, with the sources held around the accesses
    for (int counter = 0; counter < COUNTERS; counter++) begin
      clear_and_check(counter, 1'b1, 3000);
    end

    // A core reset in mid-access
    clear_across_core_reset(int'(REG_RECEIVED - REG_RECEIVED), 0);
    clear_across_core_reset(int'(REG_ITERATIONS - REG_RECEIVED), 4);
    clear_across_core_reset(int'(REG_STALE - REG_RECEIVED), 8);
    clear_across_core_reset(int'(REG_REQUESTED - REG_RECEIVED), 16);
    if (clears_cut == 0) begin
      mismatch("no clear was answered with status 3 by a core reset in mid-access");
    end

    // A commit pending while every counter is cleared, twice in a row for two
    wait (desc_queue.size() == 0 && !desc_valid && in_pool > 0);
    write_staged(second_config);
    reg_write(REG_CONTROL, 32'd3);
    hold_quiet(quiet);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      reg_read(REG_CONTROL, value);
      pending = value[1];
      clear_counter(counter);
      if (counter == 0 || counter == ITERATION_MAX_COUNTER) begin
        clear_counter(counter);
      end
      reg_read(REG_CONTROL, value);
      if (pending && value[1]) begin
        clears_pending++;
      end
      check_counter(counter, quiet && bench_driven(counter));
    end
    hold_sources = 1'b0;
    if (clears_pending == 0) begin
      mismatch("the pool emptied before any counter was cleared with the commit pending");
    end
    queue_codewords(second_config_from, second_config_from);
    for (int index = second_config_from + 1; index < codewords; index++) begin
      held_back.push_back(index);
    end
    wait_commit(last_pending);
    check_active(second_config);

    // Each counter again under the second configuration, with the sources free
    wait (in_pool > 0);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      clear_and_check(counter, 1'b0, 20000);
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (clears_in_traffic[counter] == 0) begin
        mismatch($sformatf("%s was never cleared with a codeword in the pool", counter_name(counter)));
      end
    end

    // Stale packets beside STALE clears, with the soft reads held back
    wait (in_pool > 0);
    flash_withhold_all = 1'b1;
    wait (!rd_active);
    for (int step = 0; step < 2 * CLEAR_SWEEP_STEPS; step++) begin
      clear_beside_stale_packet(step / 2);
    end
    flash_withhold_all = 1'b0;

    // Two stale packets after a clear with none in flight
    clear_counter(int'(REG_STALE - REG_RECEIVED));
    repeat (2) begin
      stale_queue.push_back('{tid: {3'd0, 3'd7}, index: 16'd0, read_number: 3'd1, stale: 1'b1, invert: 1'b0});
    end
    wait_stale_swallowed();

    // Two clears in a row, and the count since the second at the end
    clear_counter(int'(REG_CONVERGED - REG_RECEIVED));
    clear_counter(int'(REG_CONVERGED - REG_RECEIVED));
    clear_counter(int'(REG_ITERATIONS - REG_RECEIVED));
    clear_counter(int'(REG_ITERATIONS - REG_RECEIVED));
    finish_run();
  endtask

  // ==========================================================================
  // Decoder busy share
  // ==========================================================================
  function automatic longint last_retirement();
    return completion_cycle.size() == 0 ? -1 : completion_cycle[completion_cycle.size() - 1];
  endfunction

  // A STATUS sample is dated halfway between its request and its answer and
  // stands until the next sample. Only the cycles between the first and the
  // last retirement count. Returns the window's length, or 0 after a failure.
  function automatic longint measure_decoder_busy();
    longint window_start;
    longint window_end;
    longint from;
    longint to;
    longint busy_from;
    longint widest_gap;
    int     samples;
    string  stretches;
    if (completion_cycle.size() == 0) begin
      bench_fail("no codeword retired, so the decoder busy share cannot be measured");
      return 0;
    end
    window_start = completion_cycle[0];
    window_end   = last_retirement();
    if (window_end <= window_start) begin
      bench_fail($sformatf("the retirement window from cycle %0d to %0d is empty, so the decoder busy share cannot be measured",
                           window_start, window_end));
      return 0;
    end
    samples = status_sample_cycle.size();
    if (samples < 2 || status_sample_cycle[0] > window_start || status_sample_cycle[samples - 1] < window_end) begin
      bench_fail($sformatf("%0d STATUS samples do not span the retirement window from cycle %0d to %0d", samples,
                           window_start, window_end));
      return 0;
    end

    // Busy cycles inside the window
    foreach (decoder_busy_cycles[decoder]) begin
      decoder_busy_cycles[decoder] = 0;
    end
    widest_gap = 0;
    for (int n = 0; n + 1 < samples; n++) begin
      from = status_sample_cycle[n] > window_start ? status_sample_cycle[n] : window_start;
      to   = status_sample_cycle[n + 1] < window_end ? status_sample_cycle[n + 1] : window_end;
      if (to > from && status_sample_cycle[n + 1] - status_sample_cycle[n] > widest_gap) begin
        widest_gap = status_sample_cycle[n + 1] - status_sample_cycle[n];
      end
      if (to > from && status_sample_cycle[n + 1] - status_sample_cycle[n] > STATUS_GAP_LIMIT) begin
        bench_fail($sformatf("STATUS samples at cycles %0d and %0d lie more than %0d cycles apart inside the retirement window",
                             status_sample_cycle[n], status_sample_cycle[n + 1], STATUS_GAP_LIMIT));
        return 0;
      end
      for (int decoder = 0; decoder < decoders && to > from; decoder++) begin
        if (status_sample_busy[n][decoder]) begin
          decoder_busy_cycles[decoder] += to - from;
        end
      end
    end

    // Busy stretches over the whole run
    $display("run workload: %0d STATUS samples, at most %0d cycles apart in the window from cycle %0d to %0d", samples,
             widest_gap, window_start, window_end);
    for (int decoder = 0; decoder < decoders; decoder++) begin
      stretches = "";
      busy_from = -1;
      for (int n = 0; n < samples; n++) begin
        if (status_sample_busy[n][decoder] && busy_from < 0) begin
          busy_from = status_sample_cycle[n];
        end else if (!status_sample_busy[n][decoder] && busy_from >= 0) begin
          stretches = {stretches, $sformatf(" %0d to %0d", busy_from, status_sample_cycle[n])};
          busy_from = -1;
        end
      end
      $display("run workload: decoder %0d busy for %0d of the window's %0d cycles, seen busy from cycle%s", decoder,
               decoder_busy_cycles[decoder], window_end - window_start, stretches);
    end
    return window_end - window_start;
  endfunction

  // Every decoder busy with codewords of eight iterations
  task automatic run_workload();
    logic [31:0] value;
    int          skip;
    int          window;
    longint      span;
    int          interval;
    int          iteration_cycles;
    bit          all_busy;
    longint      sent;
    int          eighth;
    int          earlier;
    longint      window_cycles;
    longint      least;
    int          busy_permille;
    for (int index = 0; index < codewords; index++) begin
      if (cw_iterations(index) != WORKLOAD_ITERATIONS || cw_reads(index) != 1 || cw_failed(index)) begin
        bench_fail($sformatf("workload codeword %0d takes %0d iterations and %0d reads, not %0d iterations of one read",
                             index, cw_iterations(index), cw_reads(index), WORKLOAD_ITERATIONS));
      end
    end
    queue_codewords(0, codewords - 1);
    start_run();
    configure_and_enable();
    skip   = decoders;
    window = ((codewords - 1 - skip) / decoders) * decoders;
    if (window < decoders) begin
      bench_fail($sformatf("the workload case needs more than %0d codewords", 2 * decoders));
    end

    // STATUS samples until one lies beyond the last retirement
    all_busy = 1'b0;
    status_sample_cycle.delete();
    status_sample_busy.delete();
    while (status_sample_cycle.size() == 0 || done_count < codewords ||
           status_sample_cycle[status_sample_cycle.size() - 1] <= last_retirement()) begin
      sent = cycle;
      reg_read(REG_STATUS, value);
      status_sample_cycle.push_back((sent + cycle) / 2);
      status_sample_busy.push_back(value[10:7]);
      if (value[10:7] == 4'((1 << decoders) - 1)) begin
        all_busy = 1'b1;
      end
      for (int count = 0; count < status_poll_gap && done_count < codewords; count++) begin
        @(posedge ring_clk);
      end
    end
    if (!all_busy) begin
      mismatch("STATUS never showed every decoder busy");
    end

    // Completions that lie a whole number of rounds apart
    span     = completion_cycle[skip + window] - completion_cycle[skip];
    interval = int'((span + window / 2) / window);
    reg_read(REG_ITERATION_MAX, value);
    iteration_cycles = int'(value[11:0]);
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE codeword_interval_cycles %0d", interval);
    $display("FIGURE decoders %0d", decoders);
    if (iteration_cycles > ITERATION_LIMIT_CYCLES || iteration_cycles == 0) begin
      mismatch($sformatf("longest iteration %0d cycles, limit %0d", iteration_cycles, ITERATION_LIMIT_CYCLES));
    end
    if (interval * decoders > DECODER_CYCLES_LIMIT) begin
      mismatch($sformatf("codeword interval %0d cycles with %0d decoders, over %0d decoder cycles a codeword",
                         interval, decoders, DECODER_CYCLES_LIMIT));
    end

    // Least busy decoder over the retirement window
    window_cycles = measure_decoder_busy();
    least         = decoder_busy_cycles[0];
    for (int decoder = 1; decoder < decoders; decoder++) begin
      if (decoder_busy_cycles[decoder] < least) begin
        least = decoder_busy_cycles[decoder];
      end
    end
    if (window_cycles > 0) begin
      busy_permille = int'(least * 1000 / window_cycles);
      $display("FIGURE decoder_busy_pct %0d.%0d", busy_permille / 10, busy_permille % 10);
    end

    // Iterations of each codeword, as its completion reports them
    eighth  = 0;
    earlier = 0;
    for (int index = 0; index < codewords; index++) begin
      $display("run workload: codeword %0d retired at cycle %0d after %0d iterations of %0d read", index,
               cw_retired_cycle[index], cw_completion[index][20:13], cw_completion[index][12:10]);
      if (int'(cw_completion[index][20:13]) == WORKLOAD_ITERATIONS) begin
        eighth++;
      end else if (int'(cw_completion[index][20:13]) < WORKLOAD_ITERATIONS) begin
        earlier++;
      end
    end
    $display("run workload: %0d codewords converged in iteration %0d, %0d earlier", eighth, WORKLOAD_ITERATIONS,
             earlier);
    finish_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    real core_release_ns;
    real ring_release_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("status_poll=%d", status_poll_gap));
    // The clear run takes the config case, whose commit it needs
    case_folder = {"tests/cases/", test_name == "clear" ? "config" : test_name};
    void'($value$plusargs("cases=%s", case_folder));
    void'($urandom(seed));
    core_reset_ns = CORE_RESET_CORE_CYCLES * core_period_ns;
    if (CORE_RESET_RING_CYCLES * RING_PERIOD_NS + CORE_RESET_EXTRA_CYCLES * core_period_ns > core_reset_ns) begin
      core_reset_ns = CORE_RESET_RING_CYCLES * RING_PERIOD_NS + CORE_RESET_EXTRA_CYCLES * core_period_ns;
    end
    ring_reset_ns = RING_RESET_RING_CYCLES * RING_PERIOD_NS;

    foreach (cw_state[index]) begin
      cw_state[index]       = CW_IDLE;
      cw_next_read[index]   = 1;
      cw_slot[index]        = -1;
      cw_done_count[index]  = 0;
      cw_outstanding[index] = 1'b0;
    end
    foreach (slot_owner[s]) slot_owner[s] = -1;
    load_case();
    set_limits();

    // Neighbour behaviour by run
    case (test_name)
      "backpressure": begin
        desc_gap_percent  = 40;
        rd_gap_percent    = 35;
        dec_ready_percent = 35;
        cpl_ready_percent = 30;
        req_ready_percent = 40;
        flash_delay_min   = 0;
        flash_delay_max   = 900;
        stall_mode        = 1'b1;
      end
      "rereads": begin
        flash_delay_min   = 0;
        flash_delay_max   = 1500;
      end
      "workload": begin
        desc_gap_percent  = 0;
        rd_gap_percent    = 0;
        flash_delay_min   = 8;
        flash_delay_max   = 40;
      end
      default: ;
    endcase

    // Both resets from time zero at their minimum lengths
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    poke       = 1'b1;
    core_release_ns = core_reset_ns + 0.31 * core_period_ns;
    ring_release_ns = ring_reset_ns + 0.27 * RING_PERIOD_NS;
    if (core_release_ns <= ring_release_ns) begin
      #(core_release_ns);
      core_rst_n = 1'b1;
      #(ring_release_ns - core_release_ns);
      ring_rst_n = 1'b1;
    end else begin
      #(ring_release_ns);
      ring_rst_n = 1'b1;
      #(core_release_ns - ring_release_ns);
      core_rst_n = 1'b1;
    end
    wait_core_window_end();
    wait (ring_live);
    poke = 1'b0;

    case (test_name)
      "traffic":       run_traffic();
      "backpressure":  run_plain();
      "slots":         run_slots();
      "rereads":       run_rereads();
      "uncorrectable": run_uncorrectable();
      "config":        run_config();
      "core_reset":    run_core_reset();
      "ring_reset":    run_ring_reset();
      "both_resets":   run_both_resets();
      "stale":         run_stale();
      "dr2":           run_plain();
      "workload":      run_workload();
      "clear":         run_clear();
      default:         bench_fail($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
