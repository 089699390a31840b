// ============================================================================
// ring_node.sv : register ring node and access handshake
// ============================================================================

module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_ack,
  input  logic [31:0] access_read_data,
  input  logic [1:0]  access_status
);

  localparam logic [1:0] STATUS_BUSY       = 2'd2;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd3;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  logic ack_sync;
  logic core_reset_flag;

  sync_cell u_ack_sync (
    .clk (clk),
    .d   (access_ack),
    .q   (ack_sync)
  );

  sync_cell u_core_reset_sync (
    .clk (clk),
    .d   (core_rst),
    .q   (core_reset_flag)
  );

  // --------------------------------------------------------------------------
  // Incoming frame fields
  // --------------------------------------------------------------------------
  logic [31:0] in_data;
  logic [7:0]  in_address;
  logic [3:0]  in_hop;
  logic        in_write;
  logic        in_response;
  logic [15:0] in_reserved;
  logic        for_node;

  assign in_data     = ring_in_data[31:0];
  assign in_address  = ring_in_data[39:32];
  assign in_hop      = ring_in_data[43:40];
  assign in_write    = ring_in_data[44];
  assign in_response = ring_in_data[45];
  assign in_reserved = ring_in_data[63:48];

  assign for_node = ring_in_valid & ~in_response & (in_hop == 4'd0);

  // --------------------------------------------------------------------------
  // Ring side of the access handshake
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE         = 2'd0,
    WAIT_ACK     = 2'd1,
    WAIT_RELEASE = 2'd2
  } node_state_t;

  node_state_t state_q;
  logic        answer_pending_q;
  logic [31:0] answer_data_q;
  logic [1:0]  answer_status_q;
  logic [15:0] reserved_q;
  logic        busy;
  logic        start;
  logic        answer_now;
  logic        slot_empty;
  logic        complete;
  logic        abandon;

  // The answer leaves only after the ack has been seen low, so that the next
  // request from the same master does not find the node busy
  assign busy       = (state_q != IDLE) | answer_pending_q | ack_sync;
  assign start      = for_node & ~core_reset_flag & ~busy;
  assign complete   = (state_q == WAIT_ACK) & ack_sync;
  assign abandon    = (state_q == WAIT_ACK) & ~ack_sync & core_reset_flag;
  assign slot_empty = ~ring_in_valid;
  assign answer_now = answer_pending_q & slot_empty & (state_q == IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q          <= IDLE;
      access_request   <= 1'b0;
      answer_pending_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q        <= WAIT_ACK;
            access_request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (complete || abandon) begin
            state_q          <= WAIT_RELEASE;
            access_request   <= 1'b0;
            answer_pending_q <= 1'b1;
          end
        end
        default: begin
          if (!ack_sync) begin
            state_q <= IDLE;
          end
        end
      endcase
      if (answer_now) begin
        answer_pending_q <= 1'b0;
      end
    end
  end

  // Fields stay steady from the request until the ack has been taken
  always_ff @(posedge clk) begin
    if (start) begin
      access_write      <= in_write;
      access_address    <= in_address;
      access_write_data <= in_data;
      reserved_q        <= in_reserved;
    end
  end

  // An access cut short by a core reset returns its own data with status 3
  always_ff @(posedge clk) begin
    if (complete) begin
      answer_data_q   <= access_write ? access_write_data : access_read_data;
      answer_status_q <= access_status;
    end else if (abandon) begin
      answer_data_q   <= access_write_data;
      answer_status_q <= STATUS_CORE_RESET;
    end
  end

  // --------------------------------------------------------------------------
  // Frame output
  // --------------------------------------------------------------------------
  logic [63:0] forward_frame;
  logic [63:0] answer_frame;
  logic        refuse;
  logic [1:0]  refuse_status;

  assign refuse        = for_node & ~start;
  assign refuse_status = core_reset_flag ? STATUS_CORE_RESET : STATUS_BUSY;

  always_comb begin
    forward_frame = ring_in_data;
    if (refuse) begin
      forward_frame[45]    = 1'b1;
      forward_frame[47:46] = refuse_status;
    end else if (ring_in_valid && !in_response) begin
      forward_frame[43:40] = in_hop - 4'd1;
    end
  end

  assign answer_frame = {reserved_q, answer_status_q, 1'b1, access_write, 4'd0, access_address, answer_data_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid & ~start) | answer_now;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= answer_now ? answer_frame : forward_frame;
  end

endmodule
