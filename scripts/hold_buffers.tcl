# ============================================================================
# hold_buffers.tcl : hold buffers of a layout by endpoint class
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads

set database $::env(HOLD_DATABASE)
set spef     [file join [file dirname $database] $design.spef]
set prefix   [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : [file join $build_dir reports hold_buffers]}]
set report   $prefix.txt
set listing  $prefix.tsv
file mkdir [file dirname $report]

read_physical
read_libraries {slow fast}
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[file tail $database] eq "7_finish.odb" && [file exists $spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# The hold repair names every buffer it adds holdN. Any other master
# under that name means the rule no longer holds, so the count stops.
set block [ord::get_db_block]
set buffers {}
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { incr macros }
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    if {![string match BUF* [$master getName]]} {
        error "hold_buffers: [$inst getName] is a [$master getName], not a buffer"
    }
    lappend buffers [$inst getName]
}
if {$macros == 0} { error "hold_buffers: [file tail $database] holds no macro" }
if {[llength $buffers] == 0} { error "hold_buffers: [file tail $database] holds no hold buffer (holdN)" }

# ----------------------------------------------------------------------------
# Worst hold path through each buffer
# ----------------------------------------------------------------------------
proc cell_master {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_port {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc is_register {master} {
    return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# The class goes by the endpoint first. A data pin of a register is a port
# path when an input port launches it, and register to register when a
# register does.
proc path_class {start end} {
    global macro_masters
    if {[is_port $end]} { return [list port output] }
    set master [cell_master $end]
    set pin    [get_property $end lib_pin_name]
    if {[lsearch $macro_masters $master] >= 0} {
        regsub {_in(\[[0-9]+\])?$} $pin {} pin
        return [list "macro input" "$master $pin"]
    }
    if {[is_register $master] && $pin eq "SI"} { return [list "scan shift" SI] }
    if {[is_register $master] && $pin eq "D"} {
        if {[is_port $start]} { return [list port input] }
        set launch [cell_master $start]
        if {[is_register $launch]} { return [list "register to register" D] }
        if {[lsearch $macro_masters $launch] >= 0} { return [list other "macro output to register"] }
        return [list other "from $launch"]
    }
    return [list other "$master $pin"]
}

# Clock net at a register's clock pin, to tell whether launch and capture
# hang on the same leaf of the tree
proc clock_leaf {pin} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet $cell/$name]
        if {$clock_pin ne ""} { return [get_full_name [get_nets -of_objects $clock_pin]] }
    }
    error "hold_buffers: $cell has no clock pin"
}

# Cells other than buffers and inverters between the two ends of a path
proc logic_cells {points} {
    set cells {}
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[is_port $pin]} continue
        if {![regexp {^(BUF|INV)} [cell_master $pin]]} {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return [dict size $cells]
}

# Register names without bit indices, to group the endpoints
proc register_group {end} {
    set name [get_full_name [get_cells -of_objects $end]]
    regsub {\$_[A-Z_]+_$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

set out [open $listing w]
puts $out [join {buffer master class detail startpoint endpoint slack_ps skew_ps hold_ps same_leaf logic_cells} "\t"]
array set count {}
array set detail_count {}
array set ends {}
array set skews {}
array set holds {}
array set groups {}
array set slacks {}
array set leaves {}
array set copies {}
foreach buffer $buffers {
    set paths [find_timing_paths -through [get_pins $buffer/Y] -path_delay min -corner fast -group_path_count 1]
    set master [get_property [get_cells $buffer] ref_name]
    if {[llength $paths] == 0} {
        lassign {untimed - - - - - - - - } class detail start end slack skew hold leaf logic
    } else {
        set path  [lindex $paths 0]
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        lassign [path_class $start $end] class detail
        set slack [format %.1f [get_property $path slack]]
        set hold  [format %.1f [expr {1e12 * [$path margin]}]]
        set logic [logic_cells [get_property $path points]]
        lappend copies($class) [expr {$logic == 0}]
        lappend holds($class) $hold
        lappend slacks($class) $slack

        # An input port's delay counts from a reference register, which the
        # path's own skew leaves out, so port paths get no skew.
        set skew -
        set leaf -
        if {$class ne "port" && ![is_port $start]} {
            set skew [format %.1f [expr {-1e12 * [$path clk_skew]}]]
            lappend skews($class) $skew
            if {![is_port $end]} {
                set leaf [expr {[clock_leaf $start] eq [clock_leaf $end]}]
                lappend leaves($class) $leaf
            }
        }
        set start [get_full_name $start]
        set end   [get_full_name $end]
        set ends($class,$end) 1
        if {$class eq "register to register" || $class eq "scan shift"} {
            set group "[register_group [get_property $path endpoint]]"
            set groups($class,$group) [expr {[info exists groups($class,$group)] ? $groups($class,$group) + 1 : 1}]
        }
    }
    incr count($class)
    set key "$class\t$detail"
    set detail_count($key) [expr {[info exists detail_count($key)] ? $detail_count($key) + 1 : 1}]
    puts $out [join [list $buffer $master $class $detail $start $end $slack $skew $hold $leaf $logic] "\t"]
}
close $out

# ----------------------------------------------------------------------------
# Scan links by clock leaf
# ----------------------------------------------------------------------------
# Each scan input is traced back through buffers and inverters to the
# register that feeds it, counting the hold buffers on the way.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_net {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    return [[$iterm getNet] getName]
}

set links 0
set links_buffered 0
set links_same 0
set links_buffered_same 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    set net [$scan_input getNet]
    set hops 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} break
        if {[regexp {^hold[0-9]+$} [$source getName]]} { incr hops }
        set net [[$source findITerm A] getNet]
    }
    if {$driver eq "" || [$source findITerm SI] eq "NULL"} continue
    set same [expr {[clock_net $source] eq [clock_net $inst]}]
    incr links
    incr links_same $same
    if {$hops > 0} {
        incr links_buffered
        incr links_buffered_same $same
    }
}
if {$links == 0} { error "hold_buffers: no scan link from register to register found" }

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} { return - }
    if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
    return [format %.1f [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]]
}

