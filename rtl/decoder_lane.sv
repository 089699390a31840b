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
  input  logic [1:0]  edge_index,
  input  logic [7:0]  posterior_in,
  input  logic [6:0]  level_in,
  output logic [6:0]  level_out,
  output logic [7:0]  message_out,
  output logic        hard_parity,

  input  logic        update,
  input  logic [5:0]  update_index,
  input  logic [5:0]  lookahead_index,
  output logic [15:0] new_word,

  input  logic [7:0]  message_in,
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
  // Phase 1: v2c and the new edge sign
  // --------------------------------------------------------------------------
  logic              edge_sign;
  logic              old_negative;
  logic signed [8:0] posterior_wide;
  logic signed [8:0] magnitude_wide;
  logic signed [8:0] sum_plus;
  logic signed [8:0] sum_minus;
  logic signed [6:0] v2c_plus;
  logic signed [6:0] v2c_minus;
  logic signed [6:0] v2c;
  logic              new_sign;

  always_comb begin
    case (edge_index)
      2'd0    : edge_sign = level_in[3];
      2'd1    : edge_sign = level_in[4];
      2'd2    : edge_sign = level_in[5];
      default : edge_sign = level_in[6];
    endcase
  end

  // Both candidates are formed before the edge sign settles, so only a mux
  // follows it on the way to the level and message writes. The old parity is
  // masked while the store holds no state for this codeword, which keeps
  // unwritten macro contents out of the select.
  assign posterior_wide = {posterior_in[7], posterior_in};
  assign magnitude_wide = {5'd0, old_magnitude_q};
  assign sum_plus       = posterior_wide + magnitude_wide;
  assign sum_minus      = posterior_wide - magnitude_wide;
  assign v2c_plus       = saturate7(sum_plus);
  assign v2c_minus      = saturate7(sum_minus);
  assign old_negative   = (old_parity_q & !zero_old) ^ edge_sign;
  assign v2c            = old_negative ? v2c_plus : v2c_minus;
  assign new_sign       = old_negative ? sum_plus[8] : sum_minus[8];

  always_comb begin
    level_out = level_in;
    level_out[3 + edge_index] = new_sign;
  end

  assign message_out = {v2c, posterior_in[7]};

  // Hard-decision parity
  logic hard_parity_q;

  always_ff @(posedge clk) begin
    if (arrive) begin
      hard_parity_q <= arrive_first ? posterior_in[7] : hard_parity_q ^ posterior_in[7];
    end
  end

  assign hard_parity = hard_parity_q;

  // --------------------------------------------------------------------------
  // Phase 1: minimum finder, one cycle behind v2c
  // --------------------------------------------------------------------------
  logic signed [6:0] v2c_q;

  always_ff @(posedge clk) begin
    v2c_q <= v2c;
  end

  logic [6:0] v2c_absolute;
  logic [3:0] message_magnitude;
  logic [3:0] message_offset;
  logic [3:0] initial_offset;

  assign v2c_absolute      = v2c_q[6] ? 7'd0 - v2c_q : v2c_q;
  assign message_magnitude = (v2c_absolute > 7'd15) ? 4'd15 : v2c_absolute[3:0];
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
      new_parity_q <= new_parity_q ^ v2c_q[6];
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
  logic signed [7:0] stored_v2c;
  logic signed [7:0] new_c2v_magnitude;
  logic              new_negative;
  logic [7:0]        posterior_next;

  assign new_magnitude     = new_index_match_q ? new_min2_offset_q : new_min1_offset_q;
  assign stored_v2c        = {message_in[7], message_in[7:1]};
  assign new_c2v_magnitude = {4'd0, new_magnitude};
  assign new_negative      = new_parity_q ^ message_in[7];

  // The sum stays within -79..78, so the 8-bit posterior clamp never acts here
  assign posterior_next = new_negative ? stored_v2c - new_c2v_magnitude : stored_v2c + new_c2v_magnitude;

  logic [7:0] posterior_q;
  logic       stored_sign_q;

  always_ff @(posedge clk) begin
    posterior_q   <= posterior_next;
    stored_sign_q <= message_in[0];
  end

  assign posterior_out = posterior_q;
  assign sign_changed  = posterior_q[7] ^ stored_sign_q;

endmodule
