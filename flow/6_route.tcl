# ============================================================================
# 6_route.tcl : global and detailed routing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

read_physical
read_libraries {slow fast}
read_db [file join $build_dir 5_cts.odb]
repair_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_resources

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set congestion_report [file join $build_dir 6_route_congestion.rpt]
file delete -force $congestion_report
global_route \
    -guide_file              [file join $build_dir 6_route.guide] \
    -congestion_report_file  $congestion_report \
    -congestion_iterations   $route_iterations \
    -allow_congestion \
    -verbose

# A few tracks of overflow are left to detailed routing, which clears them
# locally, and the stage then stands or falls by the router's violations. More
# than a gcell row's worth means the floorplan is wrong, so the stage stops
# before detailed routing. The router writes the report only where it finds
# overflow.
set overflow_limit 50
set overflow 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    while {[gets $handle line] >= 0} {
        if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
            incr overflow [expr {max(0, $usage - $capacity)}]
        }
    }
    close $handle
}
puts "Route: global route overflow $overflow tracks"
if {$overflow > 0} {
    write_checkpoint_files 6_route_congested
}
if {$overflow > $overflow_limit} {
    error "route: global routing left $overflow tracks of overflow (see 6_route_congestion.rpt and 6_route_congested.def)"
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The constraints are read again over the routed tree's parasitics, as at
# sign-off, so that the port budgets count from the same reference pin.
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF states no antenna rules and the kit has no diode cell, so
# the check can only find a fault, which stops the stage.
set antenna_report [file join $build_dir 6_route_antenna.rpt]
check_antennas -report_file $antenna_report
if {[file exists $antenna_report] && [file size $antenna_report] > 0} {
    set handle [open $antenna_report]
    set text [read $handle]
    close $handle
    if {[regexp -nocase {violat} $text]} {
        error "route: antenna faults after global routing (see 6_route_antenna.rpt)"
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_report [file join $build_dir 6_route_drc.rpt]
detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $handle
}
puts "Route: $violations router violations"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_checkpoint_files 6_route
if {$violations > 0} {
    error "route: $violations router violations left (see 6_route_drc.rpt)"
}
