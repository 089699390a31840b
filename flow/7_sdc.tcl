# ============================================================================
# 7_sdc.tcl : hand-off SDC of one mode at one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

# The mode's constraints count every port budget from the clock arrival at
# the block's registers, which they ask of the extracted tree while they are
# read. The hand-off file must read alone in any timer, so it is written
# from those constraints with the tree taken as built and each budget turned
# into a number against the clock, from the arrival that this session finds
# at the same reference pin. It is written for one corner, since the arrival
# differs between corners.
set mode     $::env(SDC_MODE)
set corner   $::env(VIEW_CORNER)
set output   $::env(SDC_OUTPUT)
set sdc_dir  [file join $repo_dir constraints]
set mode_sdc [file join $sdc_dir $mode.sdc]

read_physical
read_libraries $corner
read_db [file join $build_dir 7_finish.odb]
read_spef [file join $build_dir $design.spef]
set ::clock_tree_built 1
read_sdc $mode_sdc

report_worst_slack -max
report_worst_slack -min

proc read_lines {file} {
    set handle [open $file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    return $lines
}

# ----------------------------------------------------------------------------
# Reference pins and their arrival
# ----------------------------------------------------------------------------
# Inputs launch at the late arrival for setup and the early one for hold, and
# outputs are captured at the early arrival for setup and the late one for
# hold, as with the reference pin itself.
proc reference {clock} {
    set options [at_mean_arrival $clock]
    set at [lsearch $options -reference_pin]
    if {$at < 0} { error "sdc: no reference pin for $clock, so the tree is not seen" }
    set pin [lindex $options [expr {$at + 1}]]
    return [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc port_delay {command side value clock} {
    lassign [dict get $::arrival $clock] pin early late
    switch -- $command,$side {
        set_input_delay,max  { return [expr {$value + $late}] }
        set_input_delay,min  { return [expr {$value + $early}] }
        set_output_delay,max { return [expr {$value - $early}] }
        set_output_delay,min { return [expr {$value - $late}] }
    }
    error "sdc: no rule for $command -$side"
}

# ----------------------------------------------------------------------------
# Rewrite of the common constraints
# ----------------------------------------------------------------------------
# Conditions on the flow's globals are taken as after the tree, with the
# driving cells on, and the comments that name those globals are left out.
set outside {}
set arrival {}
set common {}
set comments {}
set lines [read_lines [file join $sdc_dir common.sdc]]
while {[string match "#*" [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string match "#*" $line]} {
        lappend comments $line
        continue
    }
    if {[regexp {^if \{(.*)\} \{$} $line -> condition] && [string match "*::*" $condition]} {
        set body {}
        for {incr index} {[lindex $lines $index] ne "\}"} {incr index} {
            if {$index >= [llength $lines]} { error "sdc: no end to the block at '$line'" }
            lappend body [string trimleft [lindex $lines $index]]
        }
        set checker [interp create -safe]
        $checker eval {set ::clock_tree_built 1}
        set taken [$checker eval [list expr $condition]]
        interp delete $checker
        if {![string match "*::*" [join $comments \n]]} { lappend common {*}$comments }
        set comments {}
        if {$taken} { lappend common {*}$body }
        continue
    }
    lappend common {*}$comments
    set comments {}
    if {[regexp {^source (\S+)$} $line -> file]} {
        if {[file tail $file] ne "sdc.tcl"} { error "sdc: common.sdc sources $file, which the hand-off file would need" }
        continue
    }
    if {[regexp {^set (\w+) +\[get_property \[get_clocks (\w+)\] period\]$} $line -> variable clock]} {
        lappend common "set $variable [get_property [get_clocks $clock] period]"
        continue
    }
    if {[regexp {^set (\w+) +\[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        dict set outside $variable $clock
        dict set arrival $clock [reference $clock]
        lassign [dict get $arrival $clock] pin early late
        lappend common "# $clock reaches $pin, the register nearest the mean," \
            [format "# at %.3f ps early and %.3f ps late" $early $late]
        continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) +\{\*\}\$(\w+) +-(max|min) +(\S+) +(.+)$} $line -> command variable side value ports]} {
        if {![dict exists $outside $variable]} { error "sdc: $variable is no clock arrival, in '$line'" }
        set clock [dict get $outside $variable]
        set number [port_delay $command $side [uplevel #0 [list expr $value]] $clock]
        lappend common [format "%-16s -clock %s -%s %.3f %s" $command $clock $side $number $ports]
        continue
    }
    lappend common $line
}
lappend common {*}$comments

# ----------------------------------------------------------------------------
# Mode file with the common constraints in place
# ----------------------------------------------------------------------------
set title [format "# %s : hand-off constraints, %s mode, %s corner" [file tail $output] $mode $corner]
set text [list "# [string repeat = 76]" $title "# [string repeat = 76]" \
    "# Written by flow/7_sdc.tcl from constraints/$mode.sdc and common.sdc on the" \
    "# final layout. Clocks are propagated, and each port budget is a number" \
    "# against the clock, counted from the register arrival at this corner."]
set banner 1
foreach line [read_lines $mode_sdc] {
    if {$banner} {
        if {[string match "#*" $line]} continue
        set banner 0
    }
    if {[regexp {^source .*common\.sdc\]?$} $line]} {
        lappend text {*}$common
        continue
    }
    if {[string match "source *" $line]} { error "sdc: $mode.sdc sources another file: '$line'" }
    lappend text $line
}

foreach line $text {
    if {[string match "#*" $line]} continue
    foreach word {source :: at_mean_arrival "\{*\}" clock_tree_built get_property} {
        if {[string first $word $line] >= 0} { error "sdc: the hand-off file still holds '$word': $line" }
    }
}
foreach clock {core_clk ring_clk} {
    if {![dict exists $arrival $clock]} { error "sdc: no port budget of $clock was turned into a number" }
}

set handle [open $output w]
puts $handle [join $text \n]
close $handle
puts "sdc: wrote $output"
