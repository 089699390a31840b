// ============================================================================
// bank_pair.sv : posterior and level macros with pin registers
// ============================================================================

module bank_pair (
  input  logic         clk,

  input  logic         posterior_enable,
  input  logic         posterior_write,
  input  logic [7:0]   posterior_address,
  input  logic [255:0] posterior_write_data,
  output logic [255:0] posterior_read_data,

  input  logic         level_enable,
  input  logic         level_write,
  input  logic [7:0]   level_address,
  input  logic [223:0] level_write_data,
  output logic [223:0] level_read_data
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic         posterior_enable_q;
  logic         posterior_write_q;
  logic [7:0]   posterior_address_q;
  logic [255:0] posterior_write_data_q;
  logic         level_enable_q;
  logic         level_write_q;
  logic [7:0]   level_address_q;
  logic [223:0] level_write_data_q;

  always_ff @(posedge clk) begin
    posterior_enable_q     <= posterior_enable;
    posterior_write_q      <= posterior_write;
    posterior_address_q    <= posterior_address;
    posterior_write_data_q <= posterior_write_data;
    level_enable_q         <= level_enable;
    level_write_q          <= level_write;
    level_address_q        <= level_address;
    level_write_data_q     <= level_write_data;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic [255:0] posterior_macro_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] level_macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_256x256 u_posterior (
    .clk        (clk),
    .enable     (posterior_enable_q),
    .write      (posterior_write_q),
    .address    (posterior_address_q),
    .write_data (posterior_write_data_q),
    .read_data  (posterior_macro_data)
  );

  // Upper 32 bits of the level word are written as zero and never read
  sram_256x256 u_levels (
    .clk        (clk),
    .enable     (level_enable_q),
    .write      (level_write_q),
    .address    (level_address_q),
    .write_data ({32'd0, level_write_data_q}),
    .read_data  (level_macro_data)
  );

  // --------------------------------------------------------------------------
  // Read registers
  // --------------------------------------------------------------------------
  logic [255:0] posterior_read_q;
  logic [223:0] level_read_q;

  always_ff @(posedge clk) begin
    posterior_read_q <= posterior_macro_data;
    level_read_q     <= level_macro_data[223:0];
  end

  assign posterior_read_data = posterior_read_q;
  assign level_read_data     = level_read_q;

endmodule
