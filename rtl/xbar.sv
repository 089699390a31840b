// ============================================================================
// xbar.sv : bank crossbar with rotators
// ============================================================================

module xbar
  import ldpc_pkg::*;
  import ldpc_code_pkg::slot_table_pair;
#(
  parameter int NUM_DECODERS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  output logic [6:0]             issue_frame,

  input  logic [MASTERS-1:0]     m_valid,
  input  logic [MASTERS-1:0]     m_write_p,
  input  logic [MASTERS-1:0]     m_write_l,
  input  logic [MASTERS*3-1:0]   m_pair,
  input  logic [MASTERS*8-1:0]   m_address,
  input  logic [MASTERS*5-1:0]   m_shift,
  input  logic [MASTERS*256-1:0] m_write_data_p,
  input  logic [MASTERS*224-1:0] m_write_data_l,

  output logic [MASTERS-1:0]     m_read_valid,
  output logic [MASTERS*256-1:0] m_read_data_p,
  output logic [MASTERS*224-1:0] m_read_data_l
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

  // --------------------------------------------------------------------------
  // Pipeline ages
  // --------------------------------------------------------------------------
  // Cycles after presentation
  //   1  request register          5  macro pins
  //   2  rotated write word        7  pair read register
  //   3  pair select               8  read select
  //   4  pair channel copy         9  rotated read word
  localparam int DECODER_PORTS = MASTER_SOFT_READ;
  localparam int SELECT_AGE    = XBAR_LATENCY + 2;
  localparam int ROTATE_AGE    = XBAR_READ_LATENCY - 1;
  localparam int VALID_AGE     = XBAR_READ_LATENCY;
  localparam int LEVEL_AGE     = LEVEL_DELAY;

  // Wide selects and rotator shifts are registered in one copy for each
  // quarter of a word, so no select bit drives more than 64 data bits.
  localparam int GROUPS        = 4;
  localparam int P_BITS        = 256 / GROUPS;
  localparam int L_BITS        = 224 / GROUPS;

  // --------------------------------------------------------------------------
  // Word formats
  // --------------------------------------------------------------------------
  // Lane j takes element (j + shift) mod 32. Every quarter of the lanes
  // takes its stage selects from its own copy of the shift.
  function automatic logic [255:0] rotate_posterior(input logic [255:0] word, input logic [GROUPS-1:0][4:0] shift);
    logic [255:0] lanes;
    logic [255:0] moved;
    lanes = word;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      moved = (lanes >> (8 << bit_index)) | (lanes << (256 - (8 << bit_index)));
      for (int g = 0; g < GROUPS; g++) begin
        if (shift[g][bit_index]) begin
          lanes[P_BITS*g +: P_BITS] = moved[P_BITS*g +: P_BITS];
        end
      end
    end
    return lanes;
  endfunction

  function automatic logic [223:0] rotate_level(input logic [223:0] word, input logic [GROUPS-1:0][4:0] shift);
    logic [223:0] lanes;
    logic [223:0] moved;
    lanes = word;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      moved = (lanes >> (7 << bit_index)) | (lanes << (224 - (7 << bit_index)));
      for (int g = 0; g < GROUPS; g++) begin
        if (shift[g][bit_index]) begin
          lanes[L_BITS*g +: L_BITS] = moved[L_BITS*g +: L_BITS];
        end
      end
    end
    return lanes;
  endfunction

  // Element e takes lane (e - shift) mod 32
  function automatic logic [255:0] unrotate(input logic [255:0] lanes, input logic [4:0] shift);
    logic [255:0] word;
    word = lanes;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (shift[bit_index]) begin
        word = (word << (8 << bit_index)) | (word >> (256 - (8 << bit_index)));
      end
    end
    return word;
  endfunction

  function automatic logic [255:0] pad_levels(input logic [223:0] levels);
    logic [255:0] padded;
    for (int element = 0; element < Z; element++) begin
      padded[8*element +: 8] = {1'b0, levels[7*element +: 7]};
    end
    return padded;
  endfunction

  function automatic logic [223:0] pack_levels(input logic [255:0] padded);
    logic [223:0] levels;
    for (int element = 0; element < Z; element++) begin
      levels[7*element +: 7] = padded[8*element +: 7];
    end
    return levels;
  endfunction

  function automatic int requests_on(
    input logic [MASTERS-1:0][5:0] first,
    input logic [MASTERS-1:0][5:0] second,
    input logic [2:0]              pair
  );
    int count;
    count = 0;
    for (int master = 0; master < MASTERS; master++) begin
      count += int'(first[master][pair]) + int'(second[master][pair]);
    end
    return count;
  endfunction

  function automatic logic [MASTERS-1:0] masters_on(
    input logic [MASTERS-1:0][5:0] first,
    input logic [MASTERS-1:0][5:0] second,
    input logic [2:0]              pair
  );
    logic [MASTERS-1:0] masters;
    for (int master = 0; master < MASTERS; master++) begin
      masters[master] = first[master][pair] | second[master][pair];
    end
    return masters;
  endfunction

  // --------------------------------------------------------------------------
  // Frame counter
  // --------------------------------------------------------------------------
  logic [6:0] frame_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_q <= '0;
    end else if (frame_q == 7'(FRAME - 1)) begin
      frame_q <= '0;
    end else begin
      frame_q <= frame_q + 7'd1;
    end
  end

  assign issue_frame = frame_q;

  // --------------------------------------------------------------------------
  // Master stages
  // --------------------------------------------------------------------------
  logic [MASTERS-1:0][5:0] master_read_pairs;
  logic [MASTERS-1:0][5:0] master_posterior_write_pairs;
  logic [MASTERS-1:0][5:0] master_level_write_pairs;
  logic [MASTERS-1:0][5:0] master_posterior_write_select [GROUPS];
  logic [MASTERS-1:0][5:0] master_level_write_select     [GROUPS];
  logic [7:0]              master_address         [MASTERS];
  logic [7:0]              master_level_address   [MASTERS];
  logic [255:0]            master_posterior_data  [MASTERS];
  logic [223:0]            master_level_data      [MASTERS];

  logic [255:0]            bank_posterior_data    [PAIRS];
  logic [223:0]            bank_level_data        [PAIRS];

  for (genvar m = 0; m < MASTERS; m++) begin : g_master

    // Decoder ports beyond NUM_DECODERS carry no registers
    if (m >= NUM_DECODERS && m < DECODER_PORTS) begin : g_absent

      assign master_read_pairs[m]            = '0;
      assign master_posterior_write_pairs[m] = '0;
      assign master_level_write_pairs[m]     = '0;
      assign master_address[m]               = '0;
      assign master_level_address[m]         = '0;
      assign master_posterior_data[m]        = '0;
      assign master_level_data[m]            = '0;
      assign m_read_valid[m]                 = 1'b0;

      for (genvar g = 0; g < GROUPS; g++) begin : g_select
        assign master_posterior_write_select[g][m] = '0;
        assign master_level_write_select[g][m]     = '0;
      end
      assign m_read_data_p[m*256 +: 256]     = '0;
      assign m_read_data_l[m*224 +: 224]     = '0;

    end else begin : g_present

      // Request register
      logic         valid_q;
      logic         write_p_q;
      logic [2:0]   pair_q;
      logic [7:0]   address_q;

      always_ff @(posedge clk) begin
        valid_q   <= m_valid[m];
        write_p_q <= m_write_p[m];
        pair_q    <= m_pair[m*3 +: 3];
        address_q <= m_address[m*8 +: 8];
      end

      logic [5:0] request_pairs;
      logic       read_request;

      always_comb begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          request_pairs[pair] = valid_q && (pair_q == 3'(pair));
        end
      end

      // Pair selects and read history
      logic [5:0] read_pairs [2:VALID_AGE];
      logic [5:0] posterior_write_pairs_q;
      logic [7:0] address_a_q;

      always_ff @(posedge clk) begin
        read_pairs[2]           <= read_request ? request_pairs : '0;
        posterior_write_pairs_q <= write_p_q ? request_pairs : '0;
        address_a_q             <= address_q;
        for (int age = 3; age <= VALID_AGE; age++) begin
          read_pairs[age] <= read_pairs[age-1];
        end
      end

      assign master_read_pairs[m]            = read_pairs[2];
      assign master_posterior_write_pairs[m] = posterior_write_pairs_q;
      assign master_address[m]               = address_a_q;

      assign m_read_valid[m] = |read_pairs[VALID_AGE];

      always_ff @(posedge clk) begin
        if (checks_on) begin
          pair_range: assert (!(m_valid[m] && m_pair[m*3 +: 3] >= 3'(PAIRS)))
            else $error("PAIR_RANGE master %0d asked for pair %0d at frame %0d", m, m_pair[m*3 +: 3], frame_q);
        end
      end

      if (m < DECODER_PORTS) begin : g_decoder

        // Select copies, the same as read_pairs[SELECT_AGE] and
        // posterior_write_pairs_q
        logic [5:0] read_select_p_q          [GROUPS];
        logic [5:0] read_select_l_q          [GROUPS];
        logic [5:0] posterior_write_select_q [GROUPS];

        always_ff @(posedge clk) begin
          for (int g = 0; g < GROUPS; g++) begin
            read_select_p_q[g]          <= read_pairs[SELECT_AGE-1];
            read_select_l_q[g]          <= read_pairs[SELECT_AGE-1];
            posterior_write_select_q[g] <= write_p_q ? request_pairs : '0;
          end
        end

        // Read word select
        logic [255:0] read_posterior;
        logic [223:0] read_level;
        logic [255:0] read_posterior_q;
        logic [223:0] read_level_q;

        always_comb begin
          read_posterior = '0;
          read_level     = '0;
          for (int pair = 0; pair < PAIRS; pair++) begin
            for (int g = 0; g < GROUPS; g++) begin
              read_posterior[P_BITS*g +: P_BITS] |= {P_BITS{read_select_p_q[g][pair]}} & bank_posterior_data[pair][P_BITS*g +: P_BITS];
              read_level[L_BITS*g +: L_BITS]     |= {L_BITS{read_select_l_q[g][pair]}} & bank_level_data[pair][L_BITS*g +: L_BITS];
            end
          end
        end

        always_ff @(posedge clk) begin
          read_posterior_q <= read_posterior;
          read_level_q     <= read_level;
        end


        // A decoder presents the level write of a circulant in the cycle its
        // read data arrives, beside the read of a later circulant, so the
        // write takes the pair, address and shift of the read LEVEL_DELAY
        // cycles before. Level data is padded to 8-bit elements to share the
        // posterior write rotator, because a decoder never writes both macros
        // in one cycle.
        logic [4:0]   shift_history   [1:LEVEL_AGE];
        logic [7:0]   address_history [2:LEVEL_AGE];
        logic [255:0] write_data_q;
        logic [4:0]   write_shift_q;
        logic [5:0]   level_pairs_q;
        logic [7:0]   level_address_q;

        assign read_request = !write_p_q;

        always_ff @(posedge clk) begin
          write_data_q       <= m_write_l[m] ? pad_levels(m_write_data_l[m*224 +: 224]) : m_write_data_p[m*256 +: 256];
          write_shift_q      <= m_write_l[m] ? shift_history[LEVEL_AGE] : m_shift[m*5 +: 5];
          level_pairs_q      <= m_write_l[m] ? read_pairs[LEVEL_AGE] : '0;
          level_address_q    <= address_history[LEVEL_AGE];
          shift_history[1]   <= m_shift[m*5 +: 5];
          address_history[2] <= address_q;
          for (int age = 2; age <= LEVEL_AGE; age++) begin
            shift_history[age] <= shift_history[age-1];
          end
          for (int age = 3; age <= LEVEL_AGE; age++) begin
            address_history[age] <= address_history[age-1];
          end
        end

        // Write rotation. The word is registered once for the posterior
        // selects and once for the level selects, to halve its fan-out.
        logic [255:0] write_word;
        logic [255:0] write_word_q;
        logic [223:0] write_level_word_q;
        logic [5:0]   level_write_pairs_q;
        logic [5:0]   level_write_select_q [GROUPS];
        logic [7:0]   level_address_a_q;

        assign write_word = unrotate(write_data_q, write_shift_q);

        always_ff @(posedge clk) begin
          write_word_q         <= write_word;
          write_level_word_q   <= pack_levels(write_word);
          level_write_pairs_q  <= level_pairs_q;
          for (int g = 0; g < GROUPS; g++) begin
            level_write_select_q[g] <= level_pairs_q;
          end
          level_address_a_q    <= level_address_q;
        end

        assign master_level_write_pairs[m] = level_write_pairs_q;
        assign master_level_address[m]     = level_address_a_q;
        assign master_posterior_data[m]    = write_word_q;
        assign master_level_data[m]        = write_level_word_q;

        for (genvar g = 0; g < GROUPS; g++) begin : g_select
          assign master_posterior_write_select[g][m] = posterior_write_select_q[g];
          assign master_level_write_select[g][m]     = level_write_select_q[g];
        end

        // Read rotation, with shift copies the same as shift_history[ROTATE_AGE]
        logic [GROUPS-1:0][4:0] rotate_shift_p_q;
        logic [GROUPS-1:0][4:0] rotate_shift_l_q;
        logic [255:0]           lanes_posterior_q;
        logic [223:0]           lanes_level_q;

        always_ff @(posedge clk) begin
          for (int g = 0; g < GROUPS; g++) begin
            rotate_shift_p_q[g] <= shift_history[ROTATE_AGE-1];
            rotate_shift_l_q[g] <= shift_history[ROTATE_AGE-1];
          end
        end

        always_ff @(posedge clk) begin
          lanes_posterior_q <= rotate_posterior(read_posterior_q, rotate_shift_p_q);
          lanes_level_q     <= rotate_level(read_level_q, rotate_shift_l_q);
        end

        assign m_read_data_p[m*256 +: 256] = lanes_posterior_q;
        assign m_read_data_l[m*224 +: 224] = lanes_level_q;

        // Request checks
        always_ff @(posedge clk) begin
          if (checks_on) begin
            level_write_read: assert (!(m_write_l[m] && read_pairs[LEVEL_AGE] == '0))
              else $error("LEVEL_WRITE master %0d has no read %0d cycles earlier, frame %0d", m, LEVEL_AGE, frame_q);
            decoder_both_writes: assert (!(m_valid[m] && m_write_p[m] && m_write_l[m]))
              else $error("DOUBLE_REQUEST master %0d writes both macros in one cycle, frame %0d", m, frame_q);
          end
        end

      end else if (m == MASTER_OUT) begin : g_out

        // The output unit only reads, and only the hard decisions
        logic [31:0] read_signs;
        logic [31:0] read_signs_q;
        logic [31:0] lanes_signs_q;

        assign read_request = !write_p_q;

        always_comb begin
          read_signs = '0;
          for (int pair = 0; pair < PAIRS; pair++) begin
            for (int element = 0; element < Z; element++) begin
              read_signs[element] |= read_pairs[SELECT_AGE][pair] & bank_posterior_data[pair][8*element+7];
            end
          end
        end

        always_ff @(posedge clk) begin
          read_signs_q  <= read_signs;
          lanes_signs_q <= read_signs_q;
        end

        assign master_level_write_pairs[m] = '0;
        assign master_level_address[m]     = '0;
        assign master_posterior_data[m]    = '0;
        assign master_level_data[m]        = '0;

        for (genvar g = 0; g < GROUPS; g++) begin : g_select
          assign master_posterior_write_select[g][m] = '0;
          assign master_level_write_select[g][m]     = '0;
        end

        always_comb begin
          m_read_data_p[m*256 +: 256] = '0;
          for (int element = 0; element < Z; element++) begin
            m_read_data_p[m*256 + 8*element + 7] = lanes_signs_q[element];
          end
        end

        assign m_read_data_l[m*224 +: 224] = '0;

        // Request checks
        always_ff @(posedge clk) begin
          if (checks_on && m_valid[m]) begin
            out_slot_table: assert (m_pair[m*3 +: 3] == slot_table_pair(2'(NUM_DECODERS - 2), 1'b1, frame_q))
              else $error("SLOT_TABLE master %0d asked for pair %0d at frame %0d, the table gives %0d",
                          m, m_pair[m*3 +: 3], frame_q, slot_table_pair(2'(NUM_DECODERS - 2), 1'b1, frame_q));
            out_read_only: assert (!m_write_p[m] && !m_write_l[m])
              else $error("OUT_WRITE master %0d presented a write at frame %0d", m, frame_q);
            out_shift: assert (m_shift[m*5 +: 5] == '0)
              else $error("SHIFT master %0d presented shift %0d at frame %0d", m, m_shift[m*5 +: 5], frame_q);
          end
        end

      end else begin : g_fixed

        // Select copies, the same as read_pairs[SELECT_AGE] and
        // posterior_write_pairs_q
        logic [5:0] read_select_p_q          [GROUPS];
        logic [5:0] read_select_l_q          [GROUPS];
        logic [5:0] posterior_write_select_q [GROUPS];

        always_ff @(posedge clk) begin
          for (int g = 0; g < GROUPS; g++) begin
            read_select_p_q[g]          <= read_pairs[SELECT_AGE-1];
            read_select_l_q[g]          <= read_pairs[SELECT_AGE-1];
            posterior_write_select_q[g] <= write_p_q ? request_pairs : '0;
          end
        end

        // Read word select
        logic [255:0] read_posterior;
        logic [223:0] read_level;
        logic [255:0] read_posterior_q;
        logic [223:0] read_level_q;

        always_comb begin
          read_posterior = '0;
          read_level     = '0;
          for (int pair = 0; pair < PAIRS; pair++) begin
            for (int g = 0; g < GROUPS; g++) begin
              read_posterior[P_BITS*g +: P_BITS] |= {P_BITS{read_select_p_q[g][pair]}} & bank_posterior_data[pair][P_BITS*g +: P_BITS];
              read_level[L_BITS*g +: L_BITS]     |= {L_BITS{read_select_l_q[g][pair]}} & bank_level_data[pair][L_BITS*g +: L_BITS];
            end
          end
        end

        always_ff @(posedge clk) begin
          read_posterior_q <= read_posterior;
          read_level_q     <= read_level;
        end

        logic         write_l_q;
        logic [255:0] write_posterior_q;
        logic [223:0] write_level_q;

        assign read_request = !write_p_q && !write_l_q;

        always_ff @(posedge clk) begin
          write_l_q         <= m_write_l[m];
          write_posterior_q <= m_write_data_p[m*256 +: 256];
          write_level_q     <= m_write_data_l[m*224 +: 224];
        end

        // Shift 0, so the words pass unrotated
        logic [255:0] posterior_a_q;
        logic [223:0] level_a_q;
        logic [5:0]   level_write_pairs_q;
        logic [5:0]   level_write_select_q [GROUPS];

        always_ff @(posedge clk) begin
          posterior_a_q       <= write_posterior_q;
          level_a_q           <= write_level_q;
          level_write_pairs_q <= write_l_q ? request_pairs : '0;
          for (int g = 0; g < GROUPS; g++) begin
            level_write_select_q[g] <= write_l_q ? request_pairs : '0;
          end
        end

        assign master_level_write_pairs[m] = level_write_pairs_q;

        for (genvar g = 0; g < GROUPS; g++) begin : g_select
          assign master_posterior_write_select[g][m] = posterior_write_select_q[g];
          assign master_level_write_select[g][m]     = level_write_select_q[g];
        end
        assign master_level_address[m]     = address_a_q;
        assign master_posterior_data[m]    = posterior_a_q;
        assign master_level_data[m]        = level_a_q;

        // Read return
        logic [255:0] lanes_posterior_q;
        logic [223:0] lanes_level_q;

        always_ff @(posedge clk) begin
          lanes_posterior_q <= read_posterior_q;
          lanes_level_q     <= read_level_q;
        end

        assign m_read_data_p[m*256 +: 256] = lanes_posterior_q;
        assign m_read_data_l[m*224 +: 224] = lanes_level_q;

        // Request checks
        always_ff @(posedge clk) begin
          if (checks_on && m_valid[m]) begin
            slot_table: assert (m_pair[m*3 +: 3] == slot_table_pair(2'(NUM_DECODERS - 2), 1'(m == MASTER_OUT), frame_q))
              else $error("SLOT_TABLE master %0d asked for pair %0d at frame %0d, the table gives %0d",
                          m, m_pair[m*3 +: 3], frame_q, slot_table_pair(2'(NUM_DECODERS - 2), 1'(m == MASTER_OUT), frame_q));
            fixed_shift: assert (m_shift[m*5 +: 5] == '0)
              else $error("SHIFT master %0d presented shift %0d at frame %0d", m, m_shift[m*5 +: 5], frame_q);
          end
        end

      end

    end
  end

  // --------------------------------------------------------------------------
  // Pair select
  // --------------------------------------------------------------------------
  // The one-bit enable and write stages are packed vectors, bit k for pair
  // k, so that every reader of the RTL names their registers as synthesis
  // does. The wider stages stay arrays of words.
  logic [PAIRS-1:0] select_posterior_enable;
  logic [PAIRS-1:0] select_posterior_write;
  logic [7:0]   select_posterior_address    [PAIRS];
  logic [255:0] select_posterior_data       [PAIRS];
  logic [PAIRS-1:0] select_level_enable;
  logic [PAIRS-1:0] select_level_write;
  logic [7:0]   select_level_address        [PAIRS];
  logic [223:0] select_level_data           [PAIRS];

  logic [PAIRS-1:0] select_posterior_enable_q;
  logic [PAIRS-1:0] select_posterior_write_q;
  logic [7:0]   select_posterior_address_q  [PAIRS];
  logic [255:0] select_posterior_data_q     [PAIRS];
  logic [PAIRS-1:0] select_level_enable_q;
  logic [PAIRS-1:0] select_level_write_q;
  logic [7:0]   select_level_address_q      [PAIRS];
  logic [223:0] select_level_data_q         [PAIRS];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      select_posterior_enable[pair]  = 1'b0;
      select_posterior_write[pair]   = 1'b0;
      select_posterior_address[pair] = '0;
      select_posterior_data[pair]    = '0;
      select_level_enable[pair]      = 1'b0;
      select_level_write[pair]       = 1'b0;
      select_level_address[pair]     = '0;
      select_level_data[pair]        = '0;
      for (int master = 0; master < MASTERS; master++) begin
        select_posterior_enable[pair]  |= master_read_pairs[master][pair] | master_posterior_write_pairs[master][pair];
        select_posterior_write[pair]   |= master_posterior_write_pairs[master][pair];
        select_posterior_address[pair] |= {8{master_read_pairs[master][pair] | master_posterior_write_pairs[master][pair]}}
                                          & master_address[master];
        for (int g = 0; g < GROUPS; g++) begin
          select_posterior_data[pair][P_BITS*g +: P_BITS] |= {P_BITS{master_posterior_write_select[g][master][pair]}}
                                                             & master_posterior_data[master][P_BITS*g +: P_BITS];
          select_level_data[pair][L_BITS*g +: L_BITS]     |= {L_BITS{master_level_write_select[g][master][pair]}}
                                                             & master_level_data[master][L_BITS*g +: L_BITS];
        end
        select_level_enable[pair]      |= master_read_pairs[master][pair] | master_level_write_pairs[master][pair];
        select_level_write[pair]       |= master_level_write_pairs[master][pair];
        select_level_address[pair]     |= ({8{master_read_pairs[master][pair]}} & master_address[master])
                                          | ({8{master_level_write_pairs[master][pair]}} & master_level_address[master]);
      end
    end
  end

  always_ff @(posedge clk) begin
    select_posterior_enable_q  <= select_posterior_enable;
    select_posterior_write_q   <= select_posterior_write;
    select_posterior_address_q <= select_posterior_address;
    select_posterior_data_q    <= select_posterior_data;
    select_level_enable_q      <= select_level_enable;
    select_level_write_q       <= select_level_write;
    select_level_address_q     <= select_level_address;
    select_level_data_q        <= select_level_data;
  end

  // Every macro takes at most one request a cycle
  for (genvar p = 0; p < PAIRS; p++) begin : g_check
    always_ff @(posedge clk) begin
      if (checks_on) begin
        double_request_posterior: assert (requests_on(master_read_pairs, master_posterior_write_pairs, 3'(p)) <= 1)
          else $error("DOUBLE_REQUEST pair %0d posterior macro at frame %0d, masters %b", p,
                      (int'(frame_q) + FRAME - 2) % FRAME,
                      masters_on(master_read_pairs, master_posterior_write_pairs, 3'(p)));
        double_request_level: assert (requests_on(master_read_pairs, master_level_write_pairs, 3'(p)) <= 1)
          else $error("DOUBLE_REQUEST pair %0d level macro at frame %0d, masters %b", p,
                      (int'(frame_q) + FRAME - 2) % FRAME,
                      masters_on(master_read_pairs, master_level_write_pairs, 3'(p)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair channel copy
  // --------------------------------------------------------------------------
  logic [PAIRS-1:0] pair_posterior_enable_q;
  logic [PAIRS-1:0] pair_posterior_write_q;
  logic [7:0]   pair_posterior_address_q    [PAIRS];
  logic [255:0] pair_posterior_data_q       [PAIRS];
  logic [PAIRS-1:0] pair_level_enable_q;
  logic [PAIRS-1:0] pair_level_write_q;
  logic [7:0]   pair_level_address_q        [PAIRS];
  logic [223:0] pair_level_data_q           [PAIRS];

  always_ff @(posedge clk) begin
    pair_posterior_enable_q  <= select_posterior_enable_q;
    pair_posterior_write_q   <= select_posterior_write_q;
    pair_posterior_address_q <= select_posterior_address_q;
    pair_posterior_data_q    <= select_posterior_data_q;
    pair_level_enable_q      <= select_level_enable_q;
    pair_level_write_q       <= select_level_write_q;
    pair_level_address_q     <= select_level_address_q;
    pair_level_data_q        <= select_level_data_q;
  end

  // --------------------------------------------------------------------------
  // Bank pairs
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    bank_pair u_pair (
      .clk                  (clk),
      .posterior_enable     (pair_posterior_enable_q[p]),
      .posterior_write      (pair_posterior_write_q[p]),
      .posterior_address    (pair_posterior_address_q[p]),
      .posterior_write_data (pair_posterior_data_q[p]),
      .posterior_read_data  (bank_posterior_data[p]),
      .level_enable         (pair_level_enable_q[p]),
      .level_write          (pair_level_write_q[p]),
      .level_address        (pair_level_address_q[p]),
      .level_write_data     (pair_level_data_q[p]),
      .level_read_data      (bank_level_data[p])
    );
  end

endmodule
