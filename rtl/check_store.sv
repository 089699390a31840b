// ============================================================================
// check_store.sv : check-row state memories shared by the decoders
// ============================================================================

module check_store #(
  parameter int NUM_DECODERS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [6:0]   issue_frame,
  input  logic [3:0]   cs_valid,
  input  logic [3:0]   cs_write,
  input  logic [7:0]   cs_macro,
  input  logic [31:0]  cs_address,
  input  logic [511:0] cs_write_data,
  output logic [3:0]   cs_read_valid,
  output logic [127:0] cs_read_data
);

  import ldpc_pkg::*;

  // --------------------------------------------------------------------------
  // Check arming
  // --------------------------------------------------------------------------
  logic checks_on;

  check_arming u_check_arming (
    .clk       (clk),
    .rst       (rst),
    .checks_on (checks_on)
  );

  localparam int MACROS       = 3;
  localparam int WINDOW_START = 44;

  // --------------------------------------------------------------------------
  // Owner of the cycle: decoder d has layer cycles 44..65, offset by 22d
  // --------------------------------------------------------------------------
  // The owner is registered from the frame position of the following cycle,
  // so the request multiplexer is steered by a register.
  logic [6:0] window_position;
  logic [1:0] owner_next;
  logic [1:0] owner;
  logic [3:0] owner_select;

  assign window_position = (issue_frame >= 7'(WINDOW_START - 1)) ? issue_frame - 7'(WINDOW_START - 1)
                                                                 : issue_frame + 7'(FRAME - WINDOW_START + 1);

  always_comb begin
    if (window_position < 7'(DECODER_STRIDE)) begin
      owner_next = 2'd0;
    end else if (window_position < 7'(2 * DECODER_STRIDE)) begin
      owner_next = 2'd1;
    end else if (window_position < 7'(3 * DECODER_STRIDE)) begin
      owner_next = 2'd2;
    end else begin
      owner_next = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    owner <= owner_next;
  end

  assign owner_select = (32'(owner) < NUM_DECODERS) ? 4'd1 << owner : 4'd0;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  logic         request_valid_q;
  logic         request_write_q;
  logic [1:0]   request_macro_q;
  logic [7:0]   request_address_q;
  logic [127:0] request_data_q;
  logic [1:0]   request_owner_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= |(cs_valid & owner_select);
    end
  end

  always_ff @(posedge clk) begin
    request_write_q   <= cs_write[owner];
    request_macro_q   <= cs_macro[2*owner +: 2];
    request_address_q <= cs_address[8*owner +: 8];
    request_data_q    <= cs_write_data[128*owner +: 128];
    request_owner_q   <= owner;
  end

  // --------------------------------------------------------------------------
  // Macros, one per layer modulo 3
  // --------------------------------------------------------------------------
  logic [127:0] row_data [MACROS];

  for (genvar i = 0; i < MACROS; i++) begin : g_rows
    sram_256x128 u_rows (
      .clk        (clk),
      .enable     (request_valid_q && request_macro_q == 2'(i)),
      .write      (request_write_q),
      .address    (request_address_q),
      .write_data (request_data_q),
      .read_data  (row_data[i])
    );
  end

  // --------------------------------------------------------------------------
  // Read return, three cycles after the request
  // --------------------------------------------------------------------------
  logic         read_pending_q;
  logic [1:0]   read_macro_q;
  logic [1:0]   read_owner_q;
  logic [3:0]   read_valid_q;
  logic [127:0] read_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      read_valid_q   <= 4'd0;
    end else begin
      read_pending_q <= request_valid_q && !request_write_q;
      read_valid_q   <= read_pending_q ? 4'd1 << read_owner_q : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_macro_q <= request_macro_q;
    read_owner_q <= request_owner_q;
    if (read_pending_q) begin
      case (read_macro_q)
        2'd0    : read_data_q <= row_data[0];
        2'd1    : read_data_q <= row_data[1];
        default : read_data_q <= row_data[2];
      endcase
    end
  end

  assign cs_read_valid = read_valid_q;
  assign cs_read_data  = read_data_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (checks_on) begin
      single_request : assert ($countones(cs_valid) <= 1)
        else $error("DOUBLE_REQUEST check store: decoders %b request in one cycle", cs_valid);
      request_window : assert ((cs_valid & ~owner_select) == 4'd0)
        else $error("DOUBLE_REQUEST check store: decoders %b request outside their window (frame %0d)", cs_valid, issue_frame);
    end
  end

endmodule
