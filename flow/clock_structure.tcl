# ============================================================================
# clock_structure.tcl : core clock trunk, regional taps and gate copies
# ============================================================================
# Boxes are {x0 y0 x1 y1} and points {x y}, in database units.

proc cs_um {value} { return [expr {double($value) / $::dbu}] }
proc cs_dbu {value} { return [expr {round($value * $::dbu)}] }

proc cs_inst_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cs_inside {point box {margin 0}} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}]
}

proc cs_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc cs_iterm_point {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}

proc cs_centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------
proc cs_macro_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [cs_inst_box $inst] }
    }
    return $boxes
}

# A channel lies between two macros that face each other across a gap
# narrower than clock_channel_max, with no other macro between them.
proc cs_channels {macro_boxes} {
    set widest [cs_dbu $::clock_channel_max]
    set channels {}
    foreach west $macro_boxes {
        lassign $west wx0 wy0 wx1 wy1
        set best ""
        foreach east $macro_boxes {
            lassign $east ex0 ey0 ex1 ey1
            if {$ex0 < $wx1 || $ex0 - $wx1 > $widest} continue
            set y0 [expr {max($wy0, $ey0)}]
            set y1 [expr {min($wy1, $ey1)}]
            if {$y1 - $y0 < 0.5 * min($wy1 - $wy0, $ey1 - $ey0)} continue
            if {$best eq "" || $ex0 < [lindex $best 0]} { set best [list $ex0 $y0 $y1] }
        }
        if {$best ne ""} {
            lassign $best ex0 y0 y1
            lappend channels [list $wx1 $y0 $ex0 $y1]
        }
    }
    return $channels
}

