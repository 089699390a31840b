// ============================================================================
// counter_clear_probe.sv : counter clears checked inside the register file
// ============================================================================

module counter_clear_probe (
  input logic        clk,
  input logic        rst,
  input logic [6:0]  clear,
  input logic [4:0]  events,
  input logic        done,
  input logic [7:0]  done_iterations,
  input logic        mark,
  input logic [11:0] mark_cycles,
  input logic [31:0] received,
  input logic [31:0] converged,
  input logic [31:0] failed,
  input logic [31:0] requested,
  input logic [31:0] iterations,
  input logic [31:0] stale,
  input logic [11:0] iteration_max
);

  localparam int COUNTERS = 7;

  bit          due [COUNTERS];
  logic [31:0] expected [COUNTERS];
  int          clears [COUNTERS];
  int          with_event [COUNTERS];
  int          errors = 0;

  function automatic logic [31:0] counter_value(int counter);
    case (counter)
      0:       return received;
      1:       return converged;
      2:       return failed;
      3:       return requested;
      4:       return iterations;
      5:       return stale;
      default: return {20'd0, iteration_max};
    endcase
  endfunction

  // What the counter takes in its clearing cycle: 0 plus that cycle's event
  function automatic logic [31:0] clearing_event(int counter);
    case (counter)
      0, 1, 2, 3: return {31'd0, events[counter]};
      4:          return done ? {24'd0, done_iterations} : 32'd0;
      5:          return {31'd0, events[4]};
      default:    return mark ? {20'd0, mark_cycles} : 32'd0;
    endcase
  endfunction

  initial begin
    foreach (due[counter]) begin
      due[counter]        = 1'b0;
      clears[counter]     = 0;
      with_event[counter] = 0;
    end
  end

  // The value one cycle after the clear
  always @(posedge clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (due[counter] && counter_value(counter) !== expected[counter]) begin
        errors++;
        $error("counter %0d holds %h in the cycle after its clear, expected %h", counter, counter_value(counter),
               expected[counter]);
      end
      due[counter] = !rst && clear[counter];
      if (due[counter]) begin
        expected[counter] = clearing_event(counter);
        clears[counter]++;
        if (expected[counter] != 32'd0) begin
          with_event[counter]++;
        end
      end
    end
  end

  // An event in a clearing cycle must have occurred in the run
  final begin
    int total;
    total = 0;
    foreach (with_event[counter]) begin
      total += with_event[counter];
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      $display("counter %0d: %0d clears, %0d with an event in the clearing cycle", counter, clears[counter],
               with_event[counter]);
    end
    if (total == 0) begin
      $error("no counter clear met an event in its clearing cycle");
    end
  end

endmodule

bind regfile counter_clear_probe u_counter_clear_probe (
  .clk             (clk),
  .rst             (rst),
  .clear           ({clear_iteration_max, clear_stale, clear_iterations, clear_requested, clear_failed,
                     clear_converged, clear_received}),
  .events          (events_q),
  .done            (done_q),
  .done_iterations (done_iterations_q),
  .mark            (mark_q),
  .mark_cycles     (mark_cycles_q),
  .received        (received_q),
  .converged       (converged_q),
  .failed          (failed_q),
  .requested       (requested_q),
  .iterations      (iterations_q),
  .stale           (stale_q),
  .iteration_max   (iteration_max_q)
);
