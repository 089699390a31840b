// ============================================================================
// reset_sync.sv : reset synchronizer and distribution register
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic rst_n_sync;
  logic rst_q;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

  // Distribution register
  always_ff @(posedge clk) begin
    rst_q <= ~rst_n_sync;
  end

  assign rst = rst_q;

endmodule
