// ============================================================================
// regfile_clear_tb.sv : counter clears against events, cycle by cycle, on
// the register file alone
// ============================================================================
// The pool's bench meets an event in a clearing cycle only where its own
// timing allows, since a ring access reaches the core at ring-clock steps.
// This bench drives the register file's access handshake and event inputs
// on one clock, so that each counter's event can be put at each cycle around
// its clearing cycle: two and one cycle before, the clearing cycle itself,
// and one and two cycles after. An event that reaches the counter in the
// clearing cycle is counted in the new value, one before it is cleared away,
// and one after it is counted on top (interface specification, register
// map). In each trial another counter takes an event in the same cycle,
// which its own count keeps, and every counter is read back against the
// bench's model after each trial.
//
// Cycle n runs from rising edge n to rising edge n + 1. The bench drives
// inputs and samples outputs at falling edges.

module regfile_clear_tb;

  localparam int          COUNTERS      = 7;
  localparam int          ITERATION_MAX = 6;
  localparam int          DECODERS      = 4;
  localparam logic [7:0]  ADDR_RECEIVED = 8'h08;
  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [31:0] ID_VALUE      = 32'h4C44_5043;
  localparam real         PERIOD_NS     = 1.0;
  localparam int          ACK_LIMIT     = 20;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          access_request    = 1'b0;
  logic          access_write      = 1'b0;
  logic [7:0]    access_address    = '0;
  logic [31:0]   access_write_data = '0;
  logic          access_ack;
  logic [31:0]   access_read_data;
  logic [1:0]    access_status;
  logic [209:0]  llr_table;
  logic [3:0]    offset;
  logic [7:0]    pass_budget;
  logic [2:0]    read_budget;
  logic          accept_enable;
  logic          event_received     = 1'b0;
  logic          event_converged    = 1'b0;
  logic          event_failed       = 1'b0;
  logic          event_requested    = 1'b0;
  logic          event_stale        = 1'b0;
  logic [3:0]    decoder_done       = '0;
  logic [31:0]   decoder_iterations = '0;
  logic [3:0]    iteration_mark     = '0;
  logic [47:0]   iteration_cycles   = '0;

  regfile #(
    .NUM_DECODERS (DECODERS)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_ack         (access_ack),
    .access_read_data   (access_read_data),
    .access_status      (access_status),
    .llr_table          (llr_table),
    .offset             (offset),
    .pass_budget        (pass_budget),
    .read_budget        (read_budget),
    .accept_enable      (accept_enable),
    .pool_empty         (1'b1),
    .busy_slots         (5'd0),
    .busy_decoders      (4'd0),
    .event_received     (event_received),
    .event_converged    (event_converged),
    .event_failed       (event_failed),
    .event_requested    (event_requested),
    .event_stale        (event_stale),
    .decoder_done       (decoder_done),
    .decoder_iterations (decoder_iterations),
    .iteration_mark     (iteration_mark),
    .iteration_cycles   (iteration_cycles)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Bench state
  longint unsigned model [COUNTERS];
  int              cycle      = 0;
  int              latency    = -1;
  int              errors     = 0;
  int              trials     = 0;
  int              kept       = 0;
  int              reads      = 0;

  always @(posedge clk) begin
    cycle++;
  end

  function automatic string counter_name(int counter);
    case (counter)
      0:       return "RECEIVED";
      1:       return "CONVERGED";
      2:       return "FAILED";
      3:       return "REQUESTED";
      4:       return "ITERATIONS";
      5:       return "STALE";
      default: return "ITERATION_MAX";
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  task automatic next_fall();
    @(negedge clk);
  endtask

  // One counter event for one cycle. ITERATIONS takes a decoder's done with
  // its iteration count, ITERATION_MAX a decoder's iteration mark with its
  // length in cycles.
  task automatic drive_event(int counter, int decoder, int amount);
    case (counter)
      0: event_received  = 1'b1;
      1: event_converged = 1'b1;
      2: event_failed    = 1'b1;
      3: event_requested = 1'b1;
      4: begin
        decoder_done[decoder]                 = 1'b1;
        decoder_iterations[8*decoder +: 8]    = 8'(amount);
      end
      5: event_stale = 1'b1;
      default: begin
        iteration_mark[decoder]               = 1'b1;
        iteration_cycles[12*decoder +: 12]    = 12'(amount);
      end
    endcase
  endtask

  // Event inputs low, and the amounts random, so that only a driven event
  // can count
  task automatic quiet_events();
    event_received     = 1'b0;
    event_converged    = 1'b0;
    event_failed       = 1'b0;
    event_requested    = 1'b0;
    event_stale        = 1'b0;
    decoder_done       = '0;
    iteration_mark     = '0;
    decoder_iterations = $urandom;
    iteration_cycles   = {$urandom, $urandom};
  endtask

  // The model's step for an event that is counted
  function automatic void model_count(int counter, int amount);
    if (counter == ITERATION_MAX) begin
      if (longint'(amount) > model[counter]) begin
        model[counter] = amount;
      end
    end else if (counter == 4) begin
      model[counter] = (model[counter] + amount) & 64'hFFFF_FFFF;
    end else begin
      model[counter] = (model[counter] + 1) & 64'hFFFF_FFFF;
    end
  endfunction

  // Access on the ring side of the handshake: the request and its fields
  // are held until the acknowledge, and dropped after it. Returns the cycle
  // in which the register file performed the access (the cycle before the
  // acknowledge is seen).
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value,
                        output logic [1:0] status, output int performed);
    int waited;
    access_write      = write;
    access_address    = address;
    access_write_data = data;
    access_request    = 1'b1;
    waited            = 0;
    while (access_ack !== 1'b1) begin
      next_fall();
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no acknowledge %0d cycles after an access of 0x%02h", ACK_LIMIT, address));
        $finish;
      end
    end
    performed         = cycle - 1;
    value             = access_read_data;
    status            = access_status;
    access_request    = 1'b0;
    access_write_data = $urandom;
    while (access_ack !== 1'b0) begin
      next_fall();
    end
  endtask

  task automatic read_counter(int counter, output logic [31:0] value);
    logic [1:0] status;
    int         performed;
    access(1'b0, ADDR_RECEIVED + 8'(counter), $urandom, value, status, performed);
    reads++;
    if (status != 2'd0) begin
      fail($sformatf("read of %s answered status %0d", counter_name(counter), status));
    end
  endtask

  // Every counter against the model
  task automatic check_all(string after);
    logic [31:0] value;
    logic [31:0] expected;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_counter(counter, value);
      expected = 32'(model[counter]);
      if (value !== expected) begin
        fail($sformatf("%s reads %0d after %s, expected %0d", counter_name(counter), value, after, expected));
      end
    end
  endtask

  // The counter that takes an event beside a trial's clear. It differs from
  // the cleared one, and a decoder's done never meets another decoder's
  // mark, since decoders report on frame cycles of their own.
  function automatic int other_counter(int counter, int offset);
    int other;
    other = (counter + offset + 3) % COUNTERS;
    if ((counter == 4 && other == ITERATION_MAX) || (counter == ITERATION_MAX && other == 4)) begin
      other = (other + 1) % COUNTERS;
    end
    return other;
  endfunction

  // Events counted before the trial, so that a clear has something to clear
  task automatic prime(int counter, int decoder);
    for (int n = 0; n < 3; n++) begin
      int amount;
      amount = counter == ITERATION_MAX ? 1000 + n : 2 + n;
      drive_event(counter, decoder, amount);
      model_count(counter, amount);
      next_fall();
      quiet_events();
      next_fall();
    end
  endtask

  // One clear of counter with its event offset cycles from the cycle in
  // which it reaches the counter to the clearing cycle, and an event of
  // other in that same cycle. An event driven in cycle n reaches the counter
  // in cycle n + 1.
  task automatic clear_trial(int counter, int offset, int other, int decoder);
    int          amount;
    int          other_amount;
    int          raise;
    int          event_cycle;
    int          performed;
    logic [1:0]  status;
    bit          sent;
    string       trial;

    amount       = counter == ITERATION_MAX ? 300 + 7 * decoder + offset + 10 : 3 + decoder;
    other_amount = other == ITERATION_MAX ? 2000 + decoder : 5;
    prime(counter, decoder);

    // The request rises at raise, and the clearing cycle is raise + latency
    next_fall();
    raise       = cycle + 3;
    event_cycle = raise + latency + offset - 1;
    sent        = 1'b0;
    access_write      = 1'b1;
    access_address    = ADDR_RECEIVED + 8'(counter);
    access_write_data = $urandom;
    performed = -1;
    while (!sent || cycle <= event_cycle || performed < 0) begin
      quiet_events();
      if (cycle == raise) begin
        access_request = 1'b1;
        sent           = 1'b1;
      end
      if (cycle == event_cycle) begin
        drive_event(counter, decoder, amount);
        drive_event(other, (decoder + 1) % DECODERS, other_amount);
      end
      next_fall();
      if (access_ack === 1'b1 && performed < 0) begin
        performed = cycle - 1;
        status    = access_status;
      end
      if (cycle > raise + ACK_LIMIT) begin
        fail($sformatf("no acknowledge for the clear of %s", counter_name(counter)));
        $finish;
      end
    end
    quiet_events();
    access_request = 1'b0;
    while (access_ack !== 1'b0) begin
      next_fall();
    end
    trials++;
    trial = $sformatf("a clear with its event %0d cycles from the clearing cycle", offset);
    if (performed != raise + latency) begin
      fail($sformatf("clear of %s performed in cycle %0d, %0d after its request, where the first access took %0d",
                     counter_name(counter), performed, performed - raise, latency));
    end
    if (status != 2'd0) begin
      fail($sformatf("clear of %s answered status %0d", counter_name(counter), status));
    end

    // The model: the event of the clearing cycle and any later one stay
    model[counter] = 0;
    if (offset >= 0) begin
      model_count(counter, amount);
    end
    model_count(other, other_amount);
    if (offset == 0) begin
      kept++;
    end
    check_all(trial);
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0]  status;
    int          performed;
    int          raise;
    void'($urandom(1));
    foreach (model[counter]) begin
      model[counter] = 0;
    end
    quiet_events();
    repeat (4) next_fall();
    rst = 1'b0;
    repeat (2) next_fall();

    // The access latency, from a read of ID
    raise = cycle;
    access(1'b0, ADDR_ID, 32'd0, value, status, performed);
    latency = performed - raise;
    if (value !== ID_VALUE || status != 2'd0) begin
      fail($sformatf("ID reads %h with status %0d", value, status));
    end
    $display("regfile clear: an access is performed %0d cycles after its request rises", latency);
    check_all("reset");

    for (int counter = 0; counter < COUNTERS; counter++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        clear_trial(counter, offset, other_counter(counter, offset), (offset + 2) % DECODERS);
      end
    end

    // ITERATION_MAX after a clear follows later marks up, not down
    access(1'b1, ADDR_RECEIVED + 8'(ITERATION_MAX), $urandom, value, status, performed);
    model[ITERATION_MAX] = 0;
    drive_event(ITERATION_MAX, 2, 700);
    model_count(ITERATION_MAX, 700);
    next_fall();
    quiet_events();
    drive_event(ITERATION_MAX, 3, 650);
    model_count(ITERATION_MAX, 650);
    next_fall();
    quiet_events();
    next_fall();
    check_all("marks of 700 and 650 cycles after a clear");

    $display("regfile clear: %0d clears, %0d with an event in the clearing cycle, %0d reads", trials, kept, reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
