# ============================================================================
# scan_enable.tcl : scan_en delay and slack in the shift mode
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
if {[llength [info commands set_thread_count]]} { set_thread_count $threads }

set corner $::env(SCAN_CORNER)
set report [file join $build_dir reports scan_enable_$corner.txt]
file mkdir [file dirname $report]

read_physical
read_libraries $corner
read_db [file join $build_dir 7_finish.odb]
read_spef [file join $build_dir $design.spef]
set ::clock_tree_built 1
if {[info exists ::env(SCAN_SDC)]} {
    set report [file join [file dirname $report] scan_enable_${corner}_given.txt]
    read_sdc $::env(SCAN_SDC)
} else {
    read_sdc [file join $repo_dir constraints shift.sdc]
}

# ----------------------------------------------------------------------------
# Scan enables and gate test enables
# ----------------------------------------------------------------------------
set flops {}
set gates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match SDFH* $master]} {
        lappend flops [get_pins -of_objects $inst -filter "lib_pin_name == SE"]
    } elseif {[string match ICG* $master]} {
        lappend gates [get_pins -of_objects $inst -filter "lib_pin_name == SE"]
    }
}
if {![llength $flops] || ![llength $gates]} { error "scan_enable: [llength $flops] scan flops and [llength $gates] clock gates found" }

set port     [get_ports scan_en]
set launched [get_property $port arrival_max_rise]
set lines    [list "scan_en in the shift mode at the $corner corner, ps"]
foreach {kind pins} [list "scan flop SE" $flops "clock gate SE" $gates] {
    set latest -1e30
    set earliest 1e30
    set setup 1e30
    set hold 1e30
    set untimed 0
    set no_hold 0
    foreach pin $pins {
        set slack_max [get_property $pin slack_max]
        set slack_min [get_property $pin slack_min]
        if {$slack_max eq "INF"} {
            incr untimed
            continue
        }
        set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set setup  [expr {min($setup, $slack_max)}]
        if {$slack_min eq "INF"} {
            incr no_hold
            continue
        }
        set earliest [expr {min($earliest, [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        set hold     [expr {min($hold, $slack_min)}]
    }
    lappend lines [format "%-14s %6d pins, latest arrival %.1f, earliest %.1f, worst setup slack %.1f, hold slack %.1f, %d without hold check" \
        $kind [llength $pins] $latest $earliest $setup $hold $no_hold]
    if {$untimed} { lappend lines "FAIL $untimed $kind pins have no setup check" }
}
lappend lines [format "scan_en port arrival %.1f (the tester's delay after the reference register's clock)" $launched]

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

report_checks -from $port -path_delay max -format full_clock_expanded
report_checks -from $port -path_delay min -format full_clock_expanded
if {[llength [lsearch -all $lines FAIL*]]} { exit 1 }
