# ============================================================================
# router_settings.tcl : repair settings of the router's own
# ============================================================================

# Setup repair judged the clock out of reach at placement (RSZ-9960, over
# 10% missed) and stopped early, which left x1 cells on the crossbar's long
# read wires. With these it goes on closing the ends within reach, and may
# spend area, of which the core has 60% spare.
set_opt_config -close_reachable 1 -area_per_period 10

# The tree builder spends skew on setup unless bounded. Left free it gave a
# register spread of 123 ps, and one port register 42 ps after the mean,
# against the 35.5 ps that sign-off allows, so the tree's skew is bounded.
set ::tree_limits {-max_skew 45}
