# ============================================================================
# router_settings.tcl : repair settings of the router's own
# ============================================================================

# Setup repair judged the clock out of reach at placement (RSZ-9960, over
# 10% missed) and stopped early, which left x1 cells on the crossbar's long
# read wires. With these it goes on closing the ends within reach, and may
# spend area, of which the core has 60% spare.
set_opt_config -close_reachable 1 -area_per_period 10

# The tree builder grows only the ring clock's tree, and spends skew on
# setup unless bounded, so its skew is held to the core clock's spread aim.
set ::tree_limits {-max_skew 45}

# Layer range of single nets, which the flow asks for by route_nets_on: the
# core clock's trunk on the trunk layers that the flow passes (M6 and M7).
proc route_nets_on {layers names} {
    set_net_routing -layers $layers {*}$names
}
