# ============================================================================
# router_settings.tcl : repair settings of the router's own
# ============================================================================

# Setup repair judged the clock out of reach at placement (RSZ-9960, over
# 10% missed) and stopped early, which left x1 cells on the crossbar's long
# read wires. With these it goes on closing the ends within reach, and may
# spend area, of which the core has 60% spare.
set_opt_config -close_reachable 1 -area_per_period 10