proc cs_on_macro {point macro_boxes margin} {
    foreach box $macro_boxes {
        if {[cs_inside $point $box $margin]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Each register of core_clk, gated or not, joins one region: a segment of a
# channel, or a cell of a grid over the rest of the core. Regions with few
# registers join their nearest neighbour.
proc cs_regions {registers channels core_box} {
    set ::cs_region_parent {}
    lassign $core_box cx0 cy0 cx1 cy1
    set segment [cs_dbu $::clock_channel_segment]
    set cell    [cs_dbu $::clock_grid_cell]
    set columns [expr {max(1, round(double($cx1 - $cx0) / $cell))}]
    set rows    [expr {max(1, round(double($cy1 - $cy0) / $cell))}]
    set width   [expr {double($cx1 - $cx0) / $columns}]
    set height  [expr {double($cy1 - $cy0) / $rows}]

    set members {}
    foreach register $registers {
        lassign $register name point
        lassign $point x y
        set key ""
        set index 0
        foreach channel $channels {
            if {[cs_inside $point $channel]} {
                lassign $channel x0 y0 x1 y1
                set parts [expr {max(1, round(double($y1 - $y0) / $segment))}]
                set part [expr {min($parts - 1, int(($y - $y0) * $parts / double($y1 - $y0)))}]
                set key "channel_${index}_$part"
                break
            }
            incr index
        }
        if {$key eq ""} {
            set column [expr {min($columns - 1, max(0, int(($x - $cx0) / $width)))}]
            set row    [expr {min($rows - 1, max(0, int(($y - $cy0) / $height)))}]
            set key "grid_${column}_$row"
        }
        dict lappend members $key $register
    }

    set fewest $::clock_region_min
    while {1} {
        set small ""
        dict for {key list} $members {
            if {[llength $list] < $fewest && ($small eq "" || [llength $list] < [llength [dict get $members $small]])} {
                set small $key
            }
        }
        if {$small eq "" || [dict size $members] == 1} break
        set from [cs_centroid [lmap register [dict get $members $small] {lindex $register 1}]]
        set nearest ""
        dict for {key list} $members {
            if {$key eq $small} continue
            set distance [cs_distance $from [cs_centroid [lmap register $list {lindex $register 1}]]]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $key $distance] }
        }
        set target [lindex $nearest 0]
        dict set members $target [concat [dict get $members $target] [dict get $members $small]]
        dict unset members $small
    }
    # The ungated registers of a region are cut along its band order into
    # runs of up to clock_region_max, each with a tap of its own, since a tap
    # with 40 or more leaf buffers took 50 ps and a slew of 87 ps (trial T5)
    # and set the latest point. The gated registers stay with the first run,
    # and their gates keep one copy for the whole region (cs_region_parent).
    set regions {}
    dict for {key list} $members {
        set ungated [lmap register $list {expr {[lindex $register 3] eq "" ? $register : [continue]}}]
        set gated [lmap register $list {expr {[lindex $register 3] ne "" ? $register : [continue]}}]
        set count [llength $ungated]
        set parts [expr {($count + $::clock_region_max - 1) / $::clock_region_max}]
        dict set ::cs_region_parent $key $key
        if {$parts <= 1} {
            dict set regions $key $list
            continue
        }
        set ordered [cs_band_order $ungated]
        for {set part 0} {$part < $parts} {incr part} {
            set run [lrange $ordered [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
            if {$part == 0} { set run [concat $run $gated] }
            dict set ::cs_region_parent ${key}_$part $key
            dict set regions ${key}_$part $run
        }
    }
    return $regions
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
# Trunk cells are fixed where they are meant to stand, on the nearest free
# sites clear of macros, taps and other trunk cells, and the legalizer then
# moves the logic aside. Left movable, a repeater in a full channel was moved
# 50 um away.
proc cs_reserve_init {block {every 0}} {
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set ::cs_site_width [$site getWidth]
    set ::cs_row_height [$site getHeight]
    set ::cs_rows {}
    set ::cs_row_spans {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict set ::cs_rows $y [$row getOrient]
        set box [$row getBBox]
        dict lappend ::cs_row_spans $y [list [$box xMin] [$box xMax]]
    }
    set ::cs_row_y [lsort -integer [dict keys $::cs_rows]]
    set ::cs_bins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {$every || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} { cs_occupy [cs_inst_box $inst] }
    }
}

proc cs_bin_keys {box} {
    set size [cs_dbu 5.0]
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
        for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} { lappend keys "$bx,$by" }
    }
    return $keys
}

proc cs_occupy {box} {
    foreach key [cs_bin_keys $box] { dict lappend ::cs_bins $key $box }
}

proc cs_free_box {box} {
    lassign $box x0 y0 x1 y1
    foreach macro $::cs_macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        set halo [cs_dbu $::clock_macro_margin]
        if {$x0 < $mx1 + $halo && $mx0 - $halo < $x1 && $y0 < $my1 + $halo && $my0 - $halo < $y1} { return 0 }
    }
    if {$x0 < $::cs_core_x0 || $x1 > $::cs_core_x1 || $y0 < $::cs_core_y0 || $y1 > $::cs_core_y1} { return 0 }
    set inside 0
    if {[dict exists $::cs_row_spans $y0]} {
        foreach span [dict get $::cs_row_spans $y0] {
            if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} { set inside 1 }
        }
    }
    if {!$inside} { return 0 }
    foreach key [cs_bin_keys $box] {
        if {![dict exists $::cs_bins $key]} continue
        foreach other [dict get $::cs_bins $key] {
            lassign $other ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { return 0 }
        }
    }
    return 1
}

proc cs_place {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set first [lindex $::cs_row_y 0]
    set row [expr {round(($y - $height / 2 - $first) / double($::cs_row_height))}]
    set column [expr {round(($x - $width / 2) / double($::cs_site_width))}]
    set rows [llength $::cs_row_y]
    for {set reach 0} {$reach < 400} {incr reach} {
        foreach dr [list 0 1 -1 2 -2 3 -3] {
            foreach dc [list $reach [expr {-$reach}]] {
                set r [expr {$row + $dr}]
                if {$r < 0 || $r >= $rows} continue
                set ly [lindex $::cs_row_y $r]
                set lx [expr {($column + $dc) * $::cs_site_width}]
                set box [list $lx $ly [expr {$lx + $width}] [expr {$ly + $height}]]
                if {[cs_free_box $box]} {
                    $inst setOrient [dict get $::cs_rows $ly]
                    $inst setLocation $lx $ly
                    $inst setPlacementStatus FIRM
                    cs_occupy $box
                    return
                }
            }
        }
    }
    error "clock: no free sites near ([cs_um $x], [cs_um $y]) um for [$inst getName]"
}

