# ============================================================================
# 8_eco.tcl : functional ECO on the finished database
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir eco_steps.tcl]
set_thread_count $threads

set start_odb  [file normalize $::env(ECO_START)]
set start_spef [file join [file dirname $start_odb] $design.spef]
set cones      [file normalize $::env(ECO_CONES)]

eco_read_start $start_odb $start_spef

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
proc unloaded {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

eco_snapshot $block
set idle {}
foreach inst [$block getInsts] {
    if {[unloaded $inst]} { dict set idle [$inst getName] 1 }
}
puts "ECO: [dict size $::eco_masters] cells at the start, [dict size $idle] with no load"

# ----------------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------------
proc eco_output_net {inst_name pin} {
    set inst [$::eco_block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no cell $inst_name in the layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block "eco_[string map {. _ [ _ ] _ $ _} $inst_name]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc eco_port_net {port} {
    set bterm [$::eco_block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco: no port $port in the layout" }
    return [$bterm getNet]
}

proc eco_create_net {name} {
    if {[$::eco_block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    return [odb::dbNet_create $::eco_block $name]
}

proc eco_create_cell {master_name name connections} {
    set master [$::eco_db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    if {[$::eco_block findInst $name] ne "NULL"} { error "eco: cell $name exists" }
    set inst [odb::dbInst_create $::eco_block $master $name]
    foreach {pin net_key} $connections {
        [$inst findITerm $pin] connect $::eco_net($net_key)
    }
    lappend ::eco_new_cells $inst
}

proc eco_move_input {inst_name pin net} {
    set inst [$::eco_block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no register $inst_name in the layout" }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_registers $inst
}

remove_fillers
global_route -start_incremental
source $cones
puts "ECO: [llength $eco_new_cells] cone cells created, [llength $eco_registers] registers moved"

# Dead logic
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[$inst findITerm CLK] ne "NULL"} continue
        set name [$inst getName]
        if {[dict exists $idle $name] || ![dict exists $::eco_masters $name]} continue
        if {![unloaded $inst]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        lappend removed "$name [$master getName]"
        odb::dbInst_destroy $inst
        set sweeping 1
        foreach net $inputs {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set handle [open [file join $build_dir eco_removed.txt] w]
puts $handle [join [lsort $removed] \n]
close $handle
puts "ECO: [llength $removed] dead cells removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells it connects to, new
# ones included once they have a place, and is then legalized with every
# start cell locked.
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $eco_new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $::eco_masters [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $eco_new_cells]} {
    error "eco: [expr {[llength $eco_new_cells] - [dict size $placed]}] new cells found no place"
}

eco_legalize $block

# ----------------------------------------------------------------------------
# Repair of the new paths
# ----------------------------------------------------------------------------
# Repair works on the new cells and on the nets whose pins changed, and
# every other cell and net is held. The nets are timed on placement
# estimates, because the start nets' extracted parasitics still hold the
# wires to the removed cells. The margin covers the routes still to come.
foreach inst [$block getInsts] {
    if {[dict exists $::eco_masters [$inst getName]]} { $inst setDoNotTouch 1 }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![$net isDoNotTouch] && [dict exists $::eco_before $name] && [dict get $::eco_before $name] eq [eco_net_state $net]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {slew cap fanout} -digits 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 20 -skip_cell_moves
repair_timing -hold -skip_cell_moves
foreach inst [$block getInsts] {
    if {[dict exists $::eco_masters [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net $held_nets { $net setDoNotTouch 0 }
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 3

eco_legalize $block
global_connect

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $::eco_masters [$inst getName]]} { lappend added "[$inst getName] [[$inst getMaster] getName]" }
}
set handle [open [file join $build_dir eco_added.txt] w]
puts $handle [join [lsort $added] \n]
close $handle

set moved [eco_moved_cells $block]
puts "ECO: [llength $added] cells added, [llength $removed] removed, [llength $moved] start cells moved"
foreach inst $moved {
    set name [$inst getName]
    puts "ECO: moved $name [dict get $::eco_masters $name] -> [[$inst getMaster] getName] [dict get $::eco_places $name] -> [$inst getLocation]"
}
if {[llength $moved] > 0} { error "eco: [llength $moved] start cells moved" }

eco_unroute_changed $block
global_route -end_incremental

eco_route_and_write 8_eco
