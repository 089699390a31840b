// ============================================================================
// ldpc_decoder.sv : layered offset min-sum decoder, 32 lanes
// ============================================================================

module ldpc_decoder #(
  parameter int DECODER_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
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
  input  logic [223:0] m_read_data_l,

  output logic         cs_valid,
  output logic         cs_write,
  output logic [1:0]   cs_macro,
  output logic [7:0]   cs_address,
  output logic [127:0] cs_write_data,
  input  logic         cs_read_valid,
  input  logic [127:0] cs_read_data,

  input  logic         offer_valid,
  input  logic [2:0]   offer_slot,
  input  logic         offer_first,
  output logic         take,
  output logic         done,
  output logic         done_converged,
  output logic [7:0]   done_iterations,
  output logic         idle,
  output logic         iteration_mark,
  output logic [11:0]  iteration_cycles,

  input  logic [3:0]   offset,
  input  logic [7:0]   pass_budget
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

  import ldpc_pkg::*;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic [6:0]  cycle;
  logic        busy;
  logic [2:0]  slot;
  logic [4:0]  layer;
  logic        zero_old;
  logic        read_window;
  logic        arrive_window;
  logic        arrive_first;
  logic        update_window;
  logic        memory_write;
  logic        memory_read;
  logic [5:0]  memory_address;
  logic        message_first;
  logic        message_spare;
  logic        message_release;
  logic        message_arrive;
  logic        write_window;
  logic        store_write;
  logic        store_read;
  logic [1:0]  store_macro;
  logic [7:0]  store_address;
  logic [1:0]  store_word;
  logic [1:0]  load_word;
  logic        lookup_next;
  logic        lookup_current;
  logic [5:0]  precompute_index [4];
  logic [5:0]  message_index [4];
  logic [5:0]  update_index;
  logic        verified;
  logic        changed;
  logic [19:0] clear_layers;

  decoder_control #(
    .DECODER_INDEX (DECODER_INDEX)
  ) u_control (
    .clk                 (clk),
    .rst                 (rst),
    .issue_frame         (issue_frame),
    .offer_valid         (offer_valid),
    .offer_slot          (offer_slot),
    .offer_first         (offer_first),
    .take                (take),
    .done                (done),
    .done_converged      (done_converged),
    .done_iterations     (done_iterations),
    .idle                (idle),
    .iteration_mark      (iteration_mark),
    .iteration_cycles    (iteration_cycles),
    .pass_budget         (pass_budget),
    .cycle               (cycle),
    .busy                (busy),
    .slot                (slot),
    .layer               (layer),
    .zero_old            (zero_old),
    .read_window         (read_window),
    .arrive_window       (arrive_window),
    .arrive_first        (arrive_first),
    .update_window       (update_window),
    .memory_write        (memory_write),
    .memory_read         (memory_read),
    .memory_address      (memory_address),
    .message_first       (message_first),
    .message_spare       (message_spare),
    .message_release     (message_release),
    .message_arrive      (message_arrive),
    .write_window        (write_window),
    .store_write         (store_write),
    .store_read          (store_read),
    .store_macro         (store_macro),
    .store_address       (store_address),
    .store_word          (store_word),
    .load_word           (load_word),
    .lookup_next         (lookup_next),
    .lookup_current      (lookup_current),
    .precompute_index    (precompute_index),
    .message_index       (message_index),
    .update_index        (update_index),
    .verified            (verified),
    .changed             (changed),
    .clear_layers        (clear_layers)
  );

  // Offset is registered here to shorten its path from the register file. It
  // changes only while every decoder is idle.
  logic [3:0] offset_q;

  always_ff @(posedge clk) begin
    offset_q <= offset;
  end

  // --------------------------------------------------------------------------
  // Datapath clock, stopped while idle
  // --------------------------------------------------------------------------
  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // --------------------------------------------------------------------------
  // Code table and bank addresses
  // --------------------------------------------------------------------------
  logic [3:0] arrival_edge [4];

  circulant_lookup u_lookup (
    .clk               (datapath_clk),
    .start_next        (lookup_next),
    .start_current     (lookup_current),
    .layer             (layer),
    .slot              (slot),
    .pair              (m_pair),
    .address           (m_address),
    .shift             (m_shift),
    .column_layers_out (clear_layers),
    .arrival_edge      (arrival_edge)
  );

  // The level write of a circulant goes to the pair, address and shift of the
  // read presented XBAR_READ_LATENCY cycles earlier, which the crossbar keeps
  assign m_valid   = read_window | write_window;
  assign m_write_p = write_window;
  assign m_write_l = arrive_window;

  // --------------------------------------------------------------------------
  // Check-row store requests
  // --------------------------------------------------------------------------
  logic [15:0] new_words [Z];

  assign cs_valid   = store_write | store_read;
  assign cs_write   = store_write;
  assign cs_macro   = store_macro;
  assign cs_address = store_address;

  always_comb begin
    for (int check = 0; check < 8; check++) begin
      cs_write_data[16*check +: 16] = new_words[8*store_word + check];
    end
  end

  // --------------------------------------------------------------------------
  // Message memory
  // --------------------------------------------------------------------------
  logic [255:0] message_write_word;
  logic [255:0] message_read_word;

  sram_64x256 u_messages (
    .clk        (clk),
    .enable     (memory_write | memory_read),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (message_write_word),
    .read_data  (message_read_word)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [Z-1:0] hard_parity;
  logic [Z-1:0] sign_changed;

  for (genvar lane = 0; lane < Z; lane++) begin : g_lane
    decoder_lane u_lane (
      .clk              (datapath_clk),
      .offset           (offset_q),
      .zero_old         (zero_old),
      .load_old         (cs_read_valid && load_word == 2'(lane / 8)),
      .old_word         (cs_read_data[16*(lane % 8) +: 15]),
      .precompute_index (precompute_index[lane / 8]),
      .arrive           (arrive_window),
      .arrive_first     (arrive_first),
      .arrival_edge     (arrival_edge[lane / 8]),
      .posterior_in     (m_read_data_p[8*lane +: 8]),
      .level_in         (m_read_data_l[7*lane +: 7]),
      .level_out        (m_write_data_l[7*lane +: 7]),
      .hard_parity      (hard_parity[lane]),
      .message_first    (message_first),
      .message_spare    (message_spare),
      .message_release  (message_release),
      .message_arrive   (message_arrive),
      .message_out      (message_write_word[8*lane +: 8]),
      .message_in       (message_read_word[8*lane +: 8]),
      .update           (update_window),
      .update_index     (update_index),
      .lookahead_index  (message_index[lane / 8]),
      .new_word         (new_words[lane]),
      .posterior_out    (m_write_data_p[8*lane +: 8]),
      .sign_changed     (sign_changed[lane])
    );
  end

  assign verified = ~|hard_parity;
  assign changed  = |sign_changed;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (checks_on) begin
      read_data_timing : assert (m_read_valid == arrive_window)
        else $error("READ_TIMING decoder %0d: read data valid %b in layer cycle %0d", DECODER_INDEX, m_read_valid, cycle);
      if (cs_read_valid && !zero_old) begin
        spare_bits_clear : assert ({cs_read_data[127], cs_read_data[111], cs_read_data[95], cs_read_data[79],
                                    cs_read_data[63], cs_read_data[47], cs_read_data[31], cs_read_data[15]} == 8'd0)
          else $error("CHECK_STATE decoder %0d: check-row word with spare bits set in layer cycle %0d", DECODER_INDEX, cycle);
      end
    end
  end

endmodule
