# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

set def_file [file normalize $::env(CHECK_DEF)]
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file dirname $def_file] }
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_physical
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures 0

proc um {value} { return [expr {double($value) / $::dbu}] }

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "ok   $message"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_ratio) > 0.03} {
    fail [format "core aspect %.3f, target %.2f" $aspect $aspect_ratio]
} else {
    pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

set cell_area  0.0
set macro_area 0.0
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_masters} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$used < $utilization - 0.01 || $used > $utilization_max} {
    fail [format "utilization %.3f outside %.2f to %.2f" $used $utilization $utilization_max]
} else {
    pass [format "utilization %.3f (start %.2f, ceiling %.2f)" $used $utilization $utilization_max]
}

# ----------------------------------------------------------------------------
# Macros and orientation
# ----------------------------------------------------------------------------
proc pin_edge {inst} {
    if {[$inst getOrient] in {MY R180}} { return east }
    return west
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

set counts {}
foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [plain_name $inst] is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro [plain_name $inst] in [$inst getOrient]: pins must stay on a vertical edge"
    }
}
set expected {fakeram7_256x256 12 fakeram_256x128 3}
dict for {master count} $expected {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
        fail "expected $count $master macros"
    }
}
set messages [expr {[dict exists $counts fakeram7_64x256] ? [dict get $counts fakeram7_64x256] : 0}]
if {$messages < 2 || $messages > 4} { fail "$messages message macros, expected 2 to 4" }
pass "[llength $macros] macros: [join [lmap {master count} $counts {format {%d %s} $count $master}] {, }]"

# The two macros of each pair face each other across the pair channel
for {set pair 0} {$pair < 6} {incr pair} {
    set members {}
    foreach inst $macros {
        if {[regexp "pair\[_\\\[\]?${pair}\[^0-9\]" [plain_name $inst]]} { lappend members $inst }
    }
    if {[llength $members] != 2} {
        fail "pair $pair has [llength $members] macros"
        continue
    }
    set members [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $members]
    lassign $members west east
    lassign [box_of $west] wx0 wy0 wx1 wy1
    lassign [box_of $east] ex0 ey0 ex1 ey1
    set gap [expr {$ex0 - $wx1}]
    if {[pin_edge $west] ne "east" || [pin_edge $east] ne "west"} {
        fail "pair $pair: pins face [pin_edge $west] and [pin_edge $east], not each other"
    } elseif {abs($wy0 - $ey0) > 0.01 || $gap < $pair_channel_min - 0.01 || $gap > $pair_channel_max + 0.01} {
        fail [format "pair %d: channel %.2f um, rows %.2f and %.2f" $pair $gap $wy0 $ey0]
    } else {
        pass [format "pair %d faces across a %.2f um channel at (%.1f, %.1f)" $pair $gap $wx1 $wy0]
    }
}

# Every pin edge faces a free channel inside the core
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set channel_min [expr {2 * $halo_pin + 4.0}]
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {[pin_edge $inst] eq "west"} {
        set face [list [expr {$x0 - $channel_min}] $y0 $x0 $y1]
    } else {
        set face [list $x1 $y0 [expr {$x1 + $channel_min}] $y1]
    }
    if {[lindex $face 0] < [lindex $core_box 0] - 1e-3 || [lindex $face 2] > [lindex $core_box 2] + 1e-3} {
        fail "macro [plain_name $inst] faces the core edge"
        continue
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $face [box_of $other]]} {
            fail "macro [plain_name $inst] faces [plain_name $other] closer than $channel_min um"
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set intruders 0
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend halos [list [expr {$x0 - $halo_pin}] [expr {$y0 - $halo_corner}] [expr {$x1 + $halo_pin}] [expr {$y1 + $halo_corner}]]
}
set unplaced 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [box_of $inst]
    foreach halo $halos {
        if {[overlaps $box $halo]} {
            incr intruders
            if {$intruders <= 5} { puts "     [plain_name $inst] lies in a macro halo" }
            break
        }
    }
}
if {$unplaced} { fail "$unplaced cells unplaced" }
if {$intruders} {
    fail "$intruders cells inside macro halos ($halo_pin um beside, $halo_corner um above and below)"
} else {
    pass "no cell inside the macro halos"
}

set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set mouths 0
set open_mouths 0
foreach west $macros {
    if {[pin_edge $west] ne "east"} continue
    lassign [box_of $west] wx0 wy0 wx1 wy1
    foreach east $macros {
        if {[pin_edge $east] ne "west"} continue
        lassign [box_of $east] ex0 ey0 ex1 ey1
        if {$ex0 < $wx1 || $ex0 - $wx1 > 2 * $pair_channel_max || $ey0 >= $wy1 || $ey1 <= $wy0} continue
        set y0 [expr {max($wy0, $ey0)}]
        set y1 [expr {min($wy1, $ey1)}]
        foreach mouth [list [list $wx1 [expr {$y0 - 1.0}] $ex0 $y0] [list $wx1 $y1 $ex0 [expr {$y1 + 1.0}]]] {
            if {[lindex $mouth 1] < [lindex $core_box 1] || [lindex $mouth 3] > [lindex $core_box 3]} continue
            incr mouths
            set covered 0
            foreach box $soft {
                if {[overlaps $mouth $box]} { set covered 1 }
            }
            if {!$covered} { incr open_mouths }
        }
    }
}
if {$open_mouths} {
    fail "$open_mouths of $mouths channel mouths without a soft blockage"
} else {
    pass "$mouths channel mouths under soft blockages"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] pin_order.tcl]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[[ord::get_db_tech] findLayer $signal_top_layer] getRoutingLevel]
