// ============================================================================
// check_arming.sv : enable for assertions after a real reset
// ============================================================================

module check_arming (
  input  logic clk,
  input  logic rst,
  output logic checks_on
);

  // Checks start only after 48 consecutive reset cycles, because a random
  // start state holds any value in the pipelines, the reset synchronizer
  // included, until a real reset has flushed them.
  localparam logic [5:0] ARMED = 6'd48;

  logic [5:0] reset_cycles_q;

  always_ff @(posedge clk) begin
    if (reset_cycles_q == ARMED) begin
      reset_cycles_q <= ARMED;
    end else if (rst && reset_cycles_q < ARMED) begin
      reset_cycles_q <= reset_cycles_q + 6'd1;
    end else begin
      reset_cycles_q <= '0;
    end
  end

  assign checks_on = !rst && (reset_cycles_q == ARMED);

endmodule
