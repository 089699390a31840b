# ============================================================================
# cell_kinds.tcl : cells of a layout database by kind
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set database $::env(CELL_DATABASE)
set report   [expr {[info exists ::env(CELL_REPORT)] ? $::env(CELL_REPORT) : [file join $build_dir reports cell_kinds.txt]}]
if {![file isfile $database]} { error "cell_kinds: no database $database" }
file mkdir [file dirname $report]

read_physical
read_db $database
set block [ord::get_db_block]
set insts [$block getInsts]
if {[llength $insts] == 0} { error "cell_kinds: [file tail $database] holds no instance" }

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc is_register {master} {
    return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

proc is_inverter {master} {
    return [regexp {^(INV|CKINV)} $master]
}

proc is_clock_gate {master} {
    return [string match ICG* $master]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Instances reached from a port through the given kind of cell, each once
proc fanout_tree {port_name follow} {
    set bterm [$::block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "cell_kinds: no net on port $port_name" }
    set reached {}
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $reached $name]} continue
            if {![{*}$follow $inst $iterm]} continue
            dict set reached $name 1
            lappend pending {*}[output_nets $inst]
        }
    }
    return $reached
}

# The tree passes repeaters and the clock pin of a clock gate, and stops at
# registers and macros.
proc clock_stage {inst iterm} {
    set master [master_name $inst]
    if {[is_clock_gate $master]} { return [expr {[[$iterm getMTerm] getName] eq "CLK"}] }
    return [is_repeater $inst]
}

proc repeater_stage {inst iterm} {
    return [is_repeater $inst]
}

# ----------------------------------------------------------------------------
# Trees from the ports
# ----------------------------------------------------------------------------
set clock_ports {core_clk ring_clk}
set clock_tree {}
foreach port $clock_ports {
    set clock_tree [dict merge $clock_tree [fanout_tree $port clock_stage]]
}
set scan_enable_tree [fanout_tree scan_en repeater_stage]

# ----------------------------------------------------------------------------
# Inverters on scan-flop outputs
# ----------------------------------------------------------------------------
# ASAP7 scan flops have only QN, so a register read in true polarity shows
# up as an inverter on that net.
set output_inverters {}
foreach inst $insts {
    if {![string match SDF* [master_name $inst]]} continue
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_inverter [master_name $load]] && [is_repeater $load]} { dict set output_inverters [$load getName] 1 }
    }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The first rule that matches decides. Hold buffers follow the rule of
# scripts/hold_buffers.tcl, and any other master under their name stops the
# count. Setup repair names its repeaters rebufferN, electrical repair
# load_slewN, and the gates that repair restructures are named remapN.
set classes {
    registers           "Registers"
    output_inverters    "Scan-flop output inverters"
    clock_tree          "Clock tree"
    hold                "Hold buffers"
    repair              "Setup and electrical repair buffers"
    ports               "Port buffers"
    scan_enable         "Scan-enable buffer tree"
    logic               "Other logic"
    macros              "SRAM macros"
    taps                "Taps"
    fill                "Fill and decap"
}
set placed_classes {registers output_inverters clock_tree hold repair ports scan_enable logic}

proc classify {inst} {
    global clock_tree scan_enable_tree output_inverters tap_master fill_masters
    set name   [$inst getName]
    set master [master_name $inst]
    set named_repair [regexp {^(rebuffer|load_slew|remap)[0-9]+$} $name]

    if {[[$inst getMaster] isBlock]} { return {macros ""} }
    if {$master eq $tap_master} { return {taps ""} }
    if {$master in $fill_masters} {
        return [list fill [expr {[string match FILLER* $master] ? "fill" : "decap"}]]
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        if {![string match BUF* $master]} { error "cell_kinds: $name is a $master, not a buffer" }
        return {hold ""}
    }
    if {[is_register $master]} {
        return [list registers [expr {[string match SDF* $master] ? "scan flops" : "other flops"}]]
    }
    if {[dict exists $clock_tree $name]} {
        if {[is_clock_gate $master]} { return {clock_tree "clock gates"} }
        if {[string match macro_clock_buffer_* $name]} { return {clock_tree "macro clock buffers"} }
        return {clock_tree "tree buffers and inverters"}
    }
    if {[dict exists $output_inverters $name]} {
        return [list output_inverters [expr {$named_repair ? "named by repair" : "named by synthesis"}]]
    }
    if {[is_repeater $inst]} {
        if {[regexp {^input[0-9]+$} $name]}    { return {ports "input"} }
        if {[regexp {^output[0-9]+$} $name]}   { return {ports "output"} }
        if {[string match scan_out_buffer_* $name]} { return {ports "scan_out"} }
        if {[dict exists $scan_enable_tree $name]} { return {scan_enable ""} }
        if {[regexp {^rebuffer[0-9]+$} $name]}  { return {repair "setup (rebufferN)"} }
        if {[regexp {^load_slew[0-9]+$} $name]} { return {repair "electrical (load_slewN)"} }
    }
    if {[regexp {^remap[0-9]+$} $name]} { return {logic "remapped by repair (remapN)"} }
    if {[is_repeater $inst]} { return {logic "buffers and inverters"} }
    if {[string match TIE* $master]} { return {logic "tie cells"} }
    return {logic "gates"}
}

set count {}
set kinds {}
foreach inst $insts {
    lassign [classify $inst] class kind
    dict incr count $class
    dict incr kinds "$class\t$kind"
}

# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
set total [llength $insts]
set class_sum 0
foreach {class title} $classes {
    if {![dict exists $count $class]} { dict set count $class 0 }
    set kind_sum 0
    dict for {key number} $kinds {
        if {[lindex [split $key "\t"] 0] eq $class} { incr kind_sum $number }
    }
    if {$kind_sum != [dict get $count $class]} {
        error "cell_kinds: $title holds [dict get $count $class] cells, but its kinds sum to $kind_sum"
    }
    incr class_sum [dict get $count $class]
}
if {$class_sum != $total} { error "cell_kinds: the classes sum to $class_sum of $total instances" }
if {[dict size $count] != [dict size $classes]} { error "cell_kinds: unknown class in [dict keys $count]" }
if {[dict get $count registers] == 0} { error "cell_kinds: [file tail $database] holds no register" }
if {[dict get $count macros] == 0} { error "cell_kinds: [file tail $database] holds no macro" }

set placed 0
foreach class $placed_classes { incr placed [dict get $count $class] }

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set handle [open $report w]
puts $handle "Cells of [file tail $database] by kind"
puts $handle "Share is of the placed cells, which leave out macros, taps, fill and decap."
puts $handle ""
puts $handle [format "%-38s %9s %7s" kind cells share]
foreach {class title} $classes {
    set number [dict get $count $class]
    set share [expr {$class in $placed_classes ? [format %.1f%% [expr {100.0 * $number / $placed}]] : "-"}]
    puts $handle [format "%-38s %9d %7s" $title $number $share]
    foreach key [lsort [dict keys $kinds "$class\t*"]] {
        set kind [lindex [split $key "\t"] 1]
        if {$kind eq ""} continue
        puts $handle [format "  %-36s %9d" $kind [dict get $kinds $key]]
    }
}
puts $handle [format "%-38s %9d" "Placed cells" $placed]
puts $handle [format "%-38s %9d" "Instances" $total]
close $handle

set handle [open $report]
puts -nonewline [read $handle]
close $handle
puts "cell_kinds: $placed placed cells of $total instances, table in $report"
