# ============================================================================
# 6_eco.tcl : incremental change on the routed database
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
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

read_physical
read_libraries {slow fast}
read_db [file join $build_dir 6_route.odb]
repair_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_resources

set block [ord::get_db_block]

# The edits are judged on extracted parasitics, as sign-off sees them
foreach corner {slow fast} {
    read_spef -corner $corner $routed_spef
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# Pins and places of every net, and the master of every cell, before the
# edit, so that only changed cells move and only changed nets lose wires.
proc net_state {net} {
    set state {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend state "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    return [lsort $state]
}

set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_state $net]
}
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
global_route -start_incremental
source $edits

# On extracted parasitics the repair mends only what misses. With the
# routing stage's 15 ps hold margin it added 4,941 hold buffers for ends that
# sign-off passes, which took the cell count near its limit.
repair_timing -setup
repair_timing -hold

# Only new, resized and moved cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [$inst getLocation]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_state $net]} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
}
puts "ECO: $changed nets rerouted"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and finish
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc           [file join $build_dir 6_eco_drc.rpt] \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1
global_connect
check_placement

set violations 0
set handle [open [file join $build_dir 6_eco_drc.rpt]]
while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $handle
puts "ECO: $violations router violations"

write_checkpoint_files 6_eco
if {$violations > 0} {
    error "eco: $violations router violations left (see 6_eco_drc.rpt)"
}
