# ============================================================================
# pin_order.tcl : north and west pin order against the plan
# ============================================================================

# Run alone on the layout that PIN_LAYOUT names (a database or a DEF), or
# sourced by check_floorplan.tcl on the design that it has open.
set pin_order_alone [expr {![info exists failures]}]
if {$pin_order_alone} {
    set layout [file normalize $::env(PIN_LAYOUT)]
    if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file dirname $layout] }
    source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
    if {![file exists $layout]} {
        puts "FAIL no layout $layout"
        exit 1
    }
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        read_physical
        read_def $layout
    }
    set failures 0
    proc fail {message} {
        puts "FAIL $message"
        incr ::failures
    }
    proc pass {message} {
        puts "ok   $message"
    }
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Place of each port
# ----------------------------------------------------------------------------
# The offset runs along the edge from the die's south-west corner: x for the
# north and south edges, y for the west and east edges.
proc pin_place {bterm} {
    global die dbu
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { return "[llength $pins] pins" }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] != 1} { return "[llength $boxes] shapes" }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    if {[$box yMax] == [$die yMax]} {
        return [list north $layer [expr {$x / $dbu}]]
    } elseif {[$box yMin] == [$die yMin]} {
        return [list south $layer [expr {$x / $dbu}]]
    } elseif {[$box xMin] == [$die xMin]} {
        return [list west $layer [expr {$y / $dbu}]]
    } elseif {[$box xMax] == [$die xMax]} {
        return [list east $layer [expr {$y / $dbu}]]
    }
    return [list inside $layer [expr {$x / $dbu}]]
}

# ----------------------------------------------------------------------------
# Edge, layer and order
# ----------------------------------------------------------------------------
# North pins run west to east and west pins north to south, each bus LSB
# first, so the offset rises along the north edge and falls along the west.
set rows    {}
set planned {}
foreach {edge groups layer step} [list north $north_pins $north_pin_layer 1 west $west_pins $west_pin_layer -1] {
    set names    [expand_pins $groups]
    set previous {}
    set misses   $failures
    foreach name $names {
        dict set planned $name 1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "$name is not a port of the layout"
            continue
        }
        set place [pin_place $bterm]
        if {[llength $place] != 3} {
            fail "$name has $place, expected one"
            continue
        }
        lassign $place found_edge found_layer offset
        lappend rows [list $name [string tolower [$bterm getIoType]] $found_edge $found_layer $offset]
        if {$found_edge ne $edge} {
            fail "$name is on the $found_edge edge, planned on the $edge edge"
            continue
        }
        if {$found_layer ne $layer} {
            fail "$name is on $found_layer, planned on $layer"
        }
        if {[llength $previous]} {
            lassign $previous previous_name previous_offset
            if {($offset - $previous_offset) * $step <= 0} {
                fail [format "order: %s at %.3f um comes after %s at %.3f um on the %s edge" \
                    $name $offset $previous_name $previous_offset $edge]
            }
        }
        set previous [list $name $offset]
    }
    if {$failures == $misses} {
        pass [format "%d pins on the %s edge on %s in the planned order, %s to %s" \
            [llength $names] $edge $layer [lindex $names 0] [lindex $names end]]
    }
}

set extra {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $planned [plain_name $bterm]]} { lappend extra [plain_name $bterm] }
}
if {[llength $extra]} {
    fail "[llength $extra] ports not in the pin plan, such as [lrange $extra 0 4]"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
if {$pin_order_alone} {
    set lines [list \
        "# Pin order of [file tail $layout], written by scripts/pin_order.tcl" \
        "# Offset in um along the edge from the die's south-west corner to the pin centre" \
        [format "%-5s %-20s %-6s %-5s %-5s %10s" order pin dir edge layer offset_um]]
    set index 0
    foreach row $rows {
        lassign $row name direction edge layer offset
        lappend lines [format "%-5d %-20s %-6s %-5s %-5s %10.3f" $index $name $direction $edge $layer $offset]
        incr index
    }
    puts [join $lines \n]
    if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
        set handle [open $::env(PIN_TABLE) w]
        puts $handle [join $lines \n]
        close $handle
    }

    if {$failures} {
        puts "pin_order: $failures failures in $layout"
        exit 1
    }
    puts "pin_order: $layout passes"
    exit 0
}
