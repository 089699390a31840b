--- rtl/regfile.sv
+++ rtl/regfile.sv
@@ -149,6 +149,23 @@
   assign write_budget  = perform & write_q & (address_q == ADDR_BUDGET);
   assign write_table   = perform & write_q & table_hit;
 
+  // A write of any data to a counter clears it
+  logic clear_received;
+  logic clear_converged;
+  logic clear_failed;
+  logic clear_requested;
+  logic clear_iterations;
+  logic clear_stale;
+  logic clear_iteration_max;
+
+  assign clear_received      = perform & write_q & (address_q == ADDR_RECEIVED);
+  assign clear_converged     = perform & write_q & (address_q == ADDR_CONVERGED);
+  assign clear_failed        = perform & write_q & (address_q == ADDR_FAILED);
+  assign clear_requested     = perform & write_q & (address_q == ADDR_REQUESTED);
+  assign clear_iterations    = perform & write_q & (address_q == ADDR_ITERATIONS);
+  assign clear_stale         = perform & write_q & (address_q == ADDR_STALE);
+  assign clear_iteration_max = perform & write_q & (address_q == ADDR_ITERATION_MAX);
+
   // --------------------------------------------------------------------------
   // Control, staged and active configuration
   // --------------------------------------------------------------------------
@@ -287,15 +304,21 @@
       stale_q         <= '0;
       iteration_max_q <= '0;
     end else begin
-      received_q  <= received_q + 32'(events_q[0]);
-      converged_q <= converged_q + 32'(events_q[1]);
-      failed_q    <= failed_q + 32'(events_q[2]);
-      requested_q <= requested_q + 32'(events_q[3]);
-      stale_q     <= stale_q + 32'(events_q[4]);
-      if (done_q) begin
+      // An event in the cycle of a clear is counted in the new value. The
+      // clear selects after the adder, which keeps the adder of release 1.1.
+      received_q  <= clear_received  ? 32'(events_q[0]) : received_q + 32'(events_q[0]);
+      converged_q <= clear_converged ? 32'(events_q[1]) : converged_q + 32'(events_q[1]);
+      failed_q    <= clear_failed    ? 32'(events_q[2]) : failed_q + 32'(events_q[2]);
+      requested_q <= clear_requested ? 32'(events_q[3]) : requested_q + 32'(events_q[3]);
+      stale_q     <= clear_stale     ? 32'(events_q[4]) : stale_q + 32'(events_q[4]);
+      if (clear_iterations) begin
+        iterations_q <= done_q ? 32'(done_iterations_q) : 32'd0;
+      end else if (done_q) begin
         iterations_q <= iterations_q + 32'(done_iterations_q);
       end
-      if (mark_q && mark_cycles_q > iteration_max_q) begin
+      if (clear_iteration_max) begin
+        iteration_max_q <= mark_q ? mark_cycles_q : 12'd0;
+      end else if (mark_q && mark_cycles_q > iteration_max_q) begin
         iteration_max_q <= mark_cycles_q;
       end
     end