if {[lindex [split $signal_layers -] 1] ne $signal_top_layer || $signal_top_layer ne "M7"} {
    fail "settings route signals up to [lindex [split $signal_layers -] 1], limit M7"
}
set high_nets 0
set routed_nets 0
set handle [open $def_file]
set in_nets 0
set net_name ""
set net_high 0
while {[gets $handle line] >= 0} {
    if {!$in_nets} {
        if {[regexp {^NETS } $line]} { set in_nets 1 }
        continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        if {$net_high} { incr high_nets }
        set net_name $name
        set net_high 0
    }
    if {[regexp {(ROUTED|NEW)\s+(M[0-9]+)} $line -> kind layer]} {
        if {$kind eq "ROUTED"} { incr routed_nets }
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} { set net_high 1 }
    }
}
if {$net_high} { incr high_nets }
close $handle
if {$high_nets} {
    fail "$high_nets signal nets routed above $signal_top_layer"
} else {
    pass "$routed_nets routed signal nets, none above $signal_top_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc repeater_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction} {
            return $iterm
        }
    }
}

proc is_scan_flop {inst} {
    return [regexp {^SDF} [[$inst getMaster] getName]]
}

# Port that clocks a pin, back through repeaters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [plain_name [lindex [$net getBTerms] 0]] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set net [[repeater_pin $inst INPUT] getNet]
        } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Next chain element after a net: the one scan input or scan_out port that
# the net reaches through repeaters
proc next_link {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [plain_name $bterm]]} { lappend found [list port [plain_name $bterm]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                set out [[repeater_pin $inst OUTPUT] getNet]
                if {$out ne "NULL"} { lappend pending $out }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst $cells {
    if {[is_scan_flop $inst]} { incr scan_flops }
}

set chained 0
set domain_chains {}
set chain_count [expr {$scan_chains_core + $scan_chains_ring}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port "scan_in\[$chain\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain: no net on $port"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    set end ""
    while {1} {
        set links [next_link $net]
        if {[llength $links] != 1} {
            fail "chain $chain: after [expr {$last eq "" ? $port : [plain_name $last]}] the chain reaches [llength $links] scan inputs or outputs"
            break
        }
        lassign [lindex $links 0] kind target
        if {$kind eq "port"} {
            set end $target
            break
        }
        incr length
        dict set domains [clock_source [$target findITerm CLK]] 1
        set last $target
        set net [[$target findITerm QN] getNet]
        if {$length > $scan_flops} {
            fail "chain $chain loops"
            break
        }
    }
    incr chained $length
    if {$end eq ""} continue
    set wanted "scan_out\[$chain\]"
    if {$end ne $wanted} { fail "chain $chain from $port ends on $end" }
    if {[dict size $domains] != 1} {
        fail "chain $chain crosses clock domains: [dict keys $domains]"
        continue
    }
    set domain [lindex [dict keys $domains] 0]
    dict incr domain_chains $domain
    if {[regexp "\\m${scan_sync_first}\\M" [plain_name $last]]} {
        fail "chain $chain ends on the synchronizer first stage [plain_name $last]"
    }
    puts [format "     chain %2d: %5d flops on %s" $chain $length $domain]
}
if {$chained != $scan_flops} {
    fail "$chained flops in chains, $scan_flops scan flops placed"
}
foreach {domain wanted} [list core_clk $scan_chains_core ring_clk $scan_chains_ring] {
    set count [expr {[dict exists $domain_chains $domain] ? [dict get $domain_chains $domain] : 0}]
    if {$count != $wanted} {
        fail "$count chains on $domain, expected $wanted"
    } else {
        pass "$count chains on $domain"
    }
}

# Scan enable reaches every scan flop and clock gate
set enable_net [[$block findBTerm scan_en] getNet]
set reached 0
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend pending [[repeater_pin $inst OUTPUT] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr reached
        }
    }
}
set gates 0
foreach inst $cells {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { incr gates }
}
if {$reached != $scan_flops + $gates} {
    fail "scan_en reaches $reached enables of $scan_flops flops and $gates clock gates"
} else {
    pass "scan_en reaches all $scan_flops scan flops and $gates clock gates"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures failures in $def_file"
    exit 1
}
puts "check_floorplan: $def_file passes"
exit 0
