// ============================================================================
// circulant_lookup.sv : code table lookup and bank address pipeline
// ============================================================================

module circulant_lookup (
  input  logic        clk,
  input  logic        start_next,
  input  logic        start_current,
  input  logic [4:0]  layer,
  input  logic [2:0]  slot,
  output logic [2:0]  pair,
  output logic [7:0]  address,
  output logic [4:0]  shift,
  output logic [19:0] column_layers_out,
  output logic [3:0]  arrival_edge [4]
);

  import ldpc_pkg::*;
  import ldpc_code_pkg::*;

  // --------------------------------------------------------------------------
  // Table index, four cycles ahead of the request
  // --------------------------------------------------------------------------
  logic [4:0]  next_layer;
  logic [4:0]  index_layer;
  logic [10:0] layer_base;
  logic [10:0] index_next;
  logic [10:0] index_q;
  logic [7:0]  bank_index_q [5];
  logic [2:0]  pair_count_q;

  assign next_layer  = layer + 5'd1;
  assign index_layer = start_next ? next_layer : layer;
  assign layer_base  = {1'b0, index_layer, 5'd0} + {4'd0, index_layer, 2'd0};
  assign index_next  = (start_next || start_current) ? layer_base : index_q + 11'd1;

  // Every bank reads its own copy of the index, to split the fan-out
  always_ff @(posedge clk) begin
    index_q <= index_next;
    for (int bank = 0; bank < 5; bank++) begin
      bank_index_q[bank] <= index_next[7:0];
    end
  end

  // Circulant k lies in bank pair k mod 6 by the construction of the code,
  // so the pair is counted here in place of dividing the column
  always_ff @(posedge clk) begin
    if (start_next || start_current || pair_count_q == 3'(PAIRS - 1)) begin
      pair_count_q <= 3'd0;
    end else begin
      pair_count_q <= pair_count_q + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: code table, in five banks of 256 entries
  // --------------------------------------------------------------------------
  logic [15:0] entry_bank_q [5];
  logic [2:0]  entry_select_q;
  logic [2:0]  bank_pair_q;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 5; bank++) begin
      entry_bank_q[bank] <= code_entry({3'(bank), bank_index_q[bank]});
    end
    entry_select_q <= index_q[10:8];
    bank_pair_q    <= pair_count_q;
  end

  // --------------------------------------------------------------------------
  // Stage 2: table entry
  // --------------------------------------------------------------------------
  // The layer banks read their own copy of the column
  logic [15:0] entry_q;
  logic [8:0]  layers_column_q;
  logic [2:0]  entry_pair_q;

  always_ff @(posedge clk) begin
    entry_q         <= entry_bank_q[entry_select_q];
    layers_column_q <= entry_bank_q[entry_select_q][8:0];
    entry_pair_q    <= bank_pair_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: pair, word within the slot and the column's layers in banks
  // --------------------------------------------------------------------------
  logic [8:0]  column;
  logic [5:0]  column_word;
  logic [5:0]  word_q;
  logic [4:0]  word_shift_q;
  logic [1:0]  word_edge_q;
  logic [2:0]  word_pair_q;
  logic [19:0] layers_bank_q [3];
  logic [1:0]  layers_select_q;

  assign column      = entry_q[8:0];
  assign column_word = 6'(column / 9'(PAIRS));

  always_ff @(posedge clk) begin
    word_q       <= column_word;
    word_shift_q <= entry_q[13:9];
    word_edge_q  <= entry_q[15:14];
    word_pair_q  <= entry_pair_q;
    for (int bank = 0; bank < 3; bank++) begin
      layers_bank_q[bank] <= column_layers({2'(bank), layers_column_q[6:0]});
    end
    layers_select_q <= layers_column_q[8:7];
  end

  // --------------------------------------------------------------------------
  // Stage 4: bank address, presented to the crossbar
  // --------------------------------------------------------------------------
  logic [7:0]  slot_base;
  logic [7:0]  address_q;
  logic [4:0]  shift_q;
  logic [1:0]  edge_q;
  logic [2:0]  pair_q;
  logic [19:0] layers_q;

  assign slot_base = {slot, 5'd0} + {1'b0, slot, 4'd0};

  always_ff @(posedge clk) begin
    address_q <= slot_base + {2'd0, word_q};
    shift_q   <= word_shift_q;
    edge_q    <= word_edge_q;
    pair_q    <= word_pair_q;
    layers_q  <= layers_bank_q[layers_select_q];
  end

  assign pair              = pair_q;
  assign address           = address_q;
  assign shift             = shift_q;
  assign column_layers_out = layers_q;

  // --------------------------------------------------------------------------
  // Edge index, held until the read data of its circulant arrives
  // --------------------------------------------------------------------------
  // The last stage holds it one-hot for the lanes' selects, in one copy for
  // every eight lanes to split the fan-out
  logic [1:0] edge_delay_q [XBAR_READ_LATENCY - 1];
  logic [3:0] arrival_edge_q [4];

  always_ff @(posedge clk) begin
    edge_delay_q[0] <= edge_q;
    for (int stage = 1; stage < XBAR_READ_LATENCY - 1; stage++) begin
      edge_delay_q[stage] <= edge_delay_q[stage - 1];
    end
    for (int copy = 0; copy < 4; copy++) begin
      arrival_edge_q[copy] <= 4'b0001 << edge_delay_q[XBAR_READ_LATENCY - 2];
    end
  end

  assign arrival_edge = arrival_edge_q;

endmodule