proc cs_new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc cs_new_buffer {master_name name point input_net} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "clock: no cell $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    cs_place $inst $point
    [$inst findITerm A] connect $input_net
    set net [cs_new_net "${name}_net"]
    [$inst findITerm Y] connect $net
    lappend ::cs_trunk_cells $inst
    lappend ::cs_trunk_nets $net
    return $net
}

# A repeated wire from a point to another along the L whose wire over the
# macros is shorter. Repeaters stand at most clock_repeater_pitch apart, on
# free ground, and none within a quarter pitch of the far end, which its
# own cell drives. The last net is returned.
proc cs_repeated_wire {name from to input_net macro_boxes} {
    lassign $from fx fy
    lassign $to tx ty
    set step [cs_dbu 1.0]
    set halo [cs_dbu $::clock_macro_margin]
    set best ""
    foreach corner [list [list $tx $fy] [list $fx $ty]] {
        set path {}
        foreach leg [list [list $from $corner] [list $corner $to]] {
            lassign $leg a b
            set length [cs_distance $a $b]
            set count [expr {$length / $step}]
            for {set index 1} {$index <= $count} {incr index} {
                lappend path [list \
                    [expr {round([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $index / double($count))}] \
                    [expr {round([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $index / double($count))}]]
            }
        }
        set blocked 0
        foreach point $path {
            if {[cs_on_macro $point $macro_boxes $halo]} { incr blocked }
        }
        if {$best eq "" || $blocked < [lindex $best 0]} { set best [list $blocked $path] }
    }
    set path [lindex $best 1]

    set pitch [cs_dbu $::clock_repeater_pitch]
    set net $input_net
    set last $from
    set free ""
    set index 0
    foreach point [lrange $path 0 end-1] {
        if {![cs_on_macro $point $macro_boxes $halo]} { set free $point }
        if {[cs_distance $last $point] >= $pitch && $free ne "" && [cs_distance $free $to] >= $pitch / 4} {
            set net [cs_new_buffer $::clock_repeater "${name}_r$index" $free $net]
            set last $free
            set free ""
            incr index
        }
    }
    return $net
}

# ----------------------------------------------------------------------------
# Gate copies
# ----------------------------------------------------------------------------
# A gate whose registers lie in several regions gets a copy in each of
# them, with the same enables. Each copy stands at its registers and takes
# its clock from the net that feeds their region's tap.
proc cs_copy_gate {gate groups region_taps} {
    set output [[$gate findITerm GCLK] getNet]

    # A copy drives at most clock_gate_copy_max registers
    set parts {}
    foreach {region registers} $groups {
        set count [llength $registers]
        set pieces [expr {max(1, ($count + $::clock_gate_copy_max - 1) / $::clock_gate_copy_max)}]
        set ordered [cs_band_order $registers]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            lappend parts [list $region [expr {$pieces > 1 ? "${region}_$piece" : $region}] \
                [lrange $ordered [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]]
        }
    }

    set master [[ord::get_db] findMaster $::clock_gate]
    if {$master eq "NULL"} { error "clock: no cell $::clock_gate" }
    set copies {}
    set first 1
    foreach part $parts {
        lassign $part region suffix registers
        if {$first} {
            set copy $gate
            $copy swapMaster $master
            set net $output
            set first 0
        } else {
            set name "[$gate getName]_copy_$suffix"
            set copy [odb::dbInst_create $::block $master $name]
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [cs_new_net "${name}_gclk"]
            [$copy findITerm GCLK] connect $net
            foreach register $registers {
                set iterm [lindex $register 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        set clock [$copy findITerm CLK]
        $clock disconnect
        $clock connect [dict get $region_taps $region]
        lappend ::cs_points [list $copy CLK [lmap register $registers {lindex $register 0}]]
        cs_place $copy [cs_centroid [lmap register $registers {lindex $register 1}]]
        cs_leaves $net $registers "clock_leaf_[string map {\\ "" [ _ ] _ . _} [$copy getName]]"
        lappend copies $copy $net [llength $registers]
    }
    return $copies
}

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The port drives a spine of repeated wire, and from its end a tree of
# repeated wires runs to the taps. Every tap drives its region's
# ungated registers, and the region's gates take their clock from the same
# net that feeds the tap, so that gated and ungated registers see the same
# number of cells. The tree builder grows the leaf levels below them only.
proc cs_build {block clock_port} {
    set ::cs_trunk_cells {}
    set ::cs_trunk_nets  {}
    set ::cs_points      {}
    set ::cs_leaf_cells  {}
    set core [$block getCoreArea]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    lassign $core_box cx0 cy0 cx1 cy1
    set ::cs_macro_boxes [cs_macro_boxes $block]
    lassign $core_box ::cs_core_x0 ::cs_core_y0 ::cs_core_x1 ::cs_core_y1
    cs_reserve_init $block
    set channels [cs_channels $::cs_macro_boxes]
    puts "Clock: [llength $channels] channels between macros"

    set port [$block findBTerm $clock_port]
    set root_net [$port getNet]
    set box [$port getBBox]
    set pin_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set root_point [list [expr {max([lindex $pin_point 0], $cx0 + [cs_dbu 2.0])}] [lindex $pin_point 1]]

    # Registers, directly clocked or behind a gate
    set registers {}
    set gates {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$load isInputSignal]} continue
                if {[string match ICG* [[[$load getInst] getMaster] getName]]} { error "clock: gate behind gate at [$inst getName]" }
                lappend registers [list [[$load getInst] getName] [cs_iterm_point $load] $load $inst]
            }
        } else {
            lappend registers [list [$inst getName] [cs_iterm_point $iterm] $iterm ""]
        }
    }
    puts "Clock: [llength $registers] registers, [llength $gates] gates on $clock_port"

    set regions [cs_regions $registers $channels $core_box]
    set taps {}
    dict for {region list} $regions {
        lappend taps [list $region [cs_centroid [lmap register $list {lindex $register 1}]]]
    }
    puts "Clock: [dict size $regions] regions"

    foreach iterm [$root_net getITerms] { $iterm disconnect }
    set root_net [cs_new_buffer $::clock_root "clock_root" $root_point $root_net]
    set ::cs_feeds {}
    set ::cs_tap_cells {}
    set ::cs_region_taps {}
    set spine_point [cs_spine_point $root_point $taps]
    set wire [cs_repeated_wire clock_spine $root_point $spine_point $root_net $::cs_macro_boxes]
    set spine_net [cs_new_buffer $::clock_node clock_spine $spine_point $wire]
    cs_tree clock_node $spine_point $spine_net $taps

    # Ungated registers on their tap, gates copied to their regions
    set by_gate {}
    dict for {region list} $regions {
        set ungated {}
        foreach register $list {
            lassign $register name point iterm gate
            if {$gate eq ""} {
                $iterm disconnect
                $iterm connect [dict get $::cs_region_taps $region]
                lappend ungated $name
            } else {
                dict lappend by_gate [$gate getName] [dict get $::cs_region_parent $region] $register
            }
        }
        if {[llength $ungated]} {
            lappend ::cs_points [list [dict get $::cs_tap_cells $region] A $ungated]
            cs_leaves [dict get $::cs_region_taps $region] [lmap register $list {expr {[lindex $register 3] eq "" ? $register : [continue]}}] \
                "clock_leaf_$region"
        } else {
            set tap [dict get $::cs_tap_cells $region]
            set net [[$tap findITerm Y] getNet]
            set ::cs_trunk_cells [lsearch -all -inline -not -exact $::cs_trunk_cells $tap]
            set ::cs_trunk_nets [lsearch -all -inline -not -exact $::cs_trunk_nets $net]
            odb::dbInst_destroy $tap
            odb::dbNet_destroy $net
            dict unset ::cs_region_taps $region
            dict unset ::cs_tap_cells $region
        }
    }
    set parent_feeds {}
    foreach region [lsort [dict keys $::cs_feeds]] {
        set parent [dict get $::cs_region_parent $region]
        if {![dict exists $parent_feeds $parent]} { dict set parent_feeds $parent [dict get $::cs_feeds $region] }
    }
    set gate_nets {}
    set copies 0
    foreach gate $gates {
        set groups {}
        foreach {region register} [dict get $by_gate [$gate getName]] {
            dict lappend groups $region $register
        }
        foreach {copy net count} [cs_copy_gate $gate $groups $parent_feeds] {
            lappend gate_nets $net
            if {$copy ne $gate} { incr copies }
        }
    }
    puts "Clock: [llength $gates] gates, $copies copies, [llength $gate_nets] gated nets"

    detailed_placement
    create_ndr -name clock_trunk -spacing $::clock_trunk_spacing
    foreach net $::cs_trunk_nets {
        if {$net ni [dict values $::cs_region_taps]} {
            route_nets_on $::clock_trunk_layers [list [$net getName]]
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }

    set ::cs_regions   $regions
    set ::cs_gate_nets $gate_nets
    puts "Clock: [llength $::cs_trunk_cells] trunk cells, [dict size $::cs_region_taps] taps"
}

# Each node splits its taps into up to clock_tree_fanout groups and stands
# at the point of the group's box nearest its parent, so that every tap's
# way from the spine's end is the shortest that the floorplan allows.
proc cs_tree {name point net taps} {
    if {[llength $taps] == 1} {
        lassign [lindex $taps 0] region tap_point
        set feed [cs_repeated_wire $name $point $tap_point $net $::cs_macro_boxes]
        dict set ::cs_feeds $region $feed
        dict set ::cs_region_taps $region [cs_new_buffer $::clock_tap "clock_tap_$region" $tap_point $feed]
        dict set ::cs_tap_cells $region [lindex $::cs_trunk_cells end]
        return
    }
    set index 0
    foreach group [cs_split $taps $::clock_tree_fanout] {
        set xs [lmap tap $group {lindex $tap 1 0}]
        set ys [lmap tap $group {lindex $tap 1 1}]
        lassign $point px py
        set child [list \
            [expr {min(max($px, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
            [expr {min(max($py, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
        if {[llength $group] == 1} {
            cs_tree ${name}_$index $point $net $group
        } else {
            set child [cs_free_point $child]
            set wire [cs_repeated_wire ${name}_$index $point $child $net $::cs_macro_boxes]
            set child_net [cs_new_buffer $::clock_node ${name}_$index $child $wire]
            cs_tree ${name}_$index $child $child_net $group
        }
        incr index
    }
}

# The end of the spine: the point farthest from the root, along the root's
# row, from which no tap is farther than it is from the root by the way of
# the spine, so that the spine lengthens no branch.
proc cs_spine_point {root_point taps} {
    lassign $root_point rx ry
    set latest 0
    foreach tap $taps { set latest [expr {max($latest, [cs_distance $root_point [lindex $tap 1]])}] }
    set step [cs_dbu 2.0]
    set best $root_point
    for {set x $rx} {$x < $::cs_core_x1} {incr x $step} {
        set point [list $x $ry]
        if {[cs_on_macro $point $::cs_macro_boxes [cs_dbu $::clock_macro_margin]]} continue
        set far 0
        foreach tap $taps { set far [expr {max($far, [cs_distance $point [lindex $tap 1]])}] }
        if {$far + $x - $rx <= $latest} { set best $point }
    }
    puts "Clock: spine from ([cs_um $rx], [cs_um $ry]) to ([cs_um [lindex $best 0]], [cs_um [lindex $best 1]]) um"
    return $best
}

# The nearest point off the macros
proc cs_free_point {point} {
    set halo [cs_dbu $::clock_macro_margin]
    if {![cs_on_macro $point $::cs_macro_boxes $halo]} { return $point }
    lassign $point x y
    set step [cs_dbu 1.0]
    for {set reach 1} {$reach < 200} {incr reach} {
        foreach {dx dy} [list $reach 0 -$reach 0 0 $reach 0 -$reach] {
            set candidate [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
            if {![cs_on_macro $candidate $::cs_macro_boxes $halo]} { return $candidate }
        }
    }
    return $point
}

# Taps split by a few rounds of k-means on their places
proc cs_split {taps count} {
    set count [expr {min($count, [llength $taps])}]
    set sorted [lsort -integer -index {1 0} $taps]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $sorted [expr {$index * [llength $sorted] / $count}] 1]
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat $count {}]
        foreach tap $taps {
            set point [lindex $tap 1]
            set best 0
            for {set index 1} {$index < $count} {incr index} {
                if {[cs_distance $point [lindex $centres $index]] < [cs_distance $point [lindex $centres $best]]} { set best $index }
            }
            lset groups $best [concat [lindex $groups $best] [list $tap]]
        }
        set moved {}
        foreach group $groups centre $centres {
            lappend moved [expr {[llength $group] ? [cs_centroid [lmap tap $group {lindex $tap 1}]] : $centre}]
        }
        set centres $moved
    }
    return [lsearch -all -inline -not -exact $groups {}]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Mean latency of the registers behind each balance point (a tap or a gate)
# at the slow corner, in ps. A macro buffer counts with its macro's latency
# and the planned offset, so that it is balanced to come that much earlier.
proc cs_point_latency {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        dict set arrivals [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] $arrival
    }
    set means {}
    set index 0
    foreach point $::cs_points {
        set macro [lindex $point 3]
        if {$macro ne ""} {
            set arrival [get_property [get_pins "[$macro getName]/clk"] arrival_max_rise]
            dict set means $index [expr {$arrival + $::macro_clock_offset}]
            incr index
            continue
        }
        set sum 0.0
        set count 0
        foreach name [lindex $point 2] {
            set name [string map {\\ ""} $name]
            if {![dict exists $arrivals $name]} continue
            set sum [expr {$sum + [dict get $arrivals $name]}]
            incr count
        }
        if {$count} { dict set means $index [expr {$sum / $count}] }
        incr index
    }
    return $means
}

# The clock input of a trunk cell or gate, and the cell that drives it
proc cs_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
    }
    error "clock: [$inst getName] has no clock input"
}

proc cs_driver {inst} {
    set net [[cs_clock_input $inst] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Early points get pads in front: first in front of the highest trunk cell
# whose points are all early by a pad or more, then nearer the points. A
# cell gets as many whole pads as its earliest point lacks, so that no point
# overshoots. Less than a pad is left.
proc cs_balance {rounds} {
    for {set round 0} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set means [cs_point_latency]
        puts [format "Clock: balance round %d, %d points, means %.1f to %.1f ps" $round [dict size $means] \
            [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
        if {$round == $rounds} break
        puts "Clock: [cs_pad_round $means clock_pad_$round] pads"
        detailed_placement
    }
}

# Pads for one round: the lack of each cell on the way to a point is the
# least of its points' against the latest register point, and each cell
# gets as many whole pads as that lack holds beyond what the cells above it
# already got.
proc cs_pad_round {means prefix {pad_delay ""}} {
    if {$pad_delay eq ""} { set pad_delay $::clock_pad_delay }
    set latest [cs_latest_register_point $means]
    set lack {}
    set parent {}
    dict for {index mean} $means {
        set cell [lindex $::cs_points $index 0]
        set chain {}
        for {set inst $cell} {$inst ne ""} {set inst [cs_driver $inst]} {
            if {![string match clock_pad_* [$inst getName]]} { lappend chain $inst }
            if {[$inst getName] eq "clock_root"} break
        }
        set above ""
        foreach inst [lreverse $chain] {
            set short [expr {$latest - $mean}]
            if {![dict exists $lack $inst] || $short < [dict get $lack $inst]} { dict set lack $inst $short }
            dict set parent $inst $above
            set above $inst
        }
    }
    set given {}
    set added 0
    foreach inst [cs_by_depth $parent] {
        set above [dict get $parent $inst]
        set covered [expr {$above eq "" ? 0.0 : [dict get $given $above]}]
        set pads [expr {int(([dict get $lack $inst] - $covered) / $pad_delay)}]
        dict set given $inst [expr {$covered + max(0, $pads) * $pad_delay}]
        for {set pad 0} {$pad < $pads} {incr pad} {
            cs_pad $inst "${prefix}_$added"
            incr added
        }
    }
    return $added
}

proc cs_by_depth {parent} {
    set depth {}
    dict for {inst above} $parent {
        set level 0
        for {set up $above} {$up ne ""} {set up [dict get $parent $up]} { incr level }
        lappend depth [list $level $inst]
    }
    return [lmap item [lsort -integer -index 0 $depth] {lindex $item 1}]
}

proc cs_pad {inst name} {
    set input [cs_clock_input $inst]
    set from [$input getNet]
    set touch [$from isDoNotTouch]
    $from setDoNotTouch 0
    $inst setDoNotTouch 0
    lassign [$inst getLocation] x y
    set net [cs_new_buffer $::clock_pad $name [list $x $y] $from]
    $input disconnect
    $input connect $net
    $from setDoNotTouch $touch
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    [lindex $::cs_trunk_cells end] setDoNotTouch 1
}

# Arrival and slew at the input of each trunk cell, at the slow corner
proc cs_report_trunk {} {
    foreach inst $::cs_trunk_cells {
        set name [$inst getName]
        if {[string match clock_pad_* $name]} continue
        lassign [$inst getLocation] x y
        set pin [get_pins "$name/A"]
        puts [format "Clock: trunk %-32s (%5.1f, %5.1f) %-22s arrival %6.1f ps, slew %5.1f ps" $name [cs_um $x] [cs_um $y] \
            [[$inst getMaster] getName] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
}

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------
proc cs_macro_buffers {macros} {
    set index 0
    foreach macro $macros {
        set pin [$macro findITerm clk]
        lassign [$pin getAvgXY] ok px py
        set nearest ""
        dict for {region cell} $::cs_tap_cells {
            set distance [cs_distance [list $px $py] [$cell getLocation]]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $region $distance] }
        }
        set feed [dict get $::cs_feeds [lindex $nearest 0]]
        set net [cs_new_buffer $::macro_clock_buffer "macro_clock_buffer_$index" [list $px $py] $feed]
        $pin connect $net
        lappend ::cs_points [list [lindex $::cs_trunk_cells end] A {} $macro]
        incr index
    }
}

proc cs_report_macros {} {
    puts "Clock: macro clocks (ps at the slow corner)"
    foreach point $::cs_points {
        set macro [lindex $point 3]
        if {$macro eq ""} continue
        puts [format "  %-48s %6.1f" [string map {\\ ""} [$macro getName]] \
            [get_property [get_pins "[$macro getName]/clk"] arrival_max_rise]]
    }
}

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------
# The registers behind a tap or a gate are taken in bands of
# clock_leaf_band, back and forth, and each run of clock_leaf_size gets a
# leaf buffer at its centroid. The tap or gate drives the leaf buffers
# directly, so every register sees the same two cells below it.
proc cs_band_order {registers} {
    set band [cs_dbu $::clock_leaf_band]
    set keyed {}
    foreach register $registers {
        lassign [lindex $register 1] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $register]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc cs_leaves {driver_net registers name} {
    set ordered [cs_band_order $registers]
    set count [llength $ordered]
    set groups [expr {max(1, ($count + $::clock_leaf_size - 1) / $::clock_leaf_size)}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $ordered [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        if {![llength $members]} continue
        set point [cs_centroid [lmap register $members {lindex $register 1}]]
        set net [cs_new_buffer $::clock_leaf "${name}_$group" $point $driver_net]
        set ::cs_trunk_cells [lrange $::cs_trunk_cells 0 end-1]
        set ::cs_trunk_nets [lrange $::cs_trunk_nets 0 end-1]
        lappend ::cs_leaf_cells [$::block findInst "${name}_$group"]
        foreach register $members {
            set iterm [lindex $register 2]
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# The point's own cell is sized down one step at a time while the point is
# early by more than clock_trim_min against the latest register point after
# the pads. A step that takes a point past the latest one is taken back, and
# that point is left as it is. Sizing leaves the wires, so the extracted
# parasitics stay valid.
proc cs_size {cell step} {
    set master [[$cell getMaster] getName]
    foreach ladder $::clock_trim_ladders {
        set at [lsearch -exact $ladder $master]
        if {$at < 0} continue
        set to [lindex $ladder [expr {$at + $step}]]
        if {$to eq "" || $at + $step < 0} { return 0 }
        $cell setDoNotTouch 0
        $cell swapMaster [[ord::get_db] findMaster $to]
        $cell setDoNotTouch 1
        return 1
    }
    return 0
}

proc cs_latest_register_point {means} {
    set latest 0.0
    dict for {index mean} $means {
        if {[lindex $::cs_points $index 3] eq ""} { set latest [expr {max($latest, $mean)}] }
    }
    return $latest
}

proc cs_trim {rounds} {
    set means [cs_point_latency]
    set target [cs_latest_register_point $means]
    set settled {}
    for {set round 0} {$round < $rounds} {incr round} {
        set stepped {}
        dict for {index mean} $means {
            if {[dict exists $settled $index] || $target - $mean <= $::clock_trim_min} continue
            if {[cs_size [lindex $::cs_points $index 0] 1]} { lappend stepped $index }
        }
        set means [cs_point_latency]
        set back 0
        foreach index $stepped {
            if {[dict get $means $index] > $target} {
                cs_size [lindex $::cs_points $index 0] -1
                dict set settled $index 1
                incr back
            }
        }
        if {$back} { set means [cs_point_latency] }
        puts [format "Clock: trim round %d, %d cells sized down, %d taken back, points %.1f to %.1f ps" $round \
            [llength $stepped] $back [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
    }
}

# ----------------------------------------------------------------------------
# Balance on the routed database
# ----------------------------------------------------------------------------
# The pads of the clock stage are set on placement estimates, and routing
# adds most to the longest branches. On the extracted database the points
# are found again by the names the clock stage gives (taps, gates clocked
# from the trunk, macro clock buffers), padded once more and trimmed. A macro that
# comes later than its lead allows is left as it is rather than delaying
# every register. New
# pads stand beside the cell they feed, so their short nets are left
# unextracted until the routing that follows.
proc cs_registers_below {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clock_leaf_* [$inst getName]]} {
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {[$load isInputSignal]} { lappend names [[$load getInst] getName] }
            }
        } else {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc cs_points_from_db {block} {
    set ::cs_points {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match clock_tap_* $name]} {
            lappend ::cs_points [list $inst A [cs_registers_below [[$inst findITerm Y] getNet]]]
        } elseif {[string match ICG* $master]} {
            set driver [cs_driver $inst]
            if {$driver eq "" || ![string match clock_* [$driver getName]]} continue
            lappend ::cs_points [list $inst CLK [cs_registers_below [[$inst findITerm GCLK] getNet]]]
        } elseif {[string match macro_clock_buffer_* $name]} {
            set macro ""
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} { set macro [$load getInst] }
            }
            lappend ::cs_points [list $inst A {} $macro]
        }
    }
}

proc cs_balance_routed {block} {
    set ::cs_trunk_cells {}
    set ::cs_trunk_nets {}
    set ::block $block
    set ::dbu [$block getDefUnits]
    set core [$block getCoreArea]
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ::cs_core_x0 ::cs_core_y0 ::cs_core_x1 ::cs_core_y1
    set ::cs_macro_boxes [cs_macro_boxes $block]
    cs_reserve_init $block 1
    cs_points_from_db $block
    set means [cs_point_latency]
    puts [format "Clock: routed, %d points, means %.1f to %.1f ps" [dict size $means] \
        [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
    foreach {index mean} [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 9] {
        puts [format "Clock:   latest %-60s %6.1f ps" [[lindex $::cs_points $index 0] getName] $mean]
    }
    puts "Clock: [cs_pad_round $means clock_pad_routed $::clock_routed_pad_delay] pads"
    cs_trim $::clock_trim_rounds
}
