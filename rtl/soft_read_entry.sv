// ============================================================================
// soft_read_entry.sv : one merge entry, column tag and merged word
// ============================================================================

module soft_read_entry (
  input  logic         clk,
  input  logic         gate_rst,
  input  logic         scan_en,

  input  logic         allocate,
  input  logic [2:0]   allocate_pair,
  input  logic [5:0]   allocate_word,
  input  logic [31:0]  allocate_bits,

  input  logic         store,
  input  logic [255:0] store_posterior,
  input  logic [223:0] store_levels,

  output logic [2:0]   pair,
  output logic [5:0]   word,
  output logic [31:0]  bits,
  output logic [255:0] posterior,
  output logic [223:0] levels
);

  logic tag_clk;
  logic data_clk;

  // --------------------------------------------------------------------------
  // Column tag, written when the read is decided
  // --------------------------------------------------------------------------
  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (allocate | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    pair <= allocate_pair;
    word <= allocate_word;
    bits <= allocate_bits;
  end

  // --------------------------------------------------------------------------
  // Merged word
  // --------------------------------------------------------------------------
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (store | gate_rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    posterior <= store_posterior;
    levels    <= store_levels;
  end

endmodule
