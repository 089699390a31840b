# ============================================================================
# registers.txt : registers whose next state the counter clear changes
# ============================================================================
u_regfile.received_q
u_regfile.converged_q
u_regfile.failed_q
u_regfile.requested_q
u_regfile.iterations_q
u_regfile.stale_q
u_regfile.iteration_max_q
