// ============================================================================
// regfile.sv : configuration, status and counter registers
// ============================================================================

module regfile #(
  parameter int NUM_DECODERS = 4
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          access_request,
  input  logic          access_write,
  input  logic [7:0]    access_address,
  input  logic [31:0]   access_write_data,
  output logic          access_ack,
  output logic [31:0]   access_read_data,
  output logic [1:0]    access_status,

  output logic [209:0]  llr_table,
  output logic [3:0]    offset,
  output logic [7:0]    pass_budget,
  output logic [2:0]    read_budget,
  output logic          accept_enable,

  input  logic          pool_empty,
  input  logic [4:0]    busy_slots,
  input  logic [3:0]    busy_decoders,

  input  logic          event_received,
  input  logic          event_converged,
  input  logic          event_failed,
  input  logic          event_requested,
  input  logic          event_stale,
  input  logic [3:0]    decoder_done,
  input  logic [31:0]   decoder_iterations,
  input  logic [3:0]    iteration_mark,
  input  logic [47:0]   iteration_cycles
);

  localparam int          TABLE_ENTRIES  = 35;
  localparam logic [31:0] ID_VALUE       = 32'h4C44_5043;
  localparam logic [7:0]  DEFAULT_PASSES = 8'd8;
  localparam logic [2:0]  DEFAULT_READS  = 3'd7;

  // Register addresses
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_OFFSET        = 8'h03;
  localparam logic [7:0] ADDR_BUDGET        = 8'h04;
  localparam logic [7:0] ADDR_ACTIVE_OFFSET = 8'h05;
  localparam logic [7:0] ADDR_ACTIVE_BUDGET = 8'h06;
  localparam logic [7:0] ADDR_INFO          = 8'h07;
  localparam logic [7:0] ADDR_RECEIVED      = 8'h08;
  localparam logic [7:0] ADDR_CONVERGED     = 8'h09;
  localparam logic [7:0] ADDR_FAILED        = 8'h0A;
  localparam logic [7:0] ADDR_REQUESTED     = 8'h0B;
  localparam logic [7:0] ADDR_ITERATIONS    = 8'h0C;
  localparam logic [7:0] ADDR_STALE         = 8'h0D;
  localparam logic [7:0] ADDR_ITERATION_MAX = 8'h0E;
  localparam logic [7:0] ADDR_TABLE_FIRST   = 8'h40;
  localparam logic [7:0] ADDR_TABLE_LAST    = 8'h62;

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd1;

  // --------------------------------------------------------------------------
  // Core side of the access handshake
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PERFORM = 2'd1,
    ACK     = 2'd2
  } access_state_t;

  access_state_t access_state_q;
  logic          request_sync;
  logic          capture;
  logic          perform;
  logic          write_q;
  logic [7:0]    address_q;
  logic [10:0]   write_data_q;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_sync)
  );

  assign capture = (access_state_q == IDLE) & request_sync;
  assign perform = (access_state_q == PERFORM);

  // After a core reset a request that is still high is performed again
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state_q <= IDLE;
      access_ack     <= 1'b0;
    end else begin
      case (access_state_q)
        IDLE: begin
          if (request_sync) begin
            access_state_q <= PERFORM;
          end
        end
        PERFORM: begin
          access_state_q <= ACK;
          access_ack     <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            access_state_q <= IDLE;
            access_ack     <= 1'b0;
          end
        end
      endcase
    end
  end

  // Ring-side fields are held while the request is high
  logic unused_write_data;
  assign unused_write_data = ^access_write_data[31:11];

  always_ff @(posedge clk) begin
    if (capture) begin
      write_q      <= access_write;
      address_q    <= access_address;
      write_data_q <= access_write_data[10:0];
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic       table_hit;
  logic [5:0] table_index;
  logic       known_address;
  logic       write_control;
  logic       write_offset;
  logic       write_budget;
  logic       write_table;

  assign table_hit   = (address_q >= ADDR_TABLE_FIRST) && (address_q <= ADDR_TABLE_LAST);
  assign table_index = address_q[5:0];

  assign known_address = table_hit || (address_q <= ADDR_ITERATION_MAX);

  assign write_control = perform & write_q & (address_q == ADDR_CONTROL);
  assign write_offset  = perform & write_q & (address_q == ADDR_OFFSET);
  assign write_budget  = perform & write_q & (address_q == ADDR_BUDGET);
  assign write_table   = perform & write_q & table_hit;

  // A write of any data to a counter clears it
  logic clear_received;
  logic clear_converged;
  logic clear_failed;
  logic clear_requested;
  logic clear_iterations;
  logic clear_stale;
  logic clear_iteration_max;

  assign clear_received      = perform & write_q & (address_q == ADDR_RECEIVED);
  assign clear_converged     = perform & write_q & (address_q == ADDR_CONVERGED);
  assign clear_failed        = perform & write_q & (address_q == ADDR_FAILED);
  assign clear_requested     = perform & write_q & (address_q == ADDR_REQUESTED);
  assign clear_iterations    = perform & write_q & (address_q == ADDR_ITERATIONS);
  assign clear_stale         = perform & write_q & (address_q == ADDR_STALE);
  assign clear_iteration_max = perform & write_q & (address_q == ADDR_ITERATION_MAX);

  // --------------------------------------------------------------------------
  // Control, staged and active configuration
  // --------------------------------------------------------------------------
  logic         enable_q;
  logic         pending_q;
  logic         commit;
  logic [3:0]   staged_offset_q;
  logic [7:0]   staged_passes_q;
  logic [2:0]   staged_reads_q;
  logic [5:0]   staged_table_q [TABLE_ENTRIES];
  logic [3:0]   active_offset_q;
  logic [7:0]   active_passes_q;
  logic [2:0]   active_reads_q;
  logic [209:0] active_table_q;
  logic [209:0] staged_table_flat;

  // Staged values move to the active set only while no codeword is in the pool
  assign commit = pending_q & pool_empty;

  always_comb begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      staged_table_flat[6*i +: 6] = staged_table_q[i];
    end
  end

  logic enable_d;
  logic pending_d;

  assign enable_d  = write_control ? write_data_q[0] : enable_q;
  assign pending_d = (pending_q & ~commit) | (write_control & write_data_q[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q        <= 1'b0;
      pending_q       <= 1'b0;
      accept_enable   <= 1'b0;
      staged_offset_q <= '0;
      staged_passes_q <= DEFAULT_PASSES;
      staged_reads_q  <= DEFAULT_READS;
      active_offset_q <= '0;
      active_passes_q <= DEFAULT_PASSES;
      active_reads_q  <= DEFAULT_READS;
      active_table_q  <= '0;
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        staged_table_q[i] <= '0;
      end
    end else begin
      enable_q      <= enable_d;
      pending_q     <= pending_d;
      accept_enable <= enable_d & ~pending_d;

      if (write_offset) begin
        staged_offset_q <= write_data_q[3:0];
      end
      if (write_budget) begin
        staged_passes_q <= write_data_q[7:0];
        staged_reads_q  <= write_data_q[10:8];
      end
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        if (write_table && table_index == 6'(i)) begin
          staged_table_q[i] <= write_data_q[5:0];
        end
      end

      if (commit) begin
        active_offset_q <= staged_offset_q;
        active_passes_q <= staged_passes_q;
        active_reads_q  <= staged_reads_q;
        active_table_q  <= staged_table_flat;
      end
    end
  end

  assign llr_table   = active_table_q;
  assign offset      = active_offset_q;
  assign pass_budget = active_passes_q;
  assign read_budget = active_reads_q;

  // --------------------------------------------------------------------------
  // Event staging
  // --------------------------------------------------------------------------
  // Decoders finish and start layers on their own frame cycles, 22 cycles
  // apart, so at most one of them reports in a cycle and an OR selects it.
  logic [4:0]  events_q;
  logic        done_q;
  logic [7:0]  done_iterations_q;
  logic        mark_q;
  logic [11:0] mark_cycles_q;
  logic [7:0]  done_iterations;
  logic [11:0] mark_cycles;

  always_comb begin
    done_iterations = '0;
    mark_cycles     = '0;
    for (int d = 0; d < NUM_DECODERS; d++) begin
      done_iterations = done_iterations | (decoder_done[d] ? decoder_iterations[8*d +: 8] : 8'd0);
      mark_cycles     = mark_cycles | (iteration_mark[d] ? iteration_cycles[12*d +: 12] : 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= '0;
      done_q   <= 1'b0;
      mark_q   <= 1'b0;
    end else begin
      events_q <= {event_stale, event_requested, event_failed, event_converged, event_received};
      done_q   <= |decoder_done[NUM_DECODERS-1:0];
      mark_q   <= |iteration_mark[NUM_DECODERS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    done_iterations_q <= done_iterations;
    mark_cycles_q     <= mark_cycles;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0] received_q;
  logic [31:0] converged_q;
  logic [31:0] failed_q;
  logic [31:0] requested_q;
  logic [31:0] iterations_q;
  logic [31:0] stale_q;
  logic [11:0] iteration_max_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      received_q      <= '0;
      converged_q     <= '0;
      failed_q        <= '0;
      requested_q     <= '0;
      iterations_q    <= '0;
      stale_q         <= '0;
      iteration_max_q <= '0;
    end else begin
      // An event in the cycle of a clear is counted in the new value. The
      // clear selects after the adder, which keeps the adder of release 1.1.
      received_q  <= clear_received  ? 32'(events_q[0]) : received_q + 32'(events_q[0]);
      converged_q <= clear_converged ? 32'(events_q[1]) : converged_q + 32'(events_q[1]);
      failed_q    <= clear_failed    ? 32'(events_q[2]) : failed_q + 32'(events_q[2]);
      requested_q <= clear_requested ? 32'(events_q[3]) : requested_q + 32'(events_q[3]);
      stale_q     <= clear_stale     ? 32'(events_q[4]) : stale_q + 32'(events_q[4]);
      if (clear_iterations) begin
        iterations_q <= done_q ? 32'(done_iterations_q) : 32'd0;
      end else if (done_q) begin
        iterations_q <= iterations_q + 32'(done_iterations_q);
      end
      if (clear_iteration_max) begin
        iteration_max_q <= mark_q ? mark_cycles_q : 12'd0;
      end else if (mark_q && mark_cycles_q > iteration_max_q) begin
        iteration_max_q <= mark_cycles_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address_q)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CONTROL:       read_value = {30'd0, pending_q, enable_q};
      ADDR_STATUS:        read_value = {21'd0, busy_decoders, busy_slots, pool_empty, pending_q};
      ADDR_OFFSET:        read_value = {28'd0, staged_offset_q};
      ADDR_BUDGET:        read_value = {21'd0, staged_reads_q, staged_passes_q};
      ADDR_ACTIVE_OFFSET: read_value = {28'd0, active_offset_q};
      ADDR_ACTIVE_BUDGET: read_value = {21'd0, active_reads_q, active_passes_q};
      ADDR_INFO:          read_value = 32'(NUM_DECODERS);
      ADDR_RECEIVED:      read_value = received_q;
      ADDR_CONVERGED:     read_value = converged_q;
      ADDR_FAILED:        read_value = failed_q;
      ADDR_REQUESTED:     read_value = requested_q;
      ADDR_ITERATIONS:    read_value = iterations_q;
      ADDR_STALE:         read_value = stale_q;
      ADDR_ITERATION_MAX: read_value = {20'd0, iteration_max_q};
      default: begin
        if (table_hit) begin
          read_value = {26'd0, staged_table_q[table_index]};
        end
      end
    endcase
  end

  // No reset, so that an answer stays readable while the ack is still crossing
  always_ff @(posedge clk) begin
    if (perform) begin
      access_read_data <= read_value;
      access_status    <= known_address ? STATUS_OK : STATUS_BAD_ADDRESS;
    end
  end

endmodule
