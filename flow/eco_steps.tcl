# ============================================================================
# eco_steps.tcl : steps shared by the ECO stages on a routed database
# ============================================================================
# Stage 6_eco (edits on the routed database) and stage 8_eco (a functional
# change on the finished database) both read their start with its extracted
# parasitics, take a snapshot of it, legalize only the cells they add or
# change, reroute only the nets whose pins changed, and route and write the
# result. The steps are procedures here; each stage sources this file after
# settings.tcl.

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The parasitics go in before the constraints, as at sign-off, so that the
# port budgets count from the same reference pin.
proc eco_read_start {odb spef} {
    global dont_use
    read_physical
    read_libraries {slow fast}
    read_db $odb
    repair_settings
    set ::clock_tree_built 1
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_constraints
    set_propagated_clock [all_clocks]
    set_dont_use $dont_use
    set_routing_resources
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# Pins and places of a net's cells, and its ports
proc eco_net_state {net} {
    set state {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend state "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend state "port/[$bterm getName]"
    }
    return [lsort $state]
}

# The state of every net, and the master and place of every cell, before
# the change: ::eco_before, ::eco_masters and ::eco_places
proc eco_snapshot {block} {
    set ::eco_before {}
    set ::eco_masters {}
    set ::eco_places {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set ::eco_before [$net getName] [eco_net_state $net]
    }
    foreach inst [$block getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
        dict set ::eco_places [$inst getName] [$inst getLocation]
    }
}

# ----------------------------------------------------------------------------
# Legalization of changed cells only
# ----------------------------------------------------------------------------
# Start cells with their master and place unchanged are locked, so that only
# new, resized and moved cells move.
proc eco_lock_start_cells {block} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters $name]
            && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]
            && [dict get $::eco_places $name] eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc eco_legalize {block} {
    set locked [eco_lock_start_cells $block]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Start cells that now stand elsewhere
proc eco_moved_cells {block} {
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_places $name] && [dict get $::eco_places $name] ne [$inst getLocation]} {
            lappend moved $inst
        }
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# Nets whose pins changed or moved lose their wires, and are routed again
# between global_route -start_incremental and -end_incremental.
proc eco_unroute_changed {block} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne [eco_net_state $net]} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr changed
        }
    }
    puts "ECO: $changed nets rerouted"
    return $changed
}

# Detailed routing, the checkpoint, and a stop on any router violation
proc eco_route_and_write {stage} {
    global build_dir signal_layers
    set drc_report [file join $build_dir ${stage}_drc.rpt]
    detailed_route \
        -output_drc           $drc_report \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1] \
        -verbose 1
    global_connect
    check_placement

    set violations 0
    set handle [open $drc_report]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $handle
    puts "ECO: $violations router violations"

    write_checkpoint_files $stage
    if {$violations > 0} {
        error "eco: $violations router violations left (see ${stage}_drc.rpt)"
    }
}
