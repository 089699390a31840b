// ============================================================================
// decoder_control.sv : decoder frame, layer sequence and stop rule
// ============================================================================

module decoder_control #(
  parameter int DECODER_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [6:0]  issue_frame,

  input  logic        offer_valid,
  input  logic [2:0]  offer_slot,
  input  logic        offer_first,
  output logic        take,
  output logic        done,
  output logic        done_converged,
  output logic [7:0]  done_iterations,
  output logic        idle,
  output logic        iteration_mark,
  output logic [11:0] iteration_cycles,
  input  logic [7:0]  pass_budget,

  output logic [6:0]  cycle,
  output logic        busy,
  output logic [2:0]  slot,
  output logic [4:0]  layer,
  output logic        zero_old,

  output logic        read_window,
  output logic        arrive_window,
  output logic        arrive_first,
  output logic        update_window,
  output logic        memory_write,
  output logic        memory_read,
  output logic [5:0]  memory_address,
  output logic        message_first,
  output logic        message_spare,
  output logic        message_release,
  output logic        message_arrive,
  output logic        write_window,
  output logic        store_write,
  output logic        store_read,
  output logic [1:0]  store_macro,
  output logic [7:0]  store_address,
  output logic [1:0]  store_word,
  output logic [1:0]  load_word,
  output logic        lookup_next,
  output logic        lookup_current,
  output logic [5:0]  precompute_index [4],
  output logic [5:0]  message_index [4],
  output logic [5:0]  update_index,

  input  logic        verified,
  input  logic        changed,
  input  logic [19:0] clear_layers
);

  import ldpc_pkg::*;

  // Layer cycle of the following clock cycle, from issue_frame
  localparam int START       = (DECODER_STRIDE * DECODER_INDEX) % FRAME;
  localparam int NEXT_OFFSET = (FRAME + 1 - START) % FRAME;

  // Layer cycles of the frame
  localparam int READ_LAST       = CIRCULANTS - 1;
  localparam int ARRIVE_FIRST    = XBAR_READ_LATENCY;
  localparam int ARRIVE_LAST     = ARRIVE_FIRST + CIRCULANTS - 1;
  localparam int UPDATE_FIRST    = ARRIVE_FIRST + 1;
  localparam int UPDATE_LAST     = UPDATE_FIRST + CIRCULANTS - 1;
  localparam int MARK_CYCLE      = UPDATE_LAST;
  localparam int MESSAGE_FIRST   = ARRIVE_LAST + 1;
  localparam int PHASE2_FIRST    = MESSAGE_FIRST + 1;
  localparam int SPARE_CYCLE     = UPDATE_FIRST + 1;
  localparam int MEMORY_WRITE    = UPDATE_FIRST + 2;
  localparam int MEMORY_READ     = PHASE2_FIRST;
  localparam int MEMORY_LAST     = MEMORY_READ + CIRCULANTS - 3;
  localparam int WRITE_FIRST     = PHASE2_FIRST + 1;
  localparam int WRITE_LAST      = WRITE_FIRST + CIRCULANTS - 1;
  localparam int DECIDE_CYCLE    = WRITE_LAST + 2;
  localparam int STORE_WRITE     = PHASE2_FIRST;
  localparam int STORE_READ      = STORE_WRITE + 4;
  localparam int PRECOMPUTE      = ARRIVE_FIRST - 1;
  localparam int LOOKUP_AHEAD    = 4;
  localparam int LAST_CYCLE      = FRAME - 1;

  // Strobes are registered, so each window is decoded one cycle early
  function automatic logic in_window(input logic [6:0] value, input logic [6:0] first, input logic [6:0] last);
    return (value >= first - 7'd1) && (value <= last - 7'd1);
  endfunction

  function automatic logic at_cycle(input logic [6:0] value, input logic [6:0] position);
    return value == position - 7'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------
  logic [7:0] frame_sum;
  logic [6:0] cycle_next;
  logic [6:0] cycle_q;

  assign frame_sum  = {1'b0, issue_frame} + 8'(NEXT_OFFSET);
  assign cycle_next = (frame_sum >= 8'(FRAME)) ? 7'(frame_sum - 8'(FRAME)) : frame_sum[6:0];

  always_ff @(posedge clk) begin
    cycle_q <= cycle_next;
  end

  assign cycle = cycle_q;

  // --------------------------------------------------------------------------
  // Decoder state
  // --------------------------------------------------------------------------
  logic       idle_q;
  logic       pickup_q;
  logic       run_q;
  logic       stop_q;
  logic       converged_q;
  logic [2:0] slot_q;
  logic [4:0] layer_q;
  logic [7:0] iteration_q;
  logic       zero_old_q;
  logic       run_following;
  logic       iteration_start;
  logic       frame_end;

  assign take            = idle_q && offer_valid && (cycle_q == 7'd0);
  assign frame_end       = (cycle_q == 7'(LAST_CYCLE));
  assign run_following   = pickup_q || (run_q && !stop_q);
  assign iteration_start = run_q && (cycle_q == 7'd0) && (layer_q == 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q   <= 1'b1;
      pickup_q <= 1'b0;
      run_q    <= 1'b0;
    end else if (take) begin
      idle_q   <= 1'b0;
      pickup_q <= 1'b1;
    end else if (frame_end) begin
      idle_q   <= !run_following;
      pickup_q <= 1'b0;
      run_q    <= run_following;
    end
  end

  // The pick-up frame counts as layer 31, so the next layer is 0
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q      <= 3'd0;
      layer_q     <= 5'd0;
      iteration_q <= 8'd0;
      zero_old_q  <= 1'b0;
    end else if (take) begin
      slot_q      <= offer_slot;
      layer_q     <= 5'(LAYERS - 1);
      iteration_q <= 8'd0;
      zero_old_q  <= offer_first;
    end else begin
      if (frame_end && run_following) begin
        layer_q <= layer_q + 5'd1;
      end
      if (iteration_start) begin
        iteration_q <= iteration_q + 8'd1;
        if (iteration_q != 8'd0) begin
          zero_old_q <= 1'b0;
        end
      end
    end
  end

  assign busy     = pickup_q || run_q;
  assign idle     = idle_q;
  assign slot     = slot_q;
  assign layer    = layer_q;
  assign zero_old = zero_old_q;

  // --------------------------------------------------------------------------
  // Window strobes, registered from the next cycle's position
  // --------------------------------------------------------------------------
  logic run_ahead;
  logic pickup_ahead;

  assign run_ahead    = frame_end ? run_following : run_q;
  assign pickup_ahead = !frame_end && (pickup_q || take);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_window         <= 1'b0;
      arrive_window       <= 1'b0;
      arrive_first        <= 1'b0;
      update_window       <= 1'b0;
      memory_write        <= 1'b0;
      memory_read         <= 1'b0;
      message_first       <= 1'b0;
      message_spare       <= 1'b0;
      message_release     <= 1'b0;
      message_arrive      <= 1'b0;
      write_window        <= 1'b0;
      store_write         <= 1'b0;
      store_read          <= 1'b0;
    end else begin
      read_window         <= run_ahead && (frame_end || in_window(cycle_q, 7'd1, 7'(READ_LAST)));
      arrive_window       <= run_ahead && in_window(cycle_q, 7'(ARRIVE_FIRST), 7'(ARRIVE_LAST));
      arrive_first        <= run_ahead && at_cycle(cycle_q, 7'(ARRIVE_FIRST));
      update_window       <= run_ahead && in_window(cycle_q, 7'(UPDATE_FIRST), 7'(UPDATE_LAST));
      memory_write        <= run_ahead && in_window(cycle_q, 7'(MEMORY_WRITE), 7'(UPDATE_LAST));
      memory_read         <= run_ahead && in_window(cycle_q, 7'(MEMORY_READ), 7'(MEMORY_LAST));
      message_first       <= run_ahead && at_cycle(cycle_q, 7'(UPDATE_FIRST));
      message_spare       <= run_ahead && at_cycle(cycle_q, 7'(SPARE_CYCLE));
      message_release     <= run_ahead && at_cycle(cycle_q, 7'(PHASE2_FIRST));
      message_arrive      <= memory_read;
      write_window        <= run_ahead && in_window(cycle_q, 7'(WRITE_FIRST), 7'(WRITE_LAST));
      store_write         <= run_ahead && in_window(cycle_q, 7'(STORE_WRITE), 7'(STORE_WRITE + 3));
      store_read          <= (run_ahead || pickup_ahead) && in_window(cycle_q, 7'(STORE_READ), 7'(STORE_READ + 3));
    end
  end

  // Check-row store request: the write goes to this layer's macro, the read
  // to the next layer's, which is layer 0 in a pick-up frame. Layer and slot
  // hold through the window, so the rows are taken a cycle early.
  logic [4:0] read_layer;
  logic [5:0] slot_rows;
  logic [1:0] write_macro_q;
  logic [5:0] write_row_q;
  logic [1:0] read_macro_q;
  logic [5:0] read_row_q;
  logic [1:0] row_word;

  assign read_layer = layer_q + 5'd1;
  assign slot_rows  = {slot_q, 3'd0} + {2'd0, slot_q, 1'b0} + {3'd0, slot_q};
  assign row_word   = cycle_q[1:0] - 2'd1;

  always_ff @(posedge clk) begin
    write_macro_q <= 2'(layer_q % 5'd3);
    write_row_q   <= slot_rows + 6'(layer_q / 5'd3);
    read_macro_q  <= 2'(read_layer % 5'd3);
    read_row_q    <= slot_rows + 6'(read_layer / 5'd3);
  end

  always_ff @(posedge clk) begin
    if (in_window(cycle_q, 7'(STORE_WRITE), 7'(STORE_WRITE + 3))) begin
      store_macro   <= write_macro_q;
      store_address <= {write_row_q, row_word};
    end else begin
      store_macro   <= read_macro_q;
      store_address <= {read_row_q, row_word};
    end
    store_word <= row_word;
  end

  // Read data returns three cycles after the request
  assign load_word = cycle_q[1:0] - 2'd1;

  assign lookup_next    = (cycle_q == 7'(FRAME - LOOKUP_AHEAD - 1));
  assign lookup_current = (cycle_q == 7'(WRITE_FIRST - LOOKUP_AHEAD - 1));

  // Circulant counters, restarted at fixed cycles of the frame. The two that
  // the lanes compare with are kept in one copy for every eight lanes to
  // split the fan-out. Circulants 0 and 1 never enter the message memory, so
  // its address starts at 2.
  logic [5:0] precompute_index_q [4];
  logic [5:0] message_index_q [4];
  logic [5:0] update_index_q;
  logic [5:0] memory_address_q;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      precompute_index_q[copy] <= at_cycle(cycle_q, 7'(PRECOMPUTE)) ? 6'd0 : precompute_index_q[copy] + 6'd1;
      message_index_q[copy]    <= at_cycle(cycle_q, 7'(MESSAGE_FIRST)) ? 6'd0 : message_index_q[copy] + 6'd1;
    end
    update_index_q   <= at_cycle(cycle_q, 7'(UPDATE_FIRST)) ? 6'd0 : update_index_q + 6'd1;
    memory_address_q <= (at_cycle(cycle_q, 7'(MEMORY_WRITE)) || at_cycle(cycle_q, 7'(MEMORY_READ))) ? 6'd2 : memory_address_q + 6'd1;
  end

  assign precompute_index = precompute_index_q;
  assign message_index    = message_index_q;
  assign update_index     = update_index_q;
  assign memory_address   = memory_address_q;

  // --------------------------------------------------------------------------
  // Stop rule
  // --------------------------------------------------------------------------
  logic [31:0] clear_bits;

  always_comb begin
    clear_bits = '0;
    for (int rank = 0; rank < 4; rank++) begin
      clear_bits[clear_layers[5*rank +: 5]] = 1'b1;
    end
  end

  // Mark and clear requests take a register stage before the mask, which
  // puts the last clear one cycle after the last posterior write
  logic        mark_q;
  logic        clear_q;
  logic [31:0] clear_bits_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_q  <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      mark_q  <= run_q && cycle_q == 7'(MARK_CYCLE) && verified;
      clear_q <= write_window && changed;
    end
    clear_bits_q <= clear_bits;
  end

  // Marking comes at the end of phase 1 and every clear after it, so clearing wins
  logic [31:0] mask_q;

  always_ff @(posedge clk) begin
    if (rst || take) begin
      mask_q <= '0;
    end else if (mark_q) begin
      mask_q <= mask_q | (32'd1 << layer_q);
    end else if (clear_q) begin
      mask_q <= mask_q & ~clear_bits_q;
    end
  end

  // Budget check, taken from the layer and iteration that hold through the frame
  logic [7:0] budget;
  logic       last_iteration_q;

  assign budget = (pass_budget == 8'd0) ? 8'd1 : pass_budget;

  always_ff @(posedge clk) begin
    last_iteration_q <= (layer_q == 5'(LAYERS - 1)) && (iteration_q >= budget);
  end

  always_ff @(posedge clk) begin
    if (rst || take) begin
      stop_q      <= 1'b0;
      converged_q <= 1'b0;
    end else if (run_q && cycle_q == 7'(DECIDE_CYCLE)) begin
      stop_q      <= (&mask_q) || last_iteration_q;
      converged_q <= &mask_q;
    end
  end

  // --------------------------------------------------------------------------
  // Done report and iteration length
  // --------------------------------------------------------------------------
  logic        done_q;
  logic [11:0] cycles_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= run_q && stop_q && at_cycle(cycle_q, 7'(LAST_CYCLE));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycles_q <= 12'd0;
    end else if (iteration_start) begin
      cycles_q <= 12'd1;
    end else begin
      cycles_q <= cycles_q + 12'd1;
    end
  end

  assign done             = done_q;
  assign done_converged   = converged_q;
  assign done_iterations  = iteration_q;
  assign iteration_mark   = iteration_start && (iteration_q != 8'd0);
  assign iteration_cycles = cycles_q;

endmodule
