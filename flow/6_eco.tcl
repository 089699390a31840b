# ============================================================================
# 6_eco.tcl : incremental change on the routed database
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir eco_steps.tcl]
set_thread_count $threads

# The edits come from a Tcl file of netlist and repair commands in eco/.
set edits [file normalize $::env(ECO_EDITS)]
set routed_spef [file join $build_dir 6_eco_routed.spef]

# Extraction drops the router's patches from the database it runs on, so the
# routed design is extracted in a session of its own.
if {[info exists ::env(ECO_EXTRACT)]} {
    read_physical
    read_db [file join $build_dir 6_route.odb]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $routed_spef
    exit
}
set ::env(ECO_EXTRACT) 1
exec [info nameofexecutable] -exit [file normalize [info script]] >& [file join $build_dir 6_eco_extract.log]
unset ::env(ECO_EXTRACT)

eco_read_start [file join $build_dir 6_route.odb] $routed_spef
set block [ord::get_db_block]

# Pins and places of every net, and the master of every cell, before the
# edit, so that only changed cells move and only changed nets lose wires.
eco_snapshot $block

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# The clock's points are balanced again on the extracted parasitics, then
# the edits of eco/ are made.
global_route -start_incremental
source [file join $flow_dir clock_structure.tcl]
cs_balance_routed $block
source $edits

# On extracted parasitics the repair mends only what misses hold. With the
# routing stage's 15 ps hold margin it added 4,941 hold buffers for ends that
# sign-off passes, which took the cell count near its limit. Setup keeps the
# stages' margin, since the balanced tree's unshared branches cost setup
# under OCV that the router's timer does not fully see.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold

# Only new, resized and moved cells move
eco_legalize $block
global_connect
eco_unroute_changed $block
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and finish
# ----------------------------------------------------------------------------
eco_route_and_write 6_eco
