# ============================================================================
# view_abstract.tcl : abstract LEF and pin table against the final DEF
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# VIEW_LEF and VIEW_PINS give other views to read in place of the built ones.
set def_file   [file join $build_dir 7_finish.def]
set lef_file   [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : [file join $build_dir $design.lef]}]
set pin_table  [expr {[info exists ::env(VIEW_PINS)] ? $::env(VIEW_PINS) : [file join $build_dir ${design}_pins.txt]}]
foreach file [list $def_file $lef_file $pin_table] {
    if {![file exists $file]} {
        puts "FAIL no $file"
        exit 1
    }
}

read_physical
read_def $def_file
read_lef $lef_file

set block  [ord::get_db_block]
set die    [$block getDieArea]
set dbu    [$block getDefUnits]
set master [[ord::get_db] findMaster $design]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "ok   $message"
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Layer and corners of a box, relative to the die's south-west corner
proc shape {box} {
    global die
    return [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
}

proc grow {extents layer x0 y0 x1 y1} {
    if {![dict exists $extents $layer]} { return [dict set extents $layer [list $x0 $y0 $x1 $y1]] }
    lassign [dict get $extents $layer] a b c d
    return [dict set extents $layer [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
if {$master eq "NULL"} {
    puts "FAIL $lef_file defines no macro $design"
    exit 1
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "LEF size [um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"
} else {
    pass "LEF size [um [$master getWidth]] x [um [$master getHeight]] um equals the die, class [$master getType]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set def_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend shapes [shape $box] }
    }
    dict set def_pins [plain_name $bterm] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

set lef_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set lef_pins [string map {\\ ""} [$mterm getName]] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

set matched 0
set supply_shapes 0
dict for {name pin} $def_pins {
    if {![dict exists $lef_pins $name]} {
        fail "DEF port $name has no LEF pin"
        continue
    }
    lassign $pin direction type shapes
    lassign [dict get $lef_pins $name] lef_direction lef_type lef_shapes
    if {$direction ne $lef_direction || $type ne $lef_type} {
        fail "$name is $direction $type in the DEF and $lef_direction $lef_type in the LEF"
    } elseif {$shapes ne $lef_shapes} {
        set differ [lindex [lmap shape $shapes { expr {$shape in $lef_shapes ? [continue] : $shape} }] 0]
        fail "$name has [llength $shapes] shapes in the DEF and [llength $lef_shapes] in the LEF, and the LEF lacks {$differ}"
    } else {
        incr matched
        if {$type in {POWER GROUND}} { incr supply_shapes [llength $shapes] }
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} { fail "LEF pin $name is no DEF port" }
}
pass "$matched of [dict size $def_pins] DEF ports have a LEF pin of the same direction, use and shapes ($supply_shapes supply shapes)"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Extent of the DEF's shapes on each layer: signal wiring, special wiring,
# port shapes, and the layers that each instance's master draws on.
set extents {}
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                set extents [grow $extents {*}[shape $sbox]]
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set wire_shape [$path_shape cget -shape]
            if {[$wire_shape isVia]} continue
            set extents [grow $extents [[$wire_shape getTechLayer] getName] \
                [expr {[$wire_shape xMin] - [$die xMin]}] [expr {[$wire_shape yMin] - [$die yMin]}] \
                [expr {[$wire_shape xMax] - [$die xMin]}] [expr {[$wire_shape yMax] - [$die yMin]}]]
        }
    }
}
dict for {name pin} $def_pins {
    foreach item [lindex $pin 2] { set extents [grow $extents {*}$item] }
}
set master_layers {}
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    set cell_name [$cell getName]
    if {![dict exists $master_layers $cell_name]} {
        set layers {}
        foreach box [$cell getObstructions] {
            if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
        }
        foreach mterm [$cell getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
                }
            }
        }
        dict set master_layers $cell_name [dict keys $layers]
    }
    set box [$inst getBBox]
    foreach layer [dict get $master_layers $cell_name] {
        set extents [grow $extents $layer \
            [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
            [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
}

set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set covered {}
dict for {layer extent} $extents {
    set type [[[ord::get_db_tech] findLayer $layer] getType]
    if {$type eq "CUT"} continue
    lassign $extent x0 y0 x1 y1
    set cover 0
    if {[dict exists $obstructions $layer]} {
        foreach rect [dict get $obstructions $layer] {
            lassign $rect a b c d
            if {$a <= $x0 && $b <= $y0 && $c >= $x1 && $d >= $y1} { set cover 1 }
        }
    }
    if {$cover} {
        lappend covered $layer
    } else {
        fail "DEF shapes on $layer span ([um $x0], [um $y0]) to ([um $x1], [um $y1]) um, which no LEF obstruction covers"
    }
}
pass "LEF obstructions cover the DEF's shapes on [llength $covered] layers: [lsort -dictionary $covered]"

set unused {}
set outside 0
dict for {layer rects} $obstructions {
    if {![dict exists $extents $layer]} { lappend unused $layer }
    foreach rect $rects {
        lassign $rect a b c d
        if {$a < 0 || $b < 0 || $c > [$die dx] || $d > [$die dy]} { incr outside }
    }
}
if {$outside} { fail "$outside LEF obstructions reach beyond the die" }
if {[llength $unused]} { puts "note LEF obstructions on layers with no DEF shape: $unused" }

# A pin under an obstruction of its own layer relies on the top's router
# taking the block's own pin shapes as open.
set buried 0
dict for {name pin} $lef_pins {
    foreach item [lindex $pin 2] {
        lassign $item layer x0 y0 x1 y1
        if {![dict exists $obstructions $layer]} continue
        foreach rect [dict get $obstructions $layer] {
            lassign $rect a b c d
            if {$a < $x1 && $x0 < $c && $b < $y1 && $y0 < $d} {
                incr buried
                break
            }
        }
    }
}
puts "note $buried LEF pin shapes lie under an obstruction on their own layer"

# ----------------------------------------------------------------------------
# Pin table against the LEF
# ----------------------------------------------------------------------------
set width  [$master getWidth]
set height [$master getHeight]
set rows 0
set previous -1
set listed {}
set handle [open $pin_table]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|order\M|$)} $line]} continue
    if {[llength $line] != 6} {
        fail "pin table line not understood: $line"
        continue
    }
    lassign $line order name direction edge layer offset
    incr rows
    dict set listed $name 1
    if {$order != $previous + 1} { fail "pin table order $order follows $previous" }
    set previous $order
    if {![dict exists $lef_pins $name]} {
        fail "pin table lists $name, which the LEF lacks"
        continue
    }
    lassign [dict get $lef_pins $name] lef_direction type shapes
    if {[llength $shapes] != 1} {
        fail "LEF pin $name has [llength $shapes] shapes"
        continue
    }
    lassign [lindex $shapes 0] lef_layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    if {$y1 == $height} {
        set place [list north $x]
    } elseif {$y0 == 0} {
        set place [list south $x]
    } elseif {$x0 == 0} {
        set place [list west $y]
    } elseif {$x1 == $width} {
        set place [list east $y]
    } else {
        set place [list inside $x]
    }
    lassign $place lef_edge lef_offset
    if {$lef_edge ne $edge || $lef_layer ne $layer || abs($lef_offset - $offset) > 0.0015 \
            || $direction ne [string tolower $lef_direction]} {
        fail [format "%s is %s %s %s at %.3f in the table, %s %s %s at %.3f in the LEF" $name \
            $direction $edge $layer $offset [string tolower $lef_direction] $lef_edge $lef_layer $lef_offset]
    }
}
close $handle
set unlisted 0
dict for {name pin} $lef_pins {
    if {[lindex $pin 1] ni {POWER GROUND} && ![dict exists $listed $name]} { incr unlisted }
}
if {$unlisted} { fail "$unlisted LEF signal pins missing from the pin table" }
if {!$rows} { fail "pin table $pin_table has no rows" }
pass "$rows rows of the pin table read against the LEF"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "view_abstract: $failures failures"
    exit 1
}
puts "view_abstract: LEF and pin table agree with [file tail $def_file]"
exit 0
