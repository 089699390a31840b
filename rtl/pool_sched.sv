// ============================================================================
// pool_sched.sv : slot state, decoder and output scheduling
// ============================================================================

module pool_sched #(
  parameter int NUM_DECODERS = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [63:0]  req_data,

  output logic         offer_valid,
  output logic [2:0]   offer_slot,
  output logic         offer_first,
  input  logic [3:0]   decoder_take,
  input  logic [3:0]   decoder_done,
  input  logic [3:0]   decoder_converged,
  input  logic [31:0]  decoder_iterations,

  output logic [4:0]   slot_wait,
  output logic [14:0]  slot_read_number,
  input  logic         read_start,
  input  logic [2:0]   read_start_slot,
  input  logic         read_done,
  input  logic [2:0]   read_done_slot,

  output logic         out_offer_valid,
  output logic [2:0]   out_offer_slot,
  output logic [7:0]   out_offer_tag,
  output logic         out_offer_last,
  output logic         out_offer_failed,
  output logic [2:0]   out_offer_reads,
  output logic [7:0]   out_offer_iterations,
  output logic [39:0]  out_offer_address,
  input  logic         out_take,
  input  logic         out_done,

  input  logic         accept_enable,
  input  logic [2:0]   read_budget,
  output logic         pool_empty,
  output logic [4:0]   busy_slots,

  output logic         event_received,
  output logic         event_converged,
  output logic         event_failed,
  output logic         event_requested
);

  localparam int SLOTS = ldpc_pkg::SLOTS;

  // --------------------------------------------------------------------------
  // Slot states
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    FREE        = 3'd0,
    REQUEST     = 3'd1,
    WAIT_READ   = 3'd2,
    READING     = 3'd3,
    READY       = 3'd4,
    DECODING    = 3'd5,
    OUTPUT_WAIT = 3'd6,
    OUTPUT      = 3'd7
  } slot_state_t;

  typedef logic [SLOTS-1:0] slot_mask_t;

  // Oldest member of a mask. Row i of the order lists the slots older than slot i.
  function automatic slot_mask_t pick_oldest(input slot_mask_t candidates, input slot_mask_t order [SLOTS]);
    slot_mask_t picked;
    picked = '0;
    for (int i = 0; i < SLOTS; i++) begin
      picked[i] = candidates[i] & ((order[i] & candidates) == '0);
    end
    return picked;
  endfunction

  function automatic logic [2:0] encode(input slot_mask_t mask);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (mask[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  function automatic slot_mask_t lowest(input slot_mask_t mask);
    slot_mask_t picked;
    logic       found;
    picked = '0;
    found  = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (mask[i] && !found) begin
        picked[i] = 1'b1;
        found     = 1'b1;
      end
    end
    return picked;
  endfunction

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------
  slot_state_t state_q      [SLOTS];
  logic [7:0]  tag_q        [SLOTS];
  logic        last_q       [SLOTS];
  logic [39:0] address_q    [SLOTS];
  logic [2:0]  reads_q      [SLOTS];
  logic [7:0]  iterations_q [SLOTS];
  logic        failed_q     [SLOTS];
  logic        first_q      [SLOTS];
  logic [1:0]  holder_q     [SLOTS];
  slot_mask_t  older_q      [SLOTS];
  slot_mask_t  ahead_q      [SLOTS];
  slot_mask_t  taken_q      [SLOTS];

  slot_state_t state_d      [SLOTS];
  logic [2:0]  reads_d      [SLOTS];
  logic [7:0]  iterations_d [SLOTS];
  logic        failed_d     [SLOTS];
  logic        first_d      [SLOTS];
  logic [1:0]  holder_d     [SLOTS];
  slot_mask_t  older_d      [SLOTS];
  slot_mask_t  ahead_d      [SLOTS];
  slot_mask_t  taken_d      [SLOTS];

  // --------------------------------------------------------------------------
  // Descriptor input register
  // --------------------------------------------------------------------------
  logic        ready_q;
  logic        incoming_q;
  logic [7:0]  incoming_tag_q;
  logic        incoming_last_q;
  logic [39:0] incoming_address_q;
  logic        accept;

  assign desc_ready = ready_q & accept_enable;
  assign accept     = desc_valid & desc_ready;

  // The fields are sampled in every cycle, so desc_valid drives no enable.
  // They are only used while incoming_q is set.
  always_ff @(posedge clk) begin
    incoming_tag_q     <= desc_data[7:0];
    incoming_last_q    <= desc_data[8];
    incoming_address_q <= desc_data[63:24];
  end

  // Reserved descriptor bits
  logic unused_reserved;
  assign unused_reserved = ^desc_data[23:9];

  // --------------------------------------------------------------------------
  // Decoder take
  // --------------------------------------------------------------------------
  logic       take_any;
  logic [1:0] take_decoder;
  logic       offer_valid_q;
  logic [2:0] offer_slot_q;
  slot_mask_t offer_pick_q;
  logic       offer_first_q;

  always_comb begin
    take_any     = 1'b0;
    take_decoder = '0;
    for (int d = NUM_DECODERS - 1; d >= 0; d--) begin
      if (decoder_take[d]) begin
        take_any     = 1'b1;
        take_decoder = 2'(d);
      end
    end
    take_any = take_any & offer_valid_q;
  end

  // --------------------------------------------------------------------------
  // Request output register
  // --------------------------------------------------------------------------
  logic        req_valid_q;
  logic [2:0]  req_slot_q;
  logic [7:0]  req_tag_q;
  logic [2:0]  req_number_q;
  logic [39:0] req_address_q;
  logic        req_load;
  logic        req_sent;
  slot_mask_t  request_mask;
  slot_mask_t  request_pick;
  logic [2:0]  request_slot;

  assign req_valid = req_valid_q;
  assign req_data  = {req_address_q, 10'd0, req_number_q, req_slot_q, req_tag_q};
  assign req_sent  = req_valid_q & req_ready;

  // The register is loaded only while empty, and the slot moves to WAIT_READ
  // in the first cycle of the offer, so req_ready reaches no slot state.
  // Requests leave at most every other cycle.
  assign req_load  = ~req_valid_q;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      request_mask[i] = (state_q[i] == REQUEST);
    end
    request_pick = pick_oldest(request_mask, older_q);
    request_slot = encode(request_pick);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
    end else if (req_load) begin
      req_valid_q <= |request_mask;
    end else if (req_ready) begin
      req_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      req_slot_q    <= request_slot;
      req_tag_q     <= '0;
      req_number_q  <= '0;
      req_address_q <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (request_pick[i]) begin
          req_tag_q     <= tag_q[i];
          req_number_q  <= reads_q[i];
          req_address_q <= address_q[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output unit offer
  // --------------------------------------------------------------------------
  logic       out_valid_q;
  logic [2:0] out_slot_q;
  slot_mask_t out_pick_q;
  logic       out_taken;

  assign out_taken = out_take & out_valid_q;

  // --------------------------------------------------------------------------
  // Slot next state
  // --------------------------------------------------------------------------
  slot_mask_t free_mask;
  slot_mask_t allocate;
  slot_mask_t output_mask;
  slot_mask_t release_mask;
  slot_mask_t free_next;
  slot_mask_t free_pick_q;
  logic [2:0] budget;
  logic       converged_event;
  logic       failed_event;

  assign budget = (read_budget == 3'd0) ? 3'd1 : read_budget;

  // Read budget left, registered so that the active budget reaches no slot
  // state. It lags reads_q and the budget by one cycle, which is safe because
  // a commit changes the budget only while the pool is empty and a pass ends
  // thousands of cycles after the read count last changed.
  logic [SLOTS-1:0] more_reads_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      more_reads_q[i] <= (reads_q[i] < budget);
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      free_mask[i]   = (state_q[i] == FREE);
      output_mask[i] = (state_q[i] == OUTPUT);
    end
    allocate     = incoming_q ? free_pick_q : '0;
    release_mask = out_done ? pick_oldest(output_mask, taken_q) : '0;
    free_next    = (free_mask & ~allocate) | release_mask;
  end

  // Lowest free slot of the next cycle, registered so that the slot lookahead
  // does not start with a search. A slot becomes FREE only by a release and
  // leaves FREE only by an allocation, so free_next is the next free mask.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_pick_q <= slot_mask_t'(1);
    end else begin
      free_pick_q <= lowest(free_next);
    end
  end

  // Free-slot pick check
  logic checks_on;

  check_arming u_check_arming (
    .clk       (clk),
    .rst       (rst),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on) begin
      free_pick: assert (free_pick_q == lowest(free_mask))
        else $error("FREE_PICK registered pick %b, lowest free slot %b", free_pick_q, lowest(free_mask));
    end
  end

  always_comb begin
    converged_event = 1'b0;
    failed_event    = 1'b0;

    for (int i = 0; i < SLOTS; i++) begin
      logic       done;
      logic       converged;
      logic [8:0] total;

      state_d[i]      = state_q[i];
      reads_d[i]      = reads_q[i];
      iterations_d[i] = iterations_q[i];
      failed_d[i]     = failed_q[i];
      first_d[i]      = first_q[i];
      holder_d[i]     = holder_q[i];
      older_d[i]      = older_q[i];
      ahead_d[i]      = ahead_q[i];
      taken_d[i]      = taken_q[i];

      done      = (state_q[i] == DECODING) && decoder_done[holder_q[i]];
      converged = decoder_converged[holder_q[i]];
      total     = {1'b0, iterations_q[i]} + {1'b0, decoder_iterations[8*holder_q[i] +: 8]};

      // New descriptor, younger than every slot in the pool
      if (allocate[i]) begin
        state_d[i]      = REQUEST;
        reads_d[i]      = 3'd1;
        iterations_d[i] = '0;
        failed_d[i]     = 1'b0;
        first_d[i]      = 1'b1;
        older_d[i]      = ~slot_mask_t'(1 << i);
        for (int j = 0; j < SLOTS; j++) begin
          ahead_d[i][j] = (j != i) && (tag_q[j] == incoming_tag_q);
        end
      end

      if (req_valid_q && req_slot_q == 3'(i) && state_q[i] == REQUEST) begin
        state_d[i] = WAIT_READ;
      end

      if (read_start && read_start_slot == 3'(i) && state_q[i] == WAIT_READ) begin
        state_d[i] = READING;
      end

      if (read_done && read_done_slot == 3'(i) && state_q[i] == READING) begin
        state_d[i] = READY;
      end

      if (take_any && offer_pick_q[i]) begin
        state_d[i]  = DECODING;
        holder_d[i] = take_decoder;
        first_d[i]  = 1'b0;
      end

      // End of a pass: output, or another soft read while the budget lasts
      if (done) begin
        iterations_d[i] = total[8] ? 8'hFF : total[7:0];
        if (converged) begin
          state_d[i]      = OUTPUT_WAIT;
          converged_event = 1'b1;
        end else if (more_reads_q[i]) begin
          state_d[i] = REQUEST;
          reads_d[i] = reads_q[i] + 3'd1;
        end else begin
          state_d[i]   = OUTPUT_WAIT;
          failed_d[i]  = 1'b1;
          failed_event = 1'b1;
        end
      end

      if (out_taken && out_pick_q[i]) begin
        state_d[i] = OUTPUT;
        taken_d[i] = ~slot_mask_t'(1 << i);
      end

      if (release_mask[i]) begin
        state_d[i] = FREE;
      end
    end

    // A new or newly taken slot is the youngest
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (allocate[j]) begin
          older_d[i][j] = 1'b0;
          ahead_d[i][j] = 1'b0;
        end
        if (out_taken && out_pick_q[j]) begin
          taken_d[i][j] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot register update
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst) begin
        state_q[i] <= FREE;
      end else begin
        state_q[i] <= state_d[i];
      end
      reads_q[i]      <= reads_d[i];
      iterations_q[i] <= iterations_d[i];
      failed_q[i]     <= failed_d[i];
      first_q[i]      <= first_d[i];
      holder_q[i]     <= holder_d[i];
      older_q[i]      <= older_d[i];
      ahead_q[i]      <= ahead_d[i];
      taken_q[i]      <= taken_d[i];
      // The fields of the next free slot follow the incoming register until
      // a descriptor takes the slot. A free slot's fields are never used.
      if (free_pick_q[i]) begin
        tag_q[i]     <= incoming_tag_q;
        last_q[i]    <= incoming_last_q;
        address_q[i] <= incoming_address_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next-state masks and offers
  // --------------------------------------------------------------------------
  slot_mask_t busy_d;
  slot_mask_t ready_d;
  slot_mask_t finished_d;
  slot_mask_t offer_pick;
  slot_mask_t out_pick;
  logic [2:0] offer_slot_d;
  logic [2:0] out_slot_d;
  logic       has_two_free;
  logic       has_one_free;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      busy_d[i]     = (state_d[i] != FREE);
      ready_d[i]    = (state_d[i] == READY);
      finished_d[i] = (state_d[i] == OUTPUT_WAIT);
    end

    // Only the oldest codeword of a command may leave
    for (int i = 0; i < SLOTS; i++) begin
      if ((ahead_d[i] & busy_d) != '0) begin
        finished_d[i] = 1'b0;
      end
    end

    offer_pick   = pick_oldest(ready_d, older_d);
    offer_slot_d = encode(offer_pick);
    out_pick     = pick_oldest(finished_d, older_d);
    out_slot_d   = encode(out_pick);

    has_one_free = 1'b0;
    has_two_free = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!busy_d[i]) begin
        has_two_free = has_two_free | has_one_free;
        has_one_free = 1'b1;
      end
    end
  end

  // The descriptor accepted now takes one of the free slots next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q       <= 1'b0;
      incoming_q    <= 1'b0;
      offer_valid_q <= 1'b0;
      out_valid_q   <= 1'b0;
      busy_slots    <= '0;
      pool_empty    <= 1'b1;
    end else begin
      ready_q       <= has_two_free | (has_one_free & ~accept);
      incoming_q    <= accept;
      offer_valid_q <= |ready_d;
      out_valid_q   <= |finished_d;
      busy_slots    <= busy_d;
      pool_empty    <= ~|busy_d & ~accept;
    end
  end

  // The slot state takes the one-hot picks, and the encoded slots drive the
  // ports and the field selects.
  always_ff @(posedge clk) begin
    offer_slot_q  <= offer_slot_d;
    offer_pick_q  <= offer_pick;
    offer_first_q <= 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (offer_pick[i] && first_d[i]) begin
        offer_first_q <= 1'b1;
      end
    end
    out_slot_q    <= out_slot_d;
    out_pick_q    <= out_pick;
  end

  assign offer_valid = offer_valid_q;
  assign offer_slot  = offer_slot_q;
  assign offer_first = offer_first_q;

  // Offered slot fields are steady while the slot waits for output
  assign out_offer_valid      = out_valid_q;
  assign out_offer_slot       = out_slot_q;
  assign out_offer_tag        = tag_q[out_slot_q];
  assign out_offer_last       = last_q[out_slot_q];
  assign out_offer_failed     = failed_q[out_slot_q];
  assign out_offer_reads      = reads_q[out_slot_q];
  assign out_offer_iterations = iterations_q[out_slot_q];
  assign out_offer_address    = address_q[out_slot_q];

  // --------------------------------------------------------------------------
  // Soft-read path
  // --------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_wait[i]                = (state_q[i] == WAIT_READ);
      slot_read_number[3*i +: 3]  = reads_q[i];
    end
  end

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      event_received  <= 1'b0;
      event_converged <= 1'b0;
      event_failed    <= 1'b0;
      event_requested <= 1'b0;
    end else begin
      event_received  <= accept;
      event_converged <= converged_event;
      event_failed    <= failed_event;
      event_requested <= req_sent;
    end
  end

endmodule