set classes {"macro input" "register to register" "scan shift" port other untimed}
set total [llength $buffers]
set handle [open $report w]
puts $handle "Hold buffers of [file tail $database], $parasitics, fast corner"
puts $handle "A hold buffer is an instance named holdN with a buffer master. Each is counted"
puts $handle "once, by the worst hold path through its output at the fast corner. Slack is"
puts $handle "that path's hold slack with the buffers in place, skew the capture clock's"
puts $handle "arrival less the launch clock's, and hold the endpoint's library hold time,"
puts $handle "each a median in ps. Same leaf is the share of paths whose two registers"
puts $handle "share a clock net, and no logic the share with only buffers and inverters."
puts $handle ""
puts $handle [format "%-22s %8s %7s %10s %8s %7s %7s %7s %10s %9s" class buffers share endpoints "per end" slack skew hold "same leaf" "no logic"]
foreach class $classes {
    if {![info exists count($class)]} { set count($class) 0 }
    set endpoints [llength [array names ends "$class,*"]]
    set per_end [expr {$endpoints ? [format %.2f [expr {double($count($class)) / $endpoints}]] : "-"}]
    set skew_median [expr {[info exists skews($class)] ? [median $skews($class)] : "-"}]
    set hold_median [expr {[info exists holds($class)] ? [median $holds($class)] : "-"}]
    set slack_median [expr {[info exists slacks($class)] ? [median $slacks($class)] : "-"}]
    set leaf_share  -
    if {[info exists leaves($class)]} {
        set leaf_share [format %.0f%% [expr {100.0 * [tcl::mathop::+ {*}$leaves($class)] / [llength $leaves($class)]}]]
    }
    set copy_share -
    if {[info exists copies($class)]} {
        set copy_share [format %.0f%% [expr {100.0 * [tcl::mathop::+ {*}$copies($class)] / [llength $copies($class)]}]]
    }
    puts $handle [format "%-22s %8d %6.1f%% %10s %8s %7s %7s %7s %10s %9s" $class $count($class) \
        [expr {100.0 * $count($class) / $total}] $endpoints $per_end $slack_median $skew_median $hold_median $leaf_share $copy_share]
}
puts $handle [format "%-22s %8d" total $total]
if {[array size count] != [llength $classes]} {
    error "hold_buffers: a buffer fell outside the classes ([array names count])"
}

puts $handle ""
puts $handle "By endpoint pin or start"
foreach key [lsort [array names detail_count]] {
    lassign [split $key "\t"] class detail
    puts $handle [format "  %-22s %-30s %7d" $class $detail $detail_count($key)]
}

puts $handle ""
puts $handle "Scan links from register to register"
puts $handle [format "  %-40s %7d, %5.1f%% on one clock leaf" "all links" $links [expr {100.0 * $links_same / $links}]]
if {$links_buffered} {
    puts $handle [format "  %-40s %7d, %5.1f%% on one clock leaf" "links with a hold buffer" $links_buffered \
        [expr {100.0 * $links_buffered_same / $links_buffered}]]
}

foreach class {"register to register" "scan shift"} {
    puts $handle ""
    puts $handle "Largest endpoint groups, $class"
    set rows {}
    foreach key [array names groups "$class,*"] {
        lappend rows [list [string range $key [string length "$class,"] end] $groups($key)]
    }
    foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 11] {
        puts $handle [format "  %-70s %6d" {*}$row]
    }
}
close $handle
puts "hold_buffers: $total buffers, table in $report"
