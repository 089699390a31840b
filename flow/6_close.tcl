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

# ----------------------------------------------------------------------------
# Scan enable hold
# ----------------------------------------------------------------------------
# The shift mode checks hold from scan_en at every scan enable, which the
# stages before leave out, since their constraints have the functional
# period. Here its hold is timed, its setup stays out, and each scan enable
# under the margin gets a buffer ahead of it, together with the others on
# its net, until none is left.
unset_path_exceptions -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set scan_enables {}
foreach inst [get_cells *] {
    if {[string match SDFH* [get_property $inst ref_name]]} {
        lappend scan_enables [get_pins -of_objects $inst -filter "lib_pin_name == SE"]
    }
}
set scan_buffers 0
for {set round 1} {$round <= $scan_enable_rounds} {incr round} {
    set late {}
    foreach pin $scan_enables {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $scan_enable_hold_margin} {
            dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    if {![dict size $late]} break
    dict for {net pins} $late {
        insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pins \
            -buffer_name scan_enable_hold -net_name scan_enable_hold
        incr scan_buffers
    }
}
puts "Scan: $scan_buffers buffers ahead of scan enables under $scan_enable_hold_margin ps of hold, in [expr {$round - 1}] rounds"
if {$round > $scan_enable_rounds} { error "scan: scan enables still under the hold margin after $scan_enable_rounds rounds" }

eco_legalize $block
global_connect
eco_unroute_changed $block
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and write
# ----------------------------------------------------------------------------
eco_route_and_write 6_close
