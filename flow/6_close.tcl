# ============================================================================
# 6_close.tcl : timing repair on the extracted routed database
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir eco_steps.tcl]
set_thread_count $threads

set start [file join $build_dir $::env(CLOSE_FROM).odb]
set routed_spef [file join $build_dir 6_close_routed.spef]

# Extraction runs in a session of its own, as in the ECO stage
if {[info exists ::env(CLOSE_EXTRACT)]} {
    read_physical
    read_db $start
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $routed_spef
    exit
}
set ::env(CLOSE_EXTRACT) 1
exec [info nameofexecutable] -exit [file normalize [info script]] >& [file join $build_dir 6_close_extract.log]
unset ::env(CLOSE_EXTRACT)

eco_read_start $start $routed_spef
set block [ord::get_db_block]
eco_snapshot $block
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The ECO stage repairs before its own routing, over the estimated wires of
# the nets it changes and before its pads are routed, and the result can
# miss setup by a path or two (trial T9: -14.2 ps). Here the routed result
# is repaired once more on its extracted parasitics, to margins that cover
# the gap between this timer and sign-off's.
global_route -start_incremental
repair_timing -setup -setup_margin $close_setup_margin
repair_timing -hold -hold_margin $close_hold_margin

eco_legalize $block
global_connect
eco_unroute_changed $block
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and write
# ----------------------------------------------------------------------------
eco_route_and_write 6_close
