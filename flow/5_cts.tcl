# ============================================================================
# 5_cts.tcl : clock trees, macro taps and timing repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir scan.tcl]
set_thread_count $threads

read_physical
read_libraries {slow fast typ}
read_db [file join $build_dir 4_place.odb]
repair_settings
read_constraints
set_dont_use $dont_use
set_routing_resources
set_wire_rc -clock -layer $tree_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The macros leave the tree while it is built, so that it balances the
# registers alone. Each macro goes back on a tap of its own branch that
# arrives earlier than the registers by the planned offset.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "clock: [plain_name $inst] has no clock" }
    lappend macro_clocks [list $inst [$net getName]]
    $iterm disconnect
}
puts "Clock: [llength $macro_clocks] macro clock pins set aside"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set_max_transition $tree_max_slew -clock_path [all_clocks]

clock_tree_synthesis \
    -root_buf                     $tree_root \
    -buf_list                     $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $tree_cluster \
    -sink_clustering_max_diameter $tree_diameter \
    {*}$tree_limits

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro taps
# ----------------------------------------------------------------------------
# Latency in ps at the slow corner, as report_arrival prints it
proc latency {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    foreach clock {core_clk ring_clk} {
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Tree nets below a net through repeaters, with the latency of their driver
# and whether they are inverted, and the mean latency of the registers
proc branch {net} {
    set nets {}
    set pending [list [list $net 0]]
    set sum 0.0
    set count 0
    while {[llength $pending]} {
        lassign [lindex $pending 0] current parity
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^SDF} [[$inst getMaster] getName]]} {
                set value [latency [iterm_pin $iterm]]
                if {$value ne ""} {
                    set sum [expr {$sum + $value}]
                    incr count
                }
            }
            if {![is_repeater $inst]} continue
            set inverted [expr {[regexp {INV} [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lassign [$inst getLocation] x y
                    lappend nets [list [$out getNet] $inverted [latency [iterm_pin $out]] $x $y]
                    lappend pending [list [$out getNet] $inverted]
                }
            }
        }
    }
    if {$count == 0} { return "" }
    return [list [expr {$sum / $count}] $nets]
}

# Every macro gets a buffer of its own beside its clock pin, which keeps the
# macro's load off the tree. Each buffer then tries the nearby taps whose
# latency comes closest to the offset, and keeps the one that meets it best
# as timed with the new wire.
set branches {}
foreach item $macro_clocks {
    set net_name [lindex $item 1]
    if {![dict exists $branches $net_name]} {
        dict set branches $net_name [branch [$block findNet $net_name]]
    }
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set buffers {}
set index 0
foreach item $macro_clocks {
    lassign $item inst net_name
    lassign [[$inst findITerm clk] getAvgXY] ok px py
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set buffer_net [odb::dbNet_create $block "macro_clock_$index"]
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $buffer_net
    [$inst findITerm clk] connect $buffer_net
    lappend buffers $buffer
    incr index
}
global_connect
detailed_placement

set taps {}
foreach item $macro_clocks buffer $buffers {
    lassign $item inst net_name
    set found [dict get $branches $net_name]
    if {$found eq ""} { error "clock: no registers share the branch of [plain_name $inst]" }
    lassign $found mean nets
    set target [expr {$mean - $macro_clock_offset}]

    lassign [$buffer getLocation] bx by
    set reachable {}
    foreach candidate $nets {
        lassign $candidate net inverted value x y
        if {$inverted || $value eq ""} continue
        set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
        if {$distance <= $macro_tap_reach} { lappend reachable [list $net $value $distance] }
    }
    if {![llength $reachable]} {
        lappend reachable [list [$block findNet $net_name] 0.0 0.0]
    }

    # Each try measures the delay from tap to macro, which ranks the next
    set input [$buffer findITerm A]
    set delay $macro_buffer_delay
    set tried {}
    set best ""
    for {set try 0} {$try < $macro_tap_tries} {incr try} {
        set pick ""
        foreach candidate $reachable {
            lassign $candidate net value distance
            if {[dict exists $tried [$net getName]]} continue
            set rank [expr {abs($value + $delay - $target)}]
            if {$pick eq "" || $rank < [lindex $pick 0]} { set pick [list $rank $net $value $distance] }
        }
        if {$pick eq ""} break
        lassign $pick rank net value distance
        dict set tried [$net getName] 1
        $input connect $net
        estimate_parasitics -placement
        set arrival [latency [iterm_pin [$inst findITerm clk]]]
        if {$arrival eq ""} continue
        set delay [expr {$arrival - $value}]
        set miss [expr {abs($arrival - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net $value $distance]
        }
    }
    if {$best eq ""} { error "clock: no tap of [plain_name $inst] could be timed" }
    lassign $best miss net value distance
    $input connect $net
    lappend taps [list $inst $mean $value $distance]
}
estimate_parasitics -placement

puts "Clock: macro taps (ps at the slow corner)"
foreach item $taps {
    lassign $item inst mean value distance
    set arrival [latency [iterm_pin [$inst findITerm clk]]]
    puts [format "  %-48s registers %6.1f, tap %6.1f at %5.1f um, macro %6.1f, offset %5.1f" \
        [plain_name $inst] $mean $value $distance $arrival [expr {$mean - $arrival}]]
}

# ----------------------------------------------------------------------------
# Scan chains by clock latency
# ----------------------------------------------------------------------------
lassign [scan_flops_by_clock] core_flops ring_flops
set leaf_band [expr {$scan_leaf_band * $dbu}]
restitch $core_flops 0 $scan_chains_core $leaf_band $scan_leaf_window
restitch $ring_flops $scan_chains_core $scan_chains_ring $leaf_band $scan_leaf_window
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean register latency, so the constraints are
# read again over the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# Clock pins over the typical slew limit
set_max_transition $tree_typ_slew -clock_path [all_clocks]
report_check_types -max_slew -scenes typ -violators
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_checkpoint_files 5_cts
