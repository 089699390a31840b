# ============================================================================
# clock_report.tcl : insertion delay and skew of the clock trees
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads

set corner   $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set spef     [file join $build_dir $design.spef]
set report   [file join $build_dir reports clock_$corner.txt]

read_physical
read_libraries $corner
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[file tail $database] eq "7_finish.odb" && [file exists $spef]} {
    read_spef $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# A register is on a port path when an input port reaches its data pin or its
# output reaches an output port through logic alone. The scan ports reach
# every flop, so they are left out.
set inputs  [get_ports -filter "direction == input" {rd_* desc_* dec_* req_* cpl_* ring_in_*}]
set outputs [get_ports -filter "direction == output" {rd_* desc_* dec_* req_* cpl_* ring_out_*}]
set port_registers {}
foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to $outputs -flat -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Latency by clock
# ----------------------------------------------------------------------------
proc summary {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set out [open $report w]
puts $out "Clock trees at the $corner corner, $parasitics, [file tail $database]"
puts $out "Latency is the late arrival of the rising edge at each clock pin, in ps."
puts $out ""
puts $out [format "%-10s %-16s %7s %8s %8s %8s %8s %10s" clock group pins min mean max spread "worst slew"]

foreach clock {core_clk ring_clk} {
    set registers {}
    set ports {}
    set macros {}
    set worst_slew 0.0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} { error "clock: $clock has no arrival at [get_full_name $pin]" }
        set slew [get_property $pin slew_max_rise]
        set worst_slew [expr {max($worst_slew, $slew)}]
        set cell [get_full_name [get_cells -of_objects $pin]]
        set master [[[ord::get_db_block] findInst [string map [list "\\" ""] $cell]] getMaster]
        if {[$master isBlock]} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
            if {[dict exists $port_registers $cell]} { lappend ports $arrival }
        }
    }
    if {![llength $registers]} { error "clock: $clock reaches no register" }
    lassign [summary $registers] count low mean high
    puts $out [format "%-10s %-16s %7d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock registers $count $low $mean $high [expr {$high - $low}] $worst_slew]
    if {[llength $ports]} {
        lassign [summary $ports] count low port_mean high
        puts $out [format "%-10s %-16s %7d %8.1f %8.1f %8.1f %8.1f" $clock "port registers" $count $low $port_mean $high [expr {$high - $low}]]
        puts $out [format "%-10s %-16s %7s %8.1f %8s %8.1f    (from the register mean)" $clock "" "" [expr {$low - $mean}] "" [expr {$high - $mean}]]
    }
    if {[llength $macros]} {
        lassign [summary $macros] count low macro_mean high
        puts $out [format "%-10s %-16s %7d %8.1f %8.1f %8.1f %8.1f" $clock macros $count $low $macro_mean $high [expr {$high - $low}]]
        puts $out [format "%-10s %-16s %7s %8s %8.1f    (offset ahead of the register mean)" $clock "" "" "" [expr {$mean - $macro_mean}]]
    }
}
close $out
puts [exec cat $report]
