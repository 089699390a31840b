# ============================================================================
# view_timing.tcl : port slack of the flat block and its timing view
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
if {[llength [info commands set_thread_count]]} { set_thread_count $threads }

set corner    $::env(VIEW_CORNER)
set step      $::env(VIEW_STEP)
set tolerance [expr {[info exists ::env(VIEW_TOLERANCE)] ? $::env(VIEW_TOLERANCE) : 2.0}]
set work      [file join $build_dir readback]
set wrapper   [file join $work ${design}_wrapper.v]

# VIEW_LIB gives another timing view to read in place of the built one.
set view_lib  [file join $build_dir ${design}_$corner.lib]
set tag       $corner
if {[info exists ::env(VIEW_LIB)]} {
    set view_lib $::env(VIEW_LIB)
    set tag      ${corner}_given
}
file mkdir $work

# Worst setup and hold slack through each data port, in ps
proc port_slacks {file} {
    set handle [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {core_clk ring_clk VDD VSS}} continue
        puts $handle [format "%-20s %s %s" $name [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $handle
}

# The common-path credit that the timer gives the worst setup and hold path
# through each data port, in ps. Under the mode's constraints an output
# shares clock path with the reference register of its budget.
proc port_credits {file} {
    set handle [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {core_clk ring_clk VDD VSS}} continue
        set credits {}
        foreach side {max min} {
            set credit 0.0
            foreach end [find_timing_paths -through $port -path_delay $side] {
                set credit [expr {abs([$end check_crpr]) * 1e12}]
            }
            lappend credits [format %.4f $credit]
        }
        puts $handle [format "%-20s %s %s" $name {*}$credits]
    }
    close $handle
}

# The report goes to its file and the log, and a failure ends the session
proc report_result {file lines failures failed passed} {
    set handle [open $file w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    if {$failures} {
        puts "view_timing: $failures $failed"
        exit 1
    }
    puts "view_timing: $passed"
}

proc read_slacks {file} {
    set slacks {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign $line name setup hold
        dict set slacks $name [list $setup $hold]
    }
    close $handle
    return $slacks
}

switch $step {
    flat {
        # ----------------------------------------------------------------
        # Flat block under the functional mode's constraints
        # ----------------------------------------------------------------
        read_physical
        read_libraries $corner
        read_db [file join $build_dir 7_finish.odb]
        read_spef [file join $build_dir $design.spef]
        set ::clock_tree_built 1
        read_sdc [file join $repo_dir constraints func.sdc]
        set_propagated_clock [all_clocks]

        report_worst_slack -max
        report_worst_slack -min
        port_slacks [file join $work flat_$corner.txt]
        port_credits [file join $work flat_credit_$corner.txt]

        # Wrapper that holds the block as one cell, port for port
        set widths {}
        set directions {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [plain_name $bterm]
            set bit -1
            regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
            dict set directions $name [string tolower [$bterm getIoType]]
            set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
            dict set widths $name [expr {max($width, $bit + 1)}]
        }
        set names [lsort -dictionary [dict keys $widths]]
        set handle [open $wrapper w]
        puts $handle "// ${design} as one cell, written by scripts/view_timing.tcl"
        puts $handle "module ${design}_wrapper ([join $names {, }]);"
        foreach name $names {
            set width [dict get $widths $name]
            set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
            puts $handle "  [dict get $directions $name] ${range}$name;"
        }
        puts $handle "  $design u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
        puts $handle "endmodule"
        close $handle
    }
    shift {
        # ----------------------------------------------------------------
        # Flat block under the shift mode's constraints
        # ----------------------------------------------------------------
        read_physical
        read_libraries $corner
        read_db [file join $build_dir 7_finish.odb]
        read_spef [file join $build_dir $design.spef]
        set ::clock_tree_built 1
        read_sdc [file join $repo_dir constraints shift.sdc]
        set_propagated_clock [all_clocks]
        port_slacks [file join $work shift_flat_$corner.txt]
        port_credits [file join $work shift_flat_credit_$corner.txt]
        set handle [open [file join $work shift_$corner.txt] w]
        puts $handle [format "shift mode at the %s corner: worst setup slack %.2f ps, worst hold slack %.2f ps" \
            $corner [worst_slack -max] [worst_slack -min]]
        close $handle
        puts [exec cat [file join $work shift_$corner.txt]]
    }
    model {
        # ----------------------------------------------------------------
        # Timing view in the wrapper, under the hand-off SDC
        # ----------------------------------------------------------------
        # The flat block's slacks under the same file come from the
        # functional mode's hand-off step.
        foreach file [liberty_files $corner] { read_liberty $file }
        read_liberty $view_lib
        read_verilog $wrapper
        link_design ${design}_wrapper
        read_sdc [file join $build_dir ${design}_func_$corner.sdc]
        report_worst_slack -max
        report_worst_slack -min
        port_slacks [file join $work model_$tag.txt]

        # ----------------------------------------------------------------
        # Comparison by port group
        # ----------------------------------------------------------------
        set flat  [read_slacks [file join $work flat_$corner.txt]]
        set ports [read_slacks [file join $work handoff_func_$corner.txt]]
        set model [read_slacks [file join $work model_$tag.txt]]
        set groups {
            stream  {rd_* dec_*}
            command {desc_* req_* cpl_*}
            ring    {ring_in_* ring_out_*}
            scan    {scan_*}
            reset   {*_rst_n}
        }

        # The view holds a reset input as a setup arc to the clock, with the
        # clock latency in it, and not as the mode's bound that ignores the
        # latency, so its reset slack is listed but not compared.
        set listed_only {reset}
        set failures 0
        set lines [list "Port slack at the $corner corner of [file tail $view_lib], ps, worst of each group" \
            [format "%-8s %5s %-5s %10s %10s %10s %9s  %s" group ports check "mode SDC" hand-off view "view-flat" "worst port"]]
        foreach {group patterns} $groups {
            set members {}
            foreach name [dict keys $model] {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} { lappend members $name; break }
                }
            }
            foreach check {setup hold} index {0 1} {
                set worst_flat INF
                set worst_ports INF
                set worst_model INF
                set worst_gap 0.0
                set worst_name -
                foreach name $members {
                    if {![dict exists $ports $name] || ![dict exists $flat $name]} {
                        puts "FAIL $name has no flat slack"
                        incr failures
                        continue
                    }
                    set value_flat  [lindex [dict get $flat $name] $index]
                    set value_ports [lindex [dict get $ports $name] $index]
                    set value_model [lindex [dict get $model $name] $index]
                    if {($value_ports eq "INF") != ($value_model eq "INF") && $group ni $listed_only} {
                        puts "FAIL $check of $name: flat $value_ports, view $value_model"
                        incr failures
                        continue
                    }
                    if {$value_model eq "INF"} continue
                    set gap [expr {$value_model - $value_ports}]
                    if {abs($gap) > abs($worst_gap)} {
                        set worst_gap $gap
                        set worst_name $name
                    }
                    if {abs($gap) > $tolerance && $group ni $listed_only} {
                        puts [format "FAIL %s of %s: view %.2f, flat %.2f" $check $name $value_model $value_ports]
                        incr failures
                    }
                    foreach {variable value} [list worst_flat $value_flat worst_ports $value_ports worst_model $value_model] {
                        if {[set $variable] eq "INF" || ($value ne "INF" && $value < [set $variable])} { set $variable $value }
                    }
                }
                lappend lines [format "%-8s %5d %-5s %10s %10s %10s %9.2f  %s" $group [llength $members] $check \
                    [expr {$worst_flat eq "INF" ? "-" : [format %.2f $worst_flat]}] \
                    [expr {$worst_ports eq "INF" ? "-" : [format %.2f $worst_ports]}] \
                    [expr {$worst_model eq "INF" ? "-" : [format %.2f $worst_model]}] $worst_gap $worst_name]
            }
        }
        set missing [lmap name [dict keys $ports] { expr {[dict exists $model $name] ? [continue] : $name} }]
        if {[llength $missing]} {
            puts "FAIL [llength $missing] ports of the block missing from the view, such as [lrange $missing 0 4]"
            incr failures
        }
        lappend lines "Tolerance $tolerance ps between the view and the flat block with the same constraints"
        report_result [file join $work compare_$tag.txt] $lines $failures "failures at the $corner corner" \
            "the $corner view matches the flat block within $tolerance ps"
    }
    handoff {
        # ----------------------------------------------------------------
        # Hand-off SDC alone, against the mode's constraints
        # ----------------------------------------------------------------
        # A fresh session with no global of the flow, as a timer at the top
        # reads the file. Its port slacks must equal those of the flat step
        # of the same mode, which reads the mode's constraints with the tree
        # built and the parasitics first, as the sign-off run does, less the
        # common-path credit that the timer gave that step's path. A number
        # shares no clock path with the launching register, so the hand-off
        # file gets no such credit.
        set mode    $::env(VIEW_MODE)
        set handoff [file join $build_dir ${design}_${mode}_$corner.sdc]
        set tag     ${mode}_$corner
        if {[info exists ::env(VIEW_HANDOFF)]} {
            set handoff $::env(VIEW_HANDOFF)
            set tag     ${mode}_${corner}_given
        }
        set reference [file join $work [dict get {func flat shift shift_flat} $mode]_$corner.txt]
        set credit    [file join $work [dict get {func flat shift shift_flat} $mode]_credit_$corner.txt]
        foreach global {clock_tree_built sdc_no_driving_cells} {
            if {[info exists ::$global]} { error "views: ::$global is set before the hand-off file is read" }
        }

        set failures 0
        set handle [open $handoff]
        set number 0
        while {[gets $handle line] >= 0} {
            incr number
            if {[regexp {^\s*source\s} $line]} {
                puts "FAIL [file tail $handoff] line $number sources a file: $line"
                incr failures
            }
        }
        close $handle

        read_physical
        read_libraries $corner
        read_db [file join $build_dir 7_finish.odb]
        read_spef [file join $build_dir $design.spef]
        read_sdc $handoff
        report_worst_slack -max
        report_worst_slack -min
        port_slacks [file join $work handoff_$tag.txt]

        set flat    [read_slacks $reference]
        set credits [read_slacks $credit]
        set given   [read_slacks [file join $work handoff_$tag.txt]]
        set worst   {setup {0.0 -} hold {0.0 -}}
        set largest {setup {0.0 -} hold {0.0 -}}
        dict for {name slacks} $flat {
            if {![dict exists $given $name] || ![dict exists $credits $name]} {
                puts "FAIL $name has no slack under the hand-off file or no credit"
                incr failures
                continue
            }
            foreach check {setup hold} value $slacks other [dict get $given $name] credited [dict get $credits $name] {
                if {($value eq "INF") != ($other eq "INF")} {
                    puts "FAIL $check of $name: mode constraints $value, hand-off $other"
                    incr failures
                    continue
                }
                if {$value eq "INF"} continue
                if {$credited > [lindex [dict get $largest $check] 0]} { dict set largest $check [list $credited $name] }
                set gap [expr {$other - ($value - $credited)}]
                if {abs($gap) > abs([lindex [dict get $worst $check] 0])} { dict set worst $check [list $gap $name] }
                if {abs($gap) > $tolerance} {
                    puts [format "FAIL %s of %s: hand-off %.2f, mode constraints %.2f less %.2f of common-path credit" \
                        $check $name $other $value $credited]
                    incr failures
                }
            }
        }
        set lines [list "Hand-off SDC [file tail $handoff] read alone at the $corner corner, [dict size $flat] ports"]
        foreach check {setup hold} {
            lassign [dict get $worst $check] gap name
            lassign [dict get $largest $check] most port
            lappend lines [format "  %-5s largest gap %.3f ps (%s), largest common-path credit of the mode constraints %.2f ps (%s)" \
                $check $gap $name $most $port]
        }
        report_result [file join $work handoff_compare_$tag.txt] $lines $failures \
            "failures of the hand-off SDC at the $corner corner" \
            "the hand-off SDC of the $mode mode matches the mode constraints within $tolerance ps"
    }
    default {
        error "views: unknown step $step"
    }
}
