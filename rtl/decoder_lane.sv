// ============================================================================
// decoder_lane.sv : one check of the layered min-sum decoder
// ============================================================================

module decoder_lane (
  input  logic        clk,
  input  logic [3:0]  offset,
  input  logic        zero_old,

  input  logic        load_old,
  input  logic [14:0] old_word,

  input  logic [5:0]  precompute_index,
  input  logic        arrive,
  input  logic        arrive_first,
  input  logic [3:0]  arrival_edge,
  input  logic [7:0]  posterior_in,
  input  logic [6:0]  level_in,
  output logic [6:0]  level_out,
  output logic        hard_parity,

  input  logic        message_first,
  input  logic        message_spare,
  input  logic        message_release,
  input  logic        message_arrive,
  output logic [7:0]  message_out,
  input  logic [7:0]  message_in,

  input  logic        update,
  input  logic [5:0]  update_index,
  input  logic [5:0]  lookahead_index,
  output logic [15:0] new_word,

  output logic [7:0]  posterior_out,
  output logic        sign_changed
);

  function automatic logic [3:0] subtract_offset(input logic [3:0] magnitude, input logic [3:0] amount);
    return (magnitude > amount) ? magnitude - amount : 4'd0;
  endfunction

  function automatic logic signed [6:0] saturate7(input logic signed [8:0] value);
    if (value > 9'sd63) begin
      return 7'sd63;
    end else if (value < -9'sd64) begin
      return -7'sd64;
    end else begin
      return value[6:0];
    end
  endfunction

  // Sum or difference of an 8-bit value and a 4-bit magnitude, 9 bits wide.
  // The upper five bits are chosen by the carry of the lower four, which
  // keeps the carry chain at four bits.
  function automatic logic signed [8:0] add_magnitude(input logic [7:0] value, input logic [3:0] magnitude, input logic subtract);
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] high_carried;
    low          = subtract ? {1'b0, value[3:0]} - {1'b0, magnitude} : {1'b0, value[3:0]} + {1'b0, magnitude};
    high         = {value[7], value[7:4]};
    high_carried = subtract ? high - 5'd1 : high + 5'd1;
    return {low[4] ? high_carried : high, low[3:0]};
  endfunction

  function automatic logic [3:0] magnitude15(input logic signed [6:0] value);
    logic [6:0] absolute;
    absolute = value[6] ? 7'd0 - value : value;
    return (absolute > 7'd15) ? 4'd15 : absolute[3:0];
  endfunction

  // --------------------------------------------------------------------------
  // Old check-row state
  // --------------------------------------------------------------------------
  logic [3:0] old_min1_q;
  logic [3:0] old_min2_q;
  logic [5:0] old_index_q;
  logic       old_parity_q;

  always_ff @(posedge clk) begin
    if (load_old) begin
      old_min1_q   <= old_word[3:0];
      old_min2_q   <= old_word[7:4];
      old_index_q  <= old_word[13:8];
      old_parity_q <= old_word[14];
    end
  end

  // Old c2v magnitude, one cycle ahead of its data
  logic [3:0] old_min1_offset;
  logic [3:0] old_min2_offset;
  logic [3:0] old_magnitude_q;

  assign old_min1_offset = subtract_offset(old_min1_q, offset);
  assign old_min2_offset = subtract_offset(old_min2_q, offset);

  always_ff @(posedge clk) begin
    if (zero_old) begin
      old_magnitude_q <= 4'd0;
    end else if (old_index_q == precompute_index) begin
      old_magnitude_q <= old_min2_offset;
    end else begin
      old_magnitude_q <= old_min1_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Phase 1: arrival, both v2c candidates and the level write-back
  // --------------------------------------------------------------------------
  // The old parity is masked while the store holds no state for this
  // codeword, which keeps unwritten macro contents out of the select. It is
  // registered here because both inputs hold through phase 1.
  logic old_sign_q;

  always_ff @(posedge clk) begin
    old_sign_q <= old_parity_q & !zero_old;
  end

  logic signed [8:0] sum_plus;
  logic signed [8:0] sum_minus;
  logic              sign_if_set;
  logic              sign_if_clear;
  logic              edge_sign;

  assign sum_plus  = add_magnitude(posterior_in, old_magnitude_q, 1'b0);
  assign sum_minus = add_magnitude(posterior_in, old_magnitude_q, 1'b1);

  // The new edge sign is formed for both values of the read one, so that
  // value only selects it on its way back to the crossbar.
  assign sign_if_set   = old_sign_q ? sum_minus[8] : sum_plus[8];
  assign sign_if_clear = old_sign_q ? sum_plus[8] : sum_minus[8];

  always_comb begin
    level_out[2:0] = level_in[2:0];
    for (int rank = 0; rank < 4; rank++) begin
      level_out[3 + rank] = level_in[3 + rank] ? (sign_if_set | !arrival_edge[rank]) : (sign_if_clear & arrival_edge[rank]);
    end
  end

  assign edge_sign = |(level_in[6:3] & arrival_edge);

  // Both candidates and the old c2v sign are registered, and v2c is selected
  // in the following cycle. The sign is registered twice to split its
  // fan-out between the v2c select and the minimum finder.
  logic signed [6:0] v2c_plus_q;
  logic signed [6:0] v2c_minus_q;
  logic              old_negative_q;
  logic              minimum_negative_q;
  logic              posterior_sign_q;

  always_ff @(posedge clk) begin
    v2c_plus_q         <= saturate7(sum_plus);
    v2c_minus_q        <= saturate7(sum_minus);
    old_negative_q     <= old_sign_q ^ edge_sign;
    minimum_negative_q <= old_sign_q ^ edge_sign;
    posterior_sign_q   <= posterior_in[7];
  end

  // Hard-decision parity
  logic hard_parity_q;

  always_ff @(posedge clk) begin
    if (arrive) begin
      hard_parity_q <= arrive_first ? posterior_in[7] : hard_parity_q ^ posterior_in[7];
    end
  end

  assign hard_parity = hard_parity_q;

  // --------------------------------------------------------------------------
  // Phase 1: v2c select and minimum finder, one cycle behind arrival
  // --------------------------------------------------------------------------
  logic signed [6:0] v2c;
  logic [7:0]        message_word;

  assign v2c          = old_negative_q ? v2c_plus_q : v2c_minus_q;
  assign message_word = {v2c, posterior_sign_q};
  assign message_out  = message_word;

  logic [3:0] message_magnitude;
  logic [3:0] message_offset;
  logic [3:0] initial_offset;

  assign message_magnitude = minimum_negative_q ? magnitude15(v2c_plus_q) : magnitude15(v2c_minus_q);
  assign message_offset    = subtract_offset(message_magnitude, offset);
  assign initial_offset    = 4'd15 - offset;

  // New state, with offset-applied copies of both minimums for phase 2
  logic [3:0] new_min1_q;
  logic [3:0] new_min2_q;
  logic [5:0] new_index_q;
  logic       new_parity_q;
  logic [3:0] new_min1_offset_q;
  logic [3:0] new_min2_offset_q;
  logic       new_minimum;
  logic       second_minimum;

  assign new_minimum    = message_magnitude < new_min1_q;
  assign second_minimum = message_magnitude < new_min2_q;

  // The state is cleared in the cycle before the first update
  always_ff @(posedge clk) begin
    if (arrive_first) begin
      new_min1_q        <= 4'd15;
      new_min2_q        <= 4'd15;
      new_index_q       <= 6'd0;
      new_parity_q      <= 1'b0;
      new_min1_offset_q <= initial_offset;
      new_min2_offset_q <= initial_offset;
    end else if (update) begin
      new_parity_q <= new_parity_q ^ v2c[6];
      if (new_minimum) begin
        new_min1_q        <= message_magnitude;
        new_min2_q        <= new_min1_q;
        new_index_q       <= update_index;
        new_min1_offset_q <= message_offset;
        new_min2_offset_q <= new_min1_offset_q;
      end else if (second_minimum) begin
        new_min2_q        <= message_magnitude;
        new_min2_offset_q <= message_offset;
      end
    end
  end

  assign new_word = {1'b0, new_parity_q, new_index_q, new_min2_q, new_min1_q};

  // --------------------------------------------------------------------------
  // Message staging for phase 2
  // --------------------------------------------------------------------------
  // Circulants 0 and 1 bypass the message memory, whose single port is busy
  // with the other writes and reads from then on. Circulant 0 waits in
  // message_q and circulant 1 in spare_q.
  logic [7:0] spare_q;
  logic [7:0] message_q;

  always_ff @(posedge clk) begin
    if (message_spare) begin
      spare_q <= message_word;
    end
  end

  always_ff @(posedge clk) begin
    if (message_first) begin
      message_q <= message_word;
    end else if (message_release) begin
      message_q <= spare_q;
    end else if (message_arrive) begin
      message_q <= message_in;
    end
  end

  // --------------------------------------------------------------------------
  // Phase 2: posterior from the stored v2c and the new state
  // --------------------------------------------------------------------------
  // The index match is taken a cycle ahead to keep it off the adder path. In
  // the last update cycle the index can still move to circulant 35, never to
  // circulant 0, so a new minimum there clears the match.
  logic new_index_match_q;

  always_ff @(posedge clk) begin
    new_index_match_q <= !(update && new_minimum) && (new_index_q == lookahead_index);
  end

  logic [3:0]        new_magnitude;
  logic [7:0]        stored_v2c;
  logic              new_negative;
  logic signed [8:0] posterior_plus;
  logic signed [8:0] posterior_minus;
  logic [7:0]        posterior_next;

  assign new_magnitude   = new_index_match_q ? new_min2_offset_q : new_min1_offset_q;
  assign stored_v2c      = {message_q[7], message_q[7:1]};
  assign new_negative    = new_parity_q ^ message_q[7];
  assign posterior_plus  = add_magnitude(stored_v2c, new_magnitude, 1'b0);
  assign posterior_minus = add_magnitude(stored_v2c, new_magnitude, 1'b1);

  // Sum and difference are both formed, and the sign of the new c2v picks
  // one. The result stays within -79..78, so the 8-bit posterior clamp never
  // acts here.
  assign posterior_next = new_negative ? posterior_minus[7:0] : posterior_plus[7:0];

  logic [7:0] posterior_q;
  logic       stored_sign_q;

  always_ff @(posedge clk) begin
    posterior_q   <= posterior_next;
    stored_sign_q <= message_q[0];
  end

  assign posterior_out = posterior_q;
  assign sign_changed  = posterior_q[7] ^ stored_sign_q;

endmodule
