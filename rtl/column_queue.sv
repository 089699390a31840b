// ============================================================================
// column_queue.sv : short shift queue of block-column words
// ============================================================================

module column_queue #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             gate_rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  gated_clk;
  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0]      storage [DEPTH];

  // --------------------------------------------------------------------------
  // Storage, clocked only on a push
  // --------------------------------------------------------------------------
  clock_gate u_gate (
    .clk         (clk),
    .enable      (push | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // New words enter at position 0, so the oldest sits at position count - 1
  always_ff @(posedge gated_clk) begin
    storage[0] <= push_data;
    for (int k = 1; k < DEPTH; k++) begin
      storage[k] <= storage[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  assign empty = (count == '0);
  assign full  = (count == COUNT_BITS'(DEPTH));

  // Head select
  always_comb begin
    head_data = storage[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (count == COUNT_BITS'(k + 1)) begin
        head_data = storage[k];
      end
    end
  end

endmodule
