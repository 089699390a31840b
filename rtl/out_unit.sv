// ============================================================================
// out_unit.sv : hard-decision read-out and completions
// ============================================================================

module out_unit #(
  parameter int NUM_DECODERS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic [127:0] dec_tdata,
  output logic         dec_tvalid,
  input  logic         dec_tready,
  output logic         dec_tlast,
  output logic [7:0]   dec_tuser,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  input  logic         offer_valid,
  input  logic [2:0]   offer_slot,
  input  logic [7:0]   offer_tag,
  input  logic         offer_last,
  input  logic         offer_failed,
  input  logic [2:0]   offer_reads,
  input  logic [7:0]   offer_iterations,
  input  logic [39:0]  offer_address,
  output logic         take,
  output logic         done,

  input  logic [6:0]   issue_frame,
  output logic         m_valid,
  output logic         m_write_p,
  output logic         m_write_l,
  output logic [2:0]   m_pair,
  output logic [7:0]   m_address,
  output logic [4:0]   m_shift,
  output logic [255:0] m_write_data_p,
  output logic [223:0] m_write_data_l,
  input  logic         m_read_valid,
  // Only the posterior signs are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] m_read_data_p,
  input  logic [223:0] m_read_data_l
  /* verilator lint_on UNUSEDSIGNAL */
);

  // --------------------------------------------------------------------------
  // Check arming
  // --------------------------------------------------------------------------
  logic checks_on;

  check_arming u_check_arming (
    .clk       (clk),
    .rst       (rst),
    .checks_on (checks_on)
  );

  import ldpc_pkg::Z;
  import ldpc_pkg::INFO_COLUMNS;
  import ldpc_pkg::PAIRS;
  import ldpc_pkg::FRAME;
  import ldpc_pkg::DEC_BEATS;
  import ldpc_pkg::XBAR_READ_LATENCY;

  localparam int         QUEUE_DEPTH      = 3;
  localparam logic [1:0] DECODERS_MINUS_2 = 2'(NUM_DECODERS - 2);
  localparam logic [5:0] LAST_BEAT        = 6'(DEC_BEATS - 1);

  // Pair of the first column in each beat phase
  function automatic int phase_base(input int phase);
    return (4 * phase) % PAIRS;
  endfunction

  // Information columns held by a pair (43 for pairs 0 to 3, 42 for 4 and 5)
  function automatic logic [5:0] pair_columns(input int pair);
    return 6'((INFO_COLUMNS - pair + PAIRS - 1) / PAIRS);
  endfunction

  // ==========================================================================
  // Codeword
  // ==========================================================================
  logic        busy;
  logic [2:0]  slot;
  logic [7:0]  tag;
  logic        last;
  logic        failed;
  logic [2:0]  reads;
  logic [7:0]  iterations;
  logic [39:0] address;

  assign take = offer_valid & ~busy;

  // The unit stays busy in the cycle of done, so the next offer is taken
  // only after the scheduler has seen the slot released
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot       <= offer_slot;
      tag        <= offer_tag;
      last       <= offer_last;
      failed     <= offer_failed;
      reads      <= offer_reads;
      iterations <= offer_iterations;
      address    <= offer_address;
    end
  end

  // ==========================================================================
  // Slot-table lookahead
  // ==========================================================================
  // A decision made now is presented at issue_frame + 1. frame_ahead is
  // issue_frame + 3 and its table entry is registered, so lookahead_pair names
  // the pair of that frame. frame_valid keeps the first cycle after reset
  // idle, because its lookup came from the frame held in reset.
  logic [6:0]       frame_ahead;
  logic             frame_valid;
  logic [2:0]       table_pair;
  logic [2:0]       lookahead_pair;
  logic [PAIRS-1:0] lookahead_select;

  always_ff @(posedge clk) begin
    frame_ahead <= (issue_frame >= 7'(FRAME - 3)) ? issue_frame - 7'(FRAME - 3) : issue_frame + 7'd3;
  end

  assign table_pair = ldpc_code_pkg::slot_table_pair(DECODERS_MINUS_2, 1'b1, frame_ahead);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid      <= 1'b0;
      lookahead_pair   <= '0;
      lookahead_select <= '0;
    end else begin
      frame_valid    <= 1'b1;
      lookahead_pair <= table_pair;
      for (int p = 0; p < PAIRS; p++) begin
        lookahead_select[p] <= frame_valid & (table_pair == 3'(p));
      end
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================
  // reserved counts the words of a pair in flight or queued, so a read is
  // issued only when its word is sure to find room in the queue.
  logic [5:0]       word_count [PAIRS];
  logic [1:0]       reserved   [PAIRS];
  logic [PAIRS-1:0] queue_pop;
  logic [PAIRS-1:0] issue;
  logic             decide_read;
  logic [5:0]       issue_word;

  always_comb begin
    issue_word = '0;
    for (int p = 0; p < PAIRS; p++) begin
      issue[p]   = busy & lookahead_select[p] & (word_count[p] != pair_columns(p)) & (reserved[p] != 2'(QUEUE_DEPTH));
      issue_word = issue_word | (lookahead_select[p] ? word_count[p] : '0);
    end
  end

  assign decide_read = (issue != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PAIRS; p++) begin
        word_count[p] <= '0;
        reserved[p]   <= '0;
      end
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (take) begin
          word_count[p] <= '0;
        end else if (issue[p]) begin
          word_count[p] <= word_count[p] + 1'b1;
        end

        if (issue[p] && !queue_pop[p]) begin
          reserved[p] <= reserved[p] + 1'b1;
        end else if (queue_pop[p] && !issue[p]) begin
          reserved[p] <= reserved[p] - 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Crossbar request
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= decide_read;
    end
  end

  always_ff @(posedge clk) begin
    m_pair    <= lookahead_pair;
    m_address <= {slot, 5'b00000} + {1'b0, slot, 4'b0000} + {2'b00, issue_word};
  end

  assign m_write_p      = 1'b0;
  assign m_write_l      = 1'b0;
  assign m_shift        = '0;
  assign m_write_data_p = '0;
  assign m_write_data_l = '0;

  // ==========================================================================
  // Read return
  // ==========================================================================
  // Pair of each read, from its presentation to its read data
  logic [XBAR_READ_LATENCY-1:0] return_valid;
  logic [2:0]                   return_pair [XBAR_READ_LATENCY];
  logic [31:0]                  signs;
  logic [PAIRS-1:0]             queue_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[XBAR_READ_LATENCY-2:0], m_valid};
    end
  end

  always_ff @(posedge clk) begin
    return_pair[0] <= m_pair;
    for (int k = 1; k < XBAR_READ_LATENCY; k++) begin
      return_pair[k] <= return_pair[k-1];
    end
  end

  // Hard decision is the posterior sign
  always_comb begin
    for (int i = 0; i < Z; i++) begin
      signs[i] = m_read_data_p[8*i+7];
    end
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      queue_push[p] = m_read_valid & return_valid[XBAR_READ_LATENCY-1] & (return_pair[XBAR_READ_LATENCY-1] == 3'(p));
    end
  end

  // ==========================================================================
  // Sign queues, one per bank pair
  // ==========================================================================
  logic [PAIRS-1:0] queue_empty;
  logic [PAIRS-1:0] queue_full;
  logic [31:0]      queue_head [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_queue
    column_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (32)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .gate_rst  (rst),
      .scan_en   (scan_en),
      .push      (queue_push[p]),
      .push_data (signs),
      .pop       (queue_pop[p]),
      .head_data (queue_head[p]),
      .empty     (queue_empty[p]),
      .full      (queue_full[p])
    );
  end

  // Credit keeps every push within the queue
  always_ff @(posedge clk) begin
    if (checks_on) begin
      for (int p = 0; p < PAIRS; p++) begin
        queue_overflow : assert (!(queue_push[p] && queue_full[p] && !queue_pop[p]))
          else $error("QUEUE_OVERFLOW pair %0d", p);
      end
    end
  end

  // ==========================================================================
  // Beat assembly
  // ==========================================================================
  // A beat is loaded only into an empty output register, so dec_tready
  // drives just two flops. Reads deliver a beat every four cycles at best,
  // so the bubble after each transfer costs no throughput.
  logic         beat_ready;
  logic         beat_load;
  logic [5:0]   beat_count;
  logic [1:0]   beat_phase;
  logic [127:0] beat_data;
  logic         data_clk;

  always_comb begin
    beat_ready = 1'b0;
    beat_data  = '0;
    queue_pop  = '0;
    for (int phase = 0; phase < 3; phase++) begin
      if (beat_phase == 2'(phase)) begin
        beat_ready = busy;
        for (int q = 0; q < 4; q++) begin
          if (queue_empty[(phase_base(phase) + q) % PAIRS]) begin
            beat_ready = 1'b0;
          end
          beat_data[32*q +: 32] = queue_head[(phase_base(phase) + q) % PAIRS];
        end
      end
    end
    beat_load = beat_ready & ~dec_tvalid;
    for (int phase = 0; phase < 3; phase++) begin
      for (int q = 0; q < 4; q++) begin
        if (beat_phase == 2'(phase) && beat_load) begin
          queue_pop[(phase_base(phase) + q) % PAIRS] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      beat_phase <= '0;
      dec_tvalid <= 1'b0;
      dec_tlast  <= 1'b0;
    end else begin
      if (take) begin
        beat_count <= '0;
        beat_phase <= '0;
      end else if (beat_load) begin
        beat_count <= beat_count + 1'b1;
        beat_phase <= (beat_phase == 2'd2) ? '0 : beat_phase + 1'b1;
      end

      if (beat_load) begin
        dec_tvalid <= 1'b1;
        dec_tlast  <= (beat_count == LAST_BEAT);
      end else if (dec_tready) begin
        dec_tvalid <= 1'b0;
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_load | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dec_tdata <= beat_data;
  end

  assign dec_tuser = tag;

  // ==========================================================================
  // Completion
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
      done      <= 1'b0;
    end else begin
      if (dec_tvalid && dec_tready && dec_tlast) begin
        cpl_valid <= 1'b1;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
      done <= cpl_valid & cpl_ready;
    end
  end

  assign cpl_data = {address, slot, iterations, reads, failed, last, tag};

endmodule
