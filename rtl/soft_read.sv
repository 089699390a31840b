// ============================================================================
// soft_read.sv : soft-read merge into posteriors and levels
// ============================================================================

module soft_read #(
  parameter int NUM_DECODERS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] rd_tdata,
  input  logic         rd_tvalid,
  output logic         rd_tready,
  input  logic         rd_tlast,
  input  logic [5:0]   rd_tid,

  input  logic [4:0]   slot_wait,
  input  logic [14:0]  slot_read_number,
  output logic         start,
  output logic [2:0]   start_slot,
  output logic         done,
  output logic [2:0]   done_slot,
  output logic         stale,

  input  logic [209:0] llr_table,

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
  input  logic [255:0] m_read_data_p,
  input  logic [223:0] m_read_data_l
);

  import ldpc_pkg::Z;
  import ldpc_pkg::COLUMNS;
  import ldpc_pkg::SLOTS;
  import ldpc_pkg::PAIRS;
  import ldpc_pkg::FRAME;
  import ldpc_pkg::SOFT_BEATS;
  import ldpc_pkg::XBAR_READ_LATENCY;

  localparam int          QUEUE_DEPTH      = 2;
  localparam int          ENTRIES          = 4;
  localparam int          ENTRY_BITS       = $clog2(ENTRIES);
  localparam int          RETURN_STAGES    = XBAR_READ_LATENCY + 2;
  localparam logic [1:0]  DECODERS_MINUS_2 = 2'(NUM_DECODERS - 2);
  localparam logic [8:0]  LAST_COLUMN      = 9'(COLUMNS - 1);
  localparam logic [6:0]  LAST_BEAT        = 7'(SOFT_BEATS - 1);
  localparam logic [5:0]  LAST_WORD        = 6'(COLUMNS / PAIRS - 1);

  // Pair of the first column in each beat phase
  function automatic int phase_base(input int phase);
    return (4 * phase) % PAIRS;
  endfunction

  // ==========================================================================
  // Clock-gate reset
  // ==========================================================================
  // The gate enables take a local copy of the reset, one cycle late, because
  // the reset tree cannot reach the early gate clocks in time. No register
  // behind these gates has a reset, and every valid flag that qualifies them
  // resets from rst itself.
  logic gate_rst;

  always_ff @(posedge clk) begin
    gate_rst <= rst;
  end

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic         beat_valid;
  logic         beat_accept;
  logic         beat_take;
  logic         beat_clk;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [5:0]   beat_id;
  logic [4:0]   beat_wait;
  logic [14:0]  beat_read_number;
  logic         beat_match;

  // Ready comes from the input register alone, so a beat is taken at most
  // every other cycle. Merging needs several cycles a beat, so the bubble
  // costs no throughput.
  assign rd_tready   = ~beat_valid;
  assign beat_accept = rd_tvalid & ~beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (beat_accept) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_accept | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // The slot state is sampled with the beat and compared with rd_tid from
  // registers, so the port only reaches register inputs.
  always_ff @(posedge beat_clk) begin
    beat_data        <= rd_tdata;
    beat_last        <= rd_tlast;
    beat_id          <= rd_tid;
    beat_wait        <= slot_wait;
    beat_read_number <= slot_read_number;
  end

  always_comb begin
    beat_match = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (beat_id[2:0] == 3'(s) && beat_wait[s] && beat_read_number[3*s +: 3] == beat_id[5:3]) begin
        beat_match = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Packet control
  // ==========================================================================
  logic       merging;
  logic       discarding;
  logic [6:0] beat_count;
  logic [1:0] beat_phase;
  logic [2:0] packet_slot;
  logic [2:0] packet_read;
  logic       packet_first;
  logic       first_beat;
  logic       packet_start;
  logic       merge_beat;
  logic       discard_beat;
  logic       space;
  logic       stage_last;

  logic [PAIRS-1:0] queue_empty;
  logic [PAIRS-1:0] queue_full;
  logic [PAIRS-1:0] queue_push;
  logic [PAIRS-1:0] queue_pop;
  logic [31:0]      queue_in   [PAIRS];
  logic [31:0]      queue_head [PAIRS];

  // Room in the four queues that this beat feeds
  always_comb begin
    space = 1'b1;
    for (int phase = 0; phase < 3; phase++) begin
      for (int q = 0; q < 4; q++) begin
        if (beat_phase == 2'(phase) && queue_full[(phase_base(phase) + q) % PAIRS]) begin
          space = 1'b0;
        end
      end
    end
  end

  // A first beat waits until the previous packet is merged
  assign first_beat   = beat_valid & ~merging & ~discarding;
  assign packet_start = first_beat & beat_match;
  assign merge_beat   = beat_valid & merging & (beat_count != '0) & space;
  assign discard_beat = beat_valid & (discarding | (first_beat & ~beat_match));
  assign beat_take    = packet_start | merge_beat | discard_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      merging      <= 1'b0;
      discarding   <= 1'b0;
      beat_count   <= '0;
      beat_phase   <= '0;
      packet_slot  <= '0;
      packet_read  <= '0;
      packet_first <= 1'b0;
      start        <= 1'b0;
      stale        <= 1'b0;
    end else begin
      start <= packet_start;
      stale <= discard_beat & beat_last;

      if (packet_start) begin
        merging      <= 1'b1;
        packet_slot  <= beat_id[2:0];
        packet_read  <= beat_id[5:3];
        packet_first <= (beat_id[5:3] == 3'd1);
      end else if (stage_last) begin
        merging <= 1'b0;
      end

      if (discard_beat) begin
        discarding <= ~beat_last;
      end

      // 72 beats is a multiple of 3, so both counters are back at 0 after a packet
      if (packet_start || merge_beat) begin
        beat_count <= (beat_count == LAST_BEAT) ? '0 : beat_count + 1'b1;
        beat_phase <= (beat_phase == 2'd2) ? '0 : beat_phase + 1'b1;
      end
    end
  end

  assign start_slot = packet_slot;
  assign done_slot  = packet_slot;

  // ==========================================================================
  // Column queues, one per bank pair
  // ==========================================================================
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      queue_push[p] = 1'b0;
      queue_in[p]   = beat_data[31:0];
      for (int phase = 0; phase < 3; phase++) begin
        for (int q = 0; q < 4; q++) begin
          if ((phase_base(phase) + q) % PAIRS == p && beat_phase == 2'(phase)) begin
            queue_push[p] = packet_start | merge_beat;
            queue_in[p]   = beat_data[32*q +: 32];
          end
        end
      end
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_queue
    column_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (32)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .gate_rst  (gate_rst),
      .scan_en   (scan_en),
      .push      (queue_push[p]),
      .push_data (queue_in[p]),
      .pop       (queue_pop[p]),
      .head_data (queue_head[p]),
      .empty     (queue_empty[p]),
      .full      (queue_full[p])
    );
  end

  // ==========================================================================
  // Level-step table of the packet's read number
  // ==========================================================================
  // delta[l][b] = T[n][l+b] - T[n-1][l], with T[0][*] = 0. The rows of n and
  // n - 1 are registered first and the differences one cycle later, so the
  // table is complete two cycles after the packet starts (table_ready).
  // A level never reaches 7 before the last read, so delta has 7 rows, and
  // entries past the read count are left at 0.
  localparam int LEVELS = 7;

  logic [5:0]        row_current  [LEVELS + 1];
  logic [5:0]        row_previous [LEVELS];
  logic signed [6:0] delta        [LEVELS][2];
  logic              table_ready;

  always_ff @(posedge clk) begin
    for (int m = 0; m <= LEVELS; m++) begin
      row_current[m] <= '0;
      for (int n = 1; n <= 7; n++) begin
        if (packet_read == 3'(n) && m <= n) begin
          row_current[m] <= llr_table[6 * (n * (n + 1) / 2 - 1 + m) +: 6];
        end
      end
    end
    for (int m = 0; m < LEVELS; m++) begin
      row_previous[m] <= '0;
      for (int n = 2; n <= 7; n++) begin
        if (packet_read == 3'(n) && m < n) begin
          row_previous[m] <= llr_table[6 * ((n - 1) * n / 2 - 1 + m) +: 6];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LEVELS; l++) begin
      for (int b = 0; b < 2; b++) begin
        delta[l][b] <= {row_current[l + b][5], row_current[l + b]} - {row_previous[l][5], row_previous[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_ready <= 1'b0;
    end else begin
      table_ready <= merging;
    end
  end

  // ==========================================================================
  // Slot-table lookahead
  // ==========================================================================
  // A decision made now is presented at issue_frame + 2. frame_ahead is
  // issue_frame + 4 and its table entry is registered, so lookahead_pair names
  // the pair of that frame. frame_valid keeps the first cycle after reset
  // idle, because its lookup came from the frame held in reset.
  logic [6:0]       frame_ahead;
  logic             frame_valid;
  logic [2:0]       table_pair;
  logic [2:0]       lookahead_pair;
  logic [PAIRS-1:0] lookahead_select;

  always_ff @(posedge clk) begin
    frame_ahead <= (issue_frame >= 7'(FRAME - 4)) ? issue_frame - 7'(FRAME - 4) : issue_frame + 7'd4;
  end

  assign table_pair = ldpc_code_pkg::slot_table_pair(DECODERS_MINUS_2, 1'b0, frame_ahead);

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
  // Access decision (cycle c)
  // ==========================================================================
  logic [ENTRIES-1:0]    entry_busy;
  logic [ENTRIES-1:0]    entry_ready;
  logic [ENTRIES-1:0]    entry_allocate;
  logic [ENTRIES-1:0]    entry_store;
  logic [ENTRIES-1:0]    entry_hit;
  logic [2:0]            entry_pair      [ENTRIES];
  logic [5:0]            entry_word      [ENTRIES];
  logic [31:0]           entry_bits      [ENTRIES];
  logic [255:0]          entry_posterior [ENTRIES];
  logic [223:0]          entry_levels    [ENTRIES];

  logic                  pair_open;
  logic                  head_present;
  logic                  decide_read;
  logic                  decide_write;
  logic                  decide_first;
  logic [ENTRIES-1:0]    write_select;
  logic [ENTRIES-1:0]    read_select;
  logic [ENTRY_BITS-1:0] read_index;
  logic [5:0]            word_count [PAIRS];
  logic [8:0]            write_count;
  logic [5:0]            select_word;

  logic [5:0]            lookahead_word;
  logic [31:0]           lookahead_head;

  assign pair_open    = merging & table_ready & (lookahead_select != '0);
  assign head_present = ((~queue_empty & lookahead_select) != '0);

  // Word count and queue head of the pair
  always_comb begin
    lookahead_word = '0;
    lookahead_head = '0;
    for (int p = 0; p < PAIRS; p++) begin
      lookahead_word = lookahead_word | (lookahead_select[p] ? word_count[p] : '0);
      lookahead_head = lookahead_head | (lookahead_select[p] ? queue_head[p] : '0);
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_hit[e] = entry_ready[e] & (entry_pair[e] == lookahead_pair);
    end
  end

  // Lowest ready entry of the pair, lowest free entry
  always_comb begin
    write_select = '0;
    read_select  = '0;
    read_index   = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_hit[e]) begin
        write_select = ENTRIES'(1) << e;
      end
      if (!entry_busy[e]) begin
        read_select = ENTRIES'(1) << e;
        read_index  = ENTRY_BITS'(e);
      end
    end
  end

  // Writes go first so that entries are released as early as possible
  assign decide_first = pair_open & packet_first & head_present;
  assign decide_write = pair_open & ~packet_first & (entry_hit != '0);
  assign decide_read  = pair_open & ~packet_first & (entry_hit == '0) & head_present & (entry_busy != '1);

  assign entry_allocate = decide_read ? read_select : '0;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      queue_pop[p] = (decide_first | decide_read) & lookahead_select[p];
    end
  end

  always_comb begin
    select_word = lookahead_word;
    for (int e = 0; e < ENTRIES; e++) begin
      if (decide_write && write_select[e]) begin
        select_word = entry_word[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy  <= '0;
      entry_ready <= '0;
      write_count <= '0;
      for (int p = 0; p < PAIRS; p++) begin
        word_count[p] <= '0;
      end
    end else begin
      entry_busy  <= (entry_busy | entry_allocate) & ~(decide_write ? write_select : '0);
      entry_ready <= (entry_ready | entry_store) & ~(decide_write ? write_select : '0);

      if (decide_first || decide_write) begin
        write_count <= (write_count == LAST_COLUMN) ? '0 : write_count + 1'b1;
      end

      for (int p = 0; p < PAIRS; p++) begin
        if (queue_pop[p]) begin
          word_count[p] <= (word_count[p] == LAST_WORD) ? '0 : word_count[p] + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Merge entries
  // ==========================================================================
  logic                  merge_valid;
  logic [ENTRY_BITS-1:0] merge_entry;
  logic [255:0]          merge_posterior;
  logic [223:0]          merge_levels;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_store[e] = merge_valid & (merge_entry == ENTRY_BITS'(e));

    soft_read_entry u_entry (
      .clk             (clk),
      .gate_rst        (gate_rst),
      .scan_en         (scan_en),
      .allocate        (entry_allocate[e]),
      .allocate_pair   (lookahead_pair),
      .allocate_word   (lookahead_word),
      .allocate_bits   (lookahead_head),
      .store           (entry_store[e]),
      .store_posterior (merge_posterior),
      .store_levels    (merge_levels),
      .pair            (entry_pair[e]),
      .word            (entry_word[e]),
      .bits            (entry_bits[e]),
      .posterior       (entry_posterior[e]),
      .levels          (entry_levels[e])
    );
  end

  // ==========================================================================
  // Read return
  // ==========================================================================
  // The entry of each read travels from its decision to its read data
  // (11 cycles). The read words are registered as they arrive, with no logic
  // behind the wires from the crossbar. The level step and the posterior sum
  // follow in the next cycle, and the saturated word is written to its entry
  // one cycle later.
  logic [RETURN_STAGES-1:0] return_valid;
  logic [ENTRY_BITS-1:0]    return_entry [RETURN_STAGES];
  logic                     return_capture;
  logic                     return_clk;
  logic [31:0]              return_bits;
  logic                     arrive_valid;
  logic [ENTRY_BITS-1:0]    arrive_entry;
  logic [31:0]              arrive_bits;
  logic [255:0]             arrive_posterior;
  logic [223:0]             arrive_levels;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_STAGES-2:0], decide_read};
    end
  end

  always_ff @(posedge clk) begin
    return_entry[0] <= read_index;
    for (int k = 1; k < RETURN_STAGES; k++) begin
      return_entry[k] <= return_entry[k-1];
    end
  end

  assign return_capture = m_read_valid & return_valid[RETURN_STAGES-1];

  always_comb begin
    return_bits = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (return_entry[RETURN_STAGES-1] == ENTRY_BITS'(e)) begin
        return_bits = entry_bits[e];
      end
    end
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_capture | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    arrive_posterior <= m_read_data_p;
    arrive_levels    <= m_read_data_l;
    arrive_entry     <= return_entry[RETURN_STAGES-1];
    arrive_bits      <= return_bits;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= return_capture;
    end
  end

  // ==========================================================================
  // Level step and posterior update
  // ==========================================================================
  // The 9-bit sums are registered and saturated on the way to the entries,
  // to keep the step lookup and the adder in a cycle of their own.
  logic [9*Z-1:0] sum_posterior;
  logic [223:0]   sum_levels;
  logic [9*Z-1:0] merge_sum;
  logic           merge_clk;

  for (genvar i = 0; i < Z; i++) begin : g_lane
    logic [2:0]        level;
    logic signed [6:0] step;
    logic signed [8:0] sum;

    assign level                   = arrive_levels[7*i +: 3];
    assign sum_levels[7*i +: 7]    = {arrive_levels[7*i+3 +: 4], level + {2'b00, arrive_bits[i]}};

    always_comb begin
      step = '0;
      for (int l = 0; l < LEVELS; l++) begin
        if (level == 3'(l)) begin
          step = delta[l][arrive_bits[i]];
        end
      end
    end

    assign sum                  = 9'($signed(arrive_posterior[8*i +: 8])) + 9'(step);
    assign sum_posterior[9*i +: 9] = sum;
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (arrive_valid | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_sum    <= sum_posterior;
    merge_levels <= sum_levels;
    merge_entry  <= arrive_entry;
  end

  // Saturate to 8 bits
  for (genvar i = 0; i < Z; i++) begin : g_saturate
    logic signed [8:0] sum;

    assign sum = merge_sum[9*i +: 9];

    always_comb begin
      if (sum > 9'sd127) begin
        merge_posterior[8*i +: 8] = 8'sd127;
      end else if (sum < -9'sd128) begin
        merge_posterior[8*i +: 8] = -8'sd128;
      end else begin
        merge_posterior[8*i +: 8] = sum[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= arrive_valid;
    end
  end

  // ==========================================================================
  // Stage register (cycle c + 1)
  // ==========================================================================
  logic               stage_read;
  logic               stage_write;
  logic [2:0]         stage_pair;
  logic [5:0]         stage_word;
  logic [31:0]        stage_bits;
  logic [ENTRIES-1:0] stage_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_read  <= 1'b0;
      stage_write <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_read  <= decide_read;
      stage_write <= decide_first | decide_write;
      stage_last  <= (decide_first | decide_write) & (write_count == LAST_COLUMN);
    end
  end

  always_ff @(posedge clk) begin
    stage_pair   <= lookahead_pair;
    stage_word   <= select_word;
    stage_bits   <= lookahead_head;
    stage_select <= decide_write ? write_select : '0;
  end

  // ==========================================================================
  // Write word
  // ==========================================================================
  // A first read needs no old word. It writes P = T[1][b], level b and
  // clear edge signs.
  logic [255:0] write_posterior;
  logic [223:0] write_levels;

  always_comb begin
    write_posterior = '0;
    write_levels    = '0;
    if (packet_first) begin
      for (int i = 0; i < Z; i++) begin
        write_posterior[8*i +: 8] = {delta[0][stage_bits[i]][6], delta[0][stage_bits[i]]};
        write_levels[7*i]         = stage_bits[i];
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        write_posterior = write_posterior | (stage_select[e] ? entry_posterior[e] : '0);
        write_levels    = write_levels | (stage_select[e] ? entry_levels[e] : '0);
      end
    end
  end

  // ==========================================================================
  // Crossbar request (presented in cycle c + 2)
  // ==========================================================================
  logic write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid   <= 1'b0;
      m_write_p <= 1'b0;
      m_write_l <= 1'b0;
      done      <= 1'b0;
    end else begin
      m_valid   <= stage_read | stage_write;
      m_write_p <= stage_write;
      m_write_l <= stage_write;
      done      <= stage_last;
    end
  end

  always_ff @(posedge clk) begin
    m_pair    <= stage_pair;
    m_address <= {packet_slot, 5'b00000} + {1'b0, packet_slot, 4'b0000} + {2'b00, stage_word};
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage_write | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    m_write_data_p <= write_posterior;
    m_write_data_l <= write_levels;
  end

  assign m_shift = '0;

endmodule
